// =============================================================================
// kgrid_crossbar.sv
// Per-bank read arbiters and bank-to-lane routing
// =============================================================================

module kgrid_crossbar #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             req_valid,
  input  logic [LANES-1:0][9:0]        req_addr,
  input  logic [LANES-1:0]             req_set,
  output logic [LANES-1:0]             req_grant,

  output logic [3:0]                   rd_en,
  output logic [3:0][7:0]              rd_row,
  output logic [3:0]                   rd_set,
  input  logic [3:0][63:0]             rd_data,

  output logic [LANES-1:0][63:0]       lane_data
);

  // ---------------------------------------------------------------------------
  // Matching reads
  // ---------------------------------------------------------------------------

  // Lanes asking for the same set and row are served by one read. The match
  // is taken from the address registers in parallel with the arbitration.
  logic [LANES-1:0][LANES-1:0] same_word;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        same_word[l][m] = (req_set[l] == req_set[m]) && (req_addr[l][9:2] == req_addr[m][9:2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbiters
  // ---------------------------------------------------------------------------

  logic [3:0][LANES-1:0] bank_grant;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [LANES-1:0] request;
    logic [LANES-1:0] favoured;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] winner;
    logic [LANES-1:0] priority_mask;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        request[l] = req_valid[l] && (req_addr[l][1:0] == 2'(b));
      end
    end

    // Round robin by mask: lanes above the last winner go first
    assign favoured   = request & priority_mask;
    assign candidates = (favoured != '0) ? favoured : request;
    assign winner     = candidates & (~candidates + LANES'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end
      else if (request != '0) begin
        priority_mask <= ~(winner | (winner - LANES'(1)));
      end
    end

    // Address mux to the bank pins
    always_comb begin
      rd_row[b] = '0;
      rd_set[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        rd_row[b] = rd_row[b] | ({8{winner[l]}} & req_addr[l][9:2]);
        rd_set[b] = rd_set[b] | (winner[l] & req_set[l]);
      end
    end

    assign rd_en[b] = request != '0;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        bank_grant[b][l] = request[l] && ((winner & same_word[l]) != '0);
      end
    end

  end

  always_comb begin
    req_grant = '0;
    for (int b = 0; b < 4; b++) begin
      req_grant = req_grant | bank_grant[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank-to-lane route
  // ---------------------------------------------------------------------------

  // The bank of every lane is kept for the cycle in which its word comes
  // back. A lane that was not granted ignores the word.
  logic [LANES-1:0][1:0] lane_bank;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] <= req_addr[l][1:0];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = rd_data[lane_bank[l]];
    end
  end

endmodule
