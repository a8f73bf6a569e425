# Cluster constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set functional [expr {$mode in {func flow}}]
set test [expr {$mode in {shift capture flow}}]

# Core and control clocks
# clk_ctrl is defined on the divider's output buffer, because the tree
# builder fails on a clock defined at a register output.
if {$functional} {
  create_clock -name clk -period 1111 [get_ports clk]
  create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_divider.u_buffer/Y]
}

# Test clocks
# test_clk runs the test controller in every mode. The Johnson counter raises
# shift_phase0 to shift_phase3 on successive rising edges of test_clk, each
# high for two test_clk periods.
create_clock -name test_clk -period 10000 [get_ports test_clk]
if {$test} {
  foreach phase {0 1 2 3} {
    set first [expr {1 + 2 * $phase}]
    create_generated_clock -name shift_phase$phase -source [get_ports test_clk] \
      -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] \
      [get_pins u_test_controller.u_phase_buffer$phase/Y]
  }
}

# The clock multiplexers pass either the functional or the test clocks, never both.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks {clk clk_ctrl}] \
    -group [get_clocks {test_clk shift_phase*}]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode by mode
# test_mode is static in every sign-off mode and selects the clocks. The flow
# leaves it free, so that shift paths are repaired with the functional ones.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode in {shift capture}} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode changes only between modes, so its paths into the scan enables
  # need no setup check at the core clock. Their hold check stays.
  set_false_path -setup -from [get_ports test_mode]
}

# Chain ends at the core clock
# Each chain leaves tile (r,3) through its lockup latch at the falling edge
# and crosses the die to the output register beside scan_out in half a cycle,
# about 250 um from the upper row, which the core clock's half period cannot
# hold. The bit is scan data alone: the tile pins feed only the output
# registers, which feed only the scan_out ports, and those carry the chains
# in the test modes only. Setup is therefore not checked on clk there, and
# the hop's hold check and the shift phases' setup check stay.
if {$functional} {
  set_false_path -setup -from [get_clocks clk] -through [get_pins {u_tile_0_3/scan_out* u_tile_1_3/scan_out*}]
}

# Scan enable by mode
# The scan flip-flops take scan_en as sampled on the falling test_clk edge
# before shift_phase0 rises. In shift the case goes on the scan flip-flops'
# SE pins only, and the clock gates' SE pins stay free. A 1 there makes the
# timer drop the gate's unconditional CLK to GCLK arc for the kit's
# conditional one, which carries only the falling edge, and every register
# behind a clock gate is then untimed.
# Capture leaves the sampled scan enable free, so that its path from the
# sampling register to every SE pin of the strip and, through the tiles'
# views, of the tiles is timed against the phase edges that follow the
# sampling edge, 5 ns later for the nearest. Capture then times the scan
# paths as well as the functional ones.
# The synthesized netlist has no scan flip-flops yet and needs no case.
if {$mode eq "shift"} {
  set scan_cells [get_cells -quiet -hierarchical * -filter "ref_name =~ SDF*"]
  if {[llength $scan_cells]} {
    set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
  }
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port loads and drivers
set_load 5 [all_outputs]
if {![info exists ::write_views] || !$::write_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Budget a group of ports in both directions
proc budget_ports {reference delay ports} {
  set inputs [get_ports $ports -quiet -filter "direction == input"]
  set outputs [get_ports $ports -quiet -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

if {$functional} {
  set core [at_mean_arrival clk]
  set control [at_mean_arrival clk_ctrl]

  # AXI4 master
  budget_ports $core 500 {m_axi_*}

  # Neighbor links
  budget_ports $core 555 {link_*}

  # AXI4-Lite slave
  # s_axil_phase is registered on clk, so it keeps the AXI4-Lite budget on that clock.
  budget_ports $control 890 {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
  budget_ports $core 890 {s_axil_phase}

  # Resets and test ports
  # The resets enter two-register synchronizers, whose first stage meets this budget with margin.
  budget_ports $core 500 {rst_n lite_rst_n test_mode scan_en scan_in* scan_out*}
} else {
  # Every port but the clocks, at 30 percent of the shift period
  # clk is idle in the test modes, since the multiplexers select the shift
  # phases. The shared logic and the west column shift on shift_phase0.
  set shift [at_mean_arrival shift_phase0]
  budget_ports $shift 12000 {m_axi_* link_west* s_axil_* rst_n lite_rst_n test_mode scan_in* scan_out*}

  # Links on the phase of the tiles they meet
  # North link c meets tile (1,c), and the east links meet column 3.
  foreach column {0 1 2 3} {
    budget_ports [at_mean_arrival shift_phase$column] 12000 "link_north${column}_*"
  }
  budget_ports [at_mean_arrival shift_phase3] 12000 {link_east*}

  # scan_en is sampled on a falling edge of test_clk, so it is budgeted
  # against that clock, at 30 percent of its period.
  budget_ports [at_mean_arrival test_clk] 3000 {scan_en}
}
