// =============================================================================
// kgrid_writer.sv
// Result buffer and row-major grid stream
// =============================================================================

module kgrid_writer #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             result_valid,
  input  logic [LANES-1:0][7:0]        result_index,
  input  logic [LANES-1:0][31:0]       result_re,
  input  logic [LANES-1:0][31:0]       result_im,

  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic [63:0]                  m_axis_tdata,
  output logic                         m_axis_tlast,

  output logic                         slot_freed,
  output logic                         tile_done
);

  localparam int SLOTS      = 16;
  localparam int TILE_WORDS = 144;

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  // A point owns slot index % 16. The sequencer keeps at most 16 points in
  // flight, so a slot is never written while it still holds a word.
  logic [7:0]              index_of  [LANES];
  logic [63:0]             result_of [LANES];
  logic [SLOTS-1:0]        slot_valid;
  logic [63:0]             slot_data [SLOTS];
  logic [3:0]              drain_slot;
  logic [7:0]              drain_count;
  logic                    drain;

  for (genvar l = 0; l < LANES; l++) begin : g_result
    assign index_of[l]  = result_index[l];
    assign result_of[l] = {result_im[l], result_re[l]};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && (index_of[l][3:0] == 4'(s))) begin
          slot_data[s] <= result_of[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end
    else begin
      if (drain) begin
        slot_valid[drain_slot] <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l]) begin
          slot_valid[index_of[l][3:0]] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain in point order
  // ---------------------------------------------------------------------------

  assign drain = slot_valid[drain_slot] && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_slot  <= '0;
      drain_count <= '0;
    end
    else if (drain) begin
      drain_slot  <= drain_slot + 4'd1;
      drain_count <= (drain_count == 8'(TILE_WORDS - 1)) ? 8'd0 : drain_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end
    else if (drain) begin
      m_axis_tvalid <= 1'b1;
    end
    else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end
    else if (drain) begin
      m_axis_tlast <= drain_count == 8'(TILE_WORDS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      m_axis_tdata <= slot_data[drain_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return and tile count
  // ---------------------------------------------------------------------------

  // Both pulses are registered to keep m_axis_tready off the sequencer and
  // loader paths, so a slot returns to the sequencer one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_freed <= 1'b0;
      tile_done  <= 1'b0;
    end
    else begin
      slot_freed <= drain;
      tile_done  <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
