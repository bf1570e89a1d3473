yosys -import

set libs $::env(SYNTH_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS) $::env(ICG_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $::env(DESIGN) -G HARRIS_SIZE=$::env(HARRIS_SIZE) \
  --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# each unit stays a module until mapping, so that cells can be counted by unit
setattr -mod -set keep_hierarchy 1 $::env(DESIGN)/c:* %M A:liberty_cell %d

# registers behind a kept net are kept too, so that no pass merges the copies
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map $::env(LCU_MAP)
opt -purge

# flops keep their register names; DFFHQx4 has no scan twin, so every flop maps to DFFHQN
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

set constraints $::env(RESULTS)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# cells by unit
set stat_args $liberty_args
foreach lib [concat $::env(DFF_LIB) $::env(ICG_LIB) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $::env(RESULTS)/units.txt stat {*}$stat_args

# cells keep their unit's path through the flattening, for placement queries by unit
yosys rename -enumerate -pattern cell% c:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $::env(RESULTS)/cells.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS)/$::env(DESIGN).v
