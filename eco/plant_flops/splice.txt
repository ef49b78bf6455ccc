# Splice of a ten-flop collision count, more flops than any spare pair holds

input   rst                   u_sync_core_reset.stage_q[1]/QN
input   response_valid_n      u_sequencer.response_valid_q/QN
input   response_error_0_n    u_sequencer.response_error_q[0]/QN
input   response_error_1_n    u_sequencer.response_error_q[1]/QN
output  count_top             u_ring.slot_q[1]/QN  u_ring.out_data_q[1]/D
flop    count_q[0]            clk       u_sequencer.count_qn[0]
flop    count_q[1]            clk       u_sequencer.count_qn[1]
flop    count_q[2]            clk       u_sequencer.count_qn[2]
flop    count_q[3]            clk       u_sequencer.count_qn[3]
flop    count_q[4]            clk       u_sequencer.count_qn[4]
flop    count_q[5]            clk       u_sequencer.count_qn[5]
flop    count_q[6]            clk       u_sequencer.count_qn[6]
flop    count_q[7]            clk       u_sequencer.count_qn[7]
flop    count_q[8]            clk       u_sequencer.count_qn[8]
flop    count_q[9]            clk       u_sequencer.count_qn[9]
