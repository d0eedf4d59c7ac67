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
