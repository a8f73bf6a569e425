# Tile placement settings

set place_threads 4

set place_timing_driven 1
set place_reweight_overflow {79 64 49 29 21}
set place_density 0.62
set cell_padding 1
set place_repair_timing 1

# Repair aims 20 ps past zero, since legalization and the clock tree still take some of it.
set place_setup_margin 20

# Port buffers kept beside their pins, and how far they may stray (um)
set place_port_buffer_ports {}
set place_port_buffer_distance 20
