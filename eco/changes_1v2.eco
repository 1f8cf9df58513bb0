# ==============================================================================
# changes_1v2.eco  Spare cells and revision straps of release 1.2
# ==============================================================================
#
# The commands of changes_1v1.eco, and:
#
# tie NAME TYPE                   new tie cell under its netlist name NAME
# out:CELL as SOURCE              the output of a cell of the start netlist
# spare TYPE COUNT                cells of TYPE in each spare cluster
# spare_tie TYPE FANOUT           tie cell of the spare inputs, and its loads
# spare_lattice ROWS COLUMNS      cluster sites, see below
# spare_reach UM                  largest Manhattan distance from a logic cell
#                                 to every spare type of one cluster
# spare_spread UM                 largest distance of a spare from its site

# ------------------------------------------------------------------------------
# Revision straps of the ID register
# ------------------------------------------------------------------------------

reason revision 2 in ID bits 15:8, each bit from a tie cell beside one of the opposite value, so that a later release can set its revision in metal alone: a completed read of address 0 that was not refused loads the straps, and a buffer keeps the read condition within its fanout limit
tie u_regport.u_control.u_revision.u_high_0 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_0 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_1 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_1 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_2 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_2 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_3 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_3 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_4 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_4 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_5 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_5 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_6 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_6 sg13g2_tielo
tie u_regport.u_control.u_revision.u_high_7 sg13g2_tiehi
tie u_regport.u_control.u_revision.u_low_7 sg13g2_tielo

cell revision_select sg13g2_buf_2 A=out:eco_id_read
cell revision_0 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[8] A1=u_regport.u_control.u_revision.u_low_0 S=revision_select
connect u_regport.u_access.read_data_q[8] D revision_0
cell revision_1 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[9] A1=u_regport.u_control.u_revision.u_high_1 S=revision_select
connect u_regport.u_access.read_data_q[9] D revision_1
cell revision_2 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[10] A1=u_regport.u_control.u_revision.u_low_2 S=revision_select
connect u_regport.u_access.read_data_q[10] D revision_2
cell revision_3 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[11] A1=u_regport.u_control.u_revision.u_low_3 S=revision_select
connect u_regport.u_access.read_data_q[11] D revision_3
cell revision_4 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[12] A1=u_regport.u_control.u_revision.u_low_4 S=revision_select
connect u_regport.u_access.read_data_q[12] D revision_4
cell revision_5 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[13] A1=u_regport.u_control.u_revision.u_low_5 S=revision_select
connect u_regport.u_access.read_data_q[13] D revision_5
cell revision_6 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[14] A1=u_regport.u_control.u_revision.u_low_6 S=revision_select
connect u_regport.u_access.read_data_q[14] D revision_6
cell revision_7 sg13g2_mux2_1 A0=d:u_regport.u_access.read_data_q[15] A1=u_regport.u_control.u_revision.u_low_7 S=revision_select
connect u_regport.u_access.read_data_q[15] D revision_7

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Sites stand on a lattice over the band between the keep-outs in front of the
# two macro rows: ROWS rows from the band's bottom edge to its top edge and
# COLUMNS columns from the core's west edge to its east edge, a site where row
# and column have the same parity. The row below the band holds the sites of
# the south-west pin gap, on the core's bottom row, and a site over a macro or
# its keep-out, or within 5 um of a macro's side, is left out. A channel
# between two macros that holds logic (the clock's entry) gets one more site
# at its mouth.
reason spare cells for changes in metal alone, one cluster at each lattice site, every input on a tie cell and every output open
spare sg13g2_inv_2    2
spare sg13g2_nand2_1  2
spare sg13g2_nor2_1   2
spare sg13g2_and2_1   1
spare sg13g2_or2_1    1
spare sg13g2_xor2_1   1
spare sg13g2_mux2_1   1
spare sg13g2_a21oi_1  1
spare sg13g2_o21ai_1  1
spare sg13g2_buf_8    1
spare sg13g2_dfrbp_1  2
spare sg13g2_tiehi    1
spare_tie sg13g2_tielo 8
spare_lattice 7 16
spare_reach 150
spare_spread 80
