// =============================================================================
// kgrid_sample_buffer.sv
// Ping-pong sample store, two sets of four banks
// =============================================================================

module kgrid_sample_buffer (
    input  logic             clk,
    input  logic             load_set,
    input  logic [3:0]       wr_en,
    input  logic [3:0][7:0]  wr_row,
    input  logic [3:0][63:0] wr_data,
    input  logic [3:0]       rd_en,
    input  logic [3:0][7:0]  rd_row,
    input  logic [3:0]       rd_set,
    output logic [3:0][63:0] rd_data
);

    logic [1:0][3:0]       bank_ce;
    logic [1:0][3:0]       bank_we;
    logic [1:0][3:0][7:0]  bank_addr;
    logic [1:0][3:0][63:0] bank_rdata;
    logic [3:0]            read_set_q;

    // -------------------------------------------------------------------------
    // Macro array
    // -------------------------------------------------------------------------

    for (genvar set = 0; set < 2; set++) begin : g_set
        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            logic writing;

            // Select by the write itself, not by load_set alone. At a tile end
            // load_set moves to the other set, which may still be read.
            assign writing = load_set == 1'(set) && wr_en[bank];

            assign bank_ce[set][bank] = writing || (rd_en[bank] && rd_set[bank] == 1'(set));
            assign bank_we[set][bank] = writing;
            assign bank_addr[set][bank] = writing ? wr_row[bank] : rd_row[bank];

            kgrid_sram_256x64 sram (
                .clk   (clk),
                .ce    (bank_ce[set][bank]),
                .we    (bank_we[set][bank]),
                .addr  (bank_addr[set][bank]),
                .wdata (wr_data[bank]),
                .rdata (bank_rdata[set][bank])
            );
        end
    end

    // -------------------------------------------------------------------------
    // Read set select
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_set_q <= rd_set;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_read
        assign rd_data[bank] = read_set_q[bank] ? bank_rdata[1][bank] : bank_rdata[0][bank];
    end

endmodule
