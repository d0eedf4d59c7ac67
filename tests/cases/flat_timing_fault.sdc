# Deliberate faults for the flat timing check: one bus of tile 5 is cut
# from timing, so its paths go missing, and the mute of tile 9 gets a bound
# that no wire meets.
set_false_path -through [get_pins {u_tile_5/bc_freq[*]}]
set_max_delay 50 -through [get_pins u_tile_9/bc_mute]
