# latency at each register clock pin, then the SRAM clock pins against the register mean
lassign [::clock_arrival::measure clk] name latencies means
set file [open $reports/clock.txt w]
foreach corner [dict keys $means] {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [dict get $corners $corner]
  }
  set mean [dict get $means $corner]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $file [format "%s registers %d insertion_ps %.1f skew_ps %.1f mean_ps %.1f earliest_ps %.1f" $corner \
    [llength $times] [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}] [expr {$mean * 1e12}] \
    [expr {$earliest * 1e12}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk $corner]} {
      puts $file [format "%s %s unclocked" $corner [$inst getName]]
      continue
    }
    puts $file [format "%s %s latency_ps %.1f offset_ps %.1f" $corner [$inst getName] \
      [expr {[dict get $arrival clk $corner] * 1e12}] [expr {([dict get $arrival clk $corner] - $mean) * 1e12}]]
  }
}
close $file
puts [exec cat $reports/clock.txt]
