# An ECO round of stepping C on its routed database, for both rounds: repair on the extracted
# wires, legalize the new and resized cells, then route every net again from the global
# router's guides. The caller sets round (1 or 2).
#
# C's first round routed only the nets near its changes, as A's rounds do, and the router
# stopped twice on a pin with no access point (DRT-1231); one pin had no changed cell near it.
# A route of every net from the same guides ended with 0 markers ("Stepping C build"
# record in the runs folder). The unchanged cells keep their places, so the guides still hold.
# A's ECO scripts stay as released, so that A's stage stamps hold; the repair and the
# legalization below repeat their lines for that reason.
source flow/corners.tcl
source flow/eco_route.tcl
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database has no global routes"
}
if {$round == 1} {
  set setup_margin $::env(ECO_SETUP_MARGIN_PS)
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
  # the tree's delay buffers share their names with nets, which a netlist reader refuses
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
    }
  }
} else {
  set setup_margin $::env(ECO2_SETUP_MARGIN_PS)
  set hold_margin $::env(ECO2_HOLD_MARGIN_PS)
}

# parasitics of the routed wires, extracted in a session of their own
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set masters [eco_lock $block]
global_route -start_incremental
# a detoured route can break a slew limit that the placed wires never did
repair_design
# Buffers may go: every net is routed again, so no wire depends on them. On a full reroute
# of the first round, the three worst setup paths (-23.7 ps to u_command.flush_request) ran
# from cmd_data[62] through eight hold buffers, with 70 to 99 ps of hold slack at FF.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# the clock trim's gates (first round) are connected again inside the incremental window, so
# that the global router takes their nets as changed
if {$round == 1} {
  set file [open $reports/trimmed.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      set pin [[$block findInst $name] findITerm CLK]
      set net [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
  }
  close $file
}

# new and resized cells are legalized; the others stay locked in their places
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr changed
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
puts "eco round $round: $changed cells new or resized"
if {$changed > 0} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

if {$changed == 0 && $round == 2} {
  puts "eco round 2: every endpoint is within the margins, no cell changed, nothing routed again"
  file delete $reports/drc.rpt
} else {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  # Every net loses its wires, clock nets too. With the clock wires kept, the router changed
  # two of them (the root buffer's net and the next) and left each in pieces, which only
  # their extraction showed (two and three pieces).
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco round $round: the wires of $count nets removed, every net routed again from the guides"
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 \
    -verbose 1
}
source flow/route_report.tcl
