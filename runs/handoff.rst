.. ============================================================
.. handoff.rst  Records of the hand-off views
.. ============================================================

==========================
Run record: hand-off views
==========================

The hand-off views of a revision are written by ``make handoff`` from its
final database and the parasitics of its sign-off run, and each set is read
back by the checks of the same target (``scripts/handoff_check_lef.tcl``
and ``scripts/handoff_check_lib.tcl``). None of the views is committed.

1. H01: views of D07
====================

H01 is ``make -j3 handoff`` with ``HANDOFF_ODB`` set to D07's
``6_final.odb`` and ``HANDOFF_SPEF_DIR`` to S03's parasitics, one thread a
view. It wrote every view (GDS, abstract, both netlists, the SPEF of three
corners, three timing models and the SDC of both modes) in four minutes.

The abstract's check passes. Its lines::

   outline    2962.000 x 2278.460 um, class BLOCK
   pins       231 in the abstract, 231 ports compared
   keep-out   2468.333 1784.793 2962.000 2278.460
     met1       92 obstruction boxes, keep-out covered
     met5        5 obstruction boxes, keep-out covered
   antenna    123 input pins carry a gate area, 123 inputs reach a gate
   HANDOFF LEF PASS

The check of the timing models fails at every corner, on the late
clock-to-output arcs of ``dec_valid``. The model gives them earlier than
flat timing of the same database, beyond the check's tolerance of 3% or
60 ps. The other two outputs compared lie within it:

===========  ==========================  ==========================  ==========================
Corner       clk to dec_valid, late      clk to eq0_ready, late      reg_clk to reg_ack, late
             (rise, fall)                (rise, fall)                (rise, fall)
===========  ==========================  ==========================  ==========================
ss           -0.225, -0.269 ns           -0.103, -0.118 ns           +0.068, +0.059 ns
tt           -0.119, -0.148 ns           -0.043, -0.065 ns           +0.054, +0.036 ns
ff           -0.072, -0.096 ns           -0.017, -0.039 ns           +0.046, +0.027 ns
===========  ==========================  ==========================  ==========================

The differences grow with the corner's clock insertion delay (about 5.5 ns
at ss on D07), which points at the model's handling of the derated clock
path, but the cause has not been traced. Until it is, a chip timed with the
models must allow 0.27 ns at ss on ``dec_valid``, and the check stays a
listed miss (signoff/pending, ``handoff``).

2. H02: the models' difference traced
=====================================

Two sessions on D07 at ss with S03's extraction, one thread each, traced
H01's difference to two causes, neither of them in the design.

- ``write_timing_model`` leaves the SDC's derates out. A model written
  with the func mode's derates (5% early and late) and one written with
  them set to 1.0 had the same tables: ``dec_valid``'s rise table reads
  6.39070 ns at 0.0183 pF and 6.61642 ns at 0.0608 pF in both. H01's check
  set no derate at the top, so it compared an underated model with
  derated flat arrivals, and the other outputs' agreement there was by
  chance.
- The model keeps the SDC's port load (0.020 pF) in every entry of its
  tables, on top of the load that indexes them, while the pin's own
  capacitance already holds the wire inside the block (0.060 pF on
  ``dec_valid``). Written from the SDC without its ``set_load`` lines, the
  same table reads 6.28476 and 6.51048 ns, 0.106 ns less. A ``set_load 0``
  given after timing had been updated did not change the tables, nor the
  flat arrival at ``dec_valid`` (6.6124 ns with 0, 0.020 and 0.040 pF on
  the port), so the lines are left out of the SDC that the model session
  reads.

``make handoff`` now writes each model and its flat arrivals from the func
mode's SDC less its ``set_driving_cell`` and ``set_load`` lines, and the
check applies the SDC's global derates (early 0.95, late 1.05) to the
model at the top with unloaded outputs. H02 is ``make -j2 handoff`` on D07
and S03's parasitics with those changes. Every check passes:

===========  ==========================  ==========================  ==========================
Corner       clk to dec_valid, late      clk to eq0_ready, late      reg_clk to reg_ack, late
             (rise, fall)                (rise, fall)                (rise, fall)
===========  ==========================  ==========================  ==========================
ss           +0.0001, -0.0000 ns         +0.0003, +0.0003 ns         +0.0001, +0.0000 ns
tt           -0.0000, +0.0000 ns         +0.0000, +0.0001 ns         +0.0002, +0.0002 ns
ff           -0.0000, -0.0000 ns         -0.0001, -0.0001 ns         +0.0002, +0.0002 ns
===========  ==========================  ==========================  ==========================

Its lines at ss::

   derates    early 0.9500, late 1.0500, from the func mode's SDC
   arc                           flat     model  difference (ns)
     clk>dec_valid max rise     6.8317    6.8318   +0.0001
     clk>dec_valid max fall     6.8406    6.8406   -0.0000
     clk>dec_valid min rise     6.1811    6.1811   +0.0000  not judged
     clk>eq0_ready max rise     6.3497    6.3500   +0.0003
     reg_clk>reg_ack max rise   2.7898    2.7899   +0.0001
   HANDOFF LIB PASS ss_100C_1v60
   HANDOFF LEF PASS

The early arrivals, which the check reports but does not judge, agree to
0.0002 ns as well, since each of the three outputs has one register and
one path. An output whose early path differs from its late one would
still get its early arc from the late table, scaled by the chip's early
derate.

3. H03: views of K15
====================

H03 is ``make handoff HANDOFF_THREADS=1`` with ``HANDOFF_ODB`` set to
K15's ``6_final.odb`` and ``HANDOFF_SPEF_DIR`` to S05's parasitics
(runs/signoff.rst, section 7), commit ee55eda's scripts, which write the
views as H02 did. It wrote every view in 12 minutes, one at a time, and
every check passes. The abstract's lines::

   outline    2962.000 x 2278.460 um, class BLOCK
   pins       231 in the abstract, 231 ports compared
   keep-out   2468.333 1784.793 2962.000 2278.460
     met1      100 obstruction boxes, keep-out covered
     met2     2897 obstruction boxes, keep-out covered
     met3      345 obstruction boxes, keep-out covered
     met4      204 obstruction boxes, keep-out covered
     met5        5 obstruction boxes, keep-out covered
   antenna    123 input pins carry a gate area, 123 inputs reach a gate
   HANDOFF LEF PASS

The models against flat timing of K15, late arcs, with the block's
derates applied at the top, are given in the table below.

===========  ==========================  ==========================  ==========================
Corner       clk to dec_valid, late      clk to eq0_ready, late      reg_clk to reg_ack, late
             (rise, fall)                (rise, fall)                (rise, fall)
===========  ==========================  ==========================  ==========================
ss           -0.0002, -0.0001 ns         -0.0005, -0.0006 ns         +0.0002, +0.0002 ns
tt           +0.0001, +0.0001 ns         -0.0003, -0.0002 ns         -0.0003, -0.0004 ns
ff           -0.0001, -0.0000 ns         -0.0001, -0.0001 ns         -0.0002, -0.0003 ns
===========  ==========================  ==========================  ==========================

Flat late clock-to-output at ss is 6.7385 ns to dec_valid, 6.0094 ns to
eq0_ready and 2.8019 ns to reg_ack (rise; D07 in H02: 6.8317, 6.3497 and
2.7898 ns). K15 is not signed off (S05 is OPEN), so these views are those
of the best routed base, not of a signed-off revision.
