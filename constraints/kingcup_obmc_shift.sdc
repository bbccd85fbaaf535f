# ==============================================================================
# kingcup_obmc_shift.sdc : scan shift mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]

# scan_en holds every clock gate open, so cfg_clk follows core_clk edge for
# edge. It is still defined on the configuration gate output, as in
# functional mode, so the same registers belong to it.
create_generated_clock -name cfg_clk \
    -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 \
    [get_pins u_cfg_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Every timed port takes 30% of the shift period outside the block.
set port_budget [expr {0.3 * $core_period}]

# ==============================================================================
# core_clk interfaces
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan chains (west)
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

set_input_delay  {*}$core_outside -max $port_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0            $scan_inputs
set_output_delay {*}$core_outside -max $port_budget $scan_outputs
set_output_delay {*}$core_outside -min 0            $scan_outputs

# scan_en selects the scan input of every flop and opens every clock gate
# through its SE pin. It is timed here with a budget, not held by case
# analysis, so that its tree to the SE pins has a setup and hold check. The
# functional paths it then leaves timed have the whole shift period.
set scan_enable [get_ports scan_en]

set_input_delay  {*}$core_outside -max $port_budget $scan_enable
set_input_delay  {*}$core_outside -min 0            $scan_enable

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# Functional inputs reach only the data pins that shift deselects, but their
# outputs still toggle with the chains, so all of them keep a budget.
set core_inputs  [get_ports {cfg_clk_en cand_valid cand_pred[*] cand_src[*] cand_index[*] cand_rate[*]
                             cand_block_end nbr_valid nbr_motion nbr_data[*] res_ready}]
set core_outputs [get_ports {cand_ready nbr_ready res_valid res_data[*]}]

set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ------------------------------------------------------------------------------
# Resets (west)
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The zero input delays only give each reset its domain's clock, so that no
# port is left without a delay. The bound below takes their place.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]

# Both resets are asynchronous at the port and enter a two-flop synchronizer
# of their own domain. Their paths keep the functional one-cycle bound on wire
# and buffer delay.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs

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

set_input_delay  {*}$cfg_outside -max $port_budget $axi_inputs
set_input_delay  {*}$cfg_outside -min 0            $axi_inputs
set_output_delay {*}$cfg_outside -max $port_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0            $axi_outputs
