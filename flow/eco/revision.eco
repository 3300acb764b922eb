# ============================================================================
# revision.eco : metal revision 0x01 to 0x02
# ============================================================================

# At revision 1 bit 0 is loaded on its tie-high cell and bit 1 on its
# tie-low cell. Each loaded net moves to the other cell of its pair, and
# the unloaded net of the pair goes the other way, so every revision cell
# keeps a net.
move  u_regs.u_revision.g_bit[0].high  u_regs.u_revision.g_bit[0].u_high/H  u_regs.u_revision.g_bit[0].u_low/L
move  u_regs.u_revision.g_bit[1].low   u_regs.u_revision.g_bit[1].u_low/L   u_regs.u_revision.g_bit[1].u_high/H
