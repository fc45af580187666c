# Registers of ECO 1, with * for any text. The hold flags and settling
# count are new. The lanes' report and trained input registers take the
# flag at their D pins, and bits 23 to 16 of the APB read data carry
# TRAIN.HELD.
held_q[*]
settle_count[*]
rpt_ok_q[*]
rpt_crc_q[*]
rpt_lane_q[*]
trained_q[*]
u_csr.answer_data[16]
u_csr.answer_data[17]
u_csr.answer_data[18]
u_csr.answer_data[19]
u_csr.answer_data[20]
u_csr.answer_data[21]
u_csr.answer_data[22]
u_csr.answer_data[23]
