# ============================================================================
# kingcup_obmc_eco.toml : sign-off of the release 1.4 metal-only ECO
# ============================================================================

include = "signoff/kingcup_obmc.limits.toml"
design  = "eco/design.json"

# Release 1.4: STATUS bit 4 (RES_STALL) from spare cells on the routed
# database of release 1.3. The RTL and bench are the patched copies that
# eco/design.json lists, and files.synth is the patched RTL's netlist from the
# frozen synthesis script.
[files]
synth = "build/eco/synth/kingcup_obmc.v"
def   = "build/eco/pnr/8_final.def"
gds   = "build/eco/pnr/8_final.gds"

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
reason = "scan flops are swapped and stitched into 25 chains after the floorplan, each chain is reordered by clock leaf net once the clock tree is built, and the ECO links its three spare flops after their neighbours in function"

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

# Coverage and mutants of release 1.3: 99.19% of lines, 98.82% of branches,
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

# The start is release 1.3's final layout, which the frozen files rebuild.
# Only the signal layers M1 to M7 and their vias may change: M8, M9 and the
# vias to them carry the upper power grid and stay as they are.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g20_flop_0", "spare_g28_flop_0", "spare_g28_flop_1"]
reason = "the three spare flops that the ECO uses leave their grid group's core_clk leaf for the leaf of the register beside them in function: status[4] and status_clear_seen[4] on core_clk, status_clear[4] on the cfg_clk branch"

# ECO targets
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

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
max    = 97.9

# Cell area and placed cells of release 1.3
[[goal]]
figure = "cell_area_um2"
min    = 10434.4
max    = 10434.5

[[goal]]
figure = "placed_cells"
min    = 60306
max    = 60306

# Hand-off views and the spare list of release 1.4, built by make
# eco-handoff and committed by make eco-views
[[rebuilt]]
committed = "views/release-1.4/kingcup_obmc.lef"
built     = "build/eco/handoff/kingcup_obmc.lef"

[[rebuilt]]
committed = "views/release-1.4/kingcup_obmc_ss.lib"
built     = "build/eco/handoff/kingcup_obmc_ss.lib"

[[rebuilt]]
committed = "views/release-1.4/kingcup_obmc_tt.lib"
built     = "build/eco/handoff/kingcup_obmc_tt.lib"

[[rebuilt]]
committed = "views/release-1.4/kingcup_obmc_ff.lib"
built     = "build/eco/handoff/kingcup_obmc_ff.lib"

[[rebuilt]]
committed = "views/release-1.4/kingcup_obmc_spares.txt"
built     = "build/eco/handoff/kingcup_obmc_spares.txt"

# Faults that the project's own checks catch on the ECO layout
[[fault]]
name    = "scan_link_cut"
build   = "sed -i -f tests/cases/scan_link_cut.sed build/eco/pnr/8_final.v"
command = "make eco-scan-sim"
says    = "stuck at"
needs   = ["build/eco/pnr/8_final.v", "build/eco/pnr/scan_chains_eco.txt", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "scan_chain_lost_flop"
build   = "sed -i -f tests/cases/scan_chain_lost_flop.sed build/eco/pnr/scan_chains_eco.txt"
command = "make eco-scan-sim"
says    = "flops and lists"
needs   = ["build/eco/pnr/8_final.v", "build/eco/pnr/scan_chains_eco.txt", "build/lib/*_TT_*.lib"]

[[fault]]
name    = "xcheck_lost_reset"
patch   = "tests/cases/xcheck_lost_reset.patch"
command = "make eco-xcheck-rtl"
says    = "s_axi_bvalid"

# With -o, make takes the stage's database as it is, so no layout stage
# reruns in a copy that holds only the large files listed under needs.
[[fault]]
name    = "floorplan_rotated_macro"
build   = "sed -i -f tests/cases/floorplan_rotated_macro.sed build/eco/pnr/8_final.def"
command = "make -o build/eco/pnr/8_final.odb eco-check-floorplan"
says    = "FAIL  prediction macros"
needs   = ["build/eco/pnr/8_final.def", "build/eco/pnr/scan_chains_eco.txt", "build/pnr/1_floorplan.def", "build/lib/*_SS_*.lib"]

[[fault]]
name    = "vt_share_slvt_heavy"
build   = "sed -i -f tests/cases/vt_share_slvt_heavy.sed build/eco/pnr/8_final.def"
command = "make eco-vt-share"
says    = "FAIL  SLVT share"
needs   = ["build/eco/pnr/8_final.def"]

# The placed database of release 1.3 stands in for a final one that lost its
# tree, without the final parasitics, which belong to the routed nets.
[[fault]]
name    = "clock_tree_lost"
build   = "cp build/pnr/4_place.odb build/eco/pnr/8_final.odb && rm build/eco/pnr/8_final.spef"
command = "make -o build/eco/pnr/8_final.odb eco-clocks"
says    = "straight from the port: no tree"
needs   = ["build/pnr/4_place.odb", "build/eco/pnr/8_final.odb", "build/eco/pnr/8_final.spef", "build/lib/*.lib"]

# One input of an unused spare gate loses its tie in the ECO layout.
[[fault]]
name    = "spare_tie_lost"
build   = "sed -i -f tests/cases/eco_spare_tie_lost.sed build/eco/pnr/8_final.def"
command = "make eco-spare-check"
says    = "spare_g21_nand2_0/B is not tied"
needs   = ["build/eco/pnr/8_final.def", "build/pnr/4_place.def", "build/eco/pnr/eco_spares_used.txt"]

# A used spare gate is left on its tie: one input of the read data term goes
# back to the group's tie net.
[[fault]]
name    = "eco_spare_left_tied"
build   = "sed -i -f tests/cases/eco_spare_left_tied.sed build/eco/pnr/8_final.def"
command = "make eco-spare-check"
says    = "spare_g20_ao22_0/A2 on spare_g20_tie_gates"
needs   = ["build/eco/pnr/8_final.def", "build/pnr/4_place.def", "build/eco/pnr/eco_spares_used.txt"]

# The new status flop is taken out of chain 9 in the netlist, while the
# chain list still holds it.
[[fault]]
name    = "eco_flop_unchained"
build   = "sed -i -f tests/cases/eco_flop_unchained.sed build/eco/pnr/8_final.v"
command = "make eco-scan-sim"
says    = "follows scan_in[9] 623 cycles late"
needs   = ["build/eco/pnr/8_final.v", "build/eco/pnr/scan_chains_eco.txt", "build/lib/*_TT_*.lib"]
