# FLOPS AND CLOCK GATES TO LVT

proc vt_sequential_to_lvt {block} {
  set db [ord::get_db]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((DFF|SDF|ICG)\w+_ASAP7_75t_)(R|SL)$} $master -> stem]} continue
    $inst swapMaster [$db findMaster ${stem}L]
    incr moved
  }
  return $moved
}

# SLVT SHARE

# Counts standard cells by threshold voltage, taps and fill aside, and stops
# the stage when SLVT passes its share of the cells.
proc vt_check {block limit_pct report} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set handle [open $report w]
  puts $handle [format "cells %d LVT %d RVT %d SLVT %d SLVT share %.1f%% limit %.1f%%" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
  close $handle
  if {$share > $limit_pct} {
    error [format "SLVT is %.1f%% of the cells, over the %.1f%% limit" $share $limit_pct]
  }
  return $share
}
