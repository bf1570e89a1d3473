source flow/load.tcl

buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

# repair buffers come without supplies
global_connect
write_db $::env(OUTPUT)
