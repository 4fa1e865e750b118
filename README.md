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

The picture shows the routed and closed block before fill (run K15, netlist R13, `make picture` on its `5_2_closure.odb`): SRAM
macros in green, the ACS array and branch metrics fenced in orange under
the decision banks, other cells in blue, the fuse-bank keep-out and the
blocked channels between macros in purple, and the pins in yellow. The
placed block after its clock tree (run C05) is in runs/place.png.

## Status

The block is **not signed off**, and neither is its ECO revision, which
has no signed-off result yet.

The RTL changed after the last layout. A first beat shown while a burst is
open now sees `eqP_ready` low in the same cycle, so that it is held for its
slot and queue room and decided like any other first beat (interface
specification, sections 2.4 and 3.1; commit ca742fa). The bench's runs
cuts and stalled_drops fail on the writer before it and pass on this one
(runs/bench.rst, B05). The path from `eqP_first` to `eqP_ready` is one gate
at the pins, 0.74 ns at ss after the tree against the 0.92 ns that the port
budgets leave. No layout of this RTL is finished: its first global route
overflowed (G39, 5,721) because the depuncture walk moved north of the
decision banks; with the walk fenced west of the ACS region it overflows by
108 (G42), and the route stage now leaves that to its repair hook and the
detailed router. From synthesis that flow (G43) reached the detailed route
with setup -0.592 ns and hold -0.097 ns on the flow's estimate, and its
detailed route (D14) ended with 0 violations. The closure stage on it
(K16) stopped in the crowded window north of the ACS fence where the
combine unit's nets meet the branch metrics'. The placement's target
density for the cells outside the regions is now 0.35 (commit 0d37c83;
the window 35.6% full when placed against 45.6%). That flow (G44) reached
the detailed route with setup +0.011 ns and hold +0.003 ns on the flow's
estimate, and its detailed route (D15) ended with 0 violations. Its
closure stage (K17) met setup and hold on its first repair's estimates,
but its whole route's global route overflowed by 832 and left two nets
routed across a decision bank's macro, which the detailed route cannot
mend, so it was stopped (runs/route.rst, section 36). The closure stage
and the ECO revision now route globally again each net whose guides reach into a macro's
obstruction, after every global route (commit bf90f9e). On D15 (K18)
that rerouted both of K17's nets, and the whole route ended with 12
violations; the first antenna round's reroute then left 29 on one net,
from the band north of the ACS fence through a channel between two banks,
in shorts with a bank's obstruction, and K18 was stopped in its second
antenna round. Soft blockages over the mouths of those channels raised
the first global route's overflow from 526 to 966 (P26, G46) and were
taken out again (runs/route.rst, section 37). A reroute left with
violations now sends the nets in them through global routing again before
it routes the whole design (commit feef349). The closure stage on D17,
D15's route made again from synthesis at commit c3d99c2 (K19), repeated
K18 to its first antenna round and read the same 29 violations on that
net after each of those reroutes, each whole route, its second antenna
round and its second repair; the database it wrote after its second
antenna round holds no wire where the 29 lie, and one pass of a new
session's router on it ended with 0. The stage's router reports shapes
that its database does not hold, and K19 was stopped in its second
repair (runs/route.rst, section 38). No closed database,
sign-off or ECO revision of this RTL exists yet.
The sign-off figures below are those of K15, the layout of the writer
before this one.

The last whole sign-off run, S05, was made on K15: commit ee55eda's flow
from synthesis in an empty build folder (runs/signoff.rst, section 7). Its
verdict is SIGNOFF OPEN: every miss
stands under a row of signoff/pending. The bench, coverage, mutants,
gate-level simulation, equivalence, the comparison with the RTL, drc, lvs,
routing, antennas, IR drop (0.815% VSS, 0.788% VDD at 142.5 mW), power,
grid, placement, macros, crossings, the constraint checks and the goals
pass. Open, each in signoff/pending with its cause and attempts:

- setup -0.725 ns at ss on 12 endpoints, TNS -4.69 ns, worst into
  `u_depuncture/fetch_word[4]` through the buffers that the closure
  stage's first repair put on a long net (a `clkbuf_1` among them);
  S04 on K12 read -0.206 ns on one endpoint; hold passes everywhere
  (+0.037 ns). Since commit fc3ee3d that repair makes every buffer it
  inserts weaker than `buf_4` a `buf_4`, not yet run at full size;
- slew over 1.5 ns on 130 pins at ss, 33 at typical and 3 at ff, and
  capacitance on 9, 8 and 7 pins (S04: 168, 94, 37 and 11, 11, 10): long
  routed nets behind strong drivers, most with many diodes, whose wire is
  several times their extent, which the resizer, judging on Steiner trees,
  leaves as they are (runs/route.rst, sections 29 and 33);
- port registers up to 0.681 ns from the clk mean (limit 0.5; 3 of 274)
  and clock-pin slew of 202.68 ps at typical on 39 pins (limit 150);
- of the project's own checks on K15's final database, the clock tree
  fails at ss (clk 1.133 ns above its mean, limit 1.0; latest sink
  `u_dec1/read_valid1`) and passes at typical and ff, and the floorplan
  check fails on utilization (47.2% of the core less the keep-out,
  against the 47.0% it holds the placed database to); scan shift, the
  shift-mode exception, the removed registers, the four-state reset and
  the scan rules pass.

K12's database, whose S04 read better setup, went with its machine, so
K15 is the base that exists, and the figures below are S05's unless they
name another run.

The closure stage (flow/closure.tcl, `make closure`) repairs on the
extracted detailed routes, each net still over its slew or load limit
repaired alone with a wire length limit of its own and SRAM outputs
buffered at the pin, routes the design again globally and in detail with
diodes put on first, puts diodes on the nets still over the antenna ratio
and reroutes them alone, then splits the routed tree's slowest trunk nets
and repairs twice more without the long-net repair, rerouting only what
each repair touches. On this machine's OpenROAD its procedures needed four
changes, found by running them on the flow's example design
(`make closure-smoke`, which CI runs; runs/route.rst, section 28). K13
buffered every net over 500 um in the stage's repairs: its global routes
overflowed six times as much as K12's, and its detailed route did not
converge (section 30). K14 repaired the long nets alone in all three
repairs: the violators after each repair halved, but the reroute after
its second repair left 66 shorts in one window crowded with antenna
diodes (section 32). K15, with the long-net repair only in the first
repair, routed clean at every step in 1 h 54 min on 14 threads, with 208
slew and load violators on the stage's own extraction at its end (K12:
250); its setup fell from +0.051 to -0.715 ns in the third repair's
reroute, on paths through the first repair's weakest buffers (section
33).

Since S03:

- The clock tree of C15 (SRAM clock pins on leaf buffers of their own,
  registers off last-level nets) was routed and checked by sign-off in S04: clock-pin
  slew 217 ps on 54 pins (S03: 390 ps on 39), port registers 3 over
  (S03: 12), spread 1.091 ns at ss (S03: 1.455).
- Shift mode is stated and constrained as one tester clock on both clock
  pins, with hold into held scan inputs not checked
  (`make shift-exceptions` proves the exception on the netlist; it passes
  on K12's and on K15's).
- G18 (runs/diagnosis.rst) measured why the first routed database missed:
  the ACS region's horizontal tracks, detours to the die's south edge and
  the antenna round. Two taller ACS regions and one wider region overflowed
  global routing (runs/floorplan.rst), so the floorplan stays as it was,
  with the design review's findings DR-18 to DR-29 (doc/design_review.rst).
- The ECO revision (eco/, `make eco`, signoff/cdec_eco.toml) is scripted
  on the closure stage's procedures: it repairs on sign-off's parasitics,
  routes the whole design again and repairs twice more. It keeps the
  base's clock routing (eco/clock_wires.tcl): the clock nets' shapes stand
  as obstructions for both routers while their own wires wait detached,
  the cells on them keep master and place, and the round ends with a
  comparison of every clock net's wire with the base. `make eco-smoke`
  runs this on the flow's example design gcd (both detailed routes
  0 violations, 6 clock nets identical) and CI runs it; `make signoff` now
  also compares the ECO revision's clock wires with the base's
  (`make clock-wires`) and checks its tree on its own parasitics
  (`make eco-clock-tree`). Neither has run on a full-size ECO revision.
  Trials of the round on D12, K15's commit routed on this machine, kept
  all 842 clock nets through the whole global route. In E17 and E18
  (runs/eco.rst, sections 12 and 13) the detailed route held at 48 and
  78 violations: 44 of E18's lay at pins of cells that the round had
  added or resized in the ACS fence under kept met1 clock wires, since
  the legalizer passes over placement blockages for the cells of a
  region. Since commit de8a37f every movable cell with a pin within
  0.3 um of a kept shape is moved after legalization to the nearest
  free sites off the shapes, in its own region (`make eco-smoke` checks
  it on a fenced cell). With that, E19 (section 14) moved 169 cells after
  the repairs and 321 predicted diodes, and its whole detailed route
  reached 0 violations after 28 passes; its later repairs, the
  comparison of the clock wires and sign-off were not run.
  While the wires are kept, every cell family on a clock net is dont-use
  in the round's repairs, among them `inv`, `clkbuf` and `diode`. On K15 with S05's
  parasitics (E16) its first repair took the 6,229 pins over the ECO's
  1.0 ns transition or load limits to 99, with setup +0.056 ns and hold
  +0.051 ns at ff (60 ps uncertainty) on its estimates, and its whole
  route converged to 0 violations. It then stopped on a placement check
  (DPL-0033, padding beside a tie cell) after its second diode round, so
  no ECO result is finished yet (runs/eco.rst, section 11). Tie cells are
  now left unlocked in that legalization (commit fc3ee3d). E14 on K12
  stopped on a diode name (fixed since) and E15 went with its machine
  (sections 9 and 10); earlier forms on D07 overflowed their global
  routes in a new session (E11, E12, E13).
- The hand-off views (`make handoff`) of K15 with S05's parasitics (H03)
  pass every check: the abstract's, and the timing models within
  0.0006 ns of flat timing at every corner with the block's derates
  applied at the top (runs/handoff.rst, section 3). They are the views of
  the best routed base, which is not signed off.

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
| Setup after routing, sign-off, worst mode and corner | 0 | -0.725 ns at ss, 12 endpoints, TNS -4.69 ns (K15); S04 on K12: -0.206 ns, 1 endpoint | S05 (runs/signoff.rst) |
| Hold after routing, sign-off, func and shift | 0 | met, worst +0.037 ns (K15) | S05 |
| Slew and capacitance, sign-off | 1.5 ns, Liberty's | 130 and 9 pins over at ss (K15) | S05 |
| Antenna ratio, routed | 0 nets over | 0 (K15) | S05 |
| DRC (KLayout deck), LVS, routing check | clean | clean (K15) | S05 |
| Worst slack at global route, no repair (flow's estimate) | 0 | -7.55 ns, TNS -407.5 ns (R12); -4.55 ns, TNS -1,273 ns (R13) | G14, G24 (runs/route.rst) |
| Worst slack at global route after the repair hook | 0 | +0.042 ns, hold +0.145 ns (R13, all antenna rounds) | G31 (runs/route.rst) |
| Antenna nets over the ratio after global routing | 0 | 1 (R13) | G31 |
| Global route overflow, met1 to met4 | 0 | 0 (R13 needs 40 iterations) | G17, G24 |
| Detailed route violations | 0 | 0 after 13 passes; after the closure stage's repair 24 at the pass limit (touched nets), 0 after 14 passes (whole design, fresh global route) | D07; K04, K06 (runs/route.rst) |
| Detailed route violations, antenna round after it | 0 | 4 shorts from pass 19 to 28, stopped; the round is now skipped | D04 |
| Clock spread about the mean, every corner | 1.0 ns | 0.73 ns at ss (clk 3.75 to 5.21 ns), placed; routed 1.133 ns above at ss, 0.666 at typical, 0.416 at ff (K15) | C05; `make clock-tree` on S05's parasitics (runs/signoff.rst, section 7) |
| Utilization (cells, taps, macros over the core less the keep-out) | 46% at RTL freeze | 46.1% placed; 47.2% on K15's final database without fill | P05, P08; `make check-floorplan` on K15 |
| Static IR drop per rail | 3% | 0.815% VSS, 0.788% VDD at 142.5 mW (K15) | S05 |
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
| `bash .ci/run` | the test command: model tests, cases, bench and mutants, coverage, register-port sweep, closure and ECO smoke tests, flow through placement, constraint and floorplan gates, early sign-off, side by side (CI_CORES, all cores by default) |
| `make cases` | regenerates the bench cases from the model |
| `make bench-signoff` | lock, design, bench and mutants through `signoff` |
| `make place` | synthesis, floorplan and placement (NUM_CORES, 4 by default; routing, closure and the final stage take ROUTE_CORES, 14) |
| `make cts`, `make route`, `make closure`, `make gds` | clock tree; routing (global route, antenna and timing repair on its routes, detailed route); the closure stage on the detailed routes (slew, setup and hold repair on wires extracted with each corner's rules, unchanged cells locked; then the whole design routed again, globally and in detail, with diodes put on first; then diodes on the nets left over the antenna ratio, rerouted alone, a second repair and a third after the last diodes, the clock tree held; each detailed route in an OpenROAD process of its own) and fill; final database and GDS |
| `make closure-smoke` | the closure stage's procedures in its order on the flow's example design gcd, routed afresh (tests/closure), about four minutes |
| `make eco-smoke` | the ECO round's kept clock wires on the routed gcd (tests/eco): repair, whole route, second repair and reroute, then the clock-wire comparison, about three minutes |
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
