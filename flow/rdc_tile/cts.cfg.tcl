# Tile clock tree settings

# The SRAM clock pins join the register tree after it is built.
set cts_source 3_scan/3_scan.odb
set cts_corners {SS FF}
set cts_mode flow
set cts_repair_mode flow
set macro_clock_pins {fakeram7_256x32 clk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30
set cts_setup_margin 10
set cts_hold_margin 15

# Clock gates driving more registers than each figure get the larger cell
set cts_gate_sizes {10 ICGx2 16 ICGx3 24 ICGx4}

# Gated branches are balanced to the registers
set cts_balance_args {}
