# A region here is a fence both ways: its members stay inside and every other
# cell stays out. The control group therefore has none, since its gates
# carry no module name. Its pins at the north centre draw it there.
proc fence {block name type x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  foreach inst $members {
    $region addInst $inst
  }
  puts "fence $name: [llength $members] cells"
}

proc insts_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# PORT STRIP

# The buffers of the sample and tile scan outputs stand alone in the strip
# under the tiles, each between its tile pin and its port.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {[[$buffer getMaster] isBlock]} continue
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
    lappend port_buffers $buffer
  }
}
fence $block port_strip EXCLUSIVE $core_left $core_bottom \
  [expr {$core_left + $core_width}] $tile_y $port_buffers

# STAGE B BANKS

# Each bank sits in the bottom rows of the strip, over its own tile's
# broadcast pins.
set bank_bottom [expr {$strip_bottom + $pin_escape_height}]
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set x0 [expr {$tile_x0 + $tile * $tile_pitch}]
  set flops [insts_named $block "u_bc_pipe.u_stage_b_${tile}.*"]
  fence $block bank_$tile EXCLUSIVE $x0 $bank_bottom [expr {$x0 + $tile_width}] \
    [expr {$bank_bottom + $bank_height}] $flops
}

# STAGE A

# Stage A sits at the centre of the strip, just above the banks, so that the
# trunk reaches the banks at both ends within one cycle.
set centre_x [expr {$die_width / 2}]
set stage_a_bottom [expr {$bank_bottom + $bank_height}]
fence $block stage_a EXCLUSIVE [expr {$centre_x - $stage_a_width / 2}] $stage_a_bottom \
  [expr {$centre_x + $stage_a_width / 2}] [expr {$stage_a_bottom + $stage_a_height}] \
  [insts_named $block "u_bc_pipe.u_stage_a.*"]
