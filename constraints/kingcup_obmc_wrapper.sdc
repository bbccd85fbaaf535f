# ==============================================================================
# kingcup_obmc_wrapper.sdc : the views check's wrapper, functional mode
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clock
# ==============================================================================

set core_period 833

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Derates
# ==============================================================================

# The block's view holds its setup and hold constraints derated, but its
# clock to output underated, so its arcs take these derates like any cell's.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Ports
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Only the paths between the port registers and the block are checked, so
# the wrapper's own ports are left untimed.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to   [all_outputs]
