# Release registers whose next state, clock or reset the RTL patch changes
u_clock_reset.u_hclk_core_reset_sync.release_stage[1]
u_decoder.u_syndrome.open
u_bins.op_rdata[0]
u_bins.op_rdata[1]
u_bins.op_rdata[2]
u_bins.op_rdata[3]
u_bins.op_rdata[4]
u_bins.op_rdata[5]
u_bins.op_rdata[6]
u_bins.op_rdata[7]
u_bins.op_rdata[8]
u_bins.op_rdata[9]
u_bins.op_rdata[10]
u_bins.op_rdata[11]
u_bins.op_rdata[12]
u_bins.op_rdata[13]
u_bins.op_rdata[14]
u_bins.op_rdata[15]
u_bins.op_rdata[16]
u_bins.op_rdata[17]
u_bins.op_rdata[18]
u_bins.op_rdata[19]
u_bins.op_rdata[20]
u_bins.op_rdata[21]
u_bins.op_rdata[22]
u_bins.op_rdata[23]
u_bins.op_rdata[24]
u_bins.op_rdata[25]
u_bins.op_rdata[26]
u_bins.op_rdata[27]
u_bins.op_rdata[28]
u_bins.op_rdata[29]
u_bins.op_rdata[30]
u_bins.op_rdata[31]
u_ahb.bin_write_q
u_ahb.bin_address_q[0]
u_ahb.bin_address_q[1]
u_ahb.bin_address_q[2]
u_ahb.bin_address_q[3]
u_ahb.bin_address_q[4]
u_ahb.bin_address_q[5]
u_ahb.bin_address_q[6]
u_ahb.bin_address_q[7]
u_ahb.bin_address_q[8]
u_ahb.bin_address_q[9]
u_ahb.bin_address_q[10]
u_ahb.reg_index_q[0]
u_ahb.reg_index_q[1]
u_ahb.reg_index_q[2]
u_ahb.op_req_toggle
u_ahb.op_write
u_ahb.op_bin[0]
u_ahb.op_bin[1]
u_ahb.op_bin[2]
u_ahb.op_bin[3]
u_ahb.op_bin[4]
u_ahb.op_bin[5]
u_ahb.op_counter[0]
u_ahb.op_counter[1]
u_ahb.op_counter[2]
u_ahb.op_counter[3]
u_ahb.op_counter[4]
u_ahb.op_wdata[0]
u_ahb.op_wdata[1]
u_ahb.op_wdata[2]
u_ahb.op_wdata[3]
u_ahb.op_wdata[4]
u_ahb.op_wdata[5]
u_ahb.op_wdata[6]
u_ahb.op_wdata[7]
u_ahb.op_wdata[8]
u_ahb.op_wdata[9]
u_ahb.op_wdata[10]
u_ahb.op_wdata[11]
u_ahb.op_wdata[12]
u_ahb.op_wdata[13]
u_ahb.op_wdata[14]
u_ahb.op_wdata[15]
u_ahb.op_wdata[16]
u_ahb.op_wdata[17]
u_ahb.op_wdata[18]
u_ahb.op_wdata[19]
u_ahb.op_wdata[20]
u_ahb.op_wdata[21]
u_ahb.op_wdata[22]
u_ahb.op_wdata[23]
u_ahb.op_wdata[24]
u_ahb.op_wdata[25]
u_ahb.op_wdata[26]
u_ahb.op_wdata[27]
u_ahb.op_wdata[28]
u_ahb.op_wdata[29]
u_ahb.op_wdata[30]
u_ahb.op_wdata[31]
