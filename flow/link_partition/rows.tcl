# one row of halo on the pin faces leaves room for pin access
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
