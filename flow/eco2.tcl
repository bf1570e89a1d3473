# Second ECO round on the routed database: the first round's own rerouting and the clock trim's
# nets, which that round timed without wires, move some slacks after its repair. This round
# times the first round's extracted wires, repairs what is under the margins, and routes again
# only if it changed a cell.
source flow/corners.tcl
source flow/eco_route.tcl
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database has no global routes"
}

read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set masters [eco_lock $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN_PS)

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed == 0} {
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco2: every endpoint is within the margins, no cell changed, nothing routed again"
  file delete $reports/drc.rpt
} else {
  eco_route $block $masters $reports
}
source flow/route_report.tcl
