# ==============================================================================
# Makefile : synthesis, layout, checks and simulation of the block
# ==============================================================================

# The configuration to build: fast (release 2.0) or deep (the deep-buffer
# derivative of release 3.0). Each has its own settings file in config/.
CONFIG ?= fast
include config/$(CONFIG).mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      := 8

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
SDC_FUNC    := constraints/kingcup_obmc_func.sdc
SDC_SHIFT   := constraints/kingcup_obmc_shift.sdc

LIB_DIR     := build/lib
SYNTH_DIR   := $(BUILD_ROOT)/synth
BUILD_DIR   := $(BUILD_ROOT)/pnr
EQUIV_DIR   := $(BUILD_ROOT)/equiv
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN PLATFORM_DIR THREADS RTL_FILES RTL_DEFINES SDC_FUNC SDC_SHIFT
export LIB_DIR SYNTH_DIR BUILD_DIR NETLIST PRED_MACRO PRED_BAND PRED_MACRO_W MOTION_MACRO_W

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ==============================================================================
# Liberty
# ==============================================================================

# Run-time copies of the kit's views, unpacked. LVT and SLVT at all three
# corners, and the macros of both configurations, which have a typical view
# only.
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
LIB_PACKED := $(wildcard $(LIB_SOURCE)/asap7sc7p5t_*_LVT_*_nldm_*.lib.gz $(LIB_SOURCE)/asap7sc7p5t_*_SLVT_*_nldm_*.lib.gz)
LIB_PLAIN  := $(wildcard $(LIB_SOURCE)/asap7sc7p5t_SEQ_*LVT_*_nldm_*.lib) \
              $(LIB_SOURCE)/fakeregfile_64x64.lib $(LIB_SOURCE)/fakeregfile_128x64.lib \
              $(LIB_SOURCE)/fakeram7_256x34.lib
LIB_NAMES  := $(sort $(notdir $(LIB_PACKED:.gz=) $(LIB_PLAIN)))
LIB_FILES  := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

# Synthesis reads the slow corner: LVT logic and flops, SLVT logic, then macros.
lib_group = $(filter asap7sc7p5t_$(1)_$(2)_SS_%,$(LIB_NAMES))
SYNTH_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(call lib_group,$(group),LVT)) \
              $(foreach group,AO INVBUF OA SIMPLE,$(call lib_group,$(group),SLVT)) \
              $(PRED_MACRO).lib fakeram7_256x34.lib
export SYNTH_LIBS

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

libs: $(LIB_FILES)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the command and the sums of every input, and is rewritten only
# when one of them changes, so a fresh checkout or a touched file reruns
# nothing. Each result depends on its stamp alone.
# $(call stamp,command,inputs)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

include tools/flow.mk

# ==============================================================================
# Synthesis
# ==============================================================================

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(addprefix $(LIB_DIR)/,$(SYNTH_LIBS)) config/$(CONFIG).mk FORCE
	$(call stamp,$(SYNTH_CMD) $(THREADS),$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(addprefix $(LIB_DIR)/,$(SYNTH_LIBS)) config/$(CONFIG).mk)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call LOG_CHECK,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/$(DESIGN).cells.rpt

synth: $(NETLIST)

# Cells and cell area of each unit of the synthesized netlist, each cell
# counted with the registers it feeds. CELLS_BEFORE names another netlist to
# compare it with.
CELLS_BEFORE ?=

# Both configurations' macros are read, so that either netlist can be the
# one compared.
UNIT_LIBS := $(SYNTH_LIBS) $(filter-out $(SYNTH_LIBS),$(filter fake%,$(LIB_NAMES)))

cells-by-unit: | $(addprefix $(LIB_DIR)/,$(UNIT_LIBS))
	python3 scripts/cells_by_unit.py $(foreach lib,$(UNIT_LIBS),--lib $(LIB_DIR)/$(lib)) \
	    $(if $(CELLS_BEFORE),--before $(CELLS_BEFORE) --after $(NETLIST),$(NETLIST))

.PHONY: cells-by-unit

# ==============================================================================
# Layout
# ==============================================================================

# Stage scripts read the folders and files exported above. Each stage writes
# N_name.odb and N_name.def. Placement also writes the database and the
# scan-stitched netlist of global placement (3_place_gp), where the CI flow
# ends. Every stage also reads the shared settings, while the kit's views are
# taken as fixed and are not summed into the stamps.
FLOW_SHARED := flow/common.tcl config/$(CONFIG).mk

FLOORPLAN_DB := $(BUILD_DIR)/1_floorplan.odb
PDN_DB       := $(BUILD_DIR)/2_pdn.odb
PLACE_GP_DB  := $(BUILD_DIR)/3_place_gp.odb
PLACE_GP_V   := $(BUILD_DIR)/3_place_gp.v
PLACE_DB     := $(BUILD_DIR)/4_place.odb
PLACE_CHAINS := $(BUILD_DIR)/scan_chains.txt

# $(call pnr_stage,stage,script,inputs,extra outputs)
define pnr_stage
$(BUILD_DIR)/$(1).sha256: $(2) $(3) $(FLOW_SHARED) FORCE | $(LIB_FILES)
	$$(call stamp,$$(call PNR_CMD,$(2),$(1).log),$(2) $(3) $(FLOW_SHARED))

$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def $(4) &: $(BUILD_DIR)/$(1).sha256
	$$(call PNR_CMD,$(2),$(BUILD_DIR)/$(1).log) || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call pnr_stage,2_pdn,flow/pdn.tcl,$(FLOORPLAN_DB)))
$(eval $(call pnr_stage,4_place,flow/place.tcl,$(PDN_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/spares.tcl,$(PLACE_GP_DB) $(PLACE_GP_DB:.odb=.def) $(PLACE_GP_V) $(PLACE_CHAINS)))

floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACE_DB)

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

# The stages after placement time both modes by the procedures of
# flow/scenes.tcl. The clock tree stage stitches the scan chains again by
# leaf net and writes their new list. Routing is split at the global route,
# so that the database is kept before the detailed route starts. The clock
# slew stage sizes clock gates by their routed leaf slew at TT (and passes
# the routed database on where none needs it). The ECO
# stage repairs the routed block on its extracted parasitics, and the last
# stage writes the netlist and the parasitics of the final layout.
FLOW_SCENES := flow/scenes.tcl

CTS_DB     := $(BUILD_DIR)/5_cts.odb
CTS_CHAINS := $(BUILD_DIR)/scan_chains_cts.txt
GROUTE_DB  := $(BUILD_DIR)/6_grt.odb
ROUTE_DB   := $(BUILD_DIR)/6_route.odb
CLOCK_DB   := $(BUILD_DIR)/6_clock.odb
ECO_DB     := $(BUILD_DIR)/6_eco.odb
FINAL_DB   := $(BUILD_DIR)/6_final.odb
FINAL_DEF  := $(BUILD_DIR)/6_final.def
FINAL_V    := $(BUILD_DIR)/6_final.v
FINAL_GDS  := $(BUILD_DIR)/6_final.gds

$(eval $(call pnr_stage,5_cts,flow/cts.tcl,$(PLACE_DB) $(PLACE_CHAINS) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCENES) flow/scan_reorder.tcl,$(CTS_CHAINS)))
$(eval $(call pnr_stage,6_grt,flow/groute.tcl,$(CTS_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCENES)))
$(eval $(call pnr_stage,6_route,flow/route.tcl,$(GROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCENES)))
$(eval $(call pnr_stage,6_clock,flow/clock_slew.tcl,$(ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCENES)))
$(eval $(call pnr_stage,6_eco,flow/eco.tcl,$(CLOCK_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCENES),$(ECO_DB:.odb=.spef) $(CLOCK_DB:.odb=.spef)))
$(eval $(call pnr_stage,6_final,flow/finish.tcl,$(ECO_DB),$(FINAL_V) $(FINAL_DB:.odb=.spef)))

# The layout is streamed by KLayout from the final DEF and the kit's cell
# layouts. Its .lyt names the LEF files by full path, since the reader takes
# a relative one from the DEF's folder and drops the LEF's vias, with a
# warning only, where it finds nothing there. The register files and the
# motion memory have no layout of their own.
STREAM_VTS   := L SL
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/$(PRED_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
STREAM_GDS   := $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := fake.*
STREAM_LYT   := $(BUILD_DIR)/stream.lyt

$(STREAM_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt Makefile
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(FINAL_GDS): $(FINAL_DEF) $(STREAM_LYT) flow/stream.py
	klayout -zz -rd tech_file=$(STREAM_LYT) -rd def_file=$(FINAL_DEF) -rd top=$(DESIGN) \
	    -rd gds_files="$(STREAM_GDS)" -rd allow_empty="$(STREAM_EMPTY)" -rd out_file=$@ \
	    -r flow/stream.py > $(BUILD_DIR)/6_final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD_DIR)/6_final_gds.log

cts:    $(CTS_DB)
groute: $(GROUTE_DB)
route:  $(ROUTE_DB)
clock:  $(CLOCK_DB)
eco:    $(ECO_DB)
final:  $(FINAL_DB)
gds:    $(FINAL_GDS)

.PHONY: cts groute route clock eco final gds

# ------------------------------------------------------------------------------
# Reports and pictures
# ------------------------------------------------------------------------------

report: $(PLACE_DB)
	STAGE=4_place $(call PNR_CMD,flow/report_timing.tcl,$(BUILD_DIR)/report_timing.log)

picture: $(PLACE_DB)
	PICTURE_DEF=$(PLACE_DB:.odb=.def) $(call PICTURE_CMD,flow/picture.tcl,$(BUILD_DIR)/picture.log)

# Cell utilization of the floorplan bands of the placed design
bands: $(PLACE_DB)
	$(call PICTURE_CMD,flow/band_report.tcl,$(BUILD_DIR)/bands.log)

# Figures are named by the cell, or by FIGURE_STEM where two configurations
# share a cell name.
FIGURE_STEM ?= $(DESIGN)

picture-routed:
	PICTURE_MODE=routed PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_FILE=doc/figures/$(FIGURE_STEM)_routed.png \
	    $(call PICTURE_CMD,flow/picture.tcl,$(BUILD_DIR)/picture_routed.log)

# The routed layout with the spare groups marked
picture-spares:
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_FILE=doc/figures/$(FIGURE_STEM)_spares.png \
	    $(call PICTURE_GUI_CMD,flow/picture_spares.tcl,$(BUILD_DIR)/picture_spares.log)
	@test -s doc/figures/$(FIGURE_STEM)_spares.png

# Hold repair cells of a stage by the kind of path they serve
CENSUS_STAGE ?= 6_final

hold-census: $(BUILD_DIR)/$(CENSUS_STAGE).odb
	CENSUS_DB=$< $(call PNR_CMD,flow/hold_census.tcl,$(BUILD_DIR)/hold_census_$(CENSUS_STAGE).log)
	@sed -n '/^path (start/,$$p' $(BUILD_DIR)/hold_census_$(CENSUS_STAGE).log

# Power of the last sign-off run by group, class and unit, from the sign-off
# power check's table of instances and the final netlist of the same layout.
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(FINAL_V) \
	    --report $(POWER_RUN)/report.json --activity $(POWER_RUN)/activity/activity.tcl

# Timing of the routed block on its extracted parasitics.
report-final: $(FINAL_DB)
	STAGE=6_final $(call PNR_CMD,flow/report_timing.tcl,$(BUILD_DIR)/report_timing_final.log)

# Insertion delay and skew of both clocks at SS, TT and FF. CLOCK_STAGE
# names an earlier stage with a tree.
CLOCK_STAGE ?= 6_final

clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	STAGE=$(CLOCK_STAGE) $(call PNR_CMD,flow/clock_report.tcl,$(BUILD_DIR)/clocks_$(CLOCK_STAGE).log) || \
	    { sed -n '/^clock tree of/,$$p' $(BUILD_DIR)/clocks_$(CLOCK_STAGE).log; exit 1; }
	@sed -n '/^clock tree of/,/^PASS/p' $(BUILD_DIR)/clocks_$(CLOCK_STAGE).log

# The same report must fail on the final database with its tree taken out.
clocks-bad: $(FINAL_DB)
	@mkdir -p $(BUILD_DIR)/bad
	if STAGE=6_final CLOCK_EDIT=tests/cases/clock_tree_removed.tcl \
	    $(call PNR_CMD,flow/clock_report.tcl,$(BUILD_DIR)/bad/clocks.log); then \
	    echo "clock_report passed a design without a clock tree"; exit 1; \
	fi
	grep -q 'FAIL  core_clk reaches .* straight from the port: no tree' $(BUILD_DIR)/bad/clocks.log

# Flops and other loads behind each clock gate of the final layout; GATE_DEF
# names an earlier stage's DEF with a tree. Like the other own checks, it
# takes the file as it finds it.
GATE_CHECK = python3 scripts/gate_check.py
GATE_DEF  ?= $(FINAL_DEF)
GATE_BAD  := $(BUILD_DIR)/bad/gates

gate-check:
	$(GATE_CHECK) $(GATE_DEF)

# The check must fail on a copy with one gate's flops moved onto another.
gate-check-bad:
	@mkdir -p $(GATE_BAD)
	sed -f tests/cases/clock_gate_over_count.sed $(GATE_DEF) > $(GATE_BAD)/clock_gate_over_count.def
	@! cmp -s $(GATE_DEF) $(GATE_BAD)/clock_gate_over_count.def || \
	    { echo "clock_gate_over_count.sed changed nothing"; exit 1; }
	@if $(GATE_CHECK) $(GATE_BAD)/clock_gate_over_count.def > $(GATE_BAD)/clock_gate_over_count.log 2>&1; then \
	    cat $(GATE_BAD)/clock_gate_over_count.log; echo "gate_check.py passed clock_gate_over_count"; exit 1; \
	fi
	@grep 'FAIL  clockgate\$$_11 drives [0-9]* flops on 2 nets, more than 39' $(GATE_BAD)/clock_gate_over_count.log || \
	    { cat $(GATE_BAD)/clock_gate_over_count.log; exit 1; }

# Inverters that read a flop's output, in the synthesized and final netlists
flop-inverters:
	python3 scripts/flop_inverters.py $(wildcard $(NETLIST) $(FINAL_V))

.PHONY: picture-spares hold-census report-final clocks clocks-bad gate-check gate-check-bad \
        power-breakdown flop-inverters

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The block as a top takes it, from the final stage: the GDS and netlist, an
# abstract LEF, a Liberty view at each corner, each written in a session with
# that corner alone, the parasitics of each corner and the constraints of
# both modes as the timer read them. The kit has one set of extraction
# rules, so the final stage's one extraction serves all three corners, each
# copy under its own name. make views copies the LEF and the Liberty views
# into views/, where they are committed.
HANDOFF_DIR     := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := ss tt ff
FINAL_SPEF      := $(FINAL_DB:.odb=.spef)
HANDOFF_LEF     := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS   := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDCS    := $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_FILES   := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LEF) \
                   $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN)_spares.txt
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_VARS     = HANDOFF_DIR=$(HANDOFF_DIR)

# $(call pnr_job,script,log,variables)
define pnr_job
	@mkdir -p $(dir $(2))
	$(strip $(3)) $(call PNR_CMD,$(1),$(2)) || { tail -20 $(2); exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_V)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	{ echo '// $(@F) : parasitics of $(DESIGN), written by make handoff'; \
	  echo '// The kit has one set of extraction rules, so every corner takes this one extraction.'; \
	  cat $<; } > $@

$(HANDOFF_LEF): $(FINAL_DB) flow/handoff_lef.tcl $(FLOW_SHARED)
	$(call pnr_job,flow/handoff_lef.tcl,$(HANDOFF_LOGS)/lef.log,$(HANDOFF_VARS))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(SDC_FUNC) flow/handoff_lib.tcl $(FLOW_SHARED) $(FLOW_SCENES)
	$(call pnr_job,flow/handoff_lib.tcl,$(HANDOFF_LOGS)/lib_$*.log,$(HANDOFF_VARS) CORNER=$*)

$(HANDOFF_SDCS) &: $(FINAL_DB) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_sdc.tcl $(FLOW_SHARED) $(FLOW_SCENES)
	$(call pnr_job,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc.log,$(HANDOFF_VARS))

handoff: $(HANDOFF_FILES)
	@grep -h '^supply pin\|^signal pins\|^view .*insertion' $(HANDOFF_LOGS)/lef.log \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/lib_$(corner).log)

views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN)_spares.txt
	@mkdir -p views/$(VIEWS_RELEASE)
	cp $^ views/$(VIEWS_RELEASE)/

# The views in use: a wrapper with a register at each port of the block,
# synthesized with the block as a black box from its SS view, placed round
# its abstract with a tree from the tree builder, and timed at SS and FF,
# each in a session with that corner alone. Each corner's port figures are
# compared with the routed block's own under the same slews and loads.
VIEWS_CHECK_DIR     := $(BUILD_ROOT)/views-check
VIEWS_CHECK_CORNERS := ss ff
VIEWS_WRAPPER_TEXT  := tests/cases/kingcup_obmc_wrapper.sv
VIEWS_WRAPPER       := $(VIEWS_CHECK_DIR)/kingcup_obmc_wrapper.sv
VIEWS_SDC           := constraints/kingcup_obmc_wrapper.sdc
WRAPPER_NETLIST     := $(VIEWS_CHECK_DIR)/kingcup_obmc_wrapper.v
WRAPPER_DB          := $(VIEWS_CHECK_DIR)/kingcup_obmc_wrapper.odb
VIEWS_CHECK_LOGS    := $(VIEWS_CHECK_DIR)/logs
VIEWS_CHECK_VARS     = $(HANDOFF_VARS) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_SDC=$(VIEWS_SDC)

# One wrapper text serves both configurations: the copy instantiates the
# cell that the settings file names.
$(VIEWS_WRAPPER): $(VIEWS_WRAPPER_TEXT) FORCE
	@mkdir -p $(@D)
	sed 's/^  kingcup_obmc u_block (/  $(DESIGN) u_block (/' $< > $@.new
	grep -q '^  $(DESIGN) u_block (' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WRAPPER_NETLIST): $(VIEWS_WRAPPER) $(VIEWS_SDC) $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(SYNTH_WRAPPER_SCRIPT) | $(LIB_FILES)
	@mkdir -p $(VIEWS_CHECK_LOGS)
	$(VIEWS_CHECK_VARS) VIEWS_WRAPPER=$(VIEWS_WRAPPER) VIEWS_LIB=$(HANDOFF_DIR)/$(DESIGN)_ss.lib \
	    $(SYNTH_WRAPPER_CMD) > $(VIEWS_CHECK_LOGS)/synth.log 2>&1 || { tail -20 $(VIEWS_CHECK_LOGS)/synth.log; exit 1; }

$(WRAPPER_DB): $(WRAPPER_NETLIST) $(HANDOFF_LEF) flow/wrapper_place.tcl flow/wrapper_common.tcl $(FLOW_SHARED)
	$(call pnr_job,flow/wrapper_place.tcl,$(VIEWS_CHECK_LOGS)/place.log,$(VIEWS_CHECK_VARS))

$(VIEWS_CHECK_DIR)/compare_%.txt: $(WRAPPER_DB) $(HANDOFF_DIR)/$(DESIGN)_%.lib $(FINAL_DB) $(FINAL_SPEF) \
                                  flow/wrapper_timing.tcl flow/wrapper_block.tcl flow/wrapper_common.tcl \
                                  scripts/views_compare.py
	$(call pnr_job,flow/wrapper_timing.tcl,$(VIEWS_CHECK_LOGS)/timing_$*.log,$(VIEWS_CHECK_VARS) CORNER=$*)
	$(call pnr_job,flow/wrapper_block.tcl,$(VIEWS_CHECK_LOGS)/block_$*.log,$(VIEWS_CHECK_VARS) CORNER=$* \
	    VIEWS_BLOCK_SDC=$(HANDOFF_DIR)/work/$(DESIGN)_views_$*.sdc)
	python3 scripts/views_compare.py --views $(VIEWS_CHECK_DIR)/views_$*.tsv \
	    --block $(VIEWS_CHECK_DIR)/block_$*.tsv --corner $* > $@

views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/compare_$(corner).txt)
	@grep -h '^wrapper\|^tns\|^worst' $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_LOGS)/timing_$(corner).log)
	@cat $^

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare groups of the final layout against their placement, and their
# list, which is committed with the hand-off views. Like the other own
# checks, it takes the files as it finds them, so that a fault can be put
# into a copy.
SPARE_CHECK = python3 scripts/spare_check.py
SPARE_LIST := $(HANDOFF_DIR)/$(DESIGN)_spares.txt
SPARE_BAD  := $(BUILD_DIR)/bad/spares

$(SPARE_LIST): $(FINAL_DB) $(PLACE_DB) scripts/spare_check.py
	@mkdir -p $(@D)
	$(SPARE_CHECK) $(FINAL_DEF) --placed $(PLACE_DB:.odb=.def) --lef $(STREAM_LEFS) --design $(DESIGN) --list $@

spare-check:
	@test -s $(FINAL_DEF) || { echo "final DEF $(FINAL_DEF) does not exist"; exit 1; }
	$(SPARE_CHECK) $(FINAL_DEF) --placed $(PLACE_DB:.odb=.def) --lef $(STREAM_LEFS)

# Before the tree, on the placed design, as CI has it
spare-check-placed: $(PLACE_DB)
	$(SPARE_CHECK) $(PLACE_DB:.odb=.def) --placed $(PLACE_DB:.odb=.def) --lef $(STREAM_LEFS) --before-tree

# The check must fail on a spare input that lost its tie and on a group that
# lost its cells' names, in copies of the placed design.
spare-check-bad: $(PLACE_DB)
	@mkdir -p $(SPARE_BAD)
	for fault in spare_tie_lost:'spare_g20_nand2_0/B is not tied' spare_group_cut:'missing \[20\]'; do \
	    name=$${fault%%:*}; says=$${fault#*:}; \
	    sed -f tests/cases/$$name.sed $(PLACE_DB:.odb=.def) > $(SPARE_BAD)/$$name.def; \
	    ! cmp -s $(PLACE_DB:.odb=.def) $(SPARE_BAD)/$$name.def || { echo "$$name.sed changed nothing"; exit 1; }; \
	    if $(SPARE_CHECK) $(SPARE_BAD)/$$name.def --placed $(PLACE_DB:.odb=.def) --lef $(STREAM_LEFS) \
	            --before-tree > $(SPARE_BAD)/$$name.log 2>&1; then \
	        cat $(SPARE_BAD)/$$name.log; echo "spare_check.py passed $$name"; exit 1; \
	    fi; \
	    grep "$$says" $(SPARE_BAD)/$$name.log || { cat $(SPARE_BAD)/$$name.log; exit 1; }; \
	done

.PHONY: spare-check spare-check-placed spare-check-bad

# The abstract's outline and pins against release 1.0's, so that a chip built
# on that release takes this one without a change to its floorplan. The
# comparison must fail on a copy with one pin moved. A configuration in
# another outline sets VIEWS_PINS_FLAGS to --sides and names its reference
# abstract in VIEWS_PINS_BEFORE: its pins must then keep their sides and
# order, and the comparison must fail on a copy with two pins swapped.
RELEASE_1_0_LEF   := $(HANDOFF_DIR)/$(DESIGN)_release-1.0.lef
VIEWS_PINS_BEFORE ?= $(RELEASE_1_0_LEF)
VIEWS_PINS_FLAGS  ?=
VIEWS_PINS_BAD    ?= tests/cases/lef_pin_moved.sed

$(RELEASE_1_0_LEF):
	@mkdir -p $(@D)
	git show 1dab5c3:views/kingcup_obmc.lef > $@

views-pins: $(HANDOFF_LEF) $(VIEWS_PINS_BEFORE)
	python3 scripts/lef_compare.py $(VIEWS_PINS_FLAGS) $(VIEWS_PINS_BEFORE) $(HANDOFF_LEF)

views-pins-bad: $(HANDOFF_LEF) $(VIEWS_PINS_BEFORE)
	sed -f $(VIEWS_PINS_BAD) $(HANDOFF_LEF) > $(HANDOFF_DIR)/bad_pins.lef
	@! cmp -s $(HANDOFF_LEF) $(HANDOFF_DIR)/bad_pins.lef || { echo "$(VIEWS_PINS_BAD) changed nothing"; exit 1; }
	@if python3 scripts/lef_compare.py $(VIEWS_PINS_FLAGS) $(VIEWS_PINS_BEFORE) $(HANDOFF_DIR)/bad_pins.lef; then \
	    echo "lef_compare.py passed $(VIEWS_PINS_BAD)"; exit 1; \
	fi

# Each corner's Liberty view against the release named in the settings
views-compare: $(HANDOFF_LIBS)
	python3 scripts/lib_compare.py --before $(addprefix $(VIEWS_BEFORE)_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	    --after $(HANDOFF_LIBS)

.PHONY: handoff views views-check views-pins views-pins-bad views-compare

# ==============================================================================
# Flow checks
# ==============================================================================

# The flow through global placement fails on a constraint that matches
# nothing, a gap in the constraints of either mode, an illegal macro or an
# open supply. The checks read the legalized database of the same stage,
# since cells off their rows cut the rails into pieces.
FLOW_LOGS := $(SYNTH_DIR)/synth.log $(BUILD_DIR)/1_floorplan.log $(BUILD_DIR)/2_pdn.log $(BUILD_DIR)/4_place.log

ci-flow: $(PLACE_DB)
	$(call LOG_CHECK,$(FLOW_LOGS))
	for mode in func shift; do \
	    STAGE=4_place MODE=$$mode $(call PNR_CMD,flow/checks.tcl,$(BUILD_DIR)/checks_$$mode.log) || \
	        { tail -30 $(BUILD_DIR)/checks_$$mode.log; exit 1; }; \
	done
	$(call LOG_CHECK,$(BUILD_DIR)/checks_func.log $(BUILD_DIR)/checks_shift.log)

# Placed design and flow settings against the floorplan and scan targets
check-floorplan: $(PLACE_DB)
	$(call PNR_CMD,flow/check_floorplan.tcl,$(BUILD_DIR)/check_floorplan.log) || \
	    { grep FAIL $(BUILD_DIR)/check_floorplan.log; exit 1; }

# The same check must fail on a placed design with one macro turned.
BAD_DEF := $(BUILD_DIR)/bad/4_place_rotated.def

check-floorplan-bad: $(PLACE_DB)
	@mkdir -p $(dir $(BAD_DEF))
	sed -f tests/cases/floorplan_rotated_macro.sed $(PLACE_DB:.odb=.def) > $(BAD_DEF)
	if PLACED_DEF=$(BAD_DEF) SCAN_CHAINS=$(PLACE_CHAINS) \
	    $(call PNR_CMD,flow/check_floorplan.tcl,$(BUILD_DIR)/bad/check_floorplan.log); then \
	    echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	grep -q 'FAIL  prediction macros' $(BUILD_DIR)/bad/check_floorplan.log

# ==============================================================================
# Equivalence
# ==============================================================================

# The last netlist of the flow is proved against the RTL. Until placement
# exists, that is the synthesized netlist.
EQUIV_NETLIST := $(if $(wildcard flow/place.tcl),$(PLACE_GP_V),$(NETLIST))

# The synthesized netlist stands in for the hints that synthesis left.
EQUIV_INPUTS := $(sort $(EQUIV_NETLIST) $(NETLIST)) $(RTL_FILES) tools/flow.mk tools/drop_ports.py

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_NETLIST),$(EQUIV_INPUTS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call EQUIV_CMD,$(EQUIV_NETLIST),$(EQUIV_DIR))
	touch $@

equiv: $(EQUIV_DIR)/pass

# ==============================================================================
# Early sign-off
# ==============================================================================

EARLY_INPUT := $(if $(wildcard flow/place.tcl),$(PLACE_DB:.odb=.def),$(NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(EARLY_INPUT) --out build/signoff/early-$(CONFIG)

# ==============================================================================
# Model and simulation
# ==============================================================================

cases:
	python3 model/gen_cases.py --check

model-test:
	python3 -m unittest model/test_model.py

# Sign-off of the sources alone: design rules, testbench runs, coverage and
# mutants. The sign-off command judges these; the project only runs it.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

signoff-function:
	@mkdir -p $(BUILD_ROOT)
	signoff run signoff/$(SIGNOFF_NAME).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) \
	    --out build/signoff/function-$(CONFIG) > $(BUILD_ROOT)/signoff_function.log 2>&1; status=$$?; \
	cat $(BUILD_ROOT)/signoff_function.log; exit $$status

# ------------------------------------------------------------------------------
# STATUS mutants
# ------------------------------------------------------------------------------

# Each wrong form of the STATUS bits is a patch against rtl/, applied to a
# copy of it. The testbench must fail every run that the list names for the
# mutant, with the listed text in that run's log. A patch that does not apply
# exactly or changes nothing fails the target as well.
STATUS_MUTANT_CASES ?= tests/cases/status_mutants
STATUS_MUTANT_LIST  ?= $(STATUS_MUTANT_CASES)/mutants.txt
STATUS_MUTANT_DIR   := $(BUILD_ROOT)/status-mutants
STATUS_MUTANT_JOBS  := 4
STATUS_MUTANTS      := $(shell awk '/^[a-z]/ && !seen[$$1]++ { print $$1 }' $(STATUS_MUTANT_LIST))
STATUS_VERDICTS     := $(addsuffix /verdict.txt,$(addprefix $(STATUS_MUTANT_DIR)/,$(STATUS_MUTANTS)))

# A mutant is caught when every listed run fails with its text, and has
# survived when every listed run passes. Anything between is reported as
# missed, with the run that fell short.
$(STATUS_MUTANT_DIR)/%/verdict.txt: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@listed() { awk -v run=$$1 '$$1 == "$*" && $$2 == run { sub(/^[^ ]+ +[^ ]+ +/, ""); print }' $(STATUS_MUTANT_LIST); }; \
	runs=$$(awk -v ORS=' ' '$$1 == "$*" { print $$2 }' $(STATUS_MUTANT_LIST)); \
	says=$$(listed $$(echo $$runs | cut -d' ' -f1)); \
	if ! { patch -p1 -s -F0 -d $(@D) < $(STATUS_MUTANT_CASES)/$*.patch; } > $(@D)/patch.log 2>&1; then \
	    verdict="NOT APPLIED"; says="$$(head -n 1 $(@D)/patch.log)"; \
	elif diff -rq rtl $(@D)/rtl > /dev/null; then \
	    verdict="NO CHANGE"; says="the patch leaves rtl/ as it is"; \
	else \
	    $(MAKE) --no-print-directory sim RTL_FILES="$(addprefix $(@D)/,$(RTL_FILES))" SIM_DIR=$(@D)/sim \
	        SIM_RUNS="$$runs" > $(@D)/sim.txt 2>&1; \
	    caught=0; passed=0; missed=; \
	    for run in $$runs; do \
	        result=$$(awk -v run=$$run '$$1 == run && ($$2 == "pass" || $$2 == "FAIL") { print $$2, $$NF }' $(@D)/sim.txt); \
	        case "$$result" in \
	            pass*) passed=$$((passed + 1)); missed="$$run passed" ;; \
	            FAIL*) if grep -Fq -- "$$(listed $$run)" $${result#FAIL }; then caught=$$((caught + 1)); \
	                   else missed="$$run failed without \"$$(listed $$run)\""; fi ;; \
	            *)     missed="$$run did not run" ;; \
	        esac; \
	    done; \
	    count=$$(echo $$runs | wc -w); \
	    if [ $$caught -eq $$count ]; then verdict=caught; \
	    elif [ $$passed -eq $$count ]; then verdict=SURVIVED; says="passed every listed run"; \
	    else verdict=MISSED; says="$$missed"; fi; \
	fi; \
	printf '%-15s %-11s %-26s %s\n' $* "$$verdict" "$$(echo $$runs | tr ' ' ,)" "$$says" > $@

status-mutants:
	@test -n "$(STATUS_MUTANTS)" || { echo "no mutants in $(STATUS_MUTANT_LIST)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(STATUS_MUTANT_JOBS) $(STATUS_VERDICTS)
	@cat $(STATUS_VERDICTS); \
	total=$$(cat $(STATUS_VERDICTS) | wc -l); \
	caught=$$(awk '$$2 == "caught"' $(STATUS_VERDICTS) | wc -l); \
	survived=$$(awk '$$2 == "SURVIVED"' $(STATUS_VERDICTS) | wc -l); \
	echo "$$caught of $$total mutants caught, $$survived survived"; \
	[ $$caught -eq $$total ]

# A configuration reset with the three error bits of STATUS set must leave
# them set. The bench of its own, tb/cfg_reset_status_tb.sv, runs on the RTL;
# status-mutants shows it failing on tests/cases/status_mutants/cfg_reset_clears.patch.
cfg-reset-status:
	$(MAKE) --no-print-directory sim SIM_RUNS=cfg_reset_status_tb SIM_DIR=$(BUILD_ROOT)/cfg-reset-status

# The target must fail on the late mutant with its patch emptied and on a
# patch that edits only a comment, which it must report as survived.
STATUS_BAD_DIR := $(BUILD_ROOT)/status-mutants-bad

status-mutants-bad:
	rm -rf $(STATUS_BAD_DIR)
	@mkdir -p $(STATUS_BAD_DIR)/cases
	: > $(STATUS_BAD_DIR)/cases/late.patch
	cp tests/cases/status_comment_only.patch $(STATUS_BAD_DIR)/cases/comment_only.patch
	grep '^late ' $(STATUS_MUTANT_LIST) > $(STATUS_BAD_DIR)/cases/mutants.txt
	sed -n 's/^late /comment_only /p' $(STATUS_MUTANT_LIST) >> $(STATUS_BAD_DIR)/cases/mutants.txt
	@if $(MAKE) --no-print-directory status-mutants STATUS_MUTANT_CASES=$(STATUS_BAD_DIR)/cases \
	        STATUS_MUTANT_DIR=$(STATUS_BAD_DIR) > $(STATUS_BAD_DIR)/status.log 2>&1; then \
	    cat $(STATUS_BAD_DIR)/status.log; echo "status-mutants passed an emptied patch and an unchanged RTL"; exit 1; \
	fi
	grep -E '^late +NO CHANGE' $(STATUS_BAD_DIR)/status.log
	grep -E '^comment_only +SURVIVED' $(STATUS_BAD_DIR)/status.log

.PHONY: status-mutants status-mutants-bad cfg-reset-status

# The simulation targets, sim among them, come from the testbench's include.
-include tools/sim.mk
-include tools/checks.mk

# ==============================================================================
# Top-level targets
# ==============================================================================

all: synth gds equiv

# ------------------------------------------------------------------------------
# One configuration
# ------------------------------------------------------------------------------

# Steps that do not depend on the configuration run once, in ci. The compact
# configuration (CI_SCOPE layout) has release 2.0's RTL, synthesized netlist
# and testbench, so its RTL and synthesized-netlist runs would repeat the fast
# configuration's: in ci it runs its own layout through placement and the
# checks of that layout only.
CI_SHARED       := cases model-test size-step-bad
CI_STEPS_ALL    := sim outside-runs-rtl netlist-runs-synth cfg-reset-status status-mutants status-mutants-bad \
                   signoff-function \
                   ci-flow check-floorplan check-floorplan-bad spare-check-placed spare-check-bad \
                   scan-sim scan-sim-bad xcheck xcheck-bad vt-share vt-share-bad equiv early
CI_STEPS_LAYOUT := ci-flow check-floorplan check-floorplan-bad spare-check-placed spare-check-bad \
                   scan-sim scan-sim-bad xcheck-netlist vt-share vt-share-bad equiv early
CI_SCOPE        ?= all
CI_STEPS        := $(if $(filter layout,$(CI_SCOPE)),$(CI_STEPS_LAYOUT),$(CI_STEPS_ALL))

# Whole sign-off of one configuration from a clean checkout: the layout to
# GDS, the project's own checks on its final netlist and layout and its
# hand-off views, then its sign-off configuration. SIGNOFF_FLAGS passes
# --release or --record to it.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS := 7
OWN_CHECKS      := check-floorplan scan-sim xcheck vt-share clocks gate-check spare-check \
                   report-final handoff views-pins views-compare netlist-runs $(EXTRA_CHECKS)

# The runs outside the design list on the synthesized netlist, as CI has it;
# make signoff runs them on the final netlist.
netlist-runs-synth: $(NETLIST)
	$(MAKE) --no-print-directory netlist-runs RUNS_NETLIST=$(NETLIST)

signoff-config: $(FINAL_GDS)
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff.log 2>&1; \
	status=$$?; cat $(BUILD_ROOT)/signoff.log; exit $$status

# Every step runs, and the last line counts the steps that passed and failed.
# $(call run_steps,steps)
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "=== make CONFIG=$(CONFIG) $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== FAILED: make CONFIG=$(CONFIG) $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(CONFIG): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci-shared:
	$(call run_steps,$(CI_SHARED))

ci-config:
	$(call run_steps,$(CI_STEPS))

# ------------------------------------------------------------------------------
# Every configuration
# ------------------------------------------------------------------------------

# Configurations build side by side, each into its own folder and log, and
# the logs are printed once all have ended. The Liberty copies in build/lib
# serve all and are made first: made by two at once, one make's failed copy
# deleted a file that the other had read.
CONFIGS := fast deep compact

# $(call side_by_side,target,configurations)
define side_by_side
	@$(MAKE) --no-print-directory libs
	@pids=; for config in $(2); do \
	    mkdir -p build/logs; \
	    $(MAKE) --no-print-directory CONFIG=$$config $(1) > build/logs/$(1)-$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; summary=; set -- $(2); \
	for pid in $$pids; do \
	    wait $$pid; status=$$?; summary="$$summary $$1: exit $$status,"; \
	    [ $$status -eq 0 ] || failed=1; shift; \
	done; \
	for config in $(2); do echo "=== $$config: make $(1)"; cat build/logs/$(1)-$$config.log; done; \
	echo "$${summary%,}"; \
	[ $$failed -eq 0 ]
endef

# Sign-off builds release 2.0's design and the derivative side by side, then
# the compact configuration, so that no more layout and sign-off threads run
# than the machine has cores.
signoff:
	@$(MAKE) --no-print-directory signoff-pair; pair=$$?; \
	$(MAKE) --no-print-directory signoff-compact; compact=$$?; \
	[ $$pair -eq 0 ] && [ $$compact -eq 0 ]

signoff-pair:
	$(call side_by_side,signoff-config,fast deep)

signoff-compact:
	$(call side_by_side,signoff-config,compact)

# In ci the compact configuration runs only up to placement, so all three
# run side by side.
ci:
	@$(MAKE) --no-print-directory ci-shared; shared=$$?; \
	$(MAKE) --no-print-directory ci-all; all=$$?; \
	[ $$shared -eq 0 ] && [ $$all -eq 0 ]

ci-all:
	$(call side_by_side,ci-config,$(CONFIGS))

clean:
	rm -rf build/*

.PHONY: bands signoff signoff-pair signoff-compact signoff-config netlist-runs-synth all ci ci-shared ci-config ci-all libs synth floorplan pdn place report picture ci-flow check-floorplan check-floorplan-bad equiv early cases model-test signoff-function clean FORCE
