set defer_constraints 1
source flow/corners.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed database, read again after the SDC for its port loads
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
source flow/timing_report.tcl
file rename -force $reports/timing.txt $reports/timing_routed.txt

# cells and nets as routed
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set pins([$net getName]) [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# every net with a new or moved pin loses its wires and is routed again
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins($name)] || $pins($name) != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location($name)] && $location($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $changed] nets routed again"
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUTPUT)

set violations 0
if {[file exists $reports/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/drc.rpt]]
}
set file [open $reports/drc_count.txt w]
puts $file "violations $violations"
close $file
puts [exec cat $reports/drc_count.txt]
