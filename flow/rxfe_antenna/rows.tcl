# Rows around the SRAMs
# The halo keeps cells off the SRAM edges, so that the macro pins and the
# supply straps have room.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

cut_rows -halo_width_x $::sram_halo -halo_width_y $::sram_halo
