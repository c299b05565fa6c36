# Hand mutants of the change's own lines: name, file, sed edit (tab separated)
busy_without_strict	rel_flush_queue.sv	s/= strict | busy\[lookup_group\]/= busy[lookup_group]/
busy_and_strict	rel_flush_queue.sv	s/= strict | busy\[lookup_group\]/= strict \& busy[lookup_group]/
newest_plus_one	rel_flush_queue.sv	s/enq_seq - 8'd1/enq_seq - 8'd0/
newest_less_two	rel_flush_queue.sv	s/enq_seq - 8'd1/enq_seq - 8'd3/
newest_bit_7	rel_flush_queue.sv	s/enq_seq - 8'd1/enq_seq - 8'h81/
select_stuck_group	rel_flush_queue.sv	s/lookup_seq = strict ?/lookup_seq = 1'b0 ?/
select_inverted	rel_flush_queue.sv	s/lookup_seq = strict ?/lookup_seq = ~strict ?/
strict_tied_low	padauk_rel.sv	s/\.strict          (probe_strict),/.strict          (1'b0),/
known_to_credits	rel_regs.sv	s/known = aw_word <= A_PROBE_ORDER/known = aw_word <= A_CREDITS/
known_past_map	rel_regs.sv	s/known = aw_word <= A_PROBE_ORDER/known = aw_word <= 10'h00C/
write_address_bit	rel_regs.sv	s/aw_word == A_PROBE_ORDER \&\& w_strb\[0\]/aw_word == 10'h04B \&\& w_strb[0]/
write_any_strobe	rel_regs.sv	s/aw_word == A_PROBE_ORDER \&\& w_strb\[0\]/aw_word == A_PROBE_ORDER/
write_strobe_1	rel_regs.sv	s/aw_word == A_PROBE_ORDER \&\& w_strb\[0\]/aw_word == A_PROBE_ORDER \&\& w_strb[1]/
write_data_bit_1	rel_regs.sv	s/probe_strict <= w_data\[0\]/probe_strict <= w_data[1]/
reset_lost	rel_regs.sv	s/      probe_strict <= 1'b0;//
reset_to_one	rel_regs.sv	s/probe_strict <= 1'b0;/probe_strict <= 1'b1;/
read_unknown	rel_regs.sv	s/A_PROBE_ORDER: read_word = {1'b1,/A_PROBE_ORDER: read_word = {1'b0,/
read_bit_1	rel_regs.sv	s/{1'b1, 31'd0, probe_strict}/{1'b1, 31'd1, probe_strict}/
read_zero	rel_regs.sv	s/{1'b1, 31'd0, probe_strict}/{1'b1, 31'd0, 1'b0}/
read_address_bit	rel_regs.sv	s/      A_PROBE_ORDER: read_word/      10'h02B: read_word/
id_revision	rel_regs.sv	s/32'h5052_4C02/32'h5052_4C03/
