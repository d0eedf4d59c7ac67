set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEF)]} {
  read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 $::env(PICTURE)
