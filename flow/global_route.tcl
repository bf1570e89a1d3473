source flow/corners.tcl

# clock nets stay on the upper layers that the tree was estimated on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a wide wire joining the clock pin makes L-shaped M5 metal that breaks the rectangle-only
# rule, and later buffering can leave the trunk rule on the port net, so it is cleared here
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
$clock_port_net setNonDefaultRule NULL

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# timing with global-route parasitics, before any repair
estimate_parasitics -global_routing
source flow/timing_report.tcl
file rename -force $reports/timing.txt $reports/timing_unrepaired.txt

# the congestion report is written only while overflow remains. The stage then stops with
# its reports, and its database goes to a side file, so detailed routing never starts.
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
  write_db [file rootname $::env(OUTPUT)]_overflow.odb
  puts "global route left overflow, see $reports/congestion.rpt"
  exit 1
}

# input ports get a hold margin of their own for the repair
# Their hold counts from the register nearest the mean clock arrival, not from a shared
# clock path, so it moved by up to 40 ps between global-route estimates and extraction.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_MARGIN_PS)}] $inputs

# repair with global-route parasitics
# slew and hold keep a margin here, because extracted wires after detailed routing come out
# a few percent slower and move the clock arrivals by up to 20 ps.
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF changes
check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
write_db $::env(OUTPUT)

# reports against the SDC's own port hold
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs

source flow/timing_report.tcl
source flow/report.tcl
