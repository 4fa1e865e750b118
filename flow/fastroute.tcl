# ============================================================
# fastroute.tcl  Global routing layers and capacity
# ============================================================

set_routing_layers -signal met1-met4 -clock met3-met4

# Lower layers carry the cell pins and the macro access, so
# they give up more capacity than met3 and met4. At 0.30 on met1
# global routing was clean, but detailed routing then found 27,906
# met1 shorts in its first pass (runs/route.rst).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
