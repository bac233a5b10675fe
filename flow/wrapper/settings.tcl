# Trial wrapper settings

# Floorplan
# Each block's origin sits on the Metal4 pitch (0.42 um) in x and the Metal3 pitch (0.48 um) in y,
# so that its edge pins stay on the wrapper's tracks.
set block_origins {{79.80 80.16} {4083.66 80.16}}
set die_area {0 0 8087.46 1755.48}
set core_area {40 40 8047.46 1715.48}

# Supply
# The TopMetal2 straps lie exactly over the blocks' own straps (4 um every 60 um, VSS 29.34 um and
# VDD 59.34 um above the block's origin), so they join each block along its whole width.
set top2_width 4.0
set top2_spacing 26.0
set top2_pitch 60.0
set top2_offset 9.50
set top1_width 10.0
set top1_spacing 5.0
set ring_offset 5.0

# Routing
set signal_layers Metal2-Metal5
set pin_hor_layers Metal3
set pin_ver_layers Metal4
