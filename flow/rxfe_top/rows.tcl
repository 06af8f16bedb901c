# Rows around the partitions
# A few um of halo keeps cells off the partitions' pin edges.

cut_rows -halo_width_x 4.0 -halo_width_y 4.0
