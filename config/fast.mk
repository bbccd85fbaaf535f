# ==============================================================================
# fast.mk : settings of release 2.0, the 1.2 GHz grade
# ==============================================================================

# Names
DESIGN        := kingcup_obmc
SIGNOFF_NAME  := kingcup_obmc_fast
DESIGN_JSON   := design.json
VIEWS_RELEASE := release-2.0
VIEWS_BEFORE  := views/release-1.4/kingcup_obmc

# Sources
RTL_DEFINES   :=

# Starting utilization of the floorplan, percent
UTILIZATION_TARGET := 46.0

# Build folder
BUILD_ROOT    := build

# Prediction macros: master, height of the south band that holds them, and
# the power taken for the flow's own drop analysis, in W. The motion macro's
# power in the same analysis follows. Both are the figures of the limits'
# [power] table for the 1.2 GHz grade.
PRED_MACRO    := fakeregfile_64x64
PRED_BAND     := 30.0
PRED_MACRO_W  := 1.36e-3
MOTION_MACRO_W := 0.68e-3

export UTILIZATION_TARGET
