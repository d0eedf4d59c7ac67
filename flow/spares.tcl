# Spare cells for metal-only changes. Clusters are set down after the first
# global placement: first where the data flow's registers gather, then at
# the logic cell farthest from any cluster, until every logic cell of the
# scope has a cluster within the reach. Spares are FIRM and keep their
# sites through every later stage, so a patch finds them where this left
# them.

# CELLS OF A SCOPE

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { return 0 }
  if {[string match spare_* [$inst getName]]} { return 0 }
  return 1
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centres of the logic cells, inside the region or outside every region
# that is named in except. A cell that lies in a fence of which it is no
# member, or over a macro, is left out, since legalization moves it away
# (the constant drivers of the top's scan outputs, which the chains
# replace, lie in the port-buffer strip).
proc spare_scope_points {block region except} {
  set foreign {}
  foreach fence [$block getRegions] {
    foreach box [$fence getBoundaries] {
      lappend foreign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$fence getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend foreign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  set points {}
  foreach inst [$block getInsts] {
    if {![spare_is_logic $inst]} continue
    set member [$inst getRegion]
    set name [expr {$member eq "NULL" ? "" : [$member getName]}]
    if {$region ne "" && $name ne $region} continue
    if {$region eq "" && $name in $except} continue
    lassign [spare_centre $inst] x y
    set outside 1
    foreach box $foreign {
      lassign $box x0 y0 x1 y1 fence
      if {$fence ne "" && $fence eq $name} continue
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set outside 0
        break
      }
    }
    if {$outside} { lappend points [list $x $y] }
  }
  return $points
}

# SEEDS FROM THE DATA FLOW

# Each group names instance patterns, an axis and a count. Its cells are
# sorted along the axis and cut into count parts, and each part gives one
# seed at its centroid. A pattern @NAME takes the members of region NAME.
proc spare_seeds {block groups} {
  set seeds {}
  foreach {patterns axis count} $groups {
    set members {}
    foreach inst [$block getInsts] {
      if {![spare_is_logic $inst]} continue
      set name [$inst getName]
      set region [$inst getRegion]
      if {$region ne "NULL"} { set region @[$region getName] }
      foreach pattern $patterns {
        if {[string match $pattern $name] || $pattern eq $region} {
          lappend members [spare_centre $inst]
          break
        }
      }
    }
    if {[llength $members] == 0} {
      error "spares: no cell matches $patterns"
    }
    set index [expr {$axis eq "x" ? 0 : 1}]
    set members [lsort -integer -index $index $members]
    set size [expr {double([llength $members]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $members [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]
      set xs [lmap point $slice {lindex $point 0}]
      set ys [lmap point $slice {lindex $point 1}]
      lappend seeds [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $seeds
}

# Seeds closer than the distance are merged at their mean.
proc spare_merge {seeds distance} {
  set merged {}
  foreach seed $seeds {
    lassign $seed x y
    set found -1
    set index 0
    foreach other $merged {
      lassign $other ox oy weight
      if {abs($ox - $x) + abs($oy - $y) < $distance} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend merged [list $x $y 1]
    } else {
      set total [expr {$weight + 1}]
      lset merged $found [list [expr {($ox * $weight + $x) / $total}] [expr {($oy * $weight + $y) / $total}] $total]
    }
  }
  lmap entry $merged {lrange $entry 0 1}
}

# Each point's distance to the nearest centre, updated for a new centre.
proc spare_nearest {points nearest centre} {
  lassign $centre cx cy
  set updated {}
  foreach point $points distance $nearest {
    set to_centre [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    lappend updated [expr {$to_centre < $distance ? $to_centre : $distance}]
  }
  return $updated
}

proc spare_farthest {points nearest} {
  set worst [tcl::mathfunc::max {*}$nearest]
  list [lindex $points [lsearch -exact $nearest $worst]] $worst
}

# The next cluster's target: the mean of the points left beyond the limit
# within the limit of the farthest one, so that a cluster placed for an edge
# also covers what lies inward of it.
proc spare_uncovered_target {points nearest limit} {
  lassign [spare_farthest $points $nearest] farthest worst
  if {$worst <= $limit} {
    return [list $farthest $worst]
  }
  lassign $farthest fx fy
  set xs {}
  set ys {}
  foreach point $points distance $nearest {
    if {$distance <= $limit} continue
    lassign $point x y
    if {abs($x - $fx) + abs($y - $fy) > $limit} continue
    lappend xs $x
    lappend ys $y
  }
  list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] $worst
}

# FREE SITES

# Per row: its origin, site count and orientation, and the spans that a
# cluster must not touch, from fixed cells, placement blockages, regions
# other than the cluster's own and the columns in keep_off.
proc spare_rows {block keep_off} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] {}]
  }
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
  }
  set die [$block getDieArea]
  foreach {x0 x1} $keep_off {
    lappend spans [list $x0 [$die yMin] $x1 [$die yMax] ""]
  }

  set first_y [tcl::mathfunc::min {*}[dict keys $rows]]
  foreach span $spans {
    lassign $span x0 y0 x1 y1 region
    set y [expr {$first_y + max(0, ($y0 - $first_y) / $site_height - 1) * $site_height}]
    for {} {$y < $y1} {incr y $site_height} {
      if {$y + $site_height <= $y0 || ![dict exists $rows $y]} continue
      set entry [dict get $rows $y]
      lset entry 3 end+1 [list $x0 $x1 $region]
      dict set rows $y $entry
    }
  }
  return $rows
}

# Whether [x0, x1) is free in the row at y for a cluster of the region.
proc spare_row_free {rows y x0 x1 region} {
  if {![dict exists $rows $y]} { return 0 }
  lassign [dict get $rows $y] row_x0 row_x1 orient spans
  if {$x0 < $row_x0 || $x1 > $row_x1} { return 0 }
  set inside [expr {$region eq ""}]
  foreach span $spans {
    lassign $span span_x0 span_x1 span_region
    if {$span_region ne "" && $span_region eq $region} {
      if {$x0 >= $span_x0 && $x1 <= $span_x1} { set inside 1 }
      continue
    }
    if {$x1 > $span_x0 && $x0 < $span_x1} { return 0 }
  }
  return $inside
}

# CLUSTER

# The recipe lists masters and counts, and a TIELO cell is added for every
# dozen inputs, and at least one for each input of the widest gate, with one
# TIEHI for a patch. Cells are dealt to the rows
# widest first, with the padding between cells and at both ends of each row,
# and the cluster goes to the free place nearest the target, searched in
# steps of four sites and one row.
proc spare_cluster {block rows_name name recipe row_count target region} {
  upvar 1 $rows_name rows
  set db [ord::get_db]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set site_height [[$first_row getSite] getHeight]
  set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
  set padding [$tap_master getWidth]

  set cells {}
  foreach {master_name count} $recipe {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master [$master getWidth]]
    }
  }
  set inputs 0
  set widest 0
  foreach cell $cells {
    set gate_inputs 0
    foreach mterm [[lindex $cell 0] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
          [$mterm getName] ni {SI SE CLK}} {
        incr gate_inputs
      }
    }
    incr inputs $gate_inputs
    set widest [expr {max($widest, $gate_inputs)}]
  }
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
  for {set index 0} {$index < max(($inputs + 11) / 12, $widest)} {incr index} {
    lappend cells [list $tie_low [$tie_low getWidth]]
  }
  if {$region eq ""} {
    lappend cells [list $tie_high [$tie_high getWidth]]
  }
  set widths [lrepeat $row_count $padding]
  set members [lrepeat $row_count {}]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set narrowest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset members $narrowest end+1 [lindex $cell 0]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $cell 1] + $padding}]
  }
  set width [tcl::mathfunc::max {*}$widths]

  lassign $target target_x target_y
  set row_ys [lsort -integer [dict keys $rows]]
  set candidates {}
  set radius [ord::microns_to_dbu 20]
  foreach y $row_ys {
    set dy [expr {abs($y + $row_count * $site_height / 2 - $target_y)}]
    if {$dy > $radius} continue
    for {set step 0} {$step * 4 * $site_width < $radius} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$target_x - $width / 2 + $sign * $step * 4 * $site_width}]
        set x [expr {$x - $x % $site_width}]
        lappend candidates [list [expr {$dy + abs($x + $width / 2 - $target_x)}] $x $y]
        if {$step == 0} break
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate -> x y
    set index [lsearch -exact $row_ys $y]
    set fits 1
    for {set row 0} {$row < $row_count} {incr row} {
      set row_y [lindex $row_ys [expr {$index + $row}]]
      if {$row_y eq "" || $row_y != $y + $row * $site_height ||
          ![spare_row_free $rows $row_y $x [expr {$x + $width}] $region]} {
        set fits 0
        break
      }
    }
    if {$fits} break
  }
  if {!$fits} { error "spares: no room for cluster $name near $target" }

  set placed {}
  for {set row 0} {$row < $row_count} {incr row} {
    set row_y [expr {$y + $row * $site_height}]
    set orient [lindex [dict get $rows $row_y] 2]
    set cell_x [expr {$x + $padding}]
    foreach master [lindex $members $row] {
      set kind [spare_kind [$master getName]]
      set inst [odb::dbInst_create $block $master [spare_name $block $name $kind]]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set cell_x [expr {$cell_x + [$master getWidth] + $padding}]
    }
    # A well tap at both ends of the row keeps every logic cell two sites
    # from a spare and ties the row's wells, which fill joins between the
    # spares. The gaps between spares are too narrow for any logic cell.
    set end_x [expr {$x + [lindex $widths $row]}]
    foreach {tap_x side} [list $x west [expr {$end_x - $padding}] east] {
      set tap [odb::dbInst_create $block $tap_master tap_${name}_${row}_$side]
      $tap setOrient $orient
      $tap setLocation $tap_x $row_y
      $tap setPlacementStatus FIRM
    }
    set entry [dict get $rows $row_y]
    lset entry 3 end+1 [list $x $end_x ""]
    dict set rows $row_y $entry
  }
  if {$region ne ""} {
    set fence [$block findRegion $region]
    foreach inst $placed { $fence addInst $inst }
  }
  return $placed
}

proc spare_kind {master_name} {
  regexp {^([A-Z0-9]+?)x} $master_name -> stem
  set kind [string tolower $stem]
  if {$kind eq "sdfh"} { set kind flop }
  return $kind
}

proc spare_name {block cluster kind} {
  set index 0
  while {[$block findInst spare_${cluster}_${kind}_$index] ne "NULL"} { incr index }
  return spare_${cluster}_${kind}_$index
}

# TAP OF A SPARE FLOP

# At the top, a spare flop on the chip clock hangs on the trunk's tap for
# the group of tiles below it.
proc spare_tap {inst} {
  global tile_x0 tile_pitch tiles_per_tap tile_count
  set x [ord::dbu_to_microns [lindex [spare_centre $inst] 0]]
  set group [expr {int(floor(($x - $tile_x0) / ($tile_pitch * $tiles_per_tap)))}]
  expr {min(max($group, 0), $tile_count / $tiles_per_tap - 1)}
}

# CONNECTIONS

# Gate and flop data inputs go to the cluster's TIELO cells in turn, so that
# no two inputs of one gate share a net. With its inputs on one net, the
# router joined them on M1 inside AOI21x1, and the DRC deck flagged the M1
# beside the V0 cuts (V0.M1.AUX.3). Outputs stay open, but a flop's QN gets a
# net for its scan chain. Flops take the scan enable and the clock given.
proc spare_connect {block cluster insts scan_enable clock} {
  set inputs {}
  set lows {}
  foreach inst $insts {
    set master [$inst getMaster]
    set kind [spare_kind [$master getName]]
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $net
      lappend lows $net
      continue
    }
    if {$kind in {tiehi}} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$kind eq "flop"} {
        switch $pin {
          SE { [$inst findITerm SE] connect $scan_enable; continue }
          CLK { [$inst findITerm CLK] connect $clock; continue }
          SI { continue }
        }
      }
      lappend inputs [$inst findITerm $pin]
    }
    if {$kind eq "flop"} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $net
    }
  }
  if {[llength $inputs] > 12 * [llength $lows]} {
    error "spares: cluster $cluster has [llength $inputs] inputs for [llength $lows] TIELO cells"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $lows [expr {$index % [llength $lows]}]]
    incr index
  }
}

# KEEP-OFF COLUMNS

# The spans of a layer's supply straps, widened by the margin, in DBU.
proc spare_strap_columns {block layer margin} {
  set columns {}
  set margin [ord::microns_to_dbu $margin]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] ne $layer} continue
        lappend columns [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]
      }
    }
  }
  return $columns
}

# PLACEMENT

# Each scope is a list: a name prefix, a region (empty for the cells outside
# the regions in except), the recipe, the cluster's rows, the seed groups,
# the cover in um, the clock and extra recipe of each seed in extras, and
# optionally a share in percent. Clusters are added until every logic cell
# of the scope is within the cover of a cluster's centre, which stays below
# the reach for the cells that later stages move and for the spread of a
# cluster's cells. With a share, clusters are then added at the logic cell
# farthest from any cluster until the recipe's gates and flops reach that
# share of the scope's logic cells.
proc spare_place {block scopes keep_off scan_enable clock} {
  set rows [spare_rows $block $keep_off]
  set all_spares {}
  foreach scope $scopes {
    lassign $scope prefix region except recipe row_count groups cover extras share
    set points [spare_scope_points $block $region $except]
    set seeds [spare_merge [spare_seeds $block $groups] [ord::microns_to_dbu [expr {$cover / 2.0}]]]
    set nearest [lrepeat [llength $points] 1000000000000]
    set cluster 0
    set limit [ord::microns_to_dbu $cover]
    set minimum 0
    if {$share ne ""} {
      set per_cluster [tcl::mathop::+ {*}[lmap {master count} $recipe {set count}]]
      set minimum [expr {int(ceil($share / 100.0 * [llength $points] / $per_cluster))}]
    }
    while 1 {
      if {$cluster < [llength $seeds]} {
        set target [lindex $seeds $cluster]
      } else {
        lassign [spare_uncovered_target $points $nearest $limit] target distance
        if {$distance <= $limit && $cluster >= $minimum} break
      }
      set name [format "%s%02d" $prefix $cluster]
      set cluster_recipe $recipe
      set cluster_clock $clock
      if {[dict exists $extras $cluster]} {
        lassign [dict get $extras $cluster] extra_recipe cluster_clock
        set cluster_recipe [concat $recipe $extra_recipe]
      }
      set insts [spare_cluster $block rows $name $cluster_recipe $row_count $target $region]
      set boxes [lmap inst $insts {spare_centre $inst}]
      set xs [lmap point $boxes {lindex $point 0}]
      set ys [lmap point $boxes {lindex $point 1}]
      set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      set nearest [spare_nearest $points $nearest $centre]
      spare_connect $block $name $insts $scan_enable $cluster_clock
      lappend all_spares {*}$insts
      incr cluster
      if {$cluster > 200} { error "spares: scope $prefix needs over 200 clusters" }
    }
    puts [format "spares %s: %d seeds, %d clusters, farthest logic cell %.1f um from a cluster centre" \
      $prefix [llength $seeds] $cluster [ord::dbu_to_microns [lindex [spare_farthest $points $nearest] 1]]]
    if {$share ne ""} {
      puts [format "spares %s: %d gates and flops for %d logic cells, %.2f%% (share %.1f%%)" \
        $prefix [expr {$cluster * $per_cluster}] [llength $points] \
        [expr {100.0 * $cluster * $per_cluster / [llength $points]}] $share]
    }
  }

  # Supplies first, since global_connect skips a dont_touch instance. Flops
  # stay free of dont_touch, which the tree builder refuses.
  global_connect
  set counts {}
  foreach inst $all_spares {
    dict incr counts [[$inst getMaster] getName]
    if {[spare_kind [[$inst getMaster] getName]] ne "flop"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  dict for {master count} $counts { puts "spares: $count $master" }
  puts "spares: [llength $all_spares] cells"
  return $all_spares
}
