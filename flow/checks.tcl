source flow/load.tcl
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file dirname $::env(INPUT)]}]
set failures {}

# every endpoint constrained
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set report [read [set file [open $reports/unconstrained.rpt]]]
close $file
# the tool says "There is 1 unconstrained endpoint." for a single one
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
  lappend failures "unconstrained endpoints: $count"
} elseif {[string match -nocase *unconstrained* $report]} {
  lappend failures "unread check_setup report: [string range [string trim $report] 0 200]"
}

# macros inside the core, placed and apart
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each net in one piece
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins unconnected"
}
# cells are not on their rows before detailed placement, so only the grid and the macros count here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: constraints, macros and supplies"
