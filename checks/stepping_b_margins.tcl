set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(RC_TCL)
# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics are read on both sides of the SDC, whose port references and loads need them.
# The estimate runs first even when a SPEF is given, because estimating a rewired net later
# crashes in a session that has only read a SPEF.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
estimate_parasitics -placement
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
# function mode as sign-off times it, with scan_en held low
set ::env(SCAN_ENABLE) 0
read_sdc $::env(SDC)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# sign-off times with 5% derates early and late, which the SDC must carry
set file [open $::env(SDC)]
set constraints [read $file]
close $file
foreach {side value} {early 0.95 late 1.05} {
  if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+$value\\s*\$" $constraints]} {
    error "$::env(SDC) sets no $side derate of $value"
  }
}

set scene [sta::cmd_scene]
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# database queries
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc buffer_like {inst} {
  return [expr {![is_register $inst] && [llength [input_nets $inst]] == 1}]
}

# back through buffers and inverters to the register, port or gate that makes the signal
proc source_net {net} {
  while {[set iterm [driver $net]] ne "NULL" && [buffer_like [$iterm getInst]]} {
    set net [lindex [input_nets [$iterm getInst]] 0]
  }
  return $net
}

# the net and every copy of it made by buffers and inverters
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [loads [lindex $found $index]] {
      set inst [$iterm getInst]
      if {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[plain [$inst getName]] drives no net"
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

proc spares {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^spare_\\d+_$kind\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no spare cells spare_*_$kind"
  }
  return $found
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  # centres are kept doubled to stay in whole database units
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 2.0 / $::dbu}]
}

# what-if edits on a spare, in this session only
proc free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc estimate {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# timing queries, in picoseconds
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc slack_text {end} {
  return [expr {$end eq "" ? "no path" : [format %.1f [get_property $end slack]]}]
}

# arrival at the first pin on the path that matches
proc arrival_at {end pattern} {
  foreach point [get_property $end points] {
    if {[string match $pattern [get_full_name [get_property $point pin]]]} {
      return [get_property $point arrival]
    }
  }
  error "no pin $pattern on the path to [get_full_name [get_property $end endpoint]]"
}

# limit and present value from the tool's check report of one net
proc net_check {net kind} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -$kind -net [sta::find_net [$net getName]] -verbose -digits 3} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set label [string map {_ { }} $kind]
  if {![regexp -line "^$label +(\\S+)" $text -> limit] || ![regexp -line "^[lindex $label 1] +(\\S+)" $text -> value]} {
    error "no $label check on [plain [$net getName]]"
  }
  return [list $value $limit]
}

set mode [expr {$spef eq "" ? "placement estimate" : "SPEF $spef"}]
say "stepping B margins, corner $corner, [llength $libs] Liberty files"
say "database $::env(INPUT)"
say "parasitics: $mode"
say "SDC $::env(SDC) with scan_en held low, derates 0.95 early and 1.05 late"
say ""

set comparators {north_west north north_east west east south_west south south_east}
set patched {east south_west south south_east}
set reserve 60.0

# comparators: the term gate behind least_term, and its net into the chain
set terms {}
foreach name $comparators {
  set prefix u_suppress.u_compare_$name
  set least NULL
  foreach candidate [list $prefix.least_term $prefix.least.least_term] {
    if {[set least [$block findNet $candidate]] ne "NULL"} {
      break
    }
  }
  if {$least eq "NULL"} {
    error "no net $prefix.least_term"
  }
  set greater [$block findNet u_suppress.greater_$name]
  if {$greater eq "NULL"} {
    error "no net u_suppress.greater_$name"
  }
  set net [source_net $least]
  if {[set iterm [driver $net]] eq "NULL" || [is_register [$iterm getInst]]} {
    error "no gate drives [plain [$least getName]]"
  }
  set term [$iterm getInst]
  set module 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.least.* [$inst getName]]} {
      incr module
    }
  }
  dict set terms $name [dict create least $least greater $greater term $term net [output_net $term] module $module]
}

# (a) setup slack through each comparator
set section_a {}
lappend section_a "(a) comparators, setup at $corner, slack in ps"
lappend section_a "the term net carries bit 0 into the chain, and is least_term itself when the least module is kept"
lappend section_a [format "%-11s %-2s %-46s %-20s %9s %9s" comparator B "term net" "term gate" term greater]
foreach name $comparators {
  dict with terms $name {}
  if {$module} {
    set kind "least module, $module cells"
  } else {
    # without the least module, least_term is left unloaded and the gate's own output carries
    # bit 0 into the chain
    set kind "folded, least_term unloaded"
  }
  # a search frees the paths of the one before, so each slack is read at once
  set through_term [slack_text [worst_path -through [sta::find_net [$net getName]] -path_delay max]]
  set through_greater [slack_text [worst_path -through [sta::find_net [$greater getName]] -path_delay max]]
  if {$through_greater eq "no path"} {
    error "no setup path through [$greater getName]"
  }
  lappend section_a [format "%-11s %-2s %-46s %-20s %9s %9s  %s" $name [expr {$name in $patched ? "B" : ""}] \
    [plain [$net getName]] [[$term getMaster] getName] $through_term $through_greater $kind]
}

# registers that the overflow flag touches
set reply_port [$block findBTerm {rsp_data[2]}]
if {$reply_port eq "NULL" || [$reply_port getNet] eq "NULL"} {
  error "no port rsp_data\[2\]"
}
# rsp_data[2] is reply_data[2], so the flop behind the port buffer carries bit 2 of a read
set iterm [driver [source_net [$reply_port getNet]]]
if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} {
  error "rsp_data\[2\] does not come from a register through buffers"
}
set reply [$iterm getInst]
set reply_data [[$reply findITerm D] getNet]
set dropped [find_register {^u_keypoint_list\.keypoint_dropped(\$_|$)}]
set command_value [find_register {^u_command\.command_value\[2\](\$_|$)}]
set flags [list [find_register {^u_command\.row_length_flag(\$_|$)}] [find_register {^u_command\.frame_flag(\$_|$)}]]

# the drop strobe as it reaches u_command, or the register's own output
set strobe [output_net $dropped]
foreach net [copies $strobe] {
  if {[string match *keypoint_dropped [plain [$net getName]]]} {
    set strobe $net
  }
}

if {$corner eq "slow"} {
  # (b) reply bit 2 and the drop strobe
  set section_b {}
  lappend section_b "(b) registers on the overflow flag's paths, setup at $corner, slack in ps"
  lappend section_b [format "%-44s %-6s %9s  %s" register paths slack "worst start or end"]
  foreach register [list $reply $dropped] {
    set name [$register getName]
    foreach {side search} [list into [list -to [sta::find_pin $name/D]] from [list -from [sta::find_instance $name]]] {
      set end [worst_path {*}$search -path_delay max]
      if {$end eq ""} {
        error "no setup path $side [plain $name]"
      }
      set far [expr {$side eq "into" ? "from [get_full_name [get_property $end startpoint]]" : \
        "to [get_full_name [get_property $end endpoint]]"}]
      lappend section_b [format "%-44s %-6s %9s  %s" [expr {$side eq "into" ? [plain $name] : ""}] $side \
        [slack_text $end] $far]
    }
  }

  # (d) load margin on the nets that B taps
  set taps {}
  set feeds {}
  foreach name $patched {
    dict with terms $name {}
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match u_suppress.u_compare_$name.least.* [$inst getName]]} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      set cells [list $term]
    }
    foreach inst $cells {
      foreach net [input_nets $inst] {
        dict lappend feeds [$net getName] $name
      }
    }
  }
  dict for {name users} $feeds {
    dict set taps $name [expr {[llength $users] == 1 ? "least of $users" : "least of [llength $users]"}]
  }
  foreach net [copies [output_net $dropped]] {
    dict set taps [$net getName] "drop strobe"
  }
  foreach net [copies [output_net $command_value]] {
    dict set taps [$net getName] "command_value\[2\]"
  }

  # the status-write decode is the input that both flags' clear gates share beside their own
  # command_value bit, and synthesis may have merged it away
  set shared {}
  foreach flag $flags bit {0 1} {
    set value [find_register "^u_command\\.command_value\\\[$bit\\\](\\\$_|\$)"]
    set own [concat [copies [output_net $value]] [copies [output_net $flag]]]
    set found {}
    set queue [list [[$flag findITerm D] getNet]]
    set seen $queue
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set iterm [driver $net]
      if {$iterm eq "NULL" || [is_register [$iterm getInst]]} {
        continue
      }
      set inputs [input_nets [$iterm getInst]]
      set clears 0
      foreach input $inputs {
        if {$input in $own} {
          set clears 1
        }
      }
      foreach input $inputs {
        if {$clears && $input ni $own} {
          lappend found [[source_net $input] getName]
        }
      }
      foreach input $inputs {
        if {$input ni $seen} {
          lappend seen $input
          lappend queue $input
        }
      }
    }
    lappend shared [lsort -unique $found]
  }
  set decode {}
  foreach name [lindex $shared 0] {
    if {$name in [lindex $shared 1]} {
      lappend decode $name
      dict set taps $name "status-write decode"
    }
  }
  dict set taps [$reply_data getName] "reply bit 2 data"

  set input_cap 0.0
  foreach kind {nand2 nor2 inv aoi22 oai21 ao22 xnor2} {
    set inst [lindex [spares $kind] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set port [sta::Pin_liberty_port [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
        set input_cap [expr {max($input_cap, [$port capacitance $scene max] * 1e15)}]
      }
    }
  }
  set wire_cap [expr {[est::wire_signal_capacitance $scene] * 1e9 * 30}]
  set added [expr {$input_cap + $wire_cap}]

  set section_d {}
  lappend section_d "(d) load on the nets that B taps, at $corner, one more RVT input ([format %.2f $input_cap] fF,\
    the largest spare input) and 30 um of wire ([format %.2f $wire_cap] fF)"
  if {![llength $decode]} {
    lappend section_d "no status-write decode net is shared by both flags' clear gates"
  }
  # present load, before any edit
  set present {}
  dict for {name role} $taps {
    set net [$block findNet $name]
    if {[driver $net] eq "NULL"} {
      error "no driver on [plain $name]"
    }
    set wire [expr {[sta::Net_wire_capacitance [sta::find_net $name] $scene max] * 1e15}]
    dict set present $name [concat [net_check $net max_capacitance] [net_check $net max_slew] $wire]
  }

  # (a) the patch on the nearest free spare NAND2 of each B comparator, all four in place at once
  lappend section_a ""
  lappend section_a "tie-break patch on a spare RVT NAND2x1 in place of the term gate, against the $reserve ps reserve"
  lappend section_a "wire is the reach to the farthest load, cost the spare and its wire on the worst path, and slack\
    the worst setup slack through the spare with the four patches in place"
  lappend section_a [format "%-11s %-16s %8s %9s %9s %9s" comparator spare "wire um" "cost ps" "reserve" "slack"]
  set used {}
  set undo {}
  foreach name $patched {
    dict with terms $name {}
    set points [lmap iterm [loads $net] {centre [$iterm getInst]}]
    set best ""
    foreach spare [spares nand2] {
      if {$spare in $used} {
        continue
      }
      set reach [tcl::mathfunc::max {*}[lmap point $points {distance [centre $spare] $point}]]
      if {$best eq "" || $reach < $length} {
        set best $spare
        set length $reach
      }
    }
    lappend used $best
    set inputs [input_nets $term]
    if {[llength $inputs] != 2} {
      error "[plain [$term getName]] has [llength $inputs] inputs, not two"
    }
    free $best
    foreach iterm [$term getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend undo [list $term [[$iterm getMTerm] getName] $net $best [[$best findITerm A] getNet]]
      }
    }
    rewire $best A [lindex $inputs 0]
    rewire $best B [lindex $inputs 1]
    rewire $best Y $net
    estimate [concat $inputs [list $net]]
    set spare_name [$best getName]
    set end [worst_path -through [sta::find_pin $spare_name/Y] -path_delay max]
    if {$end eq ""} {
      error "no setup path through $spare_name"
    }
    set before ""
    set after ""
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$previous eq "$spare_name/Y"} {
        set after [get_property $point arrival]
      }
      if {[string match $spare_name/* $pin] && $pin ne "$spare_name/Y"} {
        set before [get_property $point arrival]
      }
      set previous $pin
    }
    if {$before eq "" || $after eq ""} {
      error "the worst path through $spare_name does not show its input and load"
    }
    set cost [expr {$after - $before}]
    lappend section_a [format "%-11s %-16s %8.1f %9.1f %9.1f %9s" $name $spare_name $length $cost \
      [expr {$reserve - $cost}] [slack_text $end]]
  }

  # The patch is taken out again before the loads are added. set_load replaces the net's own
  # wire, so each net gets its present wire plus the addition, and then its present wire back.
  foreach item $undo {
    lassign $item term pin net spare tie
    foreach spare_pin {A B} {
      rewire $spare $spare_pin $tie
    }
    [$spare findITerm Y] disconnect
    rewire $term $pin $net
  }
  lappend section_d [format "%-30s %-20s %-22s %7s %7s %7s %7s %7s %7s" net role driver "cap fF" "max fF" \
    "margin" "slew ps" "after" "max ps"]
  dict for {name values} $present {
    lassign $values cap cap_limit slew slew_limit wire
    set net [$block findNet $name]
    set_load [expr {$wire + $added}] [sta::find_net $name]
    set after [lindex [net_check $net max_slew] 0]
    set_load $wire [sta::find_net $name]
    lappend section_d [format "%-30s %-20s %-22s %7.2f %7.2f %7.2f %7.1f %7.1f %7.1f" [plain $name] \
      [dict get $taps $name] [[[[driver $net] getInst] getMaster] getName] $cap $cap_limit \
      [expr {$cap_limit - $cap - $added}] $slew $after $slew_limit]
  }

  foreach line [concat $section_a {{}} $section_b {{}} $section_d] {
    say $line
  }
}

if {$corner eq "fast"} {
  # (c) hold into the spare flops nearest the status flags, with the flag's set path made of
  # the same cluster's AOI22 and NOR2 (keypoint_dropped on both B inputs, the other inputs
  # left tied), so that keypoint_dropped passes two spare gates
  set x 0
  set y 0
  foreach flag $flags {
    lassign [centre $flag] flag_x flag_y
    set x [expr {$x + $flag_x / [llength $flags]}]
    set y [expr {$y + $flag_y / [llength $flags]}]
  }
  set nearest [lrange [lsort -real -index 1 [lmap flop [spares {flop_\d+}] {
    list $flop [distance [centre $flop] [list $x $y]]
  }]] 0 1]

  set section_c {}
  lappend section_c "(c) hold at $corner into the spare flops nearest the status flags, from\
    [plain [$dropped getName]] through two spare gates, in ps"
  lappend section_c [format "%-16s %8s %9s %9s %9s %9s %9s %9s" flop "from um" launch capture difference gates \
    estimate slack]
  set wired ""
  foreach item $nearest {
    lassign $item flop away
    set flop_name [$flop getName]
    regexp {^(spare_\d+)_} $flop_name -> cluster
    set gate [$block findInst ${cluster}_aoi22]
    set inverter [$block findInst ${cluster}_nor2]
    if {$gate eq "NULL" || $inverter eq "NULL"} {
      error "no AOI22 or NOR2 in $cluster"
    }
    if {$wired ne $cluster} {
      foreach inst [list $gate $inverter $flop] {
        free $inst
      }
      set first [odb::dbNet_create $block ${cluster}_margins_first]
      set second [odb::dbNet_create $block ${cluster}_margins_second]
      rewire $gate B1 $strobe
      rewire $gate B2 $strobe
      rewire $gate Y $first
      rewire $inverter A $first
      rewire $inverter Y $second
      set wired $cluster
    }
    free $flop
    set tie [[$flop findITerm D] getNet]
    rewire $flop D $second
    estimate [list $strobe $first $second]
    set end [worst_path -to [sta::find_pin $flop_name/D] -path_delay min]
    if {$end eq ""} {
      error "no hold path into $flop_name"
    }
    # pin queries free the path, so it is read first
    set gates [expr {[arrival_at $end [$inverter getName]/Y] - [arrival_at $end [$gate getName]/B?]}]
    set slack [slack_text $end]
    set launch [get_property [sta::find_pin [$dropped getName]/CLK] arrival_min_rise]
    set capture [get_property [sta::find_pin $flop_name/CLK] arrival_max_rise]
    lappend section_c [format "%-16s %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $flop_name $away $launch $capture \
      [expr {$launch - $capture}] $gates [expr {$launch - $capture + $gates}] $slack]
    rewire $flop D $tie
  }
  lappend section_c "the estimate is the clock difference plus the two gates; the slack is the rewired path as\
    timed, with clock-to-output, hold time, uncertainty and the common-path credit"
  foreach line $section_c {
    say $line
  }
}

if {[info exists ::env(OUTPUT)]} {
  set file [open $::env(OUTPUT) w]
  puts $file [join $lines \n]
  close $file
}
