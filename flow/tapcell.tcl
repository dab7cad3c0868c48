# Rows stop 20 um short of every macro; a piece under 14 um would get no tap, so it is dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 20 -halo_width_y 20 -row_min_width 14
