# =============================================================================
# floorplan_other_macro.sed : first prediction macro of the other configuration
# =============================================================================

0,/ fakeregfile_128x64 + FIXED /s// fakeregfile_64x64 + FIXED /
