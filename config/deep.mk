# ==============================================================================
# deep.mk : settings of release 3.0, the deep-buffer derivative
# ==============================================================================

# Names
DESIGN        := kingcup_obmc_deep
SIGNOFF_NAME  := kingcup_obmc_deep
DESIGN_JSON   := design_deep.json
VIEWS_RELEASE := release-3.0
VIEWS_BEFORE  := views/release-2.0/kingcup_obmc

# Sources
RTL_DEFINES   := KINGCUP_DEEP

# Starting utilization of the floorplan, percent: release 2.0's 46% and the
# 1.55% of the fixed core that the taller register files take beyond release
# 2.0's (8 x 8.36 x 5.6 um2 of 24,228.5 um2)
UTILIZATION_TARGET := 47.5

# Build folder
BUILD_ROOT    := build/deep

# Prediction macros: master, height of the south band that holds them, and
# the power taken for the flow's own drop analysis, in W. The motion macro's
# power in the same analysis follows. Both are the figures of the limits'
# [power] table for the 1.2 GHz grade.
PRED_MACRO    := fakeregfile_128x64
PRED_BAND     := 35.6
PRED_MACRO_W  := 1.64e-3
MOTION_MACRO_W := 0.68e-3

export UTILIZATION_TARGET
