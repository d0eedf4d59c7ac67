# Deliberate faults for the flat timing check: one bus of tile 5 is cut
# from timing, so its paths go missing, and the mute of tile 9 gets a bound
# that no wire meets.
set_false_path -through [get_pins {u_tile_5/bc_freq[*]}]
set_max_delay 50 -through [get_pins u_tile_9/bc_mute]

# Inside tile 7, a shift path gets a hold bound that no wire meets, and in
# tile 12 a lane's sample register gets a setup bound that none meets.
set_min_delay 400 -to [get_pins {u_tile_7/u_base.base[27]$_DFF_P_/SI}]
set_max_delay 50 -to [get_pins {u_tile_12/u_lane_2.sample[0]$_DFF_P_/D}]
