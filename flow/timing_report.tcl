set file [open $reports/timing.txt w]
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  foreach {check side} {setup max hold min} {
    puts $file [format "%s %s wns_ps %.1f tns_ps %.1f" $name $check \
      [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    puts $file [format "%s %s worst_ps %.1f" $name $check [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
  }
}
close $file
puts [exec cat $reports/timing.txt]

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_paths.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
