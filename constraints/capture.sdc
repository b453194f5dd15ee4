# ==============================================================================
# capture.sdc  Scan capture mode, both clocks at 100 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Capture: test mode with the scan enable low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# core_clk: DMA, array read, sequencer, chains 0 to 14
# ------------------------------------------------------------------------------

# Every port has 30% of the test period outside the block.
set core_inputs [get_ports {dma_valid dma_sot dma_eot dma_last dma_data[*] rd_en rd_addr[*]
  seq_fill_ready[*] seq_release_valid[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dma_credit rd_data[*] seq_fill_valid[*] seq_release_ready[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# cfg_clk: control port, chain 15
# ------------------------------------------------------------------------------

set cfg_inputs  [get_ports {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {ctrl_ack ctrl_rdata[*] scan_out[15]}]
set_input_delay  {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With test_mode high the synchronizers pass each reset pin straight to its
# registers in both domains, so the tester drives it as a synchronous input.
# Both clocks come from the tester's one clock in test mode, so the pin is
# timed against core_clk alone; a second delay against cfg_clk would hold the
# core registers to the cfg tree's earlier arrival.
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_outside -max 3000 $reset_pins
set_input_delay {*}$core_outside -min 0    $reset_pins

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------

# An exception on an empty query would cover every path, so each must match.
proc wds_objects {kind pattern} {
  set found [get_$kind -hierarchical $pattern]
  if {![llength $found]} { error "constraints: no $kind match $pattern" }
  return $found
}

set first_stages [wds_objects pins  *first_q*/D]
set control_held [wds_objects cells *control_held*]
set status_held  [wds_objects cells *status_held*]

# The crossings keep their functional bounds. Capture pulses one clock at a
# time, so nothing is launched and caught across them on the same pulse and
# they need no hold check; the two clock trees are not balanced to each other.
# The bounds start at registers, because the reset pins, which reach the
# reset synchronizers' first stages too, are tester inputs in these modes.
set cfg_registers  [all_registers -clock cfg_clk -clock_pins]
set core_registers [all_registers -clock core_clk -clock_pins]
set_max_delay 937 -ignore_clock_latency -from $cfg_registers -to $first_stages
set_false_path -hold -from $cfg_registers -to $first_stages
set_max_delay 937 -ignore_clock_latency -from $core_registers -to $first_stages
set_false_path -hold -from $core_registers -to $first_stages

# Control word into the core, as in the functional mode.
set_max_delay 937 -ignore_clock_latency -from $control_held -to [get_clocks core_clk]
set_false_path -hold -from $control_held -to [get_clocks core_clk]

# Status snapshot into the cfg end, as in the functional mode.
set_max_delay 937 -ignore_clock_latency -from $status_held -to [get_clocks cfg_clk]
set_false_path -hold -from $status_held -to [get_clocks cfg_clk]
