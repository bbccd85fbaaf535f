# =============================================================================
# floorplan_other_macro.sed : first prediction macro of the other configuration
# =============================================================================

0,/ fakeregfile_128x64 + FIXED /s// fakeregfile_64x64 + FIXED /
# The 64x64 register file has 6-bit addresses, so the swapped macro's
# seventh address bits leave their nets, or the placed design would not read.
s/ ( u_blend\.u_buffer\.g_pred\\\[0\\\]\.u_pred\.u_macro [rw]addr_in\[6\] )//g
