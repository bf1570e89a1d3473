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
read_sdc $::env(VIEW_SDC)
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
