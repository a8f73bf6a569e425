# Cluster placement settings

set place_threads 8

# Placement is driven by routability alone. At each timing-driven point the
# placer rebuffers the whole strip on one thread, which took over three
# minutes for each tenth of its 78,867 pins, so the timing is left to repair.
set place_timing_driven 0
# Close to the strip's utilization, so that cells spread over all of it
set place_density 0.50
set cell_padding 1

# Repair after placement is bounded, since every iteration retimes the whole strip.
set place_repair_timing 1
set place_setup_margin 20

# Port buffers kept beside their pins, and how far they may stray (um)
set place_port_buffer_ports {link_*}
set place_port_buffer_distance 20
