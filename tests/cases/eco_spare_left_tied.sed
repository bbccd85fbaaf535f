# =============================================================================
# eco_spare_left_tied.sed : one used spare input back on its tie
# =============================================================================

/^ *- eco_status4_next /s/ ( spare_g20_ao22_0 A2 )//
/^ *- spare_g20_tie_gates /s/ ( spare_g20_tielo_gates L )/& ( spare_g20_ao22_0 A2 )/
