include = "signoff/dds_tile.limits.toml"
design = "designs/dds_tile.json"

[files]
synth = "build/dds_tile/synth/dds_tile.v"
def = "build/dds_tile/final/dds_tile.def"
gds = "build/dds_tile/final/dds_tile.gds"
