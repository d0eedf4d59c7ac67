# Deliberate fault for the skew check: the clock gate of tile 7 is slowed by
# 150 ps, which puts all of that tile's registers late.
set_assigned_delay -cell -from [get_pins u_tile_7/u_clock_gate.u_icg/CLK] -to [get_pins u_tile_7/u_clock_gate.u_icg/GCLK] 150
