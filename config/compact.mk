# ==============================================================================
# compact.mk : settings of release 4.0, release 2.0's design in the compact
# outline
# ==============================================================================

# Names: the cell, its function and its ports are release 2.0's; only the
# sign-off name, the build folder and the views differ.
DESIGN        := kingcup_obmc
SIGNOFF_NAME  := kingcup_obmc_compact
DESIGN_JSON   := design.json
VIEWS_RELEASE := release-4.0
VIEWS_BEFORE  := views/release-2.0/kingcup_obmc

# Sources
RTL_DEFINES   :=

# Outline: 3,094 sites by 495 rows, 167.076 x 133.650 um (22,329.7 um2,
# 1.2501:1), with the core inset by 2.16 um as in release 2.0
# (specification section 13.1).
DIE_OUTLINE   := 167.076 133.650

# Starting utilization of the floorplan, percent: the synthesized cells and
# the macros (10,956.0 um2) in the core of 162.756 x 129.330 um (21,049.2
# um2) come to 52.05%, section 5.1's derivation on the smaller core.
UTILIZATION_TARGET := 52.1

# Build folder
BUILD_ROOT    := build/compact

# Prediction macros: master, height of the south band that holds them, and
# the power taken for the flow's own drop analysis, in W. The motion macro's
# power in the same analysis follows. Both are the figures of the limits'
# [power] table for the 1.2 GHz grade.
PRED_MACRO    := fakeregfile_64x64
PRED_BAND     := 30.0
PRED_MACRO_W  := 1.36e-3
MOTION_MACRO_W := 0.68e-3

export UTILIZATION_TARGET DIE_OUTLINE

# The abstract keeps release 2.0's pin sides and order in its own outline.
VIEWS_PINS_BEFORE := views/release-2.0/kingcup_obmc.lef
VIEWS_PINS_FLAGS  := --sides
VIEWS_PINS_BAD    := tests/cases/lef_pins_swapped.sed

# In ci, the layout through placement and its checks only
CI_SCOPE := layout

# Figures beside release 2.0's, which has the same cell name
FIGURE_STEM := kingcup_obmc_compact
