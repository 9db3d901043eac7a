# Memory keep-outs
# Rows are cut within the keep-out of each memory, so no cell can be placed
# there: MEMORY_KEEPOUT_PIN_EDGE below the pin edge, which leaves room for
# the pins to fan out, and MEMORY_KEEPOUT_SIDE beside the inner side.
cut_rows -halo_width_x $::env(MEMORY_KEEPOUT_SIDE) -halo_width_y $::env(MEMORY_KEEPOUT_PIN_EDGE)
