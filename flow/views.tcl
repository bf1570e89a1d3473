set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
set folder [file dirname $::env(OUTPUT)]
set design [[ord::get_db_block] getName]

# parasitics of the final layout, extracted for the corner's view or read from the slow one's
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $folder/${design}_$corner.spef
  write_spef $spef
}

# The SDC picks the register nearest the mean clock arrival as the port reference when it is
# read, so the wires are loaded before it, as in sign-off. The SPEF is read again after it,
# because its port loads are timed wrongly until then.
# The views' SDC has no driving cell, because the timing model would count the clock port's
# driver into every arc and show the top better hold than the block has.
read_spef $spef

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift
# mode the registers behind the gates would have no arrival and the reference register would be
# chosen among the rest. Case analysis is therefore set only after the SDC has chosen it, which
# gives the choice that sign-off makes; the clock path has the same cells and wires in both modes.
set held_cases {}
rename set_case_analysis set_case_analysis_now
proc set_case_analysis {args} {
  lappend ::held_cases $args
}
read_sdc $::env(VIEW_SDC)
rename set_case_analysis {}
rename set_case_analysis_now set_case_analysis
foreach case $held_cases {
  set_case_analysis {*}$case
}
read_spef $spef

# the SDC of a mode, as the tool resolved it once the tree is built
if {[file extension $::env(OUTPUT)] eq ".sdc"} {
  write_sdc -no_timestamp $::env(OUTPUT)
  exit
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
