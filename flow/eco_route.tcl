# The routing half of an ECO on a routed database, shared by the ECO stages.

# Every placed cell is locked, so legalization moves only new and resized cells and the
# wires of the others stay valid; buffer removal is off for the same reason. The masters
# are returned, so that eco_route can tell new and resized cells.
proc eco_lock {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $masters
}

# New and resized cells are legalized, the incremental global route is closed, and the nets
# on them and near them are routed again. The caller has opened the incremental global route.
proc eco_route {block masters reports} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "eco: $resized cells resized"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # new cells can take the access points of pins nearby, so the signal nets of every cell
  # within 2 um of a new or resized cell are routed again too
  # A new or resized cell may have moved in legalization, so every net on it is routed
  # again, clock nets too.
  set touched {}
  set cleared [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend touched [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set cleared [$net getName] $net
        }
      }
    }
  }
  set reach 2000
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $touched {
      if {[$box xMax] + $reach < [$near xMin] || [$near xMax] + $reach < [$box xMin] ||
          [$box yMax] + $reach < [$near yMin] || [$near yMax] + $reach < [$box yMin]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
          continue
        }
        dict set cleared [$net getName] $net
      }
      break
    }
  }
  dict for {name net} $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $touched] cells new or resized, [dict size $cleared] nets routed again"

  # a pin that still has no access point stops the router; its net is cleared and the
  # router run again
  set_thread_count $::env(THREADS)
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/drc.rpt -verbose 1} message]} {
      break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error $message
    }
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error $message
    }
    puts "eco: $pin had no access point, its net is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}
