# Trial wrapper settings

# Floorplan
# The origins and die follow from the abstract's size. The margin around the pair and the gap
# between the copies are rounded to the nearest track, so that each origin sits on the Metal4
# pitch in x and the Metal3 pitch in y and the edge pins stay on the wrapper's tracks.
set track_pitch_x 0.42
set track_pitch_y 0.48
set block_margin 80.0
set block_gap 80.0
set core_margin 40.0

# Supply
# The TopMetal2 straps lie exactly over the blocks' own straps (4 um every 60 um, found in the
# abstract's pins), so they join each block along its whole width.
set top2_width 4.0
set top2_spacing 26.0
set top2_pitch 60.0
set top1_width 10.0
set top1_spacing 5.0
set ring_offset 5.0

# Routing
set signal_layers Metal2-Metal5
set pin_hor_layers Metal3
set pin_ver_layers Metal4
