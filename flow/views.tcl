set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
set folder [file dirname $::env(OUTPUT)]
set design [[ord::get_db_block] getName]

# the views' SDC has no driving cell, because the timing model would count the clock port's
# driver into every arc and show the top better hold than the block has.
set ::clock_tree_built 1
source $::env(RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(VIEW_SDC)

# the SDC of a mode, as the tool resolved it once the tree is built
if {[file extension $::env(OUTPUT)] eq ".sdc"} {
  write_sdc -no_timestamp $::env(OUTPUT)
  exit
}

write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
