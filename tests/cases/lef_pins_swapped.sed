# =============================================================================
# lef_pins_swapped.sed : cand_index[0] and cand_index[1] trade places, so the
# order of the north pins changes while every pin keeps its side and shape
# =============================================================================

s/^  PIN cand_index\[0\]$/  PIN cand_index[swap]/
s/^  END cand_index\[0\]$/  END cand_index[swap]/
s/^  PIN cand_index\[1\]$/  PIN cand_index[0]/
s/^  END cand_index\[1\]$/  END cand_index[0]/
s/^  PIN cand_index\[swap\]$/  PIN cand_index[1]/
s/^  END cand_index\[swap\]$/  END cand_index[1]/
