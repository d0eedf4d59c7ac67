# SWAP

# Every DFFHQNx<n> becomes the LVT SDFHx<n> of the same drive and keeps its
# name. D, CLK and QN keep their nets, and SE joins the scan enable net. SI
# stays open until the chains are stitched. The pins differ, so each flop is
# made anew rather than swapped in place.
proc scan_swap {block enable_net} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan twin for $master"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      [$inst findITerm $pin] disconnect
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  return $swapped
}

# CHAIN ORDER

# Serpentine from north to south in bands of rows, so that each chain runs
# with the data flow. The second stage of a synchronizer always follows its
# first stage, so that no chain ends on a first stage and the first stage
# feeds nothing but its partner.
proc scan_order {flops band_height} {
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend rows [list $inst $x [expr {-int($y / $band_height)}]]
  }
  set ordered {}
  set band_index 0
  foreach band [lsort -integer -unique [lmap row $rows {lindex $row 2}]] {
    set members [lsearch -all -inline -index 2 -integer $rows $band]
    set direction [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
    foreach row [lsort -integer -index 1 $direction $members] {
      lappend ordered [lindex $row 0]
    }
    incr band_index
  }

  set by_name {}
  foreach inst $ordered { dict set by_name [$inst getName] $inst }
  set result {}
  set placed {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $placed $name]} continue
    lappend result $inst
    dict set placed $name 1
    if {[regexp {^(.*)stage1(\$.*)?$} $name -> prefix]} {
      foreach partner [dict keys $by_name "${prefix}stage2*"] {
        if {![dict exists $placed $partner]} {
          lappend result [dict get $by_name $partner]
          dict set placed $partner 1
        }
      }
    }
  }
  return $result
}

# STITCH

# Chains invert at every flop, since SDFH has only QN. The scan output port
# gets a buffer from the last flop, and the constant that drove it goes.
proc scan_stitch {block scan_in_port scan_out_port flops} {
  set db [ord::get_db]
  set in_net [[$block findBTerm $scan_in_port] getNet]
  set out_net [[$block findBTerm $scan_out_port] getNet]

  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_remove_dead $block $driver
    }
  }
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_${scan_out_port}"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  return [llength $flops]
}

# The tie cell or buffer that drove the port goes, and so does each cell
# behind it that is then left driving nothing.
proc scan_remove_dead {block inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        scan_remove_dead $block [$driver getInst]
      }
    }
  }
}

# CLOCK DOMAIN

# The clock port that reaches a flop, traced back through clock gates and
# buffers. Chains never mix two domains.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
