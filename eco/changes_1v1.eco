# ==============================================================================
# changes_1v1.eco  Logic change of release 1.1 on the routed release 1.0
# ==============================================================================
#
# cell NAME TYPE PIN=SOURCE ...           new cell, whose output net is NAME
# connect REGISTER PIN SOURCE             register input moved to SOURCE
# substitute REGISTER SOURCE outside PATH register output replaced by SOURCE
#                                         for every register input that is
#                                         outside PATH; gates that also feed
#                                         registers inside PATH are copied
#
# SOURCE is a register (its output), a new cell, or d:REGISTER, the net at the
# register's D input before this change. Registers go by their RTL names.

# ------------------------------------------------------------------------------
# Window flag of the register guards, STATE and the memory-test guard
# ------------------------------------------------------------------------------

reason R20: a WINDOW_LENGTH or WINDOW_BASE write, a window-table access and bist_start stay refused, and STATE bit 8 stays set, until the last windowed sample has been applied and written back, because the write-back address depends on the window length
cell window_busy sg13g2_or3_1 A=u_cfr.u_slots.in_flight_q B=u_cfr.u_products.apply_pending_q C=u_cfr.u_products.writeback_pending_q
substitute u_cfr.u_slots.in_flight_q window_busy outside u_cfr.

# ------------------------------------------------------------------------------
# Restart of the peak search
# ------------------------------------------------------------------------------

reason R21: in the first cycle of the search clock after it stopped, the candidate is cleared and the peak decision and the excess-gain read are masked, because the power registers still hold the samples of before the stop
cell search_restart sg13g2_nor2b_1 A=u_cfr.search_was_on B_N=u_cfr.search_enable
cell restart_phase sg13g2_and2_1 A=search_restart B=u_cfr.frame_phase[0]
cell candidate_masked sg13g2_nor2b_1 A=restart_phase B_N=d:u_cfr.u_search.candidate
cell peak_masked sg13g2_nor2b_1 A=search_restart B_N=d:u_cfr.u_search.peak_q
cell excess_read_masked sg13g2_nor2b_1 A=search_restart B_N=d:u_cfr.u_search.excess_en_q
connect u_cfr.u_search.candidate D candidate_masked
connect u_cfr.u_search.peak_q D peak_masked
connect u_cfr.u_search.excess_en_q D excess_read_masked

# ------------------------------------------------------------------------------
# Revision field of the ID register
# ------------------------------------------------------------------------------

reason ID bit 8 reads 1, revision 1 in bits 15:8, so that software can tell release 1.1 from 1.0: a completed read of address 0 that was not refused loads the bit
cell id_address_low sg13g2_nor4_1 A=u_regport.u_access.addr_q[0] B=u_regport.u_access.addr_q[1] C=u_regport.u_access.addr_q[2] D=u_regport.u_access.addr_q[3]
cell id_address_middle sg13g2_nor4_1 A=u_regport.u_access.addr_q[4] B=u_regport.u_access.addr_q[5] C=u_regport.u_access.addr_q[6] D=u_regport.u_access.addr_q[7]
cell id_address_high sg13g2_nor4_1 A=u_regport.u_access.addr_q[8] B=u_regport.u_access.addr_q[9] C=u_regport.u_access.addr_q[10] D=u_regport.u_access.addr_q[11]
cell id_address_top sg13g2_nor2_1 A=u_regport.u_access.addr_q[12] B=u_regport.u_access.addr_q[13]
cell id_address sg13g2_and4_1 A=id_address_low B=id_address_middle C=id_address_high D=id_address_top
cell id_read_open sg13g2_nor3_1 A=u_regport.u_access.dropped_q B=u_regport.u_access.write_q C=u_regport.u_access.refused_q
cell id_read sg13g2_and4_1 A=u_regport.u_access.u_sync_request.stage2_q B=u_regport.u_access.done_q C=id_read_open D=id_address
cell id_revision sg13g2_or2_1 A=d:u_regport.u_access.read_data_q[8] B=id_read
connect u_regport.u_access.read_data_q[8] D id_revision
