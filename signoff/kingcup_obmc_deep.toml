# ============================================================================
# kingcup_obmc_deep.toml : sign-off of the deep-buffer derivative
# ============================================================================

include = "signoff/kingcup_obmc_deep.limits.toml"
design  = "design_deep.json"

[files]
synth = "build/deep/synth/kingcup_obmc_deep.v"
def   = "build/deep/pnr/6_final.def"
gds   = "build/deep/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kingcup_obmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kingcup_obmc_shift.sdc"]

# Power and static drop at the sustained workload
[power]
workload = "test=sustained"

# Ports the limits leave to the implementation
[[timing.port]]
name     = "cfg_clk_en"
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros with the project's own behavioural models
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into 25 chains after the floorplan, and each chain is reordered by clock leaf net once the clock tree is built"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock"

# In shift mode cfg_clk follows core_clk, and both synchronizers take their
# reset on that one clock.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in shift mode each reset pin still enters its two-flop synchronizer, clocked by core_clk through the open clock gates"

# Hand-off views and the spare list of the derivative, built by
# make CONFIG=deep handoff and committed by make CONFIG=deep views
[[rebuilt]]
committed = "views/release-3.0/kingcup_obmc_deep.lef"
built     = "build/deep/handoff/kingcup_obmc_deep.lef"

[[rebuilt]]
committed = "views/release-3.0/kingcup_obmc_deep_ss.lib"
built     = "build/deep/handoff/kingcup_obmc_deep_ss.lib"

[[rebuilt]]
committed = "views/release-3.0/kingcup_obmc_deep_tt.lib"
built     = "build/deep/handoff/kingcup_obmc_deep_tt.lib"

[[rebuilt]]
committed = "views/release-3.0/kingcup_obmc_deep_ff.lib"
built     = "build/deep/handoff/kingcup_obmc_deep_ff.lib"

[[rebuilt]]
committed = "views/release-3.0/kingcup_obmc_deep_spares.txt"
built     = "build/deep/handoff/kingcup_obmc_deep_spares.txt"

# Targets of the derivative
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "power_mw"
max    = 116

[[goal]]
figure = "cell_area_um2"
max    = 11200

[[goal]]
figure = "placed_cells"
max    = 66000

# Coverage and mutants of release 1.4, as for release 2.0: 99.19% of lines, 98.82% of branches,
# 96.7% of mutants and every control mutant
[[goal]]
figure = "lines_percent"
min    = 99.188

[[goal]]
figure = "branches_percent"
min    = 98.818

[[goal]]
figure = "mutants_percent"
min    = 96.666

[[goal]]
figure = "control_mutants_percent"
min    = 100

# Faults that the project's own checks catch
[[fault]]
name    = "scan_link_cut"
build   = "sed -i -f tests/cases/scan_link_cut.sed build/deep/pnr/6_final.v"
command = "make CONFIG=deep scan-sim"
says    = "stuck at"
needs   = ["build/deep/pnr/6_final.v", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "scan_chain_lost_flop"
build   = "sed -i -f tests/cases/scan_chain_lost_flop.sed build/deep/pnr/scan_chains_cts.txt"
command = "make CONFIG=deep scan-sim"
says    = "flops and lists"
needs   = ["build/deep/pnr/6_final.v", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "xcheck_lost_reset"
patch   = "tests/cases/xcheck_lost_reset.patch"
command = "make CONFIG=deep xcheck-rtl"
says    = "s_axi_bvalid"

# With -o, make takes the stage's database as it is, so no layout stage
# reruns in a copy that holds only the large files listed under needs. The
# floorplan check reads the clock tree stage's design once that stage has
# written its chain list, so the macro is turned in both placed designs.
[[fault]]
name    = "floorplan_rotated_macro"
build   = "sed -i -f tests/cases/floorplan_rotated_macro.sed build/deep/pnr/4_place.def build/deep/pnr/5_cts.def"
command = "make CONFIG=deep -o build/deep/pnr/4_place.odb check-floorplan"
says    = "FAIL  prediction macros"
needs   = ["build/deep/pnr/4_place.def", "build/deep/pnr/5_cts.def", "build/deep/pnr/1_floorplan.def", "build/lib/*_SS_*.lib"]

[[fault]]
name    = "vt_share_slvt_heavy"
build   = "sed -i -f tests/cases/vt_share_slvt_heavy.sed build/deep/pnr/6_final.def"
command = "make CONFIG=deep vt-share"
says    = "FAIL  SLVT share"
needs   = ["build/deep/pnr/6_final.def"]

# The placed database stands in for a final one that lost its tree, without
# the final parasitics, which belong to the routed nets.
[[fault]]
name    = "clock_tree_lost"
build   = "cp build/deep/pnr/4_place.odb build/deep/pnr/6_final.odb && rm build/deep/pnr/6_final.spef"
command = "make CONFIG=deep -o build/deep/pnr/6_final.odb clocks"
says    = "straight from the port: no tree"
needs   = ["build/deep/pnr/4_place.odb", "build/deep/pnr/6_final.odb", "build/deep/pnr/6_final.spef", "build/lib/*.lib"]

# One input of a spare gate loses its tie in the final layout.
[[fault]]
name    = "spare_tie_lost"
build   = "sed -i -f tests/cases/spare_tie_lost.sed build/deep/pnr/6_final.def"
command = "make CONFIG=deep spare-check"
says    = "spare_g20_nand2_0/B is not tied"
needs   = ["build/deep/pnr/6_final.def", "build/deep/pnr/4_place.def"]

# The flops of one clock gate move onto another in the final layout.
[[fault]]
name    = "clock_gate_over_count"
build   = "sed -i -f tests/cases/clock_gate_over_count.sed build/deep/pnr/6_final.def"
command = "make CONFIG=deep gate-check"
says    = "clockgate$_11 drives 64 flops on 2 nets, more than 39"
needs   = ["build/deep/pnr/6_final.def"]

# A prediction macro of release 2.0 in the derivative's placed design
[[fault]]
name    = "floorplan_other_macro"
build   = "sed -i -f tests/cases/floorplan_other_macro.sed build/deep/pnr/4_place.def build/deep/pnr/5_cts.def"
command = "make CONFIG=deep -o build/deep/pnr/4_place.odb check-floorplan"
says    = "macros of no place in this configuration"
needs   = ["build/deep/pnr/4_place.def", "build/deep/pnr/5_cts.def", "build/deep/pnr/1_floorplan.def", "build/lib/*_SS_*.lib"]
