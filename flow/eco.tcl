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

# repair on extracted wires, with the router kept in step
source flow/eco_route.tcl
set masters [eco_lock $block]
global_route -start_incremental
# a detoured route can break a slew limit that the placed wires never did
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
# the gates that the clock trim moved are connected again inside the incremental window, so
# that the global router takes their nets as changed
set file [open $reports/trimmed.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} {
    continue
  }
  set pin [[$block findInst $name] findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  $pin connect $net
}
close $file

eco_route $block $masters $reports
source flow/route_report.tcl
