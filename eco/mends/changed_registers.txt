# Release registers whose next state, clock or reset the RTL patch changes
# The syndrome unit's busy reaches the decoder's idle term, which the clear sequence and the codeword count read
u_bins.bus_bank[0]
u_bins.bus_bank[1]
u_bins.bus_bank[2]
u_bins.bus_data[0]
u_bins.bus_data[10]
u_bins.bus_data[11]
u_bins.bus_data[12]
u_bins.bus_data[13]
u_bins.bus_data[14]
u_bins.bus_data[15]
u_bins.bus_data[16]
u_bins.bus_data[17]
u_bins.bus_data[18]
u_bins.bus_data[19]
u_bins.bus_data[1]
u_bins.bus_data[20]
u_bins.bus_data[21]
u_bins.bus_data[22]
u_bins.bus_data[23]
u_bins.bus_data[24]
u_bins.bus_data[25]
u_bins.bus_data[26]
u_bins.bus_data[27]
u_bins.bus_data[28]
u_bins.bus_data[29]
u_bins.bus_data[2]
u_bins.bus_data[30]
u_bins.bus_data[31]
u_bins.bus_data[3]
u_bins.bus_data[4]
u_bins.bus_data[5]
u_bins.bus_data[6]
u_bins.bus_data[7]
u_bins.bus_data[8]
u_bins.bus_data[9]
u_bins.bus_grant
u_bins.bus_word[0]
u_bins.bus_word[1]
u_bins.bus_word[2]
u_bins.bus_word[3]
u_bins.bus_word[4]
u_bins.bus_word[5]
u_bins.bus_word[6]
u_bins.bus_word[7]
u_bins.bus_write
u_bins.clear_state[0]
u_bins.clear_state[1]
u_bins.cw_count[0]
u_bins.cw_count[10]
u_bins.cw_count[11]
u_bins.cw_count[12]
u_bins.cw_count[13]
u_bins.cw_count[14]
u_bins.cw_count[15]
u_bins.cw_count[16]
u_bins.cw_count[17]
u_bins.cw_count[18]
u_bins.cw_count[19]
u_bins.cw_count[1]
u_bins.cw_count[20]
u_bins.cw_count[21]
u_bins.cw_count[22]
u_bins.cw_count[23]
u_bins.cw_count[24]
u_bins.cw_count[25]
u_bins.cw_count[26]
u_bins.cw_count[27]
u_bins.cw_count[28]
u_bins.cw_count[29]
u_bins.cw_count[2]
u_bins.cw_count[30]
u_bins.cw_count[3]
u_bins.cw_count[4]
u_bins.cw_count[5]
u_bins.cw_count[6]
u_bins.cw_count[7]
u_bins.cw_count[8]
u_bins.cw_count[9]
u_bins.cw_count_gray[0]
u_bins.cw_count_gray[10]
u_bins.cw_count_gray[11]
u_bins.cw_count_gray[12]
u_bins.cw_count_gray[13]
u_bins.cw_count_gray[14]
u_bins.cw_count_gray[15]
u_bins.cw_count_gray[16]
u_bins.cw_count_gray[17]
u_bins.cw_count_gray[18]
u_bins.cw_count_gray[19]
u_bins.cw_count_gray[1]
u_bins.cw_count_gray[20]
u_bins.cw_count_gray[21]
u_bins.cw_count_gray[22]
u_bins.cw_count_gray[23]
u_bins.cw_count_gray[24]
u_bins.cw_count_gray[25]
u_bins.cw_count_gray[26]
u_bins.cw_count_gray[27]
u_bins.cw_count_gray[28]
u_bins.cw_count_gray[29]
u_bins.cw_count_gray[2]
u_bins.cw_count_gray[30]
u_bins.cw_count_gray[31]
u_bins.cw_count_gray[3]
u_bins.cw_count_gray[4]
u_bins.cw_count_gray[5]
u_bins.cw_count_gray[6]
u_bins.cw_count_gray[7]
u_bins.cw_count_gray[8]
u_bins.cw_count_gray[9]
u_bins.op_taken
u_bins.upd_ready
# The slave's reset crossings and the core's read value
u_clock_reset.u_hclk_core_reset_sync.release_stage[1]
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
