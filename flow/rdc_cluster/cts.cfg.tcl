# Cluster clock tree settings

# The tiles stay on the tree as sinks of their column clocks.
set cts_source 3_scan/3_scan.odb

# The structure is built and balanced with SS and FF loaded, since the
# region chains are set at both corners. Repair works in the functional mode
# at SS alone, in the first hold session: with several corners in one
# session, clk_ctrl would take the slow latency up to its divider at the
# fast corner too.
set cts_corners {SS FF}
set cts_mode func
set cts_repair_mode func
set macro_clock_pins {}
set cts_setup_margin 10
set cts_hold_margin 10
set cts_setup_iterations 200
set cts_hold_sessions {func/SS shift/SS shift/FF capture/SS capture/FF func/FF}
set cts_setup_sessions {func/SS}
# The links on shift_phase1 to shift_phase3 (north 1 to 3 and east) are left
# out of the repair in the test modes, for the reason given in flow/hold.tcl.
set cts_hold_untouched {
  shift {link_north1_* link_north2_* link_north3_* link_east*}
  capture {link_north1_* link_north2_* link_north3_* link_east*}
}
# The control clock's multiplexer takes shift_phase0 without the divider in
# the test modes. Each shift session puts delay cells in front of its test
# input until its registers clock no earlier than the shared logic's.
set cts_test_control {u_clock_mux_control.u_mux B1}
set cts_test_clock shift_phase0

# Clock structure
# Every cell above the regions' trees is placed by flow/cts_structure.tcl at a
# point found from the tiles, the clock pin and the strip regions. Depths are
# measured down from the tile edge that a cell serves.
set cts_trunk_port clk
set cts_shared_multiplexer u_clock_mux_shared.u_mux
set cts_column_multiplexers {u_clock_mux_column*.u_mux}
set cts_control_multiplexer u_clock_mux_control.u_mux
set cts_root_height 3.0
set cts_trunk_depth 5.4
set cts_multiplexer_depth 3.9
set cts_pin_buffer_depth 1.9

# Cells of the structure
# Trunk, pin and delay cells are SLVT. The region trees and the gates are LVT.
set cts_root_cell BUFx24_ASAP7_75t_SL
set cts_trunk_cell BUFx16f_ASAP7_75t_SL
set cts_crossing_cell BUFx24_ASAP7_75t_SL
set cts_pin_cell BUFx12_ASAP7_75t_SL
set cts_delay_cell BUFx4_ASAP7_75t_SL
set cts_wire_cell BUFx12_ASAP7_75t_SL
set cts_multiplexer_cell AO22x2_ASAP7_75t_SL
set cts_divider_buffer {u_clock_divider.u_buffer BUFx12_ASAP7_75t_SL}
set cts_region_root_cell BUFx16f_ASAP7_75t_L
set cts_region_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30

# Delay cells before the lower tiles' pin buffers
# They match the upper tile's crossing driver and 125 um crossing at SS.
set cts_lower_delay_cells 2

# Strip regions
# The regions of the floorplan step are lifted after global placement, so
# the tree stage reads their boxes from the floorplan's database. The memory
# core's region is split into quarters of equal clock load, fed by a second
# H at the band's height. The loader is fed from the strip root. The
# control region is clocked by clk_ctrl, and clk registers placed there join
# the nearest region of their own clock.
set cts_region_source 2_floorplan/2_floorplan.odb
set cts_control_unit control
set cts_split_unit memory
set cts_direct_units {loader}

# Stream regions against the tile registers (ps)
# The chains of the stream regions aim this far after the tile registers'
# mean, and the tree stage stops if a region's mean at FF falls outside the
# window. Below it the link inputs of its phase miss hold at FF in the test
# modes, and above it their outputs do. Aimed at 10 ps, column 3's region
# came out 4.2 ps after the mean at FF, and the upper tile's east and north
# inputs then missed hold by 5.0 ps in shift at FF on the placement estimate.
set cts_stream_offset 20
set cts_stream_window {-10 30}

# Delay chains in front of the region roots, first counts as last set
# The loader's chain ends in two BUFx12, each driving a fixed M6 wire of the
# given length (um) out along the band and back, so that the region follows
# the tile path from SS to FF as wire does not speed up.
set cts_region_delays {stream 6 memory 1 loader 3}
set cts_delay_wires {loader 120}
set cts_control_delays 1
set cts_delay_limit 12

# Tile tree, measured on the signed-off tile with its extracted parasitics (ps)
# The tile's Liberty view leaves out its own tree, so the balance adds the
# mean register arrival behind the tile's clock pin.
set cts_tile_tree {SS 228.7 FF 134.6}

# Clock gates driving more registers than each figure get the larger cell
# Each gate is sized for its load before the tree is built and never after.
set cts_gate_sizes {10 ICGx2 16 ICGx3 24 ICGx4}
