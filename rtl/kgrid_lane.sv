// =============================================================================
// kgrid_lane.sv
// Gridding lane from sample address to accumulator
// =============================================================================

module kgrid_lane (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 point_valid,
  output logic                 point_ready,
  input  logic                 point_set,
  input  logic [7:0]           point_index,
  input  logic [9:0]           point_x,
  input  logic [9:0]           point_y,
  input  logic [2:0][10:0]     range_start,
  input  logic [2:0][10:0]     range_end,

  output logic                 req_valid,
  output logic [9:0]           req_addr,
  output logic                 req_set,
  input  logic                 req_grant,
  input  logic [63:0]          rd_data,

  input  logic [16:0]          radius_sq,
  input  logic [47:0][17:0]    kernel_coeff,

  output logic                 result_valid,
  output logic [7:0]           result_index,
  output logic [31:0]          result_re,
  output logic [31:0]          result_im,

  output logic [1:0]           set_busy,
  output logic                 lane_active
);

  // ---------------------------------------------------------------------------
  // Next point buffer
  // ---------------------------------------------------------------------------

  // Empty ranges are squeezed out on entry, so the walk never spends a cycle
  // on one.
  logic [2:0]       range_used;
  logic [1:0]       packed_count;
  logic [2:0][10:0] packed_start;
  logic [2:0][10:0] packed_end;

  assign range_used[0] = range_start[0] < range_end[0];
  assign range_used[1] = range_start[1] < range_end[1];
  assign range_used[2] = range_start[2] < range_end[2];

  always_comb begin
    packed_start = '0;
    packed_end   = '0;
    case (range_used)
      3'b001: begin
        packed_start[0] = range_start[0];
        packed_end[0]   = range_end[0];
      end
      3'b010: begin
        packed_start[0] = range_start[1];
        packed_end[0]   = range_end[1];
      end
      3'b100: begin
        packed_start[0] = range_start[2];
        packed_end[0]   = range_end[2];
      end
      3'b011: begin
        packed_start[1:0] = range_start[1:0];
        packed_end[1:0]   = range_end[1:0];
      end
      3'b101: begin
        packed_start[0] = range_start[0];
        packed_end[0]   = range_end[0];
        packed_start[1] = range_start[2];
        packed_end[1]   = range_end[2];
      end
      3'b110: begin
        packed_start[1:0] = range_start[2:1];
        packed_end[1:0]   = range_end[2:1];
      end
      3'b111: begin
        packed_start = range_start;
        packed_end   = range_end;
      end
      default: begin
        packed_start = '0;
        packed_end   = '0;
      end
    endcase
  end

  always_comb begin
    packed_count = 2'(range_used[0]) + 2'(range_used[1]) + 2'(range_used[2]);
  end

  logic             next_valid;
  logic             next_set;
  logic [7:0]       next_index;
  logic [9:0]       next_x;
  logic [9:0]       next_y;
  logic [1:0]       next_count;
  logic [2:0][10:0] next_start;
  logic [2:0][10:0] next_end;

  assign point_ready = !next_valid;

  // ---------------------------------------------------------------------------
  // Range walk (A0)
  // ---------------------------------------------------------------------------

  logic             walk_valid;
  logic             walk_set;
  logic [7:0]       walk_index;
  logic [9:0]       walk_x;
  logic [9:0]       walk_y;
  logic             walk_masked;
  logic             walk_first;
  logic [10:0]      walk_addr;
  logic [10:0]      walk_end;
  logic [1:0]       walk_left;
  logic [1:0][10:0] queue_start;
  logic [1:0][10:0] queue_end;

  logic             issue;
  logic             range_done;
  logic             point_done;
  logic             take_next;

  assign req_valid  = walk_valid && !walk_masked;
  assign req_addr   = walk_addr[9:0];
  assign req_set    = walk_set;

  // A point without candidates goes down the pipeline once with zero weight
  // and needs no grant, so it reaches the writer like any other point.
  assign issue      = walk_valid && (walk_masked || req_grant);
  assign range_done = (walk_addr + 11'd1) == walk_end;
  assign point_done = walk_masked || (range_done && (walk_left == 2'd0));
  assign take_next  = next_valid && (!walk_valid || (issue && point_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end
    else if (take_next) begin
      next_valid <= 1'b0;
    end
    else if (point_valid) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid && !next_valid) begin
      next_set   <= point_set;
      next_index <= point_index;
      next_x     <= point_x;
      next_y     <= point_y;
      next_count <= packed_count;
      next_start <= packed_start;
      next_end   <= packed_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end
    else if (take_next) begin
      walk_valid <= 1'b1;
    end
    else if (issue && point_done) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      walk_set    <= next_set;
      walk_index  <= next_index;
      walk_x      <= next_x;
      walk_y      <= next_y;
      walk_masked <= next_count == 2'd0;
      walk_first  <= 1'b1;
      walk_addr   <= next_start[0];
      walk_end    <= next_end[0];
      walk_left   <= (next_count == 2'd0) ? 2'd0 : next_count - 2'd1;
      queue_start <= next_start[2:1];
      queue_end   <= next_end[2:1];
    end
    else if (issue) begin
      walk_first <= 1'b0;
      if (range_done) begin
        walk_addr      <= queue_start[0];
        walk_end       <= queue_end[0];
        walk_left      <= walk_left - 2'd1;
        queue_start[0] <= queue_start[1];
        queue_end[0]   <= queue_end[1];
      end
      else begin
        walk_addr <= walk_addr + 11'd1;
      end
    end
  end

  always_comb begin
    set_busy = 2'b00;
    if (next_valid) begin
      set_busy[next_set] = 1'b1;
    end
    if (walk_valid) begin
      set_busy[walk_set] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stages (A1, A2)
  // ---------------------------------------------------------------------------

  logic             a1_valid;
  logic             a1_first;
  logic             a1_last;
  logic             a1_masked;
  logic [7:0]       a1_index;
  logic [9:0]       a1_x;
  logic [9:0]       a1_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end
    else begin
      a1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    a1_first  <= walk_first;
    a1_last   <= point_done;
    a1_masked <= walk_masked;
    a1_index  <= walk_index;
    a1_x      <= walk_x;
    a1_y      <= walk_y;
  end

  logic             a2_valid;
  logic             a2_first;
  logic             a2_last;
  logic             a2_masked;
  logic [7:0]       a2_index;
  logic [9:0]       a2_x;
  logic [9:0]       a2_y;
  logic [63:0]      a2_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end
    else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_first  <= a1_first;
    a2_last   <= a1_last;
    a2_masked <= a1_masked;
    a2_index  <= a1_index;
    a2_x      <= a1_x;
    a2_y      <= a1_y;
    a2_sample <= rd_data;
  end

  // ---------------------------------------------------------------------------
  // Offsets from the grid point (P1)
  // ---------------------------------------------------------------------------

  logic [15:0]        sample_kx;
  logic [15:0]        sample_ky;
  logic signed [9:0]  dx;
  logic signed [9:0]  dy;

  assign sample_kx = a2_sample[15:0];
  assign sample_ky = a2_sample[31:16];

  // Every candidate lies in [-3, 4) of its point, so the low ten bits hold the
  // offset exactly and synthesis removes the upper bits.
  assign dx = 10'({2'b00, sample_kx} - {1'b0, a2_x, 7'd0});
  assign dy = 10'({2'b00, sample_ky} - {1'b0, a2_y, 7'd0});

  logic               p1_valid;
  logic               p1_first;
  logic               p1_last;
  logic               p1_masked;
  logic [7:0]         p1_index;
  logic [8:0]         p1_dx_abs;
  logic [8:0]         p1_dy_abs;
  logic signed [15:0] p1_re;
  logic signed [15:0] p1_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end
    else begin
      p1_valid <= a2_valid;
    end
  end

  // Masked requests carry whatever the bank last read, so their re and im are
  // forced to zero here to keep the product known in four-state simulation.
  always_ff @(posedge clk) begin
    p1_first  <= a2_first;
    p1_last   <= a2_last;
    p1_masked <= a2_masked;
    p1_index  <= a2_index;
    p1_dx_abs <= dx[9] ? 9'(-dx) : dx[8:0];
    p1_dy_abs <= dy[9] ? 9'(-dy) : dy[8:0];
    p1_re     <= a2_masked ? 16'sd0 : $signed(a2_sample[47:32]);
    p1_im     <= a2_masked ? 16'sd0 : $signed(a2_sample[63:48]);
  end

  // ---------------------------------------------------------------------------
  // Squares (P2, P3)
  // ---------------------------------------------------------------------------

  logic               p2_valid;
  logic               p2_first;
  logic               p2_last;
  logic               p2_masked;
  logic [7:0]         p2_index;
  logic [13:0]        p2_dx_low;
  logic [12:0]        p2_dx_high;
  logic [13:0]        p2_dy_low;
  logic [12:0]        p2_dy_high;
  logic signed [15:0] p2_re;
  logic signed [15:0] p2_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end
    else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_first   <= p1_first;
    p2_last    <= p1_last;
    p2_masked  <= p1_masked;
    p2_index   <= p1_index;
    p2_dx_low  <= p1_dx_abs * p1_dx_abs[4:0];
    p2_dx_high <= p1_dx_abs * p1_dx_abs[8:5];
    p2_dy_low  <= p1_dy_abs * p1_dy_abs[4:0];
    p2_dy_high <= p1_dy_abs * p1_dy_abs[8:5];
    p2_re      <= p1_re;
    p2_im      <= p1_im;
  end

  logic               p3_valid;
  logic               p3_first;
  logic               p3_last;
  logic               p3_masked;
  logic [7:0]         p3_index;
  logic [17:0]        p3_dx_sq;
  logic [17:0]        p3_dy_sq;
  logic signed [15:0] p3_re;
  logic signed [15:0] p3_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end
    else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_first  <= p2_first;
    p3_last   <= p2_last;
    p3_masked <= p2_masked;
    p3_index  <= p2_index;
    p3_dx_sq  <= 18'(p2_dx_low) + {p2_dx_high, 5'd0};
    p3_dy_sq  <= 18'(p2_dy_low) + {p2_dy_high, 5'd0};
    p3_re     <= p2_re;
    p3_im     <= p2_im;
  end

  // ---------------------------------------------------------------------------
  // Radius test, segment and offset (P4)
  // ---------------------------------------------------------------------------

  logic [18:0]        radius_squared;

  assign radius_squared = 19'(p3_dx_sq) + 19'(p3_dy_sq);

  logic               p4_valid;
  logic               p4_first;
  logic               p4_last;
  logic               p4_keep;
  logic [7:0]         p4_index;
  logic [3:0]         p4_segment;
  logic [11:0]        p4_offset;
  logic signed [15:0] p4_re;
  logic signed [15:0] p4_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end
    else begin
      p4_valid <= p3_valid;
    end
  end

  // The test is strict and at full width, so r squared of 4.0 and above never
  // reaches the table and the segment stays within 0 to 15.
  always_ff @(posedge clk) begin
    p4_first   <= p3_first;
    p4_last    <= p3_last;
    p4_keep    <= !p3_masked && (radius_squared < {2'b00, radius_sq});
    p4_index   <= p3_index;
    p4_segment <= radius_squared[15:12];
    p4_offset  <= radius_squared[11:0];
    p4_re      <= p3_re;
    p4_im      <= p3_im;
  end

  // ---------------------------------------------------------------------------
  // Coefficient select (P5)
  // ---------------------------------------------------------------------------

  logic               p5_valid;
  logic               p5_first;
  logic               p5_last;
  logic               p5_keep;
  logic [7:0]         p5_index;
  logic [11:0]        p5_offset;
  logic signed [17:0] p5_c0;
  logic signed [17:0] p5_c1;
  logic signed [17:0] p5_c2;
  logic signed [15:0] p5_re;
  logic signed [15:0] p5_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end
    else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    p5_first  <= p4_first;
    p5_last   <= p4_last;
    p5_keep   <= p4_keep;
    p5_index  <= p4_index;
    p5_offset <= p4_offset;
    p5_c0     <= kernel_coeff[6'(p4_segment) * 6'd3];
    p5_c1     <= kernel_coeff[6'(p4_segment) * 6'd3 + 6'd1];
    p5_c2     <= kernel_coeff[6'(p4_segment) * 6'd3 + 6'd2];
    p5_re     <= p4_re;
    p5_im     <= p4_im;
  end

  // ---------------------------------------------------------------------------
  // Horner evaluation (P6 to P9)
  // ---------------------------------------------------------------------------

  logic               p6_valid;
  logic               p6_first;
  logic               p6_last;
  logic               p6_keep;
  logic [7:0]         p6_index;
  logic [11:0]        p6_offset;
  logic signed [17:0] p6_c0;
  logic signed [17:0] p6_c1;
  logic signed [23:0] p6_low;
  logic signed [23:0] p6_high;
  logic signed [15:0] p6_re;
  logic signed [15:0] p6_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end
    else begin
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk) begin
    p6_first  <= p5_first;
    p6_last   <= p5_last;
    p6_keep   <= p5_keep;
    p6_index  <= p5_index;
    p6_offset <= p5_offset;
    p6_c0     <= p5_c0;
    p6_c1     <= p5_c1;
    p6_low    <= $signed({1'b0, p5_offset[5:0]}) * p5_c2;
    p6_high   <= $signed({1'b0, p5_offset[11:6]}) * p5_c2;
    p6_re     <= p5_re;
    p6_im     <= p5_im;
  end

  logic signed [29:0] offset_times_c2;

  assign offset_times_c2 = 30'(p6_high) * 30'sd64 + 30'(p6_low);

  logic               p7_valid;
  logic               p7_first;
  logic               p7_last;
  logic               p7_keep;
  logic [7:0]         p7_index;
  logic [11:0]        p7_offset;
  logic signed [17:0] p7_c0;
  logic signed [18:0] p7_inner;
  logic signed [15:0] p7_re;
  logic signed [15:0] p7_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p7_valid <= 1'b0;
    end
    else begin
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    p7_first  <= p6_first;
    p7_last   <= p6_last;
    p7_keep   <= p6_keep;
    p7_index  <= p6_index;
    p7_offset <= p6_offset;
    p7_c0     <= p6_c0;
    p7_inner  <= 19'(p6_c1) + 19'(offset_times_c2 >>> 12);
    p7_re     <= p6_re;
    p7_im     <= p6_im;
  end

  logic               p8_valid;
  logic               p8_first;
  logic               p8_last;
  logic               p8_keep;
  logic [7:0]         p8_index;
  logic signed [17:0] p8_c0;
  logic signed [24:0] p8_low;
  logic signed [24:0] p8_high;
  logic signed [15:0] p8_re;
  logic signed [15:0] p8_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p8_valid <= 1'b0;
    end
    else begin
      p8_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk) begin
    p8_first <= p7_first;
    p8_last  <= p7_last;
    p8_keep  <= p7_keep;
    p8_index <= p7_index;
    p8_c0    <= p7_c0;
    p8_low   <= $signed({1'b0, p7_offset[5:0]}) * p7_inner;
    p8_high  <= $signed({1'b0, p7_offset[11:6]}) * p7_inner;
    p8_re    <= p7_re;
    p8_im    <= p7_im;
  end

  logic signed [30:0] offset_times_inner;
  logic signed [19:0] outer;

  assign offset_times_inner = 31'(p8_high) * 31'sd64 + 31'(p8_low);
  assign outer              = 20'(p8_c0) + 20'(offset_times_inner >>> 12);

  // Clamp to [0, 1.0]
  logic [15:0]        weight;

  always_comb begin
    if (outer < 20'sd0) begin
      weight = 16'd0;
    end
    else if (outer > 20'sd32768) begin
      weight = 16'd32768;
    end
    else begin
      weight = outer[15:0];
    end
  end

  logic               p9_valid;
  logic               p9_first;
  logic               p9_last;
  logic [7:0]         p9_index;
  logic [15:0]        p9_weight;
  logic signed [15:0] p9_re;
  logic signed [15:0] p9_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p9_valid <= 1'b0;
    end
    else begin
      p9_valid <= p8_valid;
    end
  end

  always_ff @(posedge clk) begin
    p9_first  <= p8_first;
    p9_last   <= p8_last;
    p9_index  <= p8_index;
    p9_weight <= p8_keep ? weight : 16'd0;
    p9_re     <= p8_re;
    p9_im     <= p8_im;
  end

  // ---------------------------------------------------------------------------
  // Weight times sample (P10, P11)
  // ---------------------------------------------------------------------------

  logic               p10_valid;
  logic               p10_first;
  logic               p10_last;
  logic [7:0]         p10_index;
  logic signed [24:0] p10_re_low;
  logic signed [24:0] p10_re_high;
  logic signed [24:0] p10_im_low;
  logic signed [24:0] p10_im_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p10_valid <= 1'b0;
    end
    else begin
      p10_valid <= p9_valid;
    end
  end

  always_ff @(posedge clk) begin
    p10_first   <= p9_first;
    p10_last    <= p9_last;
    p10_index   <= p9_index;
    p10_re_low  <= $signed({1'b0, p9_weight[7:0]}) * p9_re;
    p10_re_high <= $signed({1'b0, p9_weight[15:8]}) * p9_re;
    p10_im_low  <= $signed({1'b0, p9_weight[7:0]}) * p9_im;
    p10_im_high <= $signed({1'b0, p9_weight[15:8]}) * p9_im;
  end

  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  assign product_re = 32'(p10_re_high) * 32'sd256 + 32'(p10_re_low);
  assign product_im = 32'(p10_im_high) * 32'sd256 + 32'(p10_im_low);

  // Products are halved before the sum so 1,024 full-scale terms fit 40 bits
  logic               p11_valid;
  logic               p11_first;
  logic               p11_last;
  logic [7:0]         p11_index;
  logic signed [30:0] p11_re;
  logic signed [30:0] p11_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p11_valid <= 1'b0;
    end
    else begin
      p11_valid <= p10_valid;
    end
  end

  always_ff @(posedge clk) begin
    p11_first <= p10_first;
    p11_last  <= p10_last;
    p11_index <= p10_index;
    p11_re    <= 31'(product_re >>> 1);
    p11_im    <= 31'(product_im >>> 1);
  end

  // ---------------------------------------------------------------------------
  // Accumulate (P12, P13)
  // ---------------------------------------------------------------------------

  // The 40-bit sum is split into two 20-bit halves a cycle apart, so the loop
  // is a 20-bit add. The low carry is added to the high half with the same
  // sample one cycle later.
  logic [39:0]        term_re;
  logic [39:0]        term_im;
  logic [19:0]        acc_re_low;
  logic [19:0]        acc_im_low;
  logic [19:0]        acc_re_high;
  logic [19:0]        acc_im_high;
  logic [20:0]        low_sum_re;
  logic [20:0]        low_sum_im;

  assign term_re    = 40'(p11_re);
  assign term_im    = 40'(p11_im);
  assign low_sum_re = {1'b0, p11_first ? 20'd0 : acc_re_low} + {1'b0, term_re[19:0]};
  assign low_sum_im = {1'b0, p11_first ? 20'd0 : acc_im_low} + {1'b0, term_im[19:0]};

  logic               p12_valid;
  logic               p12_first;
  logic               p12_last;
  logic [7:0]         p12_index;
  logic               p12_carry_re;
  logic               p12_carry_im;
  logic [19:0]        p12_high_re;
  logic [19:0]        p12_high_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p12_valid <= 1'b0;
    end
    else begin
      p12_valid <= p11_valid;
    end
  end

  always_ff @(posedge clk) begin
    p12_first    <= p11_first;
    p12_last     <= p11_last;
    p12_index    <= p11_index;
    p12_carry_re <= low_sum_re[20];
    p12_carry_im <= low_sum_im[20];
    p12_high_re  <= term_re[39:20];
    p12_high_im  <= term_im[39:20];
  end

  always_ff @(posedge clk) begin
    if (p11_valid) begin
      acc_re_low <= low_sum_re[19:0];
      acc_im_low <= low_sum_im[19:0];
    end
  end

  logic [19:0]        high_sum_re;
  logic [19:0]        high_sum_im;

  assign high_sum_re = (p12_first ? 20'd0 : acc_re_high) + p12_high_re + 20'(p12_carry_re);
  assign high_sum_im = (p12_first ? 20'd0 : acc_im_high) + p12_high_im + 20'(p12_carry_im);

  always_ff @(posedge clk) begin
    if (p12_valid) begin
      acc_re_high <= high_sum_re;
      acc_im_high <= high_sum_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Result to writer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= p12_valid && p12_last;
    end
  end

  always_ff @(posedge clk) begin
    if (p12_valid && p12_last) begin
      result_index <= p12_index;
      result_re    <= {high_sum_re, acc_re_low[19:8]};
      result_im    <= {high_sum_im, acc_im_low[19:8]};
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate enable
  // ---------------------------------------------------------------------------

  assign lane_active = !rst_n
                    || point_valid
                    || next_valid
                    || walk_valid
                    || a1_valid
                    || a2_valid
                    || p1_valid
                    || p2_valid
                    || p3_valid
                    || p4_valid
                    || p5_valid
                    || p6_valid
                    || p7_valid
                    || p8_valid
                    || p9_valid
                    || p10_valid
                    || p11_valid
                    || p12_valid
                    || result_valid;

endmodule
