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
