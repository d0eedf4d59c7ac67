# CONSTRAINTS

# A constraint whose object list matches nothing is dropped by the timer with
# only a warning. Reading stops the stage on it instead.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set dropped [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $log]
  if {$dropped} {
    error "$sdc: $dropped constraint objects match nothing"
  }
}

proc check_constrained {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $log -> verb count]} {
    error "$count unconstrained endpoints"
  }
}

# SUPPLIES

# Every supply pin of every cell and macro is on a supply net of its kind,
# and each supply net is one connected grid.
proc check_supplies {block nets} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# MACROS

# Each macro is fixed, lies inside the core, sits on the placement grid and
# overlaps no other macro.
proc check_macros {block orientation} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set illegal 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is not fixed"
      incr illegal
    }
    if {[$inst getOrient] ne $orientation} {
      puts "macro $name is [$inst getOrient], not $orientation"
      incr illegal
    }
    if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr illegal
    }
    if {($xl - [$core xMin]) % $site_width || ($yl - [$core yMin]) % $row_height} {
      puts "macro $name is off the placement grid"
      incr illegal
    }
    foreach other $boxes {
      lassign $other other_name oxl oyl oxh oyh
      if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
        puts "macro $name overlaps $other_name"
        incr illegal
      }
    }
    lappend boxes [list $name $xl $yl $xh $yh]
  }
  if {$illegal} {
    error "$illegal macro placement faults"
  }
}

# ROUTING

# Global routing keeps the gcell edges that it leaves over capacity as
# markers in the database. The markers of an earlier route are dropped first,
# so that the count is the last route's.
proc clear_route_markers {block} {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
  }
}

# An edge over its adjusted capacity may still have free tracks, because the
# adjustment holds tracks back for pin access. Such a route goes on only when
# the router's routability check, which routes a copy without timing, finds
# it clean, and the count is printed.
proc check_route_overflow {block {report ""}} {
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL" || $category eq ""} return
  set count [$category getMarkerCount]
  if {$count == 0} return
  if {$report ne "" && [llength [info procs routes_clean]] && [routes_clean $report]} {
    puts "global routing left $count gcell edges over their adjusted capacity, and the routability check passed"
    return
  }
  error "global routing left $count gcell edges over capacity"
}
