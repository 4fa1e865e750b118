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

The picture shows the routed and closed block before fill (run K22, `make picture` on its `5_2_closure.odb`): SRAM
macros in green, the ACS array and branch metrics fenced in orange under
the decision banks, other cells in blue, the fuse-bank keep-out and the
blocked channels between macros in purple, and the pins in yellow. The
placed block after its clock tree (run C05) is in runs/place.png.

## Status

The block is **not signed off**, and neither is its ECO revision, which
has no finished result.

A first beat shown while a burst is open sees `eqP_ready` low in the
same cycle, so that it is held for its slot and queue room and decided
like any other first beat (interface specification, sections 2.4 and
3.1; commit ca742fa). The bench's runs cuts and stalled_drops pass on
this writer and fail on the one before it (runs/bench.rst, B05). The path
from `eqP_first` to `eqP_ready` is one gate at the pins, 0.74 ns at ss
after the tree against the 0.92 ns that the port budgets leave.

The layout is K22: the flow of commit 925894c from synthesis to the
detailed route (D18), the closure stage of the same commit, the final
stage and GDS (runs/route.rst, section 40; `make picture` on its
`5_2_closure.odb` is the picture above). Every detailed route of the
closure stage ended with 0 violations, and its closing antenna rounds
left no net over the antenna ratio. Its sign-off run, S08
(runs/signoff.rst, section 10), reads **SIGNOFF OPEN**: nothing fails
outside signoff/pending, and these stay open, each under a row of that
list with its cause and attempts:

- setup -0.188 ns at ss on 2 of 14,426 endpoints (TNS -0.198 ns), from
  `u_viterbi/u_branch_metric/branch_metric_mcs[308]` into the ACS array;
  hold passes in both modes at every corner;
- slew over 1.5 ns on 264 pins at ss, 136 at typical and 6 at ff, and
  capacitance on 4, 2 and 1 pins: nets whose wire runs several times
  their extent, most of them in and around the ACS region;
- port registers up to 1.083 ns from the clk mean at ss (36 of 274) and
  clock-pin slew of 600.81 ps at typical on 93 pins (limit 150), worst on
  a leaf net of the register port's hold clock.

Antennas, structure, equivalence with the synthesised netlist and with
the RTL, gate-level simulation, DRC, LVS, routing, IR drop, power and the
other checks pass. Of the project's own checks on K22's final database,
the floorplan check fails on utilization (47.2% against the 47.0% it
holds the placed database to); scan shift, the shift-mode exception, the
removed registers, the four-state reset and the scan rules pass. The
clock-tree check on S08's parasitics fails at ss (clk 1.194 ns above its
mean, limit 1.0, under the pending row clock_tree) and passes at typical
and ff.

The closure stage (flow/closure.tcl, `make closure`) repairs on the
extracted detailed routes, each net still over its slew or load limit
repaired alone with a wire length limit of its own and SRAM outputs
buffered at the pin, routes the design again globally and in detail with
diodes put on first, puts diodes on the nets still over the antenna ratio
and reroutes them alone, then repairs twice more without the long-net
repair, the clock tree held, rerouting only what each repair touches.
Nets still over the antenna ratio after the third repair then get up to
four closing rounds, each with more diodes at the pins that the antenna
check names, and are rerouted. Each detailed route runs in an OpenROAD
process of its own and its routes are copied back net by net
(flow/route_child.tcl). The stage splits no trunk net of the routed tree;
the split (flow/clock_trunks.tcl) stays in the tree for the closure smoke
test, which runs it. `make closure-smoke` and `make eco-smoke` run the
stage's and the ECO round's procedures on the flow's example design gcd,
and CI runs both.

The ECO revision (eco/, `make eco`, signoff/cdec_eco.toml) is scripted on
the closure stage's procedures: it repairs on sign-off's parasitics,
routes the whole design again and repairs twice more. It keeps the base's
clock routing (eco/clock_wires.tcl): the clock nets' shapes stand as
obstructions for both routers while their own wires wait detached, except
that the global router sees none of their via pads on met1 and met2, whose
capacity the layer adjustments keep back; the cells on them keep master
and place, every movable cell with a pin within 0.3 um of a kept shape is
moved to the nearest free sites off the shapes (a tie cell with its
padding), and the round ends with a comparison of every clock net's wire
with the base. While the wires are kept, every cell family on a clock net
is dont-use in the round's repairs. `make signoff` compares the ECO
revision's clock wires with the base's (`make clock-wires`) and checks its
tree on its own parasitics (`make eco-clock-tree`).

No ECO revision of K22 exists, so the frozen clock tree of the
requirements (item 7) is not shown on one and stands as a miss under the
pending row eco_clock_wires. E22, the round on K22 (runs/eco.rst, section
17), kept the 866 clock nets' wires through its first repair and its whole
global route (overflow 1,870 after the mend, 13 nets with guides over a
macro), and its detailed route went from 42,105 violations after its first
pass to 281 after its 23rd, and was stopped there. Its antenna rounds,
later repairs, fill and the clock-wire comparison did not run, and neither
did `make signoff`'s ECO steps after `make eco` (the ECO sign-off, `make
eco-share`, `make clock-wires`, `make eco-clock-tree`). The round's whole
route reroutes every net with all 8,823 of the base's diodes, which add
more to its global route's overflow than the kept wires do (E23 to E26,
section 18). The round has not run since the via pads were left out of its
global routes.

Shift mode is stated and constrained as one tester clock on both clock
pins, with hold into held scan inputs not checked (`make shift-exceptions`
proves the exception on a netlist). The hand-off views (`make handoff`)
exist of K15 only (H03, runs/handoff.rst, section 3), not of K22.

## RTL freeze

The RTL was frozen at commit 90a8bd0 (run R12, 50,214 standard cells). The
burst writer changed after the freeze (commit ca742fa, run R14, 50,051
cells), on the failing bench runs cuts and stalled_drops. The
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
| Setup after routing, sign-off, worst mode and corner | 0 | -0.188 ns at ss, 2 endpoints, TNS -0.198 ns (K22); S05 on K15: -0.725 ns, 12 endpoints | S08 (runs/signoff.rst, section 10) |
| Hold after routing, sign-off, func and shift | 0 | met, worst +0.051 ns (K22) | S08 |
| Slew and capacitance, sign-off | 1.5 ns, Liberty's | 264 and 4 pins over at ss (K22) | S08 |
| Antenna ratio, routed | 0 nets over | 0 (K22) | S08 |
| DRC (KLayout deck), LVS, routing check | clean | clean (K22) | S08 |
| Worst slack at global route, no repair (flow's estimate) | 0 | -7.55 ns, TNS -407.5 ns (R12); -4.55 ns, TNS -1,273 ns (R13) | G14, G24 (runs/route.rst) |
| Worst slack at global route after the repair hook | 0 | +0.042 ns, hold +0.145 ns (R13, all antenna rounds) | G31 (runs/route.rst) |
| Antenna nets over the ratio after global routing | 0 | 1 (R13) | G31 |
| Global route overflow, met1 to met4 | 0 | 0 (R13 needs 40 iterations) | G17, G24 |
| Detailed route violations | 0 | 0 after 13 passes; after the closure stage's repair 24 at the pass limit (touched nets), 0 after 14 passes (whole design, fresh global route) | D07; K04, K06 (runs/route.rst) |
| Detailed route violations, antenna round after it | 0 | 4 shorts from pass 19 to 28, stopped; the round is now skipped | D04 |
| Clock spread about the mean, every corner | 1.0 ns | 0.73 ns at ss (clk 3.75 to 5.21 ns), placed; routed 1.194 ns above at ss, 0.665 at typical, 0.416 at ff (K22) | C05; `make clock-tree` on S08's parasitics (runs/signoff.rst, section 10) |
| Utilization (cells, taps, macros over the core less the keep-out) | 46% at RTL freeze | 46.1% placed; 47.2% on K22's final database without fill | P05, P08; `make check-floorplan` on K22 |
| Static IR drop per rail | 3% | 0.817% at worst at 142.8 mW (K22) | S08 |
| Block latency without contention, 32 states per cycle | 800 cycles | 761 | B05 (runs/bench.rst) |
| Timeslot latency, four MCS-7 blocks | 3,000 cycles | 2,032 | B05 |
| Line and branch coverage of the bench | 90% each | 96.1%, 95.6% | `make coverage` at commit f723d66 |
| Mutants caught, all modules and control | 85%, 70% | 28 of 30, 19 of 20 | M04 (runs/bench.rst) |
| Standard cells | about 36,000 | 50,214 (R12), 50,250 with registers kept (R13), 50,051 with the new writer (R14) | R12 (runs/synthesis.rst), R13 (runs/floorplan.rst), R14 (runs/route.rst, section 34) |

## Contents

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cdec` |
| tb/ | self-checking top-level testbench and simulation models of the macros and the clock gate |
| model/ | reference model, case generator and the model's own tests |
| tests/cases/ | bench cases, generated by model/make_cases.py |
| constraints/ | SDC of both modes (func, shift) |
| flow/ | OpenROAD-flow-scripts settings and hooks: floorplan, pins, grid, taps, scan, fence, clock tree |
| scripts/ | the project's own checks: floorplan, scan rules, constraint gate, scan shift, clock tree, coverage, cell count, layout picture; the ECO round's global-route probe |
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
| `bash .ci/run` | the test command: model tests, cases, bench and mutants, coverage, register-port sweep, closure and ECO smoke tests, flow through placement, constraint and floorplan gates, early sign-off, side by side (CI_CORES, all cores by default) |
| `make cases` | regenerates the bench cases from the model |
| `make bench-signoff` | lock, design, bench and mutants through `signoff` |
| `make place` | synthesis, floorplan and placement (NUM_CORES, 4 by default; routing, closure and the final stage take ROUTE_CORES, 14) |
| `make cts`, `make route`, `make closure`, `make gds` | clock tree; routing (global route, antenna and timing repair on its routes, detailed route); the closure stage on the detailed routes (slew, setup and hold repair on wires extracted with each corner's rules, unchanged cells locked; then the whole design routed again, globally and in detail, with diodes put on first; then diodes on the nets left over the antenna ratio, rerouted alone, a second repair and a third after the last diodes, the clock tree held; then up to four closing antenna rounds with diodes at the named pins; each detailed route in an OpenROAD process of its own) and fill; final database and GDS |
| `make closure-smoke` | the closure stage's procedures in its order on the flow's example design gcd, routed afresh (tests/closure), with a closing antenna round on one pin named as over the ratio, about five minutes |
| `make eco-smoke` | the ECO round's kept clock wires on the routed gcd (tests/eco): a cell and a tie cell of fenced regions moved off the kept shapes, repair, whole route with the kept wires' via pads out of its global routes, second repair and reroute, then the clock-wire comparison, about seven minutes |
| `make clock-wires` | compares every clock net's pins, routing and cells in two databases (CLOCK_BASE, CLOCK_REVISION; by default the ECO's base copy and its final database) |
| `make eco-clock-tree` | `make clock-tree` on the ECO revision's final database with its sign-off parasitics |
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
| `make signoff` | rebuilds the base to GDS, runs `signoff` on it with `--record`, makes the ECO revision from its extraction and signs it off, then runs the project's own checks (scan shift, four-state reset, clock tree, floorplan, shift exceptions, removed registers, ECO shares, and the ECO revision's clock wires and clock tree); a summary line for each step, logs in build/signoff/status |

Every flow stage keeps its database and a stamp of its inputs' content, so
a stage runs again only when the content of its inputs changes.
