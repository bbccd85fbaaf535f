# ==============================================================================
# checks.mk : scan shift, reset, netlist runs and SLVT share checks
# ==============================================================================

CHECK_DIR     := $(BUILD_ROOT)/checks
CHECK_THREADS := 4
CHECK_SEED    ?= 1
CHECK_TIMEOUT ?= 600
RUNS_BUILD_TIMEOUT ?= 1800
SCAN_PORTS    := 25

# Kingcup-OBMC specification, section 6.4
SLVT_LIMIT    := 25

# NETLIST names the synthesized netlist in the Makefile, so it is taken here
# only when it is given on the command line. Otherwise the simulations read
# the last netlist of the flow that exists, and vt-share reads the last DEF
# unless DEF names one.
ifeq ($(origin NETLIST),command line)
CHECK_NETLIST := $(NETLIST)
VT_INPUT      := $(NETLIST)
else
CHECK_NETLIST := $(firstword $(wildcard $(BUILD_DIR)/6_final.v $(BUILD_DIR)/3_place_gp.v) $(BUILD_DIR)/6_final.v)
VT_INPUT      := $(firstword $(DEF) $(wildcard $(BUILD_DIR)/6_final.def $(BUILD_DIR)/4_place.def) $(BUILD_DIR)/6_final.def)
endif

# The chains are stitched again after the clock tree, so only the netlist of
# global placement keeps placement's chain list.
SCAN_CHAINS ?= $(if $(filter $(BUILD_DIR)/3_place_gp.v,$(CHECK_NETLIST)),$(BUILD_DIR)/scan_chains.txt,$(BUILD_DIR)/scan_chains_cts.txt)

# The kit's Verilog covers RVT only, so the LVT and SLVT cells of a netlist
# are modelled from the typical Liberty.
CELL_LIBS  := $(foreach lib,$(LIB_FILES),$(if $(findstring _TT_,$(lib)),$(lib)))
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad netlist-runs outside-runs-rtl size-step-bad vt-share vt-share-bad

# ==============================================================================
# Simulator runs
# ==============================================================================

# A run passes when the simulator exits 0 within the time limit and the last
# line of its log is BENCH PASS. The run is a subshell, so a target can also
# require it to fail.
# $(call poppy_run,top,source list,folder)
define poppy_run
( start=$$(date +%s%N); \
  timeout $(CHECK_TIMEOUT) poppy sim -f $(2) --top $(1) --seed $(CHECK_SEED) \
    -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    --cache $(3)/poppy > $(3)/sim.log 2>&1; \
  status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$status -eq 124 ]; then \
    printf '%-16s FAIL  no result in %s s, see %s\n' $(1) $(CHECK_TIMEOUT) $(3)/sim.log; exit 1; \
  elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/sim.log)" = "BENCH PASS" ]; then \
    printf '%-16s pass  %6s ms\n' $(1) $$milliseconds; \
  else \
    grep -E 'FAIL|UNKNOWN|ERROR|error:' $(3)/sim.log | head -n 30; \
    printf '%-16s FAIL  %6s ms  see %s\n' $(1) $$milliseconds $(3)/sim.log; exit 1; \
  fi )
endef

# $(call require,file,what)
define require
@test -s $(1) || { echo "$(2) $(1) does not exist"; exit 1; }
endef

# Netlist runs take the cells' models and the macros' models in front of the
# netlist. The cells' models are first compared with the kit's RVT models of
# the same cells.
# $(call gate_sources,netlist,folder,bench)
define gate_sources
	@mkdir -p $(2)/models
	python3 scripts/cell_models.py --netlist $(1) --liberty $(CELL_LIBS) --models $(MODEL_FILES) \
	    --output $(2)/cells.v --kit $(KIT_MODELS) --compare $(2)/models/cell_compare_tb.sv
	printf '%s\n' $(2)/cells.v $(KIT_MODELS) $(2)/models/cell_compare_tb.sv > $(2)/models/sources.f
	@$(call poppy_run,cell_compare_tb,$(2)/models/sources.f,$(2)/models)
	printf '%s\n' $(SIM_DEFINES) $(2)/cells.v $(MODEL_FILES) $(1) $(3) > $(2)/sources.f
endef

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_DIR := $(CHECK_DIR)/scan-sim

# $(call scan_sim,netlist,chain list,folder)
define scan_sim
	$(call require,$(1),netlist)
	$(call require,$(2),scan chain list)
	$(call gate_sources,$(1),$(3),tb/scan_shift_tb.sv)
	python3 scripts/scan_chains.py $(2) --chains $(SCAN_PORTS) --output $(3)/chains.f
	echo '-f $(3)/chains.f' >> $(3)/sources.f
endef

scan-sim: $(CELL_LIBS)
	@echo "scan shift of $(CHECK_NETLIST)"
	$(call scan_sim,$(CHECK_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR))
	@$(call poppy_run,scan_shift_tb,$(SCAN_DIR)/sources.f,$(SCAN_DIR))

# The check must fail on a netlist with one chain cut and on a chain list
# with a flop left out.
SCAN_BAD_DIR := $(CHECK_DIR)/scan-sim-bad

scan-sim-bad: $(CELL_LIBS)
	$(call require,$(CHECK_NETLIST),netlist)
	@mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_link_cut.sed $(CHECK_NETLIST) > $(SCAN_BAD_DIR)/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(SCAN_BAD_DIR)/netlist.v || { echo "scan_link_cut.sed changed nothing"; exit 1; }
	$(call scan_sim,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_CHAINS),$(SCAN_BAD_DIR))
	@if $(call poppy_run,scan_shift_tb,$(SCAN_BAD_DIR)/sources.f,$(SCAN_BAD_DIR)); then \
	    echo "scan shift passed a cut chain"; exit 1; \
	fi
	grep -q 'stuck at' $(SCAN_BAD_DIR)/sim.log
	sed -f tests/cases/scan_chain_lost_flop.sed $(SCAN_CHAINS) > $(SCAN_BAD_DIR)/scan_chains.txt
	@if python3 scripts/scan_chains.py $(SCAN_BAD_DIR)/scan_chains.txt --chains $(SCAN_PORTS) \
	        --output $(SCAN_BAD_DIR)/chains_lost_flop.f; then \
	    echo "scan_chains.py passed a chain list with a flop left out"; exit 1; \
	fi

# ==============================================================================
# Four-state reset
# ==============================================================================

XCHECK_RTL_DIR     := $(CHECK_DIR)/xcheck-rtl
XCHECK_NETLIST_DIR := $(CHECK_DIR)/xcheck-netlist
XCHECK_BAD_DIR     := $(CHECK_DIR)/xcheck-bad
XCHECK_BENCH       ?= tb/reset_x_tb.sv

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_RTL_DIR)
	printf '%s\n' $(SIM_DEFINES) $(RTL_FILES) $(MODEL_FILES) $(XCHECK_BENCH) > $(XCHECK_RTL_DIR)/sources.f
	@$(call poppy_run,reset_x_tb,$(XCHECK_RTL_DIR)/sources.f,$(XCHECK_RTL_DIR))

xcheck-netlist: $(CELL_LIBS)
	@echo "four-state reset of $(CHECK_NETLIST)"
	$(call require,$(CHECK_NETLIST),netlist)
	$(call gate_sources,$(CHECK_NETLIST),$(XCHECK_NETLIST_DIR),$(XCHECK_BENCH))
	@$(call poppy_run,reset_x_tb,$(XCHECK_NETLIST_DIR)/sources.f,$(XCHECK_NETLIST_DIR))

# The check must fail on a copy of the RTL in which s_axi_bvalid has lost its
# reset.
xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD_DIR)/rtl/
	patch -p1 --quiet -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_lost_reset.patch
	printf '%s\n' $(SIM_DEFINES) $(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES)) $(MODEL_FILES) tb/reset_x_tb.sv \
	    > $(XCHECK_BAD_DIR)/sources.f
	@if $(call poppy_run,reset_x_tb,$(XCHECK_BAD_DIR)/sources.f,$(XCHECK_BAD_DIR)); then \
	    echo "four-state reset passed an unreset s_axi_bvalid"; exit 1; \
	fi
	grep -q '^s_axi_bvalid .* UNKNOWN' $(XCHECK_BAD_DIR)/sim.log

# ==============================================================================
# Testbench runs on a netlist
# ==============================================================================

# Sign-off runs the design list's runs on the RTL and on the netlists in
# Verilator. The runs that the list leaves out (NETLIST_RUNS, or those that
# it names) run here on a netlist, RUNS_NETLIST (the final one by default),
# in both simulators: Poppy from X, and Verilator from random starts with
# seeds 1 to RUNS_STARTS and from all ones. Neither models cell delays. The
# bench holds scan_en at 0. The RTL half of the same runs is make sim (Poppy) and
# make sim-verilator SIM_RUNS="..." (outside-runs-rtl runs both).
DESIGN_RUNS      := $(shell sed -n 's/^ *"+test=\([a-z_]*\)".*/\1/p' $(DESIGN_JSON))
OUTSIDE_RUNS     := $(filter-out $(DESIGN_RUNS),$(SIM_RUNS))
NETLIST_RUNS     ?= $(OUTSIDE_RUNS)
RUNS_NETLIST     ?= $(BUILD_DIR)/6_final.v
RUNS_STARTS      ?= 2
RUNS_BENCH       := tb/axi_lite_monitor.sv tb/core_port_monitor.sv tb/kingcup_obmc_tb.sv
NETLIST_RUNS_DIR := $(CHECK_DIR)/netlist-runs
RUNS_BINARY      := $(NETLIST_RUNS_DIR)/verilator/Vkingcup_obmc_tb

# $(call netlist_run_check,label,log)
define netlist_run_check
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ]; then \
  printf '%-28s pass  %6s ms\n' "$(1)" $$milliseconds; \
else \
  grep -E 'FAIL|Error|error:' $(2) | head -n 10; \
  printf '%-28s FAIL  %6s ms  see %s\n' "$(1)" $$milliseconds $(2); failed=1; \
fi
endef

netlist-runs: $(CELL_LIBS)
	@echo "testbench runs $(NETLIST_RUNS) on $(RUNS_NETLIST)"
	@test -n "$(NETLIST_RUNS)" || { echo "no runs given"; exit 1; }
	$(call require,$(RUNS_NETLIST),netlist)
	$(call gate_sources,$(RUNS_NETLIST),$(NETLIST_RUNS_DIR),$(RUNS_BENCH))
	rm -rf $(NETLIST_RUNS_DIR)/verilator
	timeout $(RUNS_BUILD_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --output-split 20000 -j $(CHECK_THREADS) -O1 \
	  --top-module kingcup_obmc_tb -Mdir $(NETLIST_RUNS_DIR)/verilator -f $(NETLIST_RUNS_DIR)/sources.f \
	  > $(NETLIST_RUNS_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(NETLIST_RUNS_DIR)/verilator_build.log; exit 1; }
	@failed=0; \
	for run in $(NETLIST_RUNS); do \
	  log=$(NETLIST_RUNS_DIR)/poppy_$$run.log; \
	  start=$$(date +%s%N); \
	  timeout $(CHECK_TIMEOUT) poppy sim -f $(NETLIST_RUNS_DIR)/sources.f --top kingcup_obmc_tb --seed $(CHECK_SEED) \
	    -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --cache $(NETLIST_RUNS_DIR)/poppy +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call netlist_run_check,poppy $$run,$$log); \
	  for start_value in $$(seq 1 $(RUNS_STARTS)) ones; do \
	    log=$(NETLIST_RUNS_DIR)/verilator_$$run.$$start_value.log; \
	    if [ $$start_value = ones ]; then init="+verilator+rand+reset+1"; \
	    else init="+verilator+rand+reset+2 +verilator+seed+$$start_value"; fi; \
	    start=$$(date +%s%N); \
	    timeout $(CHECK_TIMEOUT) $(RUNS_BINARY) $$init +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    $(call netlist_run_check,verilator $$run $$start_value,$$log); \
	  done; \
	done; \
	exit $$failed

# The runs outside the design list on the RTL, in both simulators
outside-runs-rtl:
	@echo "testbench runs $(OUTSIDE_RUNS) on the RTL"
	@test -n "$(OUTSIDE_RUNS)" || { echo "no runs outside the design list"; exit 1; }
	$(MAKE) --no-print-directory sim SIM_RUNS="$(OUTSIDE_RUNS)"
	$(MAKE) --no-print-directory sim-verilator SIM_RUNS="$(OUTSIDE_RUNS)"

# The size_step run bounds cand_ready's fall before the second and third
# 32x32 blocks only with four slots. With the bound forced by a plusarg, it
# must fail on release 2.0's design, whose two slots hold cand_ready low for
# 9 cycles there.
SIZE_STEP_BAD_DIR := build/size-step-bad

size-step-bad:
	rm -rf $(SIZE_STEP_BAD_DIR)
	@mkdir -p $(SIZE_STEP_BAD_DIR)
	@if $(MAKE) --no-print-directory CONFIG=fast sim SIM_RUNS=size_step SIM_DIR=$(SIZE_STEP_BAD_DIR)/sim \
	        SIM_PLUSARGS=+size_step_bound > $(SIZE_STEP_BAD_DIR)/sim.txt 2>&1; then \
	    cat $(SIZE_STEP_BAD_DIR)/sim.txt; echo "size_step passed two slots under the derivative's bound"; exit 1; \
	fi
	grep 'above the bound of 2' $(SIZE_STEP_BAD_DIR)/sim/poppy_size_step.log

# ==============================================================================
# SLVT share
# ==============================================================================

VT_BAD_DIR := $(CHECK_DIR)/vt-share-bad

vt-share:
	python3 scripts/vt_share.py $(VT_INPUT) --slvt-limit $(SLVT_LIMIT)

# The check must fail once every LVT logic cell is made SLVT.
vt-share-bad:
	$(call require,$(VT_INPUT),design)
	@mkdir -p $(VT_BAD_DIR)
	sed -f tests/cases/vt_share_slvt_heavy.sed $(VT_INPUT) > $(VT_BAD_DIR)/$(notdir $(VT_INPUT))
	@if python3 scripts/vt_share.py $(VT_BAD_DIR)/$(notdir $(VT_INPUT)) --slvt-limit $(SLVT_LIMIT) \
	        > $(VT_BAD_DIR)/vt_share.log; then \
	    cat $(VT_BAD_DIR)/vt_share.log; echo "vt_share.py passed an SLVT-heavy design"; exit 1; \
	fi
	grep 'FAIL  SLVT share' $(VT_BAD_DIR)/vt_share.log
