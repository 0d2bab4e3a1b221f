# SELECT
# The input unit's registers give QN, so the NAND2 of them is cut or padded.
gate select nand2 A=q:u_in.field_cut B=q:u_in.field_padded
gate keep nor2 A=same:q:u_vclk_reset_sync.stage2 B=new:select

# MODE AND LOCKS TO 0
# The gate ahead of each of these registers takes the reset gating at an AND input. That input
# takes keep, the reset gating with the select, so the force comes ahead of the reset. partner and
# mixed are computed from the mode bits, so they follow with no gate.
rewire u_cadence.gen_source[0].value[0] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[1] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[7] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[8] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[9] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[10] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[11] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[12] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[13] not:q:u_vclk_reset_sync.stage2 new:keep
rewire u_cadence.gen_source[0].value[14] not:q:u_vclk_reset_sync.stage2 new:keep

# SINCE TO 7
# Each bit is its old next state or the select, out of reset.
gate since0_low aoi22 A1=d:u_cadence.gen_source[0].value[4] A2=d:u_cadence.gen_source[0].value[4] B1=not:q:u_vclk_reset_sync.stage2 B2=new:select
gate since0 inv A=new:since0_low
move u_cadence.gen_source[*].value[4] D new:since0
gate since1_low aoi22 A1=d:u_cadence.gen_source[0].value[5] A2=d:u_cadence.gen_source[0].value[5] B1=not:q:u_vclk_reset_sync.stage2 B2=new:select
gate since1 inv A=new:since1_low
move u_cadence.gen_source[*].value[5] D new:since1
gate since2_low aoi22 A1=d:u_cadence.gen_source[0].value[6] A2=d:u_cadence.gen_source[0].value[6] B1=not:q:u_vclk_reset_sync.stage2 B2=new:select
gate since2 inv A=new:since2_low
move u_cadence.gen_source[*].value[6] D new:since2

# ID VERSION 3
# Bit 8 of the read-back is set by the qualified select of ID, which the read-back of ID's other
# set bits takes low active (the net below), so reg_rdata stays 0 in the cfg_clk reset.
gate rdata8_low inv A=d:u_regs.reg_rdata[8]
gate rdata8 nand2 A=new:rdata8_low B=same:net:_27072_
move u_regs.reg_rdata[8] D new:rdata8
