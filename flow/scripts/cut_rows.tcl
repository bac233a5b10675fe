# Rows around macros

# Cut the rows a keep-out away from every macro
# Slivers of row beside a macro would hold no cell and leave rails the grid cannot reach.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO) -row_min_width 10
