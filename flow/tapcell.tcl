# TAPS
# A halo as wide as the macro channel removes the channel rows, so the channels hold no
# short rows without taps.
set channel $::env(MACRO_CHANNEL_UM)
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $channel \
  -halo_width_y 2
