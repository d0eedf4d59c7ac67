# HOLD SLACK BY PATH CLASS

# One line for each hold endpoint of a class: class, tile instance, endpoint,
# slack in ps and startpoint. The worst path of the class is taken at each
# endpoint. Tile names are given as instance prefixes, the empty prefix for
# the tile alone, and an endpoint is written without its prefix so that the
# tile alone and each tile of the flat design can be matched line by line.
proc hold_ends {args} {
  find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

proc tile_of {name prefixes} {
  foreach prefix $prefixes {
    if {$prefix eq "" || [string first $prefix $name] == 0} { return $prefix }
  }
  return "-"
}

proc write_hold_classes {file prefixes {classes {reg shift bc sample scan other}}} {
  set out [open $file w]
  set count 0
  set flat [expr {[lindex $prefixes 0] ne ""}]

  # Paths that start and end on registers of one tile
  set clock_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[tile_of [get_full_name $pin] $prefixes] ne "-"} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] == 0} { error "no tile register found" }
  foreach end [hold_ends -from $clock_pins] {
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_full_name [get_property $end endpoint]]
    set tile [tile_of $start $prefixes]
    if {[tile_of $pin $prefixes] ne $tile} continue
    set local [string range $pin [string length $tile] end]
    if {[string match */SI $local]} {
      set class shift
    } elseif {[string match {sample\[*\]} $local]} {
      set class sample
    } elseif {[string match {scan_out\[*\]} $local]} {
      set class scan
    } else {
      set class reg
    }
    if {$class ni $classes} continue
    puts $out [join [list $class [string trimright $tile /] $local [get_property $end slack] $start] \t]
    incr count
  }

  # Paths from the tile's input pins
  foreach {class pattern} {bc {bc_*} scan {scan_in*} other {rst_n tile_index*}} {
    if {$class ni $classes} continue
    if {$flat} {
      set pins {}
      foreach prefix $prefixes {
        foreach name $pattern { lappend pins {*}[get_pins -quiet $prefix$name] }
      }
      if {[llength $pins] == 0} continue
      set ends [hold_ends -through $pins]
    } else {
      set ends [hold_ends -from [get_ports $pattern]]
    }
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set tile [tile_of $pin $prefixes]
      if {$tile eq "-"} continue
      set local [string range $pin [string length $tile] end]
      puts $out [join [list $class [string trimright $tile /] $local [get_property $end slack] \
        [get_full_name [get_property $end startpoint]]] \t]
      incr count
    }
  }
  close $out
  if {$count == 0} { error "no hold endpoint written to $file" }
  puts "$count hold endpoints written to $file"
}
