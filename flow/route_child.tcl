# ============================================================
# route_child.tcl  Detailed route of a database in a session of its own
# ============================================================
# ROUTE_IN   database with the guides to route on
# ROUTE_ARGS arguments of detailed_route
# ROUTE_OUT  routed database
# Run by routed_repair.tcl's route_detailed, so that no detailed
# router outlives the database it routed (runs/route.rst, section 39).
read_db $::env(ROUTE_IN)
detailed_route {*}$::env(ROUTE_ARGS)
write_db $::env(ROUTE_OUT)
puts "ROUTE DONE"
