# Splice of collision_flag onto the released lu_engine

# Inputs: cone port, base pin whose net feeds it
input   rst                   u_sync_core_reset.stage_q[1]/QN
input   ring_rst_n            u_sync_ring_reset.stage_q[0]/RESETN
input   response_valid_n      u_sequencer.response_valid_q/QN
input   response_error_0_n    u_sequencer.response_error_q[0]/QN
input   response_error_1_n    u_sequencer.response_error_q[1]/QN
input   core_request_write_n  u_ring_cdc.core_request_write/QN
input   request_address_0_n   u_ring.request_address_q[0]/QN
input   request_address_4_n   u_ring.request_address_q[4]/QN
input   request_address_6_n   u_ring.request_address_q[6]/QN
input   request_write_n       u_ring.request_write_q/QN
input   slot_kind_0_n         u_ring.slot_q[28]/QN
input   slot_data_1_n         u_ring.slot_q[1]/QN

# Outputs: cone port, driver pin of the base net that it replaces, and the
# pin whose fan-in holds the loads that move to the cone. A load that also
# lies in the fan-in of the driver's own register stops the change.
output  slot_data_1_out_n     u_ring.slot_q[1]/QN  u_ring.out_data_q[1]/D

# Flops: cone instance, clock of the spare, name of its QN net
flop    collided_q            clk       u_sequencer.collided_qn
flop    stage_q[0]            ring_clk  u_sync_collided.stage_qn[0]
flop    stage_q[1]            ring_clk  u_sync_collided.stage_qn[1]
