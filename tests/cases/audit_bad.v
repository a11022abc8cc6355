// =============================================================================
// audit_bad.v
// Netlist holding removed cells, for the audit
// =============================================================================

module audit_bad (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y,
    output wire q
);

    wire n1;
    wire n2;

    NAND2xp5_ASAP7_75t_R u_nand (
        .A (a),
        .B (b),
        .Y (n1)
    );

    HB1xp67_ASAP7_75t_R u_hold (
        .A (n1),
        .Y (n2)
    );

    BUFx2_ASAP7_75t_R u_buffer (
        .A (n2),
        .Y (y)
    );

    DFFHQNx1_ASAP7_75t_SL u_flop (
        .CLK (clk),
        .D   (n2),
        .QN  (q)
    );

endmodule
