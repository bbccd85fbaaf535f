# Kingcup-OBMC sign-off limits of the deep-buffer derivative, from the
# specification. The 1.2 GHz grade (signoff/kingcup_obmc_fast.limits.toml)
# with the neighbour-prediction buffer four blocks deep in eight
# fakeregfile_128x64 macros, on the same outline and pins. Only the macros'
# power changes. Paths and lists that follow the implementation belong in
# signoff/kingcup_obmc_deep.toml, which includes this file.

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 placed cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

# Signal layers M1 to M7, power on M8 and M9.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power taken for the static IR drop analysis. The 1.2 GHz grade takes
# 1.36 mW for a 64x64 register file and 0.68 mW for the 256x34 macro. The
# 128x64 register file is taken at 1.36 mW scaled by the two macros' areas,
# 275.188 / 229.324, and rounded up.
[power]
macro_mw.fakeregfile_128x64 = 1.64
macro_mw.fakeram7_256x34    = 0.68

# Clocks. Uncertainty holds in every mode; periods are set by mode.
# core_clk 1.2 GHz; cfg_clk divided 2:1 from it, 600 MHz; scan shift 100 MHz.
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name      = "core_clk"
modes     = ["func"]
period_ns = 0.833

[[timing.clock]]
name      = "cfg_clk"
modes     = ["func"]
period_ns = 1.666

[[timing.clock]]
name      = "core_clk"
modes     = ["shift"]
period_ns = 10.0

# Port budgets in functional mode, counted from the mean clock arrival at the
# registers. The neighbours' delays are those of the 1.0625 GHz grade in
# picoseconds: the logic beside the block is not assumed to speed up.
# Each interface's budget holds for both of its directions.
[[timing.port]]
name      = "cand_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "nbr_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.035]
output_ns = [0.0, 1.035]

# Outline of both grades, so that the derivative drops into the same place
# on the chip: 178.902 x 143.100 um, a 5:4 rectangle.
[[goal]]
figure = "die_area_um2"
min    = 25600
max    = 25601

# Sustained throughput, from the testbench's line 'FIGURE pixels_per_cycle N'
# in the sustained workload run.
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 32

# Throughput with gaps in the neighbour load, from the testbench's line
# 'FIGURE fetch_gap_pixels_per_cycle N' in the fetch gap workload: 16x16
# blocks of two candidates each, with the neighbour sender idle for 16 cycles
# after every fourth block's last prediction word. A buffer four blocks deep
# hides the gaps.
[[goal]]
figure = "bench_fetch_gap_pixels_per_cycle"
min    = 32
