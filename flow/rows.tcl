# Rows cut round the macros, leaving a 40 um keep-out on every side
cut_rows -halo_width_x 40 -halo_width_y 40
