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

  logic [9:0]  lane_addr      [LANES];
  logic [63:0] bank_word      [4];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_addr
    assign lane_addr[l] = req_addr[l];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    assign bank_word[b] = rd_data[b];
  end

  // Lanes asking for the same set and row are served by one read. The match
  // is taken from the address registers in parallel with the arbitration.
  logic [LANES-1:0] same_word [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        same_word[l][m] = (req_set[l] == req_set[m]) && (lane_addr[l][9:2] == lane_addr[m][9:2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbiters
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] bank_grant [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [LANES-1:0] request;
    logic [LANES-1:0] favoured;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] winner;
    logic [LANES-1:0] priority_mask;
    logic [LANES-1:0] granted;
    logic [7:0]       row;
    logic             set;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        request[l] = req_valid[l] && (lane_addr[l][1:0] == 2'(b));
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
      row = '0;
      set = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        row = row | ({8{winner[l]}} & lane_addr[l][9:2]);
        set = set | (winner[l] & req_set[l]);
      end
    end

    assign rd_en[b]  = request != '0;
    assign rd_row[b] = row;
    assign rd_set[b] = set;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        granted[l] = request[l] && ((winner & same_word[l]) != '0);
      end
    end

    assign bank_grant[b] = granted;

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
  for (genvar l = 0; l < LANES; l++) begin : g_route

    logic [1:0] lane_bank;

    always_ff @(posedge clk) begin
      lane_bank <= lane_addr[l][1:0];
    end

    assign lane_data[l] = bank_word[lane_bank];

  end

endmodule
