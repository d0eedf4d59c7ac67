set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LEF

proc kit_read_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt_tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
  }
}

# LIBERTY

# One corner a session: SS for the flow, TT and FF only for the views.
proc kit_read_liberty {{corner SS}} {
  global lib_dir
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
}

# CELLS BARRED

# Flops stay LVT rising-edge scan flops. Repair may pick RVT logic freely and
# SLVT logic only where the level allows it, to keep SLVT under its share.
proc kit_dont_use {slvt_allowed} {
  set barred {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
  }
  if {!$slvt_allowed} {
    lappend barred *_ASAP7_75t_SL
  }
  set_dont_use $barred
}

# WIRES

proc kit_wires {signal_layers clock_layers} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ROUTER HOOKS

# The make include may name a file of procs that use the router's own
# commands.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
