// =============================================================================
// audit_good.v
// Netlist of approved cells only, for the audit
// =============================================================================

module audit_good (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y,
    output wire q
);

    wire n1;

    NAND2x1_ASAP7_75t_SL u_nand (
        .A (a),
        .B (b),
        .Y (n1)
    );

    BUFx2_ASAP7_75t_R u_buffer (
        .A (n1),
        .Y (y)
    );

    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK (clk),
        .D   (n1),
        .QN  (q)
    );

endmodule
