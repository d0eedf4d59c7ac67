include = "signoff/dds_top.limits.toml"
design = "design.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"
