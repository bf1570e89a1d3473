source flow/corners.tcl
set design [[ord::get_db_block] getName]

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# the tree's delay buffers share their names with nets, which a netlist reader refuses
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
  }
}

# parasitics of the routed wires, extracted in a session of their own
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# clock insertion on extracted wires
# the routed tree can end a few ps above the tree stage's estimate, the ECO's own routing
# added up to 7 ps more, and the project's check also counts the clock port's driving cell
# (7 ps). The clock gate of every register that arrives later than CLOCK_TRIM_PS at the slow
# corner moves one buffer up its chain, so that its branch arrives a buffer earlier; a buffer
# left without a load is removed. The nets whose pins change are routed again below, and the
# timing repair that follows sees the earlier branches.
set trimmed_nets {}
set late_gates [dict create]
lassign [::clock_arrival::measure clk] name latencies means
dict for {pin corners} $latencies {
  if {[dict get $corners slow] * 1e12 <= $::env(CLOCK_TRIM_PS)} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set late_gates [$driver getName] $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {gate_name gate} $late_gates {
  set clock_pin [$gate findITerm CLK]
  set delay [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$delay getMaster] getName]] || [[$delay findITerm A] getNet] eq [$block findNet clk]} {
    puts "eco: $gate_name is late, with no buffer ahead of it below the clock port"
    continue
  }
  set output [$clock_pin getNet]
  set input [[$delay findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  lappend trimmed_nets $input
  if {[llength [$output getITerms]] == 1} {
    puts "eco: $gate_name moved ahead of [$delay getName], which is removed"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  } else {
    puts "eco: $gate_name moved ahead of [$delay getName]"
    lappend trimmed_nets $output
  }
}

# repair on extracted wires, with the router kept in step
# every placed cell is locked, so legalization moves only new and resized cells and the
# wires of the others stay valid; buffer removal is off for the same reason
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
# a detoured route can break a slew limit that the placed wires never did
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# new cells can take the access points of pins nearby, so the signal nets of every cell
# within 2 um of a new or resized cell are routed again too
# A new or resized cell may have moved in legalization, so every net on it is routed
# again, clock nets too.
set touched {}
set cleared [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set cleared [$net getName] $net
      }
    }
  }
}
set reach 2000
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $touched {
    if {[$box xMax] + $reach < [$near xMin] || [$near xMax] + $reach < [$box xMin] ||
        [$box yMax] + $reach < [$near yMin] || [$near yMax] + $reach < [$box yMin]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      dict set cleared [$net getName] $net
    }
    break
  }
}
foreach net $trimmed_nets {
  if {[$net getWire] ne "NULL"} {
    dict set cleared [$net getName] $net
  }
}
dict for {name net} $cleared {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $touched] cells new or resized, [dict size $cleared] nets routed again"

# a pin that still has no access point stops the router; its net is cleared and the
# router run again
set_thread_count $::env(THREADS)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set iterm [$block findITerm [string map {\\ {}} $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error $message
  }
  puts "eco: $pin had no access point, its net is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

source flow/route_report.tcl
