set defer_constraints 1
source flow/corners.tcl
set folder [file dirname $::env(OUTPUT)]
set design [[ord::get_db_block] getName]

# A cell or net named with plain brackets reads as a bus bit in the netlist and SPEF, apart
# from the database's escaped names; the stages name theirs without, and the stage stops on one.
set block [ord::get_db_block]
set bracketed {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    lappend bracketed [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[$block findBTerm [$net getName]] eq "NULL" && [regexp {(^|[^\\])\[} [$net getName]]} {
    lappend bracketed [$net getName]
  }
}
if {[llength $bracketed]} {
  error "names with plain brackets: [lrange $bracketed 0 9]"
}

# fill every row, then tie every new cell to the supplies
# decap is left out after routing because its metal can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(OUTPUT)
write_def $folder/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/$design.v

# timing with extracted parasitics, one extraction read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$design.spef
# the SPEF is read again after the SDC, whose port loads would otherwise be timed wrongly.
foreach corner {slow fast} {
  read_spef -corner $corner $folder/$design.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $folder/$design.spef
}

source flow/timing_report.tcl
source flow/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
