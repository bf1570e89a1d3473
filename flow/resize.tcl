source flow/load.tcl
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

report_design_area
report_worst_slack -max
report_tns

# repair buffers come without supplies
global_connect
write_db $::env(OUTPUT)
