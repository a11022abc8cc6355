// =============================================================================
// kgrid_bin_directory.sv
// Per-set bin directory, start and run end
// =============================================================================

module kgrid_bin_directory (
    input  logic        clk,
    input  logic        wr_en,
    input  logic        wr_set,
    input  logic [5:0]  wr_addr,
    input  logic [27:0] wr_data,
    input  logic        rd_en,
    input  logic        rd_set,
    input  logic [5:0]  rd_addr,
    output logic [27:0] rd_data
);

    logic [1:0]        half_ce;
    logic [1:0]        half_we;
    logic [1:0][5:0]   half_addr;
    logic [1:0][27:0]  half_rdata;
    logic              read_set_q;

    // -------------------------------------------------------------------------
    // Macro pair
    // -------------------------------------------------------------------------

    // The loader never writes the set that is read, so the write side simply
    // takes the macro when both ask for it.
    for (genvar set = 0; set < 2; set++) begin : g_set
        logic writing;

        assign writing = wr_en && wr_set == 1'(set);

        assign half_ce[set] = writing || (rd_en && rd_set == 1'(set));
        assign half_we[set] = writing;
        assign half_addr[set] = writing ? wr_addr : rd_addr;

        kgrid_sram_64x28 sram (
            .clk   (clk),
            .ce    (half_ce[set]),
            .we    (half_we[set]),
            .addr  (half_addr[set]),
            .wdata (wr_data),
            .rdata (half_rdata[set])
        );
    end

    // -------------------------------------------------------------------------
    // Read set select
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_set_q <= rd_set;
    end

    assign rd_data = read_set_q ? half_rdata[1] : half_rdata[0];

endmodule
