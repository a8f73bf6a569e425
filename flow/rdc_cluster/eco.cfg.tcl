# Routed database ECO settings
# Paths with less setup slack than the margin (ps) get faster cells, one
# flavour a round, where the cell's output keeps the hold guard (ps).
set eco_rounds 3
set eco_setup_margin 10
set eco_path_count 2000
# The cluster's final timing loads SS alone, so the guard is wide enough to
# keep the hold buffers that the repair at FF added.
set eco_hold_guard 40

# The swap times the functional mode alone. In the flow's mode, with the test
# clocks defined beside the functional ones, the ECO read -6,234.5 ps of
# setup slack after the swap in run 22, which sign-off's modes did not show.
set eco_mode func

# The inverter that drives a failing output port's buffer from its register
# in the repair on the routed database
set route_port_inverter INVx3_ASAP7_75t_SL

# The buffer between the test_clk port and the test controller's registers,
# added in the repair on the routed database
set route_test_clock_buffer BUFx4_ASAP7_75t_SL

# Passes of the detailed route after the repair
# The route of the whole design from its global routes reaches its last
# markers by its ninth pass (54 from the seventh to the thirtieth in run 50,
# 51 after the ninth in run 53), all of them at the supply straps that the
# final stage's route fixes clear. The route stops there, because the tenth
# pass, the first on the guides' tiles, took the route of run 53 from 32 to
# 47 GB.
set route_eco_iterations 10
