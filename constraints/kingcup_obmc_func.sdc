# ==============================================================================
# kingcup_obmc_func.sdc : functional mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

set core_period 833

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk behind the configuration clock gate, whose registered
# enable alternates every core cycle. The gate passes every second high phase,
# so the clock is defined on the gate output with edges 1, 2 and 5 of core_clk.
create_generated_clock -name cfg_clk \
    -source [get_ports core_clk] -master_clock core_clk \
    -edges {1 2 5} \
    [get_pins u_cfg_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan shift off, which also leaves every clock gate
# under its own enable.
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays are
# derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_256x34}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_256x34}]

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ==============================================================================
# core_clk interfaces
# ==============================================================================

# ------------------------------------------------------------------------------
# Candidate port (north)
# ------------------------------------------------------------------------------

set cand_inputs  [get_ports {cand_valid cand_pred[*] cand_src[*] cand_index[*] cand_rate[*] cand_block_end}]
set cand_outputs [get_ports cand_ready]

set_input_delay  {*}$core_outside -max 376 $cand_inputs
set_input_delay  {*}$core_outside -min 0   $cand_inputs
set_output_delay {*}$core_outside -max 376 $cand_outputs
set_output_delay {*}$core_outside -min 0   $cand_outputs

# ------------------------------------------------------------------------------
# Neighbour port (south)
# ------------------------------------------------------------------------------

set nbr_inputs  [get_ports {nbr_valid nbr_motion nbr_data[*]}]
set nbr_outputs [get_ports nbr_ready]

set_input_delay  {*}$core_outside -max 470 $nbr_inputs
set_input_delay  {*}$core_outside -min 0   $nbr_inputs
set_output_delay {*}$core_outside -max 470 $nbr_outputs
set_output_delay {*}$core_outside -min 0   $nbr_outputs

# ------------------------------------------------------------------------------
# Result port (east)
# ------------------------------------------------------------------------------

set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$core_outside -max 425 $res_inputs
set_input_delay  {*}$core_outside -min 0   $res_inputs
set_output_delay {*}$core_outside -max 425 $res_outputs
set_output_delay {*}$core_outside -min 0   $res_outputs

# ------------------------------------------------------------------------------
# Clock enable and scan (west)
# ------------------------------------------------------------------------------

# cfg_clk_en comes from the enclosing divider's register on core_clk, and the
# scan ports are registered at both ends, so all take the candidate budget.
set west_inputs  [get_ports {cfg_clk_en scan_in[*]}]
set west_outputs [get_ports scan_out[*]]

set_input_delay  {*}$core_outside -max 376 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 376 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ------------------------------------------------------------------------------
# Resets (west)
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The zero input delays only give each reset its domain's clock, so that no
# port is left without a delay. The bound below takes their place.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]

# Both resets are asynchronous at the port and enter a two-flop synchronizer
# of their own domain. Their paths keep a one-cycle bound on wire and buffer
# delay.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The synchronizer takes the reset at any time, so no hold check applies.
set_false_path -hold -from $reset_inputs

# ==============================================================================
# cfg_clk interfaces
# ==============================================================================

# ------------------------------------------------------------------------------
# AXI4-Lite slave (east)
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$cfg_outside -max 1035 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0    $axi_inputs
set_output_delay {*}$cfg_outside -max 1035 $axi_outputs
set_output_delay {*}$cfg_outside -min 0    $axi_outputs
