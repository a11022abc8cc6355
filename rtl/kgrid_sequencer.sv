// =============================================================================
// kgrid_sequencer.sv
// Tile swap, directory windows and point dispatch
// =============================================================================

module kgrid_sequencer #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         tile_valid,
  input  logic                         tile_set,
  input  logic [8:0]                   tile_origin_x,
  input  logic [8:0]                   tile_origin_y,
  output logic                         tile_accept,
  output logic                         set_release,
  output logic                         set_release_id,

  output logic                         dir_rd_en,
  output logic                         dir_rd_set,
  output logic [5:0]                   dir_rd_addr,
  // Entry bits [27:22] are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]                  dir_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES-1:0]             point_valid,
  input  logic [LANES-1:0]             point_ready,
  output logic                         point_set,
  output logic [7:0]                   point_index,
  output logic [9:0]                   point_x,
  output logic [9:0]                   point_y,
  output logic [2:0][10:0]             range_start,
  output logic [2:0][10:0]             range_end,
  input  logic [LANES-1:0][1:0]        lane_set_busy,

  input  logic                         slot_freed,
  input  logic                         output_valid,
  output logic                         compute_busy
);

  localparam int LAST_POINT = 143;
  localparam int CREDITS    = 16;

  // ---------------------------------------------------------------------------
  // Active tile
  // ---------------------------------------------------------------------------

  logic       gen_active;
  logic       active_set;
  logic [8:0] origin_x;
  logic [8:0] origin_y;

  assign tile_accept = tile_valid && !gen_active;

  always_ff @(posedge clk) begin
    if (tile_accept) begin
      active_set <= tile_set;
      origin_x   <= tile_origin_x;
      origin_y   <= tile_origin_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Directory reads
  // ---------------------------------------------------------------------------

  // A window holds the three ranges of bins w to w+2 in bin rows g to g+2. It
  // is refilled for the next bin row as soon as its last point has left, which
  // keeps the reads well ahead of dispatch with only six windows.
  logic                   read_active;
  logic [2:0]             read_group;
  logic [2:0]             read_window;
  logic [1:0]             read_range;
  logic [5:0]             window_ready;
  logic                   read_issue;

  assign read_issue  = read_active && !window_ready[read_window];
  assign dir_rd_en   = read_issue;
  assign dir_rd_set  = active_set;
  assign dir_rd_addr = {read_group + 3'(read_range), read_window};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end
    else if (tile_accept) begin
      read_active <= 1'b1;
    end
    else if (read_issue && (read_group == 3'd5) && (read_window == 3'd5) && (read_range == 2'd2)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_accept) begin
      read_group  <= '0;
      read_window <= '0;
      read_range  <= '0;
    end
    else if (read_issue) begin
      if (read_range != 2'd2) begin
        read_range <= read_range + 2'd1;
      end
      else if (read_window != 3'd5) begin
        read_range  <= '0;
        read_window <= read_window + 3'd1;
      end
      else begin
        read_range  <= '0;
        read_window <= '0;
        read_group  <= read_group + 3'd1;
      end
    end
  end

  // Directory data returns one cycle after the read
  logic       fill_valid;
  logic [2:0] fill_window;
  logic [1:0] fill_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end
    else begin
      fill_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    fill_window <= read_window;
    fill_range  <= read_range;
  end

  logic [10:0] window_start [6][3];
  logic [10:0] window_end   [6][3];

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      window_start[fill_window][fill_range] <= dir_rd_data[10:0];
      window_end[fill_window][fill_range]   <= dir_rd_data[21:11];
    end
  end

  // ---------------------------------------------------------------------------
  // Point generator
  // ---------------------------------------------------------------------------

  logic [3:0] gen_column;
  logic [3:0] gen_row;
  logic [7:0] gen_index;
  logic [4:0] outstanding;
  logic       release_pending;
  logic       release_set;
  logic       dispatch_valid;
  logic       dispatch_taken;
  logic       gen_window_ready;
  logic       gen_window_done;
  logic       gen_last;
  logic       gen_load;

  assign gen_window_ready = window_ready[gen_column[3:1]];
  assign gen_window_done  = gen_column[0] && gen_row[0];
  assign gen_last         = gen_index == 8'(LAST_POINT);

  // A tile's last point waits while the previous tile's set is unreleased, so
  // only one release is ever pending. The credit makes this wait rare.
  assign gen_load = gen_active
                 && gen_window_ready
                 && (outstanding != 5'(CREDITS))
                 && !(gen_last && release_pending)
                 && (!dispatch_valid || dispatch_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end
    else if (tile_accept) begin
      gen_active <= 1'b1;
    end
    else if (gen_load && gen_last) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_accept) begin
      gen_column <= '0;
      gen_row    <= '0;
      gen_index  <= '0;
    end
    else if (gen_load) begin
      gen_index <= gen_index + 8'd1;
      if (gen_column == 4'd11) begin
        gen_column <= '0;
        gen_row    <= gen_row + 4'd1;
      end
      else begin
        gen_column <= gen_column + 4'd1;
      end
    end
  end

  // A window is freed by the last of its four points
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= '0;
    end
    else begin
      if (gen_load && gen_window_done) begin
        window_ready[gen_column[3:1]] <= 1'b0;
      end
      if (fill_valid && (fill_range == 2'd2)) begin
        window_ready[fill_window] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch to the first free lane
  // ---------------------------------------------------------------------------

  assign dispatch_taken = dispatch_valid && (point_ready != '0);

  always_comb begin
    point_valid = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (point_ready[l]) begin
        point_valid    = '0;
        point_valid[l] = dispatch_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end
    else if (gen_load) begin
      dispatch_valid <= 1'b1;
    end
    else if (dispatch_taken) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_load) begin
      point_set   <= active_set;
      point_index <= gen_index;
      point_x     <= 10'(origin_x) + 10'(gen_column);
      point_y     <= 10'(origin_y) + 10'(gen_row);
      for (int r = 0; r < 3; r++) begin
        range_start[r] <= window_start[gen_column[3:1]][r];
        range_end[r]   <= window_end[gen_column[3:1]][r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Writer credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end
    else if (gen_load && !slot_freed) begin
      outstanding <= outstanding + 5'd1;
    end
    else if (slot_freed && !gen_load) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Set release
  // ---------------------------------------------------------------------------

  // A set is released once the last point of its tile has left the
  // dispatch register and no lane holds a point of that set any longer.
  logic [LANES-1:0] lane_holds;
  logic             lane_holds_release_set;

  for (genvar l = 0; l < LANES; l++) begin : g_holds
    assign lane_holds[l] = lane_set_busy[l][release_set];
  end

  assign lane_holds_release_set = lane_holds != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      set_release     <= 1'b0;
      set_release_id  <= 1'b0;
    end
    else begin
      set_release <= 1'b0;
      if (dispatch_taken && (point_index == 8'(LAST_POINT))) begin
        release_pending <= 1'b1;
      end
      else if (release_pending && !lane_holds_release_set) begin
        release_pending <= 1'b0;
        set_release     <= 1'b1;
        set_release_id  <= release_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_taken && (point_index == 8'(LAST_POINT))) begin
      release_set <= point_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_busy <= 1'b0;
    end
    else begin
      compute_busy <= gen_active || dispatch_valid || (outstanding != '0) || output_valid;
    end
  end

endmodule
