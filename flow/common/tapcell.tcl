# Tap cells

# Cut the rows 2 um clear of the macros and put a tap at both ends and every 25 um of each row
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
