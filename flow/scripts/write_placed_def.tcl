# Placed DEF

# Write the placement for checks and pictures
write_def $::env(RESULTS_DIR)/3_place.def
