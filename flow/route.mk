# ============================================================
# route.mk  Routing settings of cdec, included by config.mk
# ============================================================
# Read by global routing, antenna repair and detailed routing
# alone. The layers and the layer adjustments (FASTROUTE_TCL) stand
# in config.mk, since the floorplan and placement read them too.

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/pre_global_route.tcl
# Global routing reports its overflow rather than stopping. R13's
# netlist needed 40 congestion iterations to reach none (G23).
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_ANTENNA_REPAIR     = 1
# The hook replaces the flow's own repair and antenna round after
# global routing: an antenna round, then slew, setup and hold repair,
# each with its own legalization and reroute, then a second antenna
# round (G29 in runs/route.rst). The flow's single repair left a
# reroute that had not ended after 40 to 90 minutes (G07, G10).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_global_route.tcl
# One antenna round after detailed routing: each round reroutes the
# design from its first pass (D04: 18,219 violations after it, 6,314
# after the third), about as long as the first route. Sign-off lists
# any antenna left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# That round is skipped for now: in D04 it ran 2 h 40 min and still
# left four shorts in the IR combiner at pass 29 (runs/route.rst).
# The antennas left after detailed routing are listed at sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The closure stage's settings stand in a file of their own, so that
# a change to them redoes only that stage.
include $(FLOW_DIR)/closure.mk
