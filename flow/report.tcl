set reports [file dirname $::env(OUTPUT)]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $reports/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set flavours [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set file [open $reports/summary.txt w]
puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $file "cells $cells"
dict for {flavour count} $flavours {
  puts $file "cells_$flavour $count [format %.1f%% [expr {100.0 * $count / $cells}]]"
}
close $file

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
puts [exec cat $reports/summary.txt]
