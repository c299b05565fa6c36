# Strict probe order as a metal change of the base block: gates on spare
# cells, joined to the base nets below. Lines:
#   anchor NAME EXPRESSION      a base net by its function (scripts/eco_anchors.py)
#   gate NAME KIND NEAR OUTPUT PIN=NET ..
# A gate takes a spare of its kind nearest to NEAR: an instance, the driver
# of an anchor's net (anchor:NAME), the spare of an earlier gate
# (gate:NAME) or a point in um (at:X,Y). OUTPUT is
# new:NET, d:REGISTER (the gate drives the register's D pin, whose old net
# is then old:REGISTER) or loads:ANCHOR (the gate drives every load of the
# anchor's net). Inputs are new:NET, anchor:NAME, qn:REGISTER, old:REGISTER
# or tie:0 and tie:1. A flop's kind names its clock (SDFH@clk_cfg).

# register port, write side
anchor do_write_n N(Q('u_regs.aw_held') & Q('u_regs.w_held') & N(Q('u_regs.axi_bvalid')))
anchor rst_cfg_n Q('cfg_n_q')
anchor rst_cfg N(Q('cfg_n_q'))

# register port, read side: the existing decode of the upper address bits,
# of word 0 and of a taken read
anchor zero6_9 AND(N(P('axi_araddr[%d]' % b)) for b in range(6, 10))
anchor zero10_11 AND(N(P('axi_araddr[%d]' % b)) for b in range(10, 12))
anchor ar2 P('axi_araddr[2]')
anchor ar3 P('axi_araddr[3]')
anchor ar4 P('axi_araddr[4]')
anchor ar5 P('axi_araddr[5]')
anchor is_id AND(N(P('axi_araddr[%d]' % b)) for b in range(2, 12))
anchor arvalid P('axi_arvalid')
anchor arready Q('u_regs.axi_arready')

# flush queue and probe lookup
anchor enq0_n N(Q('u_flush.enq_seq[0]'))
anchor enq1_n N(Q('u_flush.enq_seq[1]'))
anchor enq2_n N(Q('u_flush.enq_seq[2]'))
anchor enq3_n N(Q('u_flush.enq_seq[3]'))
anchor enq4_n N(Q('u_flush.enq_seq[4]'))
anchor enq5_n N(Q('u_flush.enq_seq[5]'))
anchor enq6_n N(Q('u_flush.enq_seq[6]'))
anchor enq7_n N(Q('u_flush.enq_seq[7]'))
anchor lookup_busy LOOKUP(lambda g: Q('u_flush.busy[%d]' % g))
anchor lookup_seq0 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 0)))
anchor lookup_seq1 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 1)))
anchor lookup_seq2 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 2)))
anchor lookup_seq3 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 3)))
anchor lookup_seq4 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 4)))
anchor lookup_seq5 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 5)))
anchor lookup_seq6 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 6)))
anchor lookup_seq7 LOOKUP(lambda g: Q('u_flush.last_seq[%d]' % (8 * g + 7)))

# PROBE_ORDER write: word 0x00B, byte 0. The write's set and keep terms
# (reset by rst_cfg) are formed beside the write decode and taken along the
# south end band and up the west side to STRICT, the clk_cfg spare flop
# nearest to the probe lookup. Repeaters stand at the spare base's clusters
# in the end band and the channels' west and east ends (x 25.7 and 99.2 um),
# about every 65 um; a longer leg gets more on the way (scripts/eco_map.tcl).
gate aw_low NOR2 u_regs.aw_word[0] new:aw_low A=qn:u_regs.aw_word[0] B=qn:u_regs.aw_word[1]
# address bits 4 to 9 all zero, from the registers' QN: no base net carries
# that term
gate aw_hi_a_n NAND2 u_regs.aw_word[0] new:aw_hi_a_n A=qn:u_regs.aw_word[4] B=qn:u_regs.aw_word[5]
gate aw_hi_b_n NAND2 u_regs.aw_word[0] new:aw_hi_b_n A=qn:u_regs.aw_word[6] B=qn:u_regs.aw_word[7]
gate aw_hi_c_n NAND2 u_regs.aw_word[0] new:aw_hi_c_n A=qn:u_regs.aw_word[8] B=qn:u_regs.aw_word[9]
gate aw_hi_ab NOR2 u_regs.aw_word[0] new:aw_hi_ab A=new:aw_hi_a_n B=new:aw_hi_b_n
gate aw_hi_c INV u_regs.aw_word[0] new:aw_hi_c A=new:aw_hi_c_n
gate aw_hi4_n NAND2 u_regs.aw_word[0] new:aw_hi4_n A=new:aw_hi_ab B=new:aw_hi_c
gate aw_hi4 INV u_regs.aw_word[0] new:aw_hi4 A=new:aw_hi4_n
gate aw_mid_n NAND2 u_regs.aw_word[0] new:aw_mid_n A=qn:u_regs.aw_word[2] B=new:aw_hi4
gate aw_mid NOR2 u_regs.aw_word[0] new:aw_mid A=qn:u_regs.aw_word[3] B=new:aw_mid_n
gate aw_word_b_n NAND2 u_regs.aw_word[0] new:aw_word_b_n A=new:aw_low B=new:aw_mid
gate write_b NOR2 u_regs.aw_word[0] new:write_b A=new:aw_word_b_n B=anchor:do_write_n
gate write_b_n INV u_regs.aw_word[0] new:write_b_n A=new:write_b
gate bresp AO21 u_regs.axi_bresp[1] d:u_regs.axi_bresp[1] A1=old:u_regs.axi_bresp[1] A2=new:write_b_n B=tie:0
gate strict_en NOR2 u_regs.aw_word[0] new:strict_en A=new:write_b_n B=qn:u_regs.w_strb[0]
gate strict_en_n INV u_regs.aw_word[0] new:strict_en_n A=new:strict_en
# w_data[0]'s own copy is a weak inverter 110 um from the write decode, so
# a spare buffer beside it takes the value down
gate w_data0_copy INV u_regs.w_data[0] new:w_data0_copy A=qn:u_regs.w_data[0]
gate strict_data_n NAND2 u_regs.aw_word[0] new:strict_data_n A=new:w_data0_copy B=anchor:rst_cfg_n
gate strict_set NOR2 u_regs.aw_word[0] new:strict_set A=new:strict_en_n B=new:strict_data_n
gate strict_keep NOR2 u_regs.aw_word[0] new:strict_keep A=new:strict_en B=anchor:rst_cfg
gate strict_set_1 BUF at:41.6,2.2 new:strict_set_1 A=new:strict_set
gate strict_set_2 BUF at:25.7,131 new:strict_set_2 A=new:strict_set_1
gate strict_set_3 BUF at:25.7,195.2 new:strict_set_3 A=new:strict_set_2
gate strict_keep_1 BUF at:41.6,2.2 new:strict_keep_1 A=new:strict_keep
gate strict_keep_2 BUF at:25.7,131 new:strict_keep_2 A=new:strict_keep_1
gate strict_keep_3 BUF at:25.7,195.2 new:strict_keep_3 A=new:strict_keep_2

# STRICT beside the probe lookup; its inverse goes across the band and down
# the channels' east ends to the read data
gate strict SDFH@clk_cfg anchor:lookup_seq0 new:strict_n D=new:strict_d
gate strict_d AO21 gate:strict new:strict_d A1=new:strict_keep_3 A2=new:strict B=new:strict_set_3
gate strict_q INV gate:strict new:strict A=new:strict_n
gate strict_n_1 BUF gate:strict new:strict_n_1 A=new:strict_n
gate strict_n_2 BUF gate:strict new:strict_n_2 A=new:strict_n_1
gate strict_n_core BUF anchor:lookup_seq0 new:strict_n_core A=new:strict_n_2
gate strict_core INV anchor:lookup_seq0 new:strict_core A=new:strict_n_2
gate strict_r_1 BUF at:51.4,274 new:strict_r_1 A=new:strict_n_1
gate strict_r_2 BUF at:99.2,195.3 new:strict_r_2 A=new:strict_r_1

# PROBE_ORDER read and ID: word 0 reads bit 1 set and bit 0 clear, word
# 0x00B reads STRICT with an OKAY response. Word 0x00B is decoded beside the
# upper bits' decode in the south end band, where the address arrives, and
# taken by the east end of the channel above tile 0 to the read data.
# the base decodes address bits 6 to 9 and 10 to 11 apart
gate ar_hi6_n NAND2 anchor:zero6_9 new:ar_hi6_n A=anchor:zero6_9 B=anchor:zero10_11
gate is_b_low NOR2 gate:ar_hi6_n new:is_b_low A=new:ar_hi6_n B=anchor:ar4
gate is_b_n1 NAND2 gate:ar_hi6_n new:is_b_n1 A=anchor:ar5 B=anchor:ar3
gate is_b_n2 NAND2 gate:ar_hi6_n new:is_b_n2 A=anchor:ar2 B=new:is_b_low
gate is_b NOR2 gate:ar_hi6_n new:is_b A=new:is_b_n1 B=new:is_b_n2
# The base forms the taken read at the west column, 67 um from this
# decode and 120 um from the read data: the change forms its own from the
# port's buffer and ARREADY, and takes it along with the decode.
gate ar_take_n NAND2 gate:ar_hi6_n new:ar_take_n A=anchor:arvalid B=anchor:arready
gate ar_take_local INV gate:ar_hi6_n new:ar_take_local A=new:ar_take_n
gate read_b_n NAND2 gate:ar_hi6_n new:read_b_n A=new:is_b B=new:ar_take_local
gate ar_take_1 BUF gate:ar_hi6_n new:ar_take_1 A=new:ar_take_local
gate ar_take_2 BUF at:99.2,66.8 new:ar_take_2 A=new:ar_take_1
gate read_b_n_1 BUF gate:ar_hi6_n new:read_b_n_1 A=new:read_b_n
gate read_b INV gate:ar_hi6_n new:read_b A=new:read_b_n
gate read_b_1 BUF gate:ar_hi6_n new:read_b_1 A=new:read_b
gate read_b_2 BUF at:99.2,66.8 new:read_b_2 A=new:read_b_1
gate read_id_n NAND2 u_regs.axi_rdata[0] new:read_id_n A=anchor:is_id B=new:ar_take_2
gate strict_read INV u_regs.axi_rdata[0] new:strict_read A=new:strict_r_2
gate rdata0 AO22 u_regs.axi_rdata[0] d:u_regs.axi_rdata[0] A1=old:u_regs.axi_rdata[0] A2=new:read_id_n B1=new:read_b_2 B2=new:strict_read
gate rdata1 AO21 u_regs.axi_rdata[1] d:u_regs.axi_rdata[1] A1=anchor:is_id A2=new:ar_take_2 B=old:u_regs.axi_rdata[1]
gate rresp1 AO21 u_regs.axi_rresp[1] d:u_regs.axi_rresp[1] A1=old:u_regs.axi_rresp[1] A2=new:read_b_n_1 B=tie:0

# strict lookup: the newest flush of any group is enq_seq - 1, from a
# borrow chain in both polarities (z_k: the bits below k are all zero).
# Each bit of enq_seq comes from a spare inverter beside its register, on
# the register's QN. No net of the base carries enq_seq[6] itself, and the
# base carries the other bits only after INVx1 cells 30 um from the flush
# counters, on the paths into the merge tree: loads of the change there
# cost those paths up to 60 ps at 1.6 GHz.
gate enq0 INV u_flush.enq_seq[0] new:enq0 A=qn:u_flush.enq_seq[0]
gate enq1 INV u_flush.enq_seq[1] new:enq1 A=qn:u_flush.enq_seq[1]
gate enq2 INV u_flush.enq_seq[2] new:enq2 A=qn:u_flush.enq_seq[2]
gate enq3 INV u_flush.enq_seq[3] new:enq3 A=qn:u_flush.enq_seq[3]
gate enq4 INV u_flush.enq_seq[4] new:enq4 A=qn:u_flush.enq_seq[4]
gate enq5 INV u_flush.enq_seq[5] new:enq5 A=qn:u_flush.enq_seq[5]
gate enq6 INV u_flush.enq_seq[6] new:enq6 A=qn:u_flush.enq_seq[6]
gate enq7 INV u_flush.enq_seq[7] new:enq7 A=qn:u_flush.enq_seq[7]
gate borrow2 NOR2 u_flush.enq_seq[1] new:borrow2 A=new:enq0 B=new:enq1
gate borrow2_n NAND2 u_flush.enq_seq[1] new:borrow2_n A=anchor:enq0_n B=anchor:enq1_n
gate borrow3 NOR2 u_flush.enq_seq[2] new:borrow3 A=new:borrow2_n B=new:enq2
gate borrow3_n NAND2 u_flush.enq_seq[2] new:borrow3_n A=new:borrow2 B=anchor:enq2_n
gate borrow4 NOR2 u_flush.enq_seq[3] new:borrow4 A=new:borrow3_n B=new:enq3
gate borrow4_n NAND2 u_flush.enq_seq[3] new:borrow4_n A=new:borrow3 B=anchor:enq3_n
gate borrow5 NOR2 u_flush.enq_seq[4] new:borrow5 A=new:borrow4_n B=new:enq4
gate borrow5_n NAND2 u_flush.enq_seq[4] new:borrow5_n A=new:borrow4 B=anchor:enq4_n
gate borrow6 NOR2 u_flush.enq_seq[5] new:borrow6 A=new:borrow5_n B=new:enq5
gate borrow6_n NAND2 u_flush.enq_seq[5] new:borrow6_n A=new:borrow5 B=anchor:enq5_n
gate borrow7 NOR2 u_flush.enq_seq[6] new:borrow7 A=new:borrow6_n B=new:enq6
gate borrow7_n NAND2 u_flush.enq_seq[6] new:borrow7_n A=new:borrow6 B=anchor:enq6_n
gate newest1 AO22 u_flush.enq_seq[1] new:newest1 A1=new:enq1 A2=new:enq0 B1=anchor:enq1_n B2=anchor:enq0_n
gate newest2 AO22 u_flush.enq_seq[2] new:newest2 A1=new:enq2 A2=new:borrow2_n B1=anchor:enq2_n B2=new:borrow2
gate newest3 AO22 u_flush.enq_seq[3] new:newest3 A1=new:enq3 A2=new:borrow3_n B1=anchor:enq3_n B2=new:borrow3
gate newest4 AO22 u_flush.enq_seq[4] new:newest4 A1=new:enq4 A2=new:borrow4_n B1=anchor:enq4_n B2=new:borrow4
gate newest5 AO22 u_flush.enq_seq[5] new:newest5 A1=new:enq5 A2=new:borrow5_n B1=anchor:enq5_n B2=new:borrow5
gate newest6 AO22 u_flush.enq_seq[6] new:newest6 A1=new:enq6 A2=new:borrow6_n B1=anchor:enq6_n B2=new:borrow6
gate newest7 AO22 u_flush.enq_seq[7] new:newest7 A1=new:enq7 A2=new:borrow7_n B1=anchor:enq7_n B2=new:borrow7
gate seq0 AO22 anchor:lookup_seq0 loads:lookup_seq0 A1=new:strict_core A2=anchor:enq0_n B1=new:strict_n_core B2=anchor:lookup_seq0
gate seq1 AO22 anchor:lookup_seq1 loads:lookup_seq1 A1=new:strict_core A2=new:newest1 B1=new:strict_n_core B2=anchor:lookup_seq1
gate seq2 AO22 anchor:lookup_seq2 loads:lookup_seq2 A1=new:strict_core A2=new:newest2 B1=new:strict_n_core B2=anchor:lookup_seq2
gate seq3 AO22 anchor:lookup_seq3 loads:lookup_seq3 A1=new:strict_core A2=new:newest3 B1=new:strict_n_core B2=anchor:lookup_seq3
gate seq4 AO22 anchor:lookup_seq4 loads:lookup_seq4 A1=new:strict_core A2=new:newest4 B1=new:strict_n_core B2=anchor:lookup_seq4
gate seq5 AO22 anchor:lookup_seq5 loads:lookup_seq5 A1=new:strict_core A2=new:newest5 B1=new:strict_n_core B2=anchor:lookup_seq5
gate seq6 AO22 anchor:lookup_seq6 loads:lookup_seq6 A1=new:strict_core A2=new:newest6 B1=new:strict_n_core B2=anchor:lookup_seq6
gate seq7 AO22 anchor:lookup_seq7 loads:lookup_seq7 A1=new:strict_core A2=new:newest7 B1=new:strict_n_core B2=anchor:lookup_seq7
gate busy AO21 anchor:lookup_busy loads:lookup_busy A1=anchor:lookup_busy A2=tie:1 B=new:strict_core
