# ============================================================
# blockages.tcl  Keep-out placement blockage after global placement
# ============================================================

# The global placer counts every placement blockage of the die into
# the fixed area of the ACS fence, which then has no room left. The
# keep-out has no rows, so nothing is placed there before this
# blockage exists; it is added once global placement is done.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set side    [expr {round([$die dx] / 6.0)}]
odb::dbBlockage_create $block [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]
