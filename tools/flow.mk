# ==============================================================================
# flow.mk : tool commands for synthesis, layout and equivalence
# ==============================================================================

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL   := gatesyn
SYNTH_CMD     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# The views check's wrapper, with the block as a black box from its view
SYNTH_WRAPPER_SCRIPT := tools/synth_wrapper.tcl
SYNTH_WRAPPER_CMD     = $(SYNTH_TOOL) $(SYNTH_WRAPPER_SCRIPT)

# ==============================================================================
# Layout
# ==============================================================================

# $(call PNR_CMD,script,log)
PNR_TOOL := laypnr
PNR_CMD   = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) >/dev/null

# Pictures are drawn by OpenROAD's own viewer, since the router draws none.
# $(call PICTURE_CMD,script,log)
PICTURE_TOOL := openroad
PICTURE_CMD   = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) >/dev/null

# With the viewer's window, off screen, for selections; the script exits.
PICTURE_GUI_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_init -no_splash -threads $(THREADS) -log $(2) $(1) >/dev/null 2>&1

# Messages in the logs that mean a constraint named nothing.
# $(call LOG_CHECK,logs)
LOG_CHECK = tools/check_log.sh $(1)

# ==============================================================================
# Equivalence
# ==============================================================================

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/ below it. The
# scan outputs are taken off both sides, since stitching rewires them, and
# scan_en is held at 0. Inferred clock gates are compared as enables.
EQUIV_TOOL   := eqcheck
EQUIV_WALL_S := 1800

empty :=
space := $(empty) $(empty)
comma := ,
# The layout may resize cells into either flavour, so the netlist is read
# with every slow-corner view.
EQUIV_LIBS  = $(foreach name,$(LIB_NAMES),$(if $(findstring _SS_,$(name)),$(name))) $(filter fake%,$(LIB_NAMES))
quoted_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(LIB_DIR))/$(lib)'))

define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(quoted_libs)]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'equiv.log'
endef

# $(call EQUIV_CMD,netlist,folder)
define EQUIV_CMD
	rm -rf $(2)/in $(2)/report.json $(2)/equiv.log $(2)/run.log
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(addprefix $(LIB_DIR)/,$(SYNTH_LIBS))) $(addprefix -D ,$(RTL_DEFINES)) \
	    --remove-port scan_out --findings $(2)/in/reference.findings \
	    -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(1) > $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(2)/in/hints
	$(file >$(2)/job.yaml,$(EQUIV_JOB))
	cd "$$(realpath $(2))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status; }
endef
