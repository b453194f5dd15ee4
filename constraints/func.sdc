# ==============================================================================
# func.sdc  Functional mode, core_clk and cfg_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 937  [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: scan and the test bypasses are off. Sign-off holds the
# scan enable and test_mode low. Implementation reads this file with
# WDS_SCAN_FREE at 1 and leaves both free, so that each net gets a buffer tree
# (test_mode reaches the 52 clock-gate SE pins and the reset bypasses) and the
# shift paths get hold repair (sign-off manual, "closing", Scan).
set wds_implementation [expr {[info exists ::env(WDS_SCAN_FREE)] && $::env(WDS_SCAN_FREE) == 1}]
if {!$wds_implementation} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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
# core_clk: DMA ingress
# ------------------------------------------------------------------------------

set dma_inputs [get_ports {dma_valid dma_sot dma_eot dma_last dma_data[*]}]
set_input_delay  {*}$core_outside -max 470 $dma_inputs
set_input_delay  {*}$core_outside -min 0   $dma_inputs
set_output_delay {*}$core_outside -max 470 [get_ports dma_credit]
set_output_delay {*}$core_outside -min 0   [get_ports dma_credit]

# ------------------------------------------------------------------------------
# core_clk: array read port
# ------------------------------------------------------------------------------

set read_inputs [get_ports {rd_en rd_addr[*]}]
set_input_delay  {*}$core_outside -max 375 $read_inputs
set_input_delay  {*}$core_outside -min 0   $read_inputs
set_output_delay {*}$core_outside -max 375 [get_ports {rd_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {rd_data[*]}]

# ------------------------------------------------------------------------------
# core_clk: sequencer handshakes
# ------------------------------------------------------------------------------

set sequencer_inputs  [get_ports {seq_fill_ready[*] seq_release_valid[*]}]
set sequencer_outputs [get_ports {seq_fill_valid[*] seq_release_ready[*]}]
set_input_delay  {*}$core_outside -max 375 $sequencer_inputs
set_input_delay  {*}$core_outside -min 0   $sequencer_inputs
set_output_delay {*}$core_outside -max 375 $sequencer_outputs
set_output_delay {*}$core_outside -min 0   $sequencer_outputs

# ------------------------------------------------------------------------------
# cfg_clk: control port
# ------------------------------------------------------------------------------

set control_inputs  [get_ports {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*]}]
set control_outputs [get_ports {ctrl_ack ctrl_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2200 $control_inputs
set_input_delay  {*}$cfg_outside -min 0    $control_inputs
set_output_delay {*}$cfg_outside -max 2200 $control_outputs
set_output_delay {*}$cfg_outside -min 0    $control_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# In functional mode the chip's test controller holds the scan inputs low.
# The scan outputs need no budget here: scan_en gates them low. Implementation
# leaves the inputs free, as it does the enables, so that repair buffers their
# wires to the chains' first flops.
# The tester drives them at the mean clock arrival, as in the scan modes, so
# implementation gives them that input delay and hold repair pads the short
# wire to each chain's first flop; without it they had no hold check there and
# missed it by 16 ps in sign-off's shift mode (run 13).
if {!$wds_implementation} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set_input_delay {*}$core_outside -max 281 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0   $core_scan_inputs
  set_input_delay {*}$cfg_outside  -max 1500 [get_ports {scan_in[15]}]
  set_input_delay {*}$cfg_outside  -min 0    [get_ports {scan_in[15]}]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin is asynchronous. With test_mode low it reaches only the first
# stages of its two synchronizers, one in each domain, so its path is bounded
# by one core_clk period in place of an input delay and has no hold check.
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 937 -ignore_clock_latency -from $reset_pins

# In the scan modes the tester drives each reset pin as an input at the mean
# clock arrival, and the short wire to each synchronizer's first stage needs
# hold there. Implementation therefore gives the pins that input delay, so
# that hold repair pads the path; the bound above still governs setup.
if {$wds_implementation} {
  set_input_delay {*}$core_outside -max 0 $reset_pins
  set_input_delay {*}$core_outside -min 0 $reset_pins
} else {
  set_false_path -hold -from $reset_pins
}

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

# A request or acknowledge toggle is caught by the first stage of a two-flop
# synchronizer, whose second stage absorbs metastability. The wire to it is
# bounded by one core_clk period so that the toggle arrives within the
# synchronizer's budget, and the asynchronous clocks have no hold relation.
# Implementation starts the bounds at the registers, as the test modes do,
# since there the reset pins carry an input delay against core_clk and a
# bound from the clock would drop their hold check to the reset
# synchronizers' first stages (run 11: -12.6 ps in the test modes).
if {$wds_implementation} {
  set cfg_launch  [all_registers -clock cfg_clk -clock_pins]
  set core_launch [all_registers -clock core_clk -clock_pins]
} else {
  set cfg_launch  [get_clocks cfg_clk]
  set core_launch [get_clocks core_clk]
}
set_max_delay 937 -ignore_clock_latency -from $cfg_launch -to $first_stages
set_false_path -hold -from $cfg_launch -to $first_stages
set_max_delay 937 -ignore_clock_latency -from $core_launch -to $first_stages
set_false_path -hold -from $core_launch -to $first_stages

# The control word leaves with its request toggle and is held until the
# acknowledge returns. The core loads it on the synchronized request, two
# core_clk edges or more after the launch, so one core_clk period has every
# bit settled by then; the word stays put through the load, so no hold check.
set_max_delay 937 -ignore_clock_latency -from $control_held -to [get_clocks core_clk]
set_false_path -hold -from $control_held -to [get_clocks core_clk]

# The status snapshot leaves with its request toggle and is held until the
# acknowledge returns; the cfg end loads it two cfg_clk edges or more later.
# It gets the control word's bound, and no hold check, for the same reason.
set_max_delay 937 -ignore_clock_latency -from $status_held -to [get_clocks cfg_clk]
set_false_path -hold -from $status_held -to [get_clocks cfg_clk]
