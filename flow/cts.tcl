source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers, so their pins are taken off the clock net and hung on the register tree later.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# clock gates
# synthesis maps each gate to the smallest RVT ICG, which is slow at the slow corner.
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
    }
  }
}

# clock gates at their registers
# the placer puts each gate by the logic of its enable, up to 40 um from the registers that it
# clocks, and its branch then starts with a long wire. Each gate moves to the centroid of its
# registers before the tree is built; repair after the tree takes care of the longer enable wire.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# tree
# the trunk from the south-west pin to the centroid of the register clock pins is the tree
# builder's own root wire, buffered by the clock net repair. It gets the wide rule afterwards.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -repair_clock_nets
report_cts -out_file $reports/cts.rpt

# leaf buffers at their registers
# the tree builder puts the leaf buffers of a small gated branch at the branch points of its
# H-tree, up to 75 um from the registers that they drive, and that leaf wire then sets the
# clock-pin slew. A buffer that drives only registers moves to their centroid, with the dummy
# loads on its net.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set registers {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
      lappend registers $load
    } else {
      set registers {}
      break
    }
  }
  if {![llength $registers]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $registers {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 10 * $dbu} {
    continue
  }
  foreach cell [concat $inst $dummies] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
puts "leaf buffers moved to their registers: $moved"

# trunk rule
# the port net keeps the default rule, because a wide wire joining the pin makes L-shaped M5
# metal that breaks the rectangle-only rule. Wide wires on M4 and M6 must be an odd multiple
# of the minimum width, so the rule triples it.
create_ndr -name clock_trunk -spacing *2 -width *3
set net [$block findNet clk]
while {1} {
  if {[$net getName] ne "clk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  puts "trunk [$net getName] to [$inst getName] at [lrange [$inst getLocation] 0 1]"
  set net [[$inst findITerm Y] getNet]
}
puts "trunk ends at [$net getName] with [llength $loads] loads"

set_placement_padding -global -left 0 -right 0
detailed_placement
unset_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_R]
estimate_parasitics -placement

set_propagated_clock [all_clocks]

proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrival clk slow] * 1e12}]
}

# SRAM clock pins on the register tree
# each SRAM gets a pair of buffers of its own: one at the nearest pin of the free-running net
# that feeds it, so the tree sees a single buffer input, and one beside the SRAM's clock pin,
# so the pin sees a short wire. The net is the one whose arrival brings the SRAM pin closest
# to its offset ahead of the register mean.
proc free_tree_nets {} {
  set found {}
  set nets [list [[ord::get_db_block] findNet clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        # the tree builder's dummy loads drive nothing
        if {$output eq "NULL" || [string match sram_clock* [$inst getName]]} {
          continue
        }
        lappend nets $output
        lappend found [list $output $inst [arrival_ps [$inst getName]/Y]]
      }
    }
  }
  return $found
}

# latency from the feeding net to the SRAM pin, a first guess for both buffers and the wire
proc feed_delay_ps {distance} {
  return [expr {40.0 + 0.2 * $distance}]
}

proc feed_sram {sram tap correction} {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best_cost 1e9
  foreach candidate $::free_nets {
    lassign $candidate net driver arrival
    foreach iterm [$net getITerms] {
      if {[string match sram_clock* [[$iterm getInst] getName]] || ![lindex [$iterm getAvgXY] 0]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
      set guess [expr {$arrival + [feed_delay_ps $distance]}]
      set cost [expr {abs($guess + $correction - $::target)}]
      if {$distance > $::env(SRAM_CLOCK_REACH)} {
        set cost [expr {$cost + 10.0 * ($distance - $::env(SRAM_CLOCK_REACH))}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $guess $x $y]
      }
    }
  }
  lassign $best net guess x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  return $guess
}

lassign [::clock_arrival::measure clk] name latencies means
set target [expr {[dict get $means slow] * 1e12 - $::env(SRAM_CLOCK_OFFSET_PS)}]
set free_nets [free_tree_nets]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_feeds {}
foreach sram $srams {
  set index [llength [dict keys $sram_feeds]]
  set tap [odb::dbInst_create $block $buffer_master sram_clock_tap_$index]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + round(3.0 * $side * $dbu)}] [expr {$pin_y - round(3.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  # a net named like a cell reads as a pin of that cell in netlists and SPEF
  set wire [odb::dbNet_create $block sram_clock_feed_$index]
  set leaf [odb::dbNet_create $block sram_clock_leaf_$index]
  $wire setSigType CLOCK
  $leaf setSigType CLOCK
  [$tap findITerm Y] connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $leaf
  [$sram findITerm clk] connect $leaf
  dict set sram_feeds [$sram getName] [list $tap [feed_sram $sram $tap 0.0]]
}
detailed_placement
estimate_parasitics -placement

# gated branches
# the tree builder balances the branches behind the clock gates only coarsely, so a branch
# whose registers arrive early gets delay buffers in front of its gate until its mean is
# within the window below the latest register.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set driver [$driver getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# insert_buffer needs -net to take a pin object, and then warns that it ignores it
suppress_message RSZ 69
set gate_of_pin {}
lassign [::clock_arrival::measure clk] name latencies means
dict for {pin corners} $latencies {
  set gate [gate_of [sta::sta_to_db_inst [$pin instance]]]
  if {$gate ne ""} {
    dict set gate_of_pin $pin $gate
  }
}
for {set round 1} {$round <= 6} {incr round} {
  lassign [::clock_arrival::measure clk] name latencies means
  set latest 0.0
  set arrivals {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e12}]
    set latest [expr {max($latest, $time)}]
    if {[dict exists $gate_of_pin $pin]} {
      dict lappend arrivals [dict get $gate_of_pin $pin] $time
    }
  }
  set wanted [expr {$latest - $::env(CLOCK_BALANCE_WINDOW_PS)}]
  set added 0
  dict for {gate times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(($wanted - $mean) / $::env(CLOCK_DELAY_STEP_PS) + 0.5)}]
    if {$round > 1 && $count > 1} {
      set count 1
    }
    # a branch with a wide spread of its own stops where its latest register would pass the
    # tree's latest, so that the balancing never adds to the insertion delay
    set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
    set count [expr {min($count, int($room / $::env(CLOCK_DELAY_STEP_PS)))}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[[$gate findITerm CLK] getNet] getName] \
        -load_pins [[sta::find_instance [$gate getName]] find_pin CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr added
    }
  }
  puts [format "balance round %d: latest %.1f ps, %d delay buffers added" $round $latest $added]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM offsets, measured again once the branches are balanced
# each round feeds an SRAM that is still off again, with the difference between its
# measured and its guessed latency added to every guess.
foreach round {1 2 3} {
  lassign [::clock_arrival::measure clk] name latencies means
  set target [expr {[dict get $means slow] * 1e12 - $::env(SRAM_CLOCK_OFFSET_PS)}]
  set free_nets [free_tree_nets]
  set moved 0
  dict for {sram_name feed} $sram_feeds {
    lassign $feed tap guess
    set measured [arrival_ps $sram_name/clk]
    if {abs($measured - $target) < 8.0} {
      continue
    }
    set guess [feed_sram [$block findInst $sram_name] $tap [expr {$measured - $guess}]]
    dict set sram_feeds $sram_name [list $tap $guess]
    puts [format "round %d %s %.1f ps off, fed from %s" $round $sram_name [expr {$measured - $target}] \
      [[[$tap findITerm A] getNet] getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# timing repair at both corners
# the SDC is read again now that the tree is built, so that port budgets count from the
# mean register arrival at each corner.
set ::clock_tree_built 1
read_constraints
source flow/clock_report.tcl
file rename -force $reports/clock.txt $reports/clock_tree.txt
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT)

source flow/clock_report.tcl
source flow/timing_report.tcl
source flow/report.tcl
