# ============================================================================
# kingcup_obmc_compact.toml : sign-off of release 4.0, release 2.0's design
# in the compact outline
# ============================================================================

include = "signoff/kingcup_obmc_compact.limits.toml"
design  = "design.json"

[files]
synth = "build/compact/synth/kingcup_obmc.v"
def   = "build/compact/pnr/6_final.def"
gds   = "build/compact/pnr/6_final.gds"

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
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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

# Hand-off views and the spare list of release 4.0, built by
# make CONFIG=compact handoff and committed by make CONFIG=compact views
[[rebuilt]]
committed = "views/release-4.0/kingcup_obmc.lef"
built     = "build/compact/handoff/kingcup_obmc.lef"

[[rebuilt]]
committed = "views/release-4.0/kingcup_obmc_ss.lib"
built     = "build/compact/handoff/kingcup_obmc_ss.lib"

[[rebuilt]]
committed = "views/release-4.0/kingcup_obmc_tt.lib"
built     = "build/compact/handoff/kingcup_obmc_tt.lib"

[[rebuilt]]
committed = "views/release-4.0/kingcup_obmc_ff.lib"
built     = "build/compact/handoff/kingcup_obmc_ff.lib"

[[rebuilt]]
committed = "views/release-4.0/kingcup_obmc_spares.txt"
built     = "build/compact/handoff/kingcup_obmc_spares.txt"

# Release 2.0's targets, which release 4.0 keeps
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
max    = 113

[[goal]]
figure = "cell_area_um2"
max    = 11200

[[goal]]
figure = "placed_cells"
max    = 66000

# Coverage and mutants of release 1.4: 99.19% of lines, 98.82% of branches,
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
build   = "sed -i -f tests/cases/scan_link_cut.sed build/compact/pnr/6_final.v"
command = "make CONFIG=compact scan-sim"
says    = "stuck at"
needs   = ["build/compact/pnr/6_final.v", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "scan_chain_lost_flop"
build   = "sed -i -f tests/cases/scan_chain_lost_flop.sed build/compact/pnr/scan_chains_cts.txt"
command = "make CONFIG=compact scan-sim"
says    = "flops and lists"
needs   = ["build/compact/pnr/6_final.v", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "xcheck_lost_reset"
patch   = "tests/cases/xcheck_lost_reset.patch"
command = "make CONFIG=compact xcheck-rtl"
says    = "s_axi_bvalid"

# With -o, make takes the stage's database as it is, so no layout stage
# reruns in a copy that holds only the large files listed under needs. The
# floorplan check reads the clock tree stage's design once that stage has
# written its chain list, so the macro is turned in both placed designs.
[[fault]]
name    = "floorplan_rotated_macro"
build   = "sed -i -f tests/cases/floorplan_rotated_macro.sed build/compact/pnr/4_place.def build/compact/pnr/5_cts.def"
command = "make CONFIG=compact -o build/compact/pnr/4_place.odb check-floorplan"
says    = "FAIL  prediction macros"
needs   = ["build/compact/pnr/4_place.def", "build/compact/pnr/5_cts.def", "build/compact/pnr/1_floorplan.def", "build/lib/*_SS_*.lib"]

[[fault]]
name    = "vt_share_slvt_heavy"
build   = "sed -i -f tests/cases/vt_share_slvt_heavy.sed build/compact/pnr/6_final.def"
command = "make CONFIG=compact vt-share"
says    = "FAIL  SLVT share"
needs   = ["build/compact/pnr/6_final.def"]

# The placed database stands in for a final one that lost its tree, without
# the final parasitics, which belong to the routed nets.
[[fault]]
name    = "clock_tree_lost"
build   = "cp build/compact/pnr/4_place.odb build/compact/pnr/6_final.odb && rm build/compact/pnr/6_final.spef"
command = "make CONFIG=compact -o build/compact/pnr/6_final.odb clocks"
says    = "straight from the port: no tree"
needs   = ["build/compact/pnr/4_place.odb", "build/compact/pnr/6_final.odb", "build/compact/pnr/6_final.spef", "build/lib/*.lib"]

# One input of a spare gate loses its tie in the final layout.
[[fault]]
name    = "spare_tie_lost"
build   = "sed -i -f tests/cases/spare_tie_lost.sed build/compact/pnr/6_final.def"
command = "make CONFIG=compact spare-check"
says    = "spare_g20_nand2_0/B is not tied"
needs   = ["build/compact/pnr/6_final.def", "build/compact/pnr/4_place.def"]

# The flops of one clock gate move onto another in the final layout.
[[fault]]
name    = "clock_gate_over_count"
build   = "sed -i -f tests/cases/clock_gate_over_count.sed build/compact/pnr/6_final.def"
command = "make CONFIG=compact gate-check"
says    = "clockgate$_11 drives 64 flops on 2 nets, more than 39"
needs   = ["build/compact/pnr/6_final.def"]
