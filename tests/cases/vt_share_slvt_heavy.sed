# =============================================================================
# vt_share_slvt_heavy.sed : every LVT logic cell made SLVT
# =============================================================================

/ \(SDF\|DFF\|ICG\|TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9]*_ASAP7_75t_L /!s/\([A-Za-z0-9]\)_ASAP7_75t_L /\1_ASAP7_75t_SL /
