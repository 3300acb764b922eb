# ============================================================================
# spares.eco : one spare of each kind, reading live registers
# ============================================================================

# The circuit reads two register-file stamp bits and folds them with its
# own flop into a new state. Every output ends on another patch cell or
# stays open, so no live net gains a driver.

# Cells
cell  stamp_inverter    INVx2
cell  stamp_buffer      BUFx2
cell  stamp_nand        NAND2x1
cell  stamp_nor         NOR2x1
cell  stamp_aoi         AOI22x1
cell  stamp_oai         OAI22x1
cell  stamp_xor         XOR2x2
cell  stamp_xnor        XNOR2x2
cell  stamp_flop        SDFHx1
cell  stamp_gate        ICGx4
cell  state_buffer      BUFx4
cell  state_inverter    INVx4

# New nets
net   stamp_low_n
net   stamp_high_b
net   stamp_nand_y
net   stamp_nor_y
net   stamp_aoi_y
net   stamp_oai_y
net   stamp_xor_y
net   stamp_next
net   stamp_state_n
net   stamp_state_b

# Live inputs, the nets on two register outputs
pin   stamp_inverter/A  u_regs.u_core.pending_stamps[111]$_SDFF_PP0_/QN
pin   stamp_inverter/Y  stamp_low_n
pin   stamp_buffer/A    u_regs.u_core.pending_stamps[98]$_SDFF_PP0_/QN
pin   stamp_buffer/Y    stamp_high_b

# Logic
pin   stamp_nand/A      stamp_low_n
pin   stamp_nand/B      stamp_high_b
pin   stamp_nand/Y      stamp_nand_y
pin   stamp_nor/A       u_regs.u_core.pending_stamps[111]$_SDFF_PP0_/QN
pin   stamp_nor/B       stamp_high_b
pin   stamp_nor/Y       stamp_nor_y
pin   stamp_aoi/A1      stamp_nand_y
pin   stamp_aoi/A2      stamp_nor_y
pin   stamp_aoi/B1      stamp_low_n
pin   stamp_aoi/B2      stamp_state_n
pin   stamp_aoi/Y       stamp_aoi_y
pin   stamp_oai/A1      stamp_nand_y
pin   stamp_oai/A2      stamp_nor_y
pin   stamp_oai/B1      stamp_aoi_y
pin   stamp_oai/B2      stamp_high_b
pin   stamp_oai/Y       stamp_oai_y
pin   stamp_xor/A       stamp_aoi_y
pin   stamp_xor/B       stamp_oai_y
pin   stamp_xor/Y       stamp_xor_y
pin   stamp_xnor/A      stamp_xor_y
pin   stamp_xnor/B      stamp_state_n
pin   stamp_xnor/Y      stamp_next

# State flop, off the scan chains
pin   stamp_flop/D      stamp_next
pin   stamp_flop/SI     tie_low
pin   stamp_flop/SE     tie_low
pin   stamp_flop/QN     stamp_state_n
clock stamp_flop/CLK    clk

# Clock gate, enabled by the fold, its gated clock left open
pin   stamp_gate/ENA    stamp_xor_y
pin   stamp_gate/SE     tie_low
clock stamp_gate/CLK    clk

# Drive of the state, ending on the last inverter
pin   state_buffer/A    stamp_state_n
pin   state_buffer/Y    stamp_state_b
pin   state_inverter/A  stamp_state_b
