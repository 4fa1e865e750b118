# Nisqually-CDEC

Nisqually-CDEC is the two-carrier GSM/EDGE channel decoder of a base-station
baseband chip. It takes soft values from two equalizers, deinterleaves them
into burst rings, depunctures and combines incremental-redundancy
retransmissions, decodes the convolutional codes of CS-1 to CS-4 and MCS-1 to
MCS-9 with one shared radix-4 Viterbi unit, checks the CRC and sends each
block's bits with its result to the link controller. It is built flat in
sky130 (sky130_fd_sc_hd and ten of the kit's SRAM macros) at 78 MHz, with
OpenROAD-flow-scripts and the project's own floorplan, grid, scan and repair
hooks.

![Routed layout](runs/route.png)

The picture shows the routed block before fill (run D07, netlist R13): SRAM
macros in green, the ACS array and branch metrics fenced in orange under
the decision banks, other cells in blue, the fuse-bank keep-out and the
blocked channels between macros in purple, and the pins in yellow. The
placed block after its clock tree (run C05) is in runs/place.png.

## Status

The block is **not signed off**, and neither is its ECO revision, whose
runs on routed bases (E10 to E12) have not reached a routed result. The
last whole sign-off run, S03, was made on D07 (netlist R13, the repair
hook with three antenna rounds, G31), filled and finished without the
closure stage, at commit 352f3de's flow. It ends SIGNOFF OPEN: every failing item stands in signoff/pending
with its figure, cause and attempts (runs/signoff.rst, section 5). The
bench, coverage, mutants, gate-level simulation, equivalence, the
comparison with the RTL, drc, lvs, routing, IR drop, power, grid,
placement, macros, crossings, the constraint checks and the goals pass.
Open:

- setup -1.435 ns at ss (79 endpoints, TNS -21.4 ns), worst into the
  enable of the ACS metric clock gate; hold passes everywhere (+0.058 ns);
- slew over 1.5 ns on 1,154 pins at ss and 52 at typical, capacitance on
  134 pins at ss, and no port buffer on `scan_out[7]`;
- 86 nets over the antenna ratio;
- port registers up to 0.630 ns from the clk mean (limit 0.5) and
  clock-pin slew of 390 ps at typical (limit 150);
- of the project's own checks on D07, the clock tree fails at ss (clk
  1.455 ns above its mean, limit 1.0); scan shift, the shift-mode
  exception and the hand-off views' checks pass (H02, runs/handoff.rst).

The closure stage (flow/closure.tcl, `make closure`) repairs on the
extracted detailed routes, with each corner extracted by sign-off's rules
(on D07 it reads -1.392 ns where sign-off reads -1.435 ns, K05), routes the
repaired design globally afresh and in detail, gives diodes to the nets
left over the antenna ratio and reroutes them, then repairs once more and
reroutes what that repair touched (runs/route.rst, sections 24 to 26). It
has now run to its end twice:

- K07, on D07: every route converged; antenna nets 116 to 2; setup
  +0.102 ns after the second repair and -0.491 ns after its reroute; 269
  slew and capacitance violators, most of them diodes added after the last
  repair and SRAM pins at the flow's copy of their limit.
- K08, on D08 (C15's clock tree routed by the route stage): setup repaired
  to its 0.30 ns margin, and at the end +0.046 ns with hold +0.057 ns at
  ff on the stage's own extraction; 232 slew and capacitance violators; 2
  antenna nets. On that extraction the clock spread fails at ss (1.301 ns
  above the mean, D07: 1.455) and passes at typical and ff.

Neither went on to GDS and sign-off: the stage had not barred the
platform's probe cells, and its repairs sized six (K07) and two (K08)
buffers to `probec_p_8`, whose supply pins no rail reaches, so K07's final
report stopped (PSM-0069). The stage now bars them. So `make signoff` has
not yet been seen to reach a closed database, and no sign-off run has been
made since S03.

Since S01:

- The clock-pin slew is made by the tree (C12). Splitting the last-level
  nets met the slew at the tree stage but widened the spread (C13, G32); a
  split with the early groups delayed back kept the spread (C14) but its
  cells filled the fenced ACS region, where the global-route hook's repair
  then could not be legalized (G33). Most of the slow pins have two causes
  that need no split: SRAM clock pins up to 617 um from their leaf buffer,
  and registers hung straight on last-level nets. The flow now gives those
  SRAM pins a leaf buffer of their own and moves those registers onto
  leaves (C15, five cells): at the tree stage 3 register pins stay over
  0.15 ns at typical (worst 0.154 ns, C10 0.405 ns) with the spread near
  C10's, and on its tree the global-route hook's repair legalized and met
  setup (G34, runs/cts.rst). No routed database has C15's tree yet.
- Shift mode is stated and constrained as one tester clock on both clock
  pins, with hold into held scan inputs not checked
  (`make shift-exceptions` proves the exception on the netlist; it passes
  on D07's).
- G18 (runs/diagnosis.rst) measured why the first routed database missed:
  the ACS region's horizontal tracks, detours to the die's south edge and
  the antenna round. Two taller ACS regions and one wider region overflowed
  global routing (runs/floorplan.rst), so the floorplan stays as it was,
  with the design review's findings DR-18 to DR-29 (doc/design_review.rst).
- The ECO revision (eco/, `make eco`, signoff/cdec_eco.toml) is scripted
  on the same reroute procedures as the closure stage. On D07 with S03's
  parasitics its repair met setup (+0.132 ns) and hold (+0.053 ns at ff
  with the ECO's 60 ps) and left 512 of 9,866 violators of the 1.0 ns
  transition limit, touching 7,430 nets; the global route of those nets in
  a new session on the routed database overflowed (20,580 incremental,
  2,095 without the incremental mode), and no round has a routed result
  yet (E11, E12, runs/eco.rst).
- The hand-off views (`make handoff`) were written from D07 and S03's
  parasitics (H01, H02): the abstract's check passes, and the timing
  models equal flat timing within 0.0003 ns at every corner once they are
  written without the SDC's port loads and the block's derates are
  applied at the top (H01's models lay up to 0.269 ns from it).

## RTL freeze

The RTL was frozen at commit 90a8bd0 (run R12, 50,214 standard cells). The
outline was fixed at freeze for 46% utilization (specification, section
7.1): die 2,962.00 x 2,278.46 um, core 2,942.00 x 2,258.46 um, keep-out
493.7 um square at the northeast corner, 46.1% on the placed database.
Later RTL changes need a reason from a report, a review or a failing test.
CI runs line and branch coverage from the freeze on.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Setup WNS at ss, 1.60 V, 100 C, 0.4 ns uncertainty, placed | within 5% of the period (-0.64 ns) | +0.08 ns, TNS 0 | P08 (runs/cts.rst) |
| Setup WNS after the tree and at global route (flow's estimate) | 0 | +0.072 ns, +0.060 ns | C05, G05 (runs/route.rst) |
| Hold after the tree and at global route (flow's estimate, both corners) | 0.15 ns margin | met, 939 and 76 hold buffers | C05, G05 |
| Setup after routing, sign-off, worst mode and corner | 0 | -1.435 ns at ss, 79 endpoints, TNS -21.4 ns (D07) | S03 (runs/signoff.rst) |
| Hold after routing, sign-off, func and shift | 0 | met, worst +0.058 ns (D07) | S03 |
| Slew and capacitance, sign-off | 1.5 ns, Liberty's | 1,154 and 134 pins over at ss (D07) | S03 |
| Antenna ratio, routed | 0 nets over | 86 nets (D07) | S03 |
| DRC (KLayout deck), LVS, routing check | clean | clean | S03 |
| Worst slack at global route, no repair (flow's estimate) | 0 | -7.55 ns, TNS -407.5 ns (R12); -4.55 ns, TNS -1,273 ns (R13) | G14, G24 (runs/route.rst) |
| Worst slack at global route after the repair hook | 0 | +0.042 ns, hold +0.145 ns (R13, all antenna rounds) | G31 (runs/route.rst) |
| Antenna nets over the ratio after global routing | 0 | 1 (R13) | G31 |
| Global route overflow, met1 to met4 | 0 | 0 (R13 needs 40 iterations) | G17, G24 |
| Detailed route violations | 0 | 0 after 13 passes; after the closure stage's repair 24 at the pass limit (touched nets), 0 after 14 passes (whole design, fresh global route) | D07; K04, K06 (runs/route.rst) |
| Detailed route violations, antenna round after it | 0 | 4 shorts from pass 19 to 28, stopped; the round is now skipped | D04 |
| Clock spread about the mean, every corner | 1.0 ns | 0.73 ns at ss (clk 3.75 to 5.21 ns), placed; routed 2.41 ns above at ss, 1.44 at typical, 0.82 at ff | C05; D05 with S01's parasitics (runs/route.rst) |
| Utilization (cells, taps, macros over the core less the keep-out) | 46% at RTL freeze | 46.1% (sign-off's figure over the whole core: 45.2%) | P05, P08; S01 |
| Static IR drop per rail | 3% | 0.81% VSS, 0.79% VDD at 141.7 mW | S01 |
| Block latency without contention, 32 states per cycle | 800 cycles | 761 | B03 (runs/bench.rst) |
| Timeslot latency, four MCS-7 blocks | 3,000 cycles | 2,032 | B03 |
| Line and branch coverage of the bench | 90% each | 95.5%, 94.8% | `make coverage` at freeze |
| Mutants caught, all modules and control | 85%, 70% | 28 of 30, 18 of 20 | M03 (runs/bench.rst) |
| Standard cells | about 36,000 | 50,214 (R12), 50,250 with registers kept (R13) | R12 (runs/synthesis.rst), R13 (runs/floorplan.rst) |

## Contents

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cdec` |
| tb/ | self-checking top-level testbench and simulation models of the macros and the clock gate |
| model/ | reference model, case generator and the model's own tests |
| tests/cases/ | bench cases, generated by model/make_cases.py |
| constraints/ | SDC of both modes (func, shift) |
| flow/ | OpenROAD-flow-scripts settings and hooks: floorplan, pins, grid, taps, scan, fence, clock tree |
| scripts/ | the project's own checks: floorplan, scan rules, constraint gate, scan shift, clock tree, coverage, cell count, layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, verification plan, design review and integration notes |
| eco/ | the ECO revision: script, constraints and make rules |
| runs/ | runs table and the records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 and the
sky130A kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages it uses.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, cases, bench and mutants, coverage, register-port sweep, closure smoke test, flow through placement, constraint and floorplan gates, early sign-off, side by side (CI_CORES, all cores by default) |
| `make cases` | regenerates the bench cases from the model |
| `make bench-signoff` | lock, design, bench and mutants through `signoff` |
| `make place` | synthesis, floorplan and placement (NUM_CORES, 4 by default; routing, closure and the final stage take ROUTE_CORES, 14) |
| `make cts`, `make route`, `make closure`, `make gds` | clock tree; routing (global route, antenna and timing repair on its routes, detailed route); the closure stage on the detailed routes (slew, setup and hold repair on wires extracted with each corner's rules, unchanged cells locked; then the whole design routed again, globally and in detail, with diodes put on first; then diodes on the nets left over the antenna ratio, rerouted alone, a second repair that first splits the routed tree's slowest trunk nets, and a third repair after the last diodes) and fill; final database and GDS |
| `make closure-smoke` | the closure stage's procedures in its order on the flow's example design gcd, routed afresh (tests/closure), about four minutes |
| `make coverage` | line and branch coverage of the bench runs, at least 90% each |
| `make regport-sweep` | register-port handshake over short core resets, phases and crossing delays |
| `make clock-tree` | skew and insertion delay of the clock trees, one corner a session (CLOCK_SPEF: a sign-off run's parasitics folder) |
| `make cells` | standard cells of each unit after synthesis |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make check-flow MODE=func` | constraint, macro and supply gate (also MODE=shift) |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift` | scan shift simulation through every chain |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make shift-exceptions` | proves on the final netlist that shift mode's held scan inputs sit on cells whose SCE comes from scan_en |
| `make removed-registers` | proves on the RTL that the registers synthesis removes are constant after their first load or never read |
| `make handoff` | hand-off views of a revision: GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC of both modes, with their checks |
| `make eco`, `make eco-share` | the ECO revision on a copy of the routed base, and its hold-buffer and moved-cell shares against the base |
| `make picture` | the layout picture of a database (PICTURE_ODB, default the placed one) |
| `make signoff` | rebuilds the base to GDS, runs `signoff` on it with `--record`, makes the ECO revision from its extraction and signs it off, then runs the project's own checks (scan shift, four-state reset, clock tree, floorplan, shift exceptions, removed registers, ECO shares); a summary line for each step, logs in build/signoff/status |

Every flow stage keeps its database and a stamp of its inputs' content, so
a stage runs again only when the content of its inputs changes.
