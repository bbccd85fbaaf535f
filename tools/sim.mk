# ==============================================================================
# sim.mk : testbench runs in Poppy and Verilator
# ==============================================================================

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
MODEL_FILES ?= $(sort $(wildcard tb/models/*.sv))
BENCH_FILES ?= $(sort $(wildcard tb/*.sv))
BENCH_TOP   ?= kingcup_obmc_tb
SIM_DIR     ?= $(BUILD_ROOT)/sim
SIM_SEED    ?= 1
SIM_PERIOD  ?= 0.833
SIM_RUNS    ?= sizes edges stalls sustained saturate core_reset cfg_reset \
               registers errors motion_ahead widths cost_sat fetch_gap buffer_full size_step

SIM_THREADS ?= 8
SIM_PLUSARGS ?=

# The configuration's macros, each defined as 1, for the RTL and the bench
SIM_DEFINES := $(foreach name,$(RTL_DEFINES),+define+$(name)=1)
SIM_SOURCES := $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
SIM_BINARY  := $(SIM_DIR)/verilator/V$(BENCH_TOP)

.PHONY: sim sim-verilator

# ==============================================================================
# Source list
# ==============================================================================

# The list is rewritten only when its text changes, so that a change of
# defines alone rebuilds the Verilator binary.
$(SIM_DIR)/sources.f: $(SIM_SOURCES) FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(SIM_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ==============================================================================
# Runs
# ==============================================================================

# A run passes when the simulator exits 0 and the last line of the bench is
# BENCH PASS. Verilator's own closing report lines start with "- ".
# A run whose name ends in _tb is a bench of its own, run with that top and
# no test plusarg (Poppy only).
# $(call sim_check,run,log)
define sim_check
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ]; then \
  printf '%-14s pass  %6s ms\n' $(1) $$milliseconds; \
else \
  printf '%-14s FAIL  %6s ms  see %s\n' $(1) $$milliseconds $(2); failed=1; \
fi
endef

sim: $(SIM_DIR)/sources.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  start=$$(date +%s%N); \
	  case $$run in *_tb) top=$$run; test= ;; *) top=$(BENCH_TOP); test=+test=$$run ;; esac; \
	  poppy sim -f $(SIM_DIR)/sources.f --top $$top --seed $(SIM_SEED) \
	    --cache $(SIM_DIR)/poppy $$test $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call sim_check,$$run,$$log); \
	done; \
	exit $$failed

$(SIM_BINARY): $(SIM_DIR)/sources.f $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator -f $(SIM_DIR)/sources.f \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(SIM_DIR)/verilator_build.log; exit 1; }

sim-verilator: $(SIM_BINARY)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$run.log; \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) +test=$$run $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call sim_check,$$run,$$log); \
	done; \
	exit $$failed
