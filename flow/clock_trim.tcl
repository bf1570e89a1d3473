source flow/corners.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# clock insertion on extracted wires
# the routed tree can end a few ps above the tree stage's estimate, the ECO's own routing
# added up to 7 ps more, and the project's check also counts the clock port's driving cell
# (7 ps). The clock gate of every register that arrives later than CLOCK_TRIM_PS at the slow
# corner moves one buffer up its chain, so that its branch arrives a buffer earlier; a buffer
# left without a load is removed. The nets whose pins change lose their wires here and are routed
# again in the ECO, whose timing repair then sees the earlier branches. The netlist is edited
# in a session of its own, because the repair refuses a netlist changed after its parasitics
# were read (EST-0104).
set trimmed_nets {}
set late_gates [dict create]
lassign [::clock_arrival::measure clk] name latencies means
dict for {pin corners} $latencies {
  if {[dict get $corners slow] * 1e12 <= $::env(CLOCK_TRIM_PS)} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set late_gates [$driver getName] $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {gate_name gate} $late_gates {
  set clock_pin [$gate findITerm CLK]
  set delay [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$delay getMaster] getName]] || [[$delay findITerm A] getNet] eq [$block findNet clk]} {
    puts "eco: $gate_name is late, with no buffer ahead of it below the clock port"
    continue
  }
  set output [$clock_pin getNet]
  set input [[$delay findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  lappend trimmed_nets $input
  if {[llength [$output getITerms]] == 1} {
    puts "eco: $gate_name moved ahead of [$delay getName], which is removed"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  } else {
    puts "eco: $gate_name moved ahead of [$delay getName]"
    lappend trimmed_nets $output
  }
}

foreach net $trimmed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open [file dirname $::env(OUTPUT)]/trimmed.txt w]
foreach gate_name [dict keys $late_gates] {
  if {[[[dict get $late_gates $gate_name] findITerm CLK] getNet] in $trimmed_nets} {
    puts $file $gate_name
  }
}
close $file
write_db $::env(OUTPUT)
