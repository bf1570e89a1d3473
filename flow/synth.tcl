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

# bit 0 of each score comparator
# ABC builds the chain's next stage from its own copy of the kept least-significant term, which
# then drives nothing. As a module of its own until the end, the term stays the chain's only
# input from bit 0, so a change of that term alone is a rewiring of one net.
setattr -set submod "\"least\"" vfe_score_compare*/w:least_term %ci* c:* %i
submod vfe_score_compare*
setattr -mod -set keep_hierarchy 1 vfe_score_compare*_least
select -write $::env(RESULTS)/least.txt vfe_score_compare*/c:*_least
set file [open $::env(RESULTS)/least.txt]
foreach path [split [string trim [read $file]] \n] {
  set slash [string first / $path]
  yosys cd [string range $path 0 [expr {$slash - 1}]]
  yosys rename [string range $path [expr {$slash + 1}] end] least
  yosys cd
}
close $file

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
