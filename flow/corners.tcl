define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)

source $::env(RC_TCL)
# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_R]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports [file dirname $::env(OUTPUT)]

# the flow leaves scan_en free, so that hold repair covers the shift paths. Its setup at
# the function clock is never signed off (function mode holds it low and shift runs at
# 5 ns), so the flow does not repair it.
proc read_constraints {} {
  read_sdc $::env(SDC)
  set_false_path -setup -from [get_ports scan_en]
}

# once the tree is built, the SDC picks the register nearest the mean clock arrival as the
# port reference when it is read, so parasitics are estimated first. The final stage reads
# it itself, after extraction.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
if {![info exists defer_constraints]} {
  read_constraints
}
