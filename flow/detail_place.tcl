source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT)

source flow/report.tcl
