# Tap cells
read_db $::env(BUILD_DIR)/pins.odb

# Cut the rows around each macro by its halo, then tap and cap every row
set halo $::env(HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(BUILD_DIR)/taps.odb
