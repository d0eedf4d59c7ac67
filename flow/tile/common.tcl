# SLOW AND FAST CORNERS

# Repair sees setup at SS and hold at FF in one session. The views are still
# written one corner a session, by views.tcl.
proc read_corners {} {
  global lib_dir
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
}

# SLACK BY CORNER

proc report_corners {report} {
  close [open $report w]
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 3 >> $report
      report_tns -$side >> $report
    }
  }
}

# FILL

# Fillers and decaps go in ahead of the detailed route, so that the router
# sees them. Decaps added after routing can break spacing to the wires. Each
# gap takes the threshold voltage of its neighbours' implant, so the fill
# comes in all three flavours.
proc place_fill {} {
  set fill_cells {}
  foreach vt_tag {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt_tag
    }
  }
  filler_placement $fill_cells
  global_connect
}

# DETAILED ROUTE

# Signals start on M2, as in the platform's own flow. Router wires on M1
# widen the cells' M1 beside their V0 cuts, which the DRC deck flags
# (V0.M1.AUX.3). Pins on M1 are still reached from M2.
set route_bottom_layer M2
set route_top_layer M6

proc detail_route {report} {
  global route_bottom_layer route_top_layer
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $report \
    -verbose 1
  check_antennas -report_file [file rootname $report]_antenna.rpt
}

# CLOCK LEAF BUFFERS

# Buffers whose output drives the clock pin of a register.
proc leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
  dict values $leaves
}

# Centres of the M5 strap columns, a VDD and a VSS strap closer than 1 um
# taken as one column.
proc strap_columns {block layer} {
  set centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        if {[$wire getDX] >= [$wire getDY]} continue
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set gap [ord::microns_to_dbu 1.0]
  set columns {}
  foreach x [lsort -integer -unique $centres] {
    if {[llength $columns] && $x - [lindex $columns end end] < $gap} {
      lset columns end end+1 $x
    } else {
      lappend columns [list $x]
    }
  }
  lmap column $columns {expr {[tcl::mathop::+ {*}$column] / [llength $column]}}
}

# A rail span is a row between two neighbouring strap columns, named by the
# row's y and the number of columns west of the cell's centre.
proc rail_span {columns x0 y width} {
  set centre [expr {$x0 + $width / 2}]
  set span 0
  foreach column $columns {
    if {$centre >= $column} { incr span }
  }
  list $y $span
}

proc check_leaf_spans {block} {
  set columns [strap_columns $block M5]
  set spans {}
  set leaves [leaf_buffers $block]
  foreach inst $leaves {
    set box [$inst getBBox]
    dict lappend spans [rail_span $columns [$box xMin] [$box yMin] [$box getDX]] [$inst getName]
  }
  set shared 0
  dict for {span names} $spans {
    if {[llength $names] > 1} {
      puts "rail span $span holds leaf buffers $names"
      incr shared
    }
  }
  puts "leaf buffers: [llength $leaves] in [dict size $spans] rail spans"
  if {[llength $leaves] == 0} { error "no buffer drives a register clock pin" }
  if {$shared} { error "$shared rail spans hold more than one clock leaf buffer" }
}

# Every leaf buffer after the first in a rail span moves to the nearest free
# site, within four rows and 6 um, whose span holds no leaf buffer. All leaf
# buffers are then FIRM, so that later legalization leaves them in place.
proc spread_leaf_buffers {block} {
  set columns [strap_columns $block M5]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set used {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }

  set taken {}
  set movers {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [leaf_buffers $block]] {
    set box [$inst getBBox]
    set span [rail_span $columns [$box xMin] [$box yMin] [$box getDX]]
    if {[dict exists $taken $span]} {
      lappend movers $inst
    } else {
      dict set taken $span [$inst getName]
    }
  }

  set reach_x [ord::microns_to_dbu 6.0]
  set row_ys [lsort -integer [dict keys $rows]]
  foreach inst $movers {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set width [$box getDX]
    set index [lsearch -exact $row_ys [$box yMin]]
    set best {}
    for {set row [expr {max(0, $index - 4)}]} {$row <= min([llength $row_ys] - 1, $index + 4)} {incr row} {
      set y [lindex $row_ys $row]
      lassign [dict get $rows $y] row_x0 row_x1 orient
      set dy [expr {abs($y - [$box yMin])}]
      for {set x [expr {$row_x0 + (max($row_x0, $x0 - $reach_x) - $row_x0) / $site_width * $site_width}]} \
          {$x + $width <= min($row_x1, $x0 + $reach_x + $width)} {incr x $site_width} {
        set cost [expr {abs($x - $x0) + $dy}]
        if {[llength $best] && $cost >= [lindex $best 0]} continue
        if {[dict exists $taken [rail_span $columns $x $y $width]]} continue
        set free 1
        foreach interval [dict get $used $y] {
          if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {$free} { set best [list $cost $x $y $orient] }
      }
    }
    if {![llength $best]} { error "no free site for leaf buffer [$inst getName] in a span of its own" }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend used $y [list $x [expr {$x + $width}]]
    dict set taken [rail_span $columns $x $y $width] [$inst getName]
    puts [format "leaf buffer %s moved %.3f um" [$inst getName] [ord::dbu_to_microns $cost]]
  }
  foreach inst [leaf_buffers $block] { $inst setPlacementStatus FIRM }
  return [llength $movers]
}

# HOLD MARGINS BY PATH CLASS

# Repair takes every path to the margin given. The sample outputs and the
# scan ports keep port_hold_margin: the difference comes off their minimum
# budgets in the flow's session alone.
proc port_hold_margins {margin} {
  global port_hold_margin
  set extra [expr {$margin - $port_hold_margin}]
  set reference [at_mean_arrival clk]
  set_output_delay {*}$reference -min $extra [all_outputs]
  set_input_delay {*}$reference -min $extra [get_ports {scan_in[*]}]
}
