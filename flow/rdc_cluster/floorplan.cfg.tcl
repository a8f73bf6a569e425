# Cluster floorplan settings

# Outline
# Four tiles, three channels and two margins across. Up the die come the
# strip of shared logic, a row of tiles, a channel, a row of tiles and a
# margin. The strip is at least 20 um tall and grows with the shared logic.
set tile_channel 10.0
set edge_margin 8.0
set strip_height 20.0
# The strip carries the wires of the AXI4 data path and of every tile bus,
# about three times the tile's wire length per um2. At 45% its detailed route
# left 58,906 violations after the first pass, mostly M2 to M4.
set strip_utilization 36
set strip_growth 0.10
set scan_flop_growth 0.0729
set core_margin 1.08

# Scan
# The sampled scan enable drives every scan flip-flop. The test controller
# makes the shift phases, so its own registers stay out of the chains.
set scan_enable_net scan_enable
set scan_exclude {^u_test_controller\.}

# Pins
set edge_layers {west M4 east M4 north M5 south M5}
set pin_pitch 0.096
set pin_depth 0.24
set group_gap 2.0
# The AXI4 pins take every third M5 track. On every track (0.096 um) their
# 682 pins filled 69 um of the south edge, and 4,359 of the 12,102 markers
# left after run 34's second detailed-route pass lay within 25 um of the
# south edge between x = 200 and 350 um. Spread from 151 to 351 um, they
# cut the global route's wire from 1,815,291 to 1,670,536 um (runs 36, 38).
set axi_pin_pitch 0.288
set south_test_ports {rst_n lite_rst_n test_clk test_mode scan_en {scan_in\[\d+\]} {scan_out\[\d+\]}}
set scan_input_ports {scan_in\[\d+\]}
set scan_output_ports {scan_out\[\d+\]}

# Taps and power grid
# Bumps sit on a 50 um grid, VDD and VSS alternating in a checkerboard, each on a 20 um pad.
set macro_row_halo {1.08 1.08}
set bump_pitch 50.0
set bump_pad 20.0
set m7_width 0.544
set m7_spacing 0.4
set m7_pitch 10.8
set m7_offset 2.0
# The 22 V6 spacing markers of the routed cluster were the router's own vias
# on adjacent M7 tracks, not grid cuts. A 0.078 um cut pitch leaves 46 nm
# between the grid's V6 cuts, where the rule asks for 45 nm.
set m7_cut_pitch 0.078
set tile_m7_spacing 0.072
set tile_m7_pitch 5.4
# M8 and M9 at the kit's 2 um maximum width and the 1 um spacing of wide metal
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 1.0
set mesh_cut_pitch 0.114

# Grid-only drop
# 1.5 W/mm2 is the plan's estimate, and the drop target holds at 1.25 times the workload's power.
set ir_power_density 1.5
set ir_power_scale 1.25

# Placement regions of the shared logic
# A unit's registers are found by their instance names, first match first.
# The netlist is flat, so the registers on a unit's outputs carry the names
# of the top-level nets they drive. Registers that no pattern names join
# the unit that reads them. Only the link side of each stream port (link
# state, receivers, senders and output registers) goes under its tile
# column. Its load and store channels exchange 256-bit lines with the
# coalescer and stay with the memory core.
set region_units {
  streamCOLUMN {u_memory_system\.g_port\[(\d+)\]\.u_port\.(u_link_state|u_(vec|sca)_(receiver|sender)|(vec|sca|ctl)_(valid|credit)_out|link_up)}
  memory {u_memory_system\. m_axi_ loader_beat_ loader_request_ready}
  control {u_(axil_slave|control_registers)\. s_axil_ register_ control_ lite_reset_held release_count}
  loader {u_(loader|test_controller|core_reset_synchronizer|lite_reset_synchronizer)\. loader_ load_busy config_(valid|address|data) (core|lite|tile)_reset_n scan_out}
}
set region_default_unit memory
set region_register_masters {^(DFF|SDF|DLL|DHL|ICG)}
set region_exclude {^u_clock_(mux|divider)}
set region_fanout_limit 16
set region_pins {
  memory {m_axi_.*}
  control {s_axil_.*}
  loader {(rst_n|lite_rst_n|test_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])}
}
# Global placement aims at a density of 0.50 and inflates cells by about 10%
# for routability, so a fuller region leaves the placer no room to spread.
set region_fill_limit 0.45
# The control and loader units fill their boxes to half the strip's fill.
# Their registers (configuration, AXI4-Lite, loader and test control) fan
# out across the whole cluster, and the densest 10 um squares of the
# strip's M2 to M4 global-route guide lay in and beside their boxes: up to
# 7,017 um in run 36 and 7,357 um in run 38, against 6,237 um at half fill
# (run 39).
set region_unit_fill {control 0.5 loader 0.5}
