foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(RC_TCL)
# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LVT first and SLVT where timing needs it; RVT is kept for spares
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_R]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
