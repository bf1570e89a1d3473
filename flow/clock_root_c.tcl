source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root buffer at the clock pin
# net repair buffers the root wire only at its far end, which leaves the external driver
# with some 70 um of trunk and about 40 ps at SS. a buffer beside the pin moves all clock
# sinks by the same amount and leaves the skew as it was
set port_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
  }
}
set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set location [list [expr {$pin_x / double($dbu)}] [expr {([$core yMin] + 0.27 * $dbu) / double($dbu)}]]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$port_net getName] -load_pins $loads -location $location \
  -buffer_name clock_root -net_name clock_root_net
# insert_buffer appends a number to the names that it is given
set root [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
assign_ndr -ndr clock_trunk -net [$root_net getName]
puts "root buffer [$root getName] at $location drives [$root_net getName] to [llength $loads] loads"

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# delay early registers
# a register hung on a buffer above the leaves arrives well ahead of the rest and sets the
# skew by itself. registers more than 1.5 balance windows ahead of the mean get delay buffers
# at the clock pin until they are within one window
suppress_message RSZ 69
lassign [::clock_arrival::measure clk] name latencies means
set mean [expr {[dict get $means slow] * 1e12}]
set delayed 0
dict for {pin corners} $latencies {
  set time [expr {[dict get $corners slow] * 1e12}]
  if {$mean - $time < 1.5 * $::env(CLOCK_BALANCE_WINDOW_PS)} {
    continue
  }
  set early [expr {$mean - $::env(CLOCK_BALANCE_WINDOW_PS) - $time}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set count [expr {int(ceil($early / $::env(CLOCK_DELAY_STEP_PS)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[[$inst findITerm CLK] getNet] getName] \
      -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_early -net_name clock_early_net
  }
  puts [format "%s %.1f ps ahead of the mean, %d delay buffers" [get_full_name $pin] [expr {$mean - $time}] $count]
  incr delayed
}
puts "early registers delayed: $delayed"

detailed_placement
check_placement -verbose

# estimated wires for the trim
# the trim reads SPEF, and the slow corner file serves it because both corners share the wire RC here
estimate_parasitics -placement -spef_file [file rootname $::env(OUTPUT)].spef
write_db $::env(OUTPUT)

source flow/clock_report.tcl
