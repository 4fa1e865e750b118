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
