# Kingcup-OBMC sign-off limits of the compact outline: the 1.2 GHz speed
# grade (signoff/kingcup_obmc_fast.limits.toml), the same flat ASAP7 block,
# function, macros, pin sides and clocks, in a smaller 5:4 slot of the chip.
# Only the outline changes. Paths and lists that follow the implementation
# belong in signoff/kingcup_obmc_compact.toml, which includes this file.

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

# Macro power taken for the static IR drop analysis: the 1.0625 GHz grade's
# 1.2 mW and 0.6 mW, scaled by the clock, 1.2 / 1.0625, and rounded up.
[power]
macro_mw.fakeregfile_64x64 = 1.36
macro_mw.fakeram7_256x34   = 0.68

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

# Outline of the compact slot: a 5:4 rectangle of 22,300 to 22,400 um2, at
# most 87.5% of the 1.2 GHz grade's 178.902 x 143.100 um (25,600.9 um2).
# Width over height within 1.245 to 1.255.
[[goal]]
figure = "die_area_um2"
min    = 22300
max    = 22400

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.245
max    = 1.255

# Sustained throughput, from the testbench's line 'FIGURE pixels_per_cycle N'
# in the sustained workload run.
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 32
