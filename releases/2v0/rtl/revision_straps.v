// ============================================================================
// revision_straps.v  Revision field from tie cells
// ============================================================================

module revision_straps #(
    parameter [7:0] REVISION = 8'd3
) (
    output wire [7:0] revision
);

    wire [7:0] high;
    wire [7:0] low;

    // Each bit has a tie-high and a tie-low cell side by side in the layout,
    // so that a change of metal alone moves the bit from one to the other.
    // The cell that a bit does not use drives nothing, and keep stops
    // synthesis from removing it.
    (* keep *) sg13g2_tiehi u_high_0 (.L_HI(high[0]));
    (* keep *) sg13g2_tiehi u_high_1 (.L_HI(high[1]));
    (* keep *) sg13g2_tiehi u_high_2 (.L_HI(high[2]));
    (* keep *) sg13g2_tiehi u_high_3 (.L_HI(high[3]));
    (* keep *) sg13g2_tiehi u_high_4 (.L_HI(high[4]));
    (* keep *) sg13g2_tiehi u_high_5 (.L_HI(high[5]));
    (* keep *) sg13g2_tiehi u_high_6 (.L_HI(high[6]));
    (* keep *) sg13g2_tiehi u_high_7 (.L_HI(high[7]));

    (* keep *) sg13g2_tielo u_low_0 (.L_LO(low[0]));
    (* keep *) sg13g2_tielo u_low_1 (.L_LO(low[1]));
    (* keep *) sg13g2_tielo u_low_2 (.L_LO(low[2]));
    (* keep *) sg13g2_tielo u_low_3 (.L_LO(low[3]));
    (* keep *) sg13g2_tielo u_low_4 (.L_LO(low[4]));
    (* keep *) sg13g2_tielo u_low_5 (.L_LO(low[5]));
    (* keep *) sg13g2_tielo u_low_6 (.L_LO(low[6]));
    (* keep *) sg13g2_tielo u_low_7 (.L_LO(low[7]));

    assign revision = (high & REVISION) | (low & ~REVISION);

endmodule
