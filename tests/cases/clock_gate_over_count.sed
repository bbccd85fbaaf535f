# =============================================================================
# clock_gate_over_count.sed : one clock gate's flops moved onto another
# =============================================================================

s/( clockgate\$_10 GCLK )/( clockgate$_11 GCLK )/
