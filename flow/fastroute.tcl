# ============================================================
# fastroute.tcl  Global routing layers and capacity
# ============================================================

set_routing_layers -signal met1-met4 -clock met3-met4

# Lower layers carry the cell pins and the macro access, so
# they give up more capacity than met3 and met4. With 0.45 on met1
# the overflow left in the channels beside the ACS fence, where few
# cells stand, was mostly horizontal (runs/route.rst).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
