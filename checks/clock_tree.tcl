# libraries of the corner, every flavour, read in place
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CHECK_CORNER)
foreach flavour {LVT SLVT RVT} {
  foreach group [list AO_${flavour}_${corner}_nldm_211120 INVBUF_${flavour}_${corner}_nldm_220122 \
                   OA_${flavour}_${corner}_nldm_211120 SIMPLE_${flavour}_${corner}_nldm_211120 \
                   SEQ_${flavour}_${corner}_nldm_220123] {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_$group.lib $lib_dir/asap7sc7p5t_$group.lib.gz]
    if {![llength $found]} {
      puts "no Liberty file for $group"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
# the SRAMs have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(CHECK_DATABASE)
read_sdc $::env(CHECK_SDC)
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the shift
# mode's case analysis is lifted; the clock path is the same cells and wires in both modes
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# the targets are nominal figures of the tree, so the SDC's OCV derates are taken off
unset_timing_derate

# parasitics: extracted for a routed database, else estimated from placement
if {$::env(CHECK_PARASITICS) eq "spef"} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
}

# the timing graph must exist before pins are queried
report_worst_slack -max -digits 1

# A planted fault: the cell that drives one register's clock gets a fixed delay.
if {$::env(CHECK_PLANT) ne ""} {
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      break
    }
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_full_name [get_cells -of_objects $driver]]
  set input [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  if {[llength $input] > 1} {
    set input [get_pins $inst/CLK]
  }
  set_assigned_delay -cell -from $input -to $driver $::env(CHECK_PLANT)
  puts "planted $::env(CHECK_PLANT) ps on $inst"
}

# register and SRAM clock pins; clock gates belong to the tree
set registers {}
set srams {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  } elseif {[string match fakeram* $cell]} {
    lappend srams [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
puts "FIGURE unclocked [llength $unclocked] [lindex $unclocked 0]"
if {![llength $registers] || ![llength $srams]} {
  puts "[llength $registers] register and [llength $srams] SRAM clock pins"
  exit 1
}

set registers [lsort -real -index 0 $registers]
set srams [lsort -real -index 0 $srams]
set total 0.0
foreach item $registers {
  set total [expr {$total + [lindex $item 0]}]
}
set mean [expr {$total / [llength $registers]}]
puts [format "FIGURE registers %d %.1f %.1f %.1f %s %s" [llength $registers] [lindex $registers 0 0] \
  [lindex $registers end 0] $mean [lindex $registers 0 1] [lindex $registers end 1]]
puts [format "FIGURE srams %d %.1f %.1f" [llength $srams] [expr {$mean - [lindex $srams end 0]}] \
  [expr {$mean - [lindex $srams 0 0]}]]

# slew at every pin on a clock net, when the constraints limit it
if {$::env(CHECK_SLEW_LIMIT) ne ""} {
  set worst 0.0
  set worst_pin none
  set over 0
  set count 0
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $::env(CHECK_SLEW_LIMIT)} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "FIGURE slew %d %.1f %d %s" $count $worst $over $worst_pin]
}
