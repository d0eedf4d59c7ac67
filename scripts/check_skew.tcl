source scripts/flat_design.tcl

# CLOCK ARRIVAL AT EVERY TILE REGISTER

# Latency of the rising edge at a register's clock pin, midway between the
# early and the late arrival.
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set limit $::env(SKEW_LIMIT_PS)
set report_file $::env(SKEW_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock arrival at the registers of each tile at $corner (ps)"
puts $report [format "%-9s %9s %9s %9s %9s" tile registers min mean max]

set failures {}
set lows {}
set highs {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set values {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match "u_tile_$tile/*" [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value eq ""} {
      lappend failures "[get_full_name $pin] has no arrival of clk"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    lappend failures "u_tile_$tile: no register found"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lows [list $tile $low]
  lappend highs [list $tile $high]
  puts $report [format "%-9s %9d %9.1f %9.1f %9.1f" u_tile_$tile [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

# SKEW BETWEEN TILES

# The largest difference between registers of two different tiles.
set worst 0
set pair ""
foreach entry_high $highs {
  lassign $entry_high tile_high high
  foreach entry_low $lows {
    lassign $entry_low tile_low low
    if {$tile_high == $tile_low} continue
    if {$high - $low > $worst} {
      set worst [expr {$high - $low}]
      set pair "u_tile_$tile_high late, u_tile_$tile_low early"
    }
  }
}
puts $report ""
puts $report [format "skew between tiles at %s: %.1f ps (%s), limit %s ps" $corner $worst $pair $limit]
if {$worst > $limit} {
  lappend failures [format "skew %.1f ps over %s ps" $worst $limit]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [format "skew between tiles at %s: %.1f ps, %d failures" $corner $worst [llength $failures]]
if {[llength $failures]} {
  error "skew at $corner: [lindex $failures 0]"
}
