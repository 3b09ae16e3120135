# Registers whose next state revision 2 changes: the drop counters, which now saturate, and the two low
# bits of the register port's own read data, where ID changes from 0x474E5401 to 0x474E5402. The read
# data take their cones whole: cut at simulated equal nets they failed sign-off's equivalence proof.
u_csr.u_drop_limit.count[0]_reg
u_csr.u_drop_limit.count[1]_reg
u_csr.u_drop_limit.count[2]_reg
u_csr.u_drop_limit.count[3]_reg
u_csr.u_drop_limit.count[4]_reg
u_csr.u_drop_limit.count[5]_reg
u_csr.u_drop_limit.count[6]_reg
u_csr.u_drop_limit.count[7]_reg
u_csr.u_drop_limit.count[8]_reg
u_csr.u_drop_limit.count[9]_reg
u_csr.u_drop_limit.count[10]_reg
u_csr.u_drop_limit.count[11]_reg
u_csr.u_drop_limit.count[12]_reg
u_csr.u_drop_limit.count[13]_reg
u_csr.u_drop_limit.count[14]_reg
u_csr.u_drop_limit.count[15]_reg
u_csr.u_drop_limit.count[16]_reg
u_csr.u_drop_limit.count[17]_reg
u_csr.u_drop_limit.count[18]_reg
u_csr.u_drop_limit.count[19]_reg
u_csr.u_drop_limit.count[20]_reg
u_csr.u_drop_limit.count[21]_reg
u_csr.u_drop_limit.count[22]_reg
u_csr.u_drop_limit.count[23]_reg
u_csr.u_drop_limit.count[24]_reg
u_csr.u_drop_limit.count[25]_reg
u_csr.u_drop_limit.count[26]_reg
u_csr.u_drop_limit.count[27]_reg
u_csr.u_drop_limit.count[28]_reg
u_csr.u_drop_limit.count[29]_reg
u_csr.u_drop_limit.count[30]_reg
u_csr.u_drop_limit.count[31]_reg
u_csr.u_drop_class.count[0]_reg
u_csr.u_drop_class.count[1]_reg
u_csr.u_drop_class.count[2]_reg
u_csr.u_drop_class.count[3]_reg
u_csr.u_drop_class.count[4]_reg
u_csr.u_drop_class.count[5]_reg
u_csr.u_drop_class.count[6]_reg
u_csr.u_drop_class.count[7]_reg
u_csr.u_drop_class.count[8]_reg
u_csr.u_drop_class.count[9]_reg
u_csr.u_drop_class.count[10]_reg
u_csr.u_drop_class.count[11]_reg
u_csr.u_drop_class.count[12]_reg
u_csr.u_drop_class.count[13]_reg
u_csr.u_drop_class.count[14]_reg
u_csr.u_drop_class.count[15]_reg
u_csr.u_drop_class.count[16]_reg
u_csr.u_drop_class.count[17]_reg
u_csr.u_drop_class.count[18]_reg
u_csr.u_drop_class.count[19]_reg
u_csr.u_drop_class.count[20]_reg
u_csr.u_drop_class.count[21]_reg
u_csr.u_drop_class.count[22]_reg
u_csr.u_drop_class.count[23]_reg
u_csr.u_drop_class.count[24]_reg
u_csr.u_drop_class.count[25]_reg
u_csr.u_drop_class.count[26]_reg
u_csr.u_drop_class.count[27]_reg
u_csr.u_drop_class.count[28]_reg
u_csr.u_drop_class.count[29]_reg
u_csr.u_drop_class.count[30]_reg
u_csr.u_drop_class.count[31]_reg
u_csr.u_drop_nobuf.count[0]_reg
u_csr.u_drop_nobuf.count[1]_reg
u_csr.u_drop_nobuf.count[2]_reg
u_csr.u_drop_nobuf.count[3]_reg
u_csr.u_drop_nobuf.count[4]_reg
u_csr.u_drop_nobuf.count[5]_reg
u_csr.u_drop_nobuf.count[6]_reg
u_csr.u_drop_nobuf.count[7]_reg
u_csr.u_drop_nobuf.count[8]_reg
u_csr.u_drop_nobuf.count[9]_reg
u_csr.u_drop_nobuf.count[10]_reg
u_csr.u_drop_nobuf.count[11]_reg
u_csr.u_drop_nobuf.count[12]_reg
u_csr.u_drop_nobuf.count[13]_reg
u_csr.u_drop_nobuf.count[14]_reg
u_csr.u_drop_nobuf.count[15]_reg
u_csr.u_drop_nobuf.count[16]_reg
u_csr.u_drop_nobuf.count[17]_reg
u_csr.u_drop_nobuf.count[18]_reg
u_csr.u_drop_nobuf.count[19]_reg
u_csr.u_drop_nobuf.count[20]_reg
u_csr.u_drop_nobuf.count[21]_reg
u_csr.u_drop_nobuf.count[22]_reg
u_csr.u_drop_nobuf.count[23]_reg
u_csr.u_drop_nobuf.count[24]_reg
u_csr.u_drop_nobuf.count[25]_reg
u_csr.u_drop_nobuf.count[26]_reg
u_csr.u_drop_nobuf.count[27]_reg
u_csr.u_drop_nobuf.count[28]_reg
u_csr.u_drop_nobuf.count[29]_reg
u_csr.u_drop_nobuf.count[30]_reg
u_csr.u_drop_nobuf.count[31]_reg
u_csr.u_drop_queue.count[0]_reg
u_csr.u_drop_queue.count[1]_reg
u_csr.u_drop_queue.count[2]_reg
u_csr.u_drop_queue.count[3]_reg
u_csr.u_drop_queue.count[4]_reg
u_csr.u_drop_queue.count[5]_reg
u_csr.u_drop_queue.count[6]_reg
u_csr.u_drop_queue.count[7]_reg
u_csr.u_drop_queue.count[8]_reg
u_csr.u_drop_queue.count[9]_reg
u_csr.u_drop_queue.count[10]_reg
u_csr.u_drop_queue.count[11]_reg
u_csr.u_drop_queue.count[12]_reg
u_csr.u_drop_queue.count[13]_reg
u_csr.u_drop_queue.count[14]_reg
u_csr.u_drop_queue.count[15]_reg
u_csr.u_drop_queue.count[16]_reg
u_csr.u_drop_queue.count[17]_reg
u_csr.u_drop_queue.count[18]_reg
u_csr.u_drop_queue.count[19]_reg
u_csr.u_drop_queue.count[20]_reg
u_csr.u_drop_queue.count[21]_reg
u_csr.u_drop_queue.count[22]_reg
u_csr.u_drop_queue.count[23]_reg
u_csr.u_drop_queue.count[24]_reg
u_csr.u_drop_queue.count[25]_reg
u_csr.u_drop_queue.count[26]_reg
u_csr.u_drop_queue.count[27]_reg
u_csr.u_drop_queue.count[28]_reg
u_csr.u_drop_queue.count[29]_reg
u_csr.u_drop_queue.count[30]_reg
u_csr.u_drop_queue.count[31]_reg
u_csr.u_overlength.count[0]_reg
u_csr.u_overlength.count[1]_reg
u_csr.u_overlength.count[2]_reg
u_csr.u_overlength.count[3]_reg
u_csr.u_overlength.count[4]_reg
u_csr.u_overlength.count[5]_reg
u_csr.u_overlength.count[6]_reg
u_csr.u_overlength.count[7]_reg
u_csr.u_overlength.count[8]_reg
u_csr.u_overlength.count[9]_reg
u_csr.u_overlength.count[10]_reg
u_csr.u_overlength.count[11]_reg
u_csr.u_overlength.count[12]_reg
u_csr.u_overlength.count[13]_reg
u_csr.u_overlength.count[14]_reg
u_csr.u_overlength.count[15]_reg
u_csr.u_overlength.count[16]_reg
u_csr.u_overlength.count[17]_reg
u_csr.u_overlength.count[18]_reg
u_csr.u_overlength.count[19]_reg
u_csr.u_overlength.count[20]_reg
u_csr.u_overlength.count[21]_reg
u_csr.u_overlength.count[22]_reg
u_csr.u_overlength.count[23]_reg
u_csr.u_overlength.count[24]_reg
u_csr.u_overlength.count[25]_reg
u_csr.u_overlength.count[26]_reg
u_csr.u_overlength.count[27]_reg
u_csr.u_overlength.count[28]_reg
u_csr.u_overlength.count[29]_reg
u_csr.u_overlength.count[30]_reg
u_csr.u_overlength.count[31]_reg
u_csr.own_rdata[0]_reg whole
u_csr.own_rdata[1]_reg whole
