// =============================================================================
// kgrid.sv
// Gridding engine top, unit wiring only
// =============================================================================

module kgrid #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,

    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,

    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [7:0]   s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [7:0]   s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    input  logic         scan_en,
    // Scan chains are stitched by the flow.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    logic [16:0]       radius_sq;
    logic [47:0][17:0] kernel_coeff;
    logic [17:0]       origin_data;
    logic              origin_toggle;
    logic              flush_toggle;
    logic              clear_toggle;

    logic [1:0]        queue_level;
    logic              push_seen;
    logic              loader_busy;
    logic              compute_busy;
    logic              err_region;
    logic              err_order;
    logic              err_keep;
    logic              err_framing;
    logic              hold;
    logic [15:0]       tile_count;

    kgrid_axil axil (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .core_rst_n     (core_rst_n),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .radius_sq      (radius_sq),
        .kernel_coeff   (kernel_coeff),
        .origin_data    (origin_data),
        .origin_toggle  (origin_toggle),
        .flush_toggle   (flush_toggle),
        .clear_toggle   (clear_toggle),
        .queue_level    (queue_level),
        .push_seen      (push_seen),
        .loader_busy    (loader_busy),
        .compute_busy   (compute_busy),
        .err_region     (err_region),
        .err_order      (err_order),
        .err_keep       (err_keep),
        .err_framing    (err_framing),
        .hold           (hold),
        .tile_count     (tile_count)
    );

    // -------------------------------------------------------------------------
    // Loader and buffers
    // -------------------------------------------------------------------------

    logic             load_set;
    logic [3:0]       sample_wr_en;
    logic [3:0][7:0]  sample_wr_row;
    logic [3:0][63:0] sample_wr_data;
    logic [3:0]       sample_rd_en;
    logic [3:0][7:0]  sample_rd_row;
    logic [3:0]       sample_rd_set;
    logic [3:0][63:0] sample_rd_data;

    logic             dir_wr_en;
    logic             dir_wr_set;
    logic [5:0]       dir_wr_addr;
    logic [27:0]      dir_wr_data;
    logic             dir_rd_en;
    logic             dir_rd_set;
    logic [5:0]       dir_rd_addr;
    logic [27:0]      dir_rd_data;

    logic             tile_valid;
    logic             tile_set;
    logic [8:0]       tile_origin_x;
    logic [8:0]       tile_origin_y;
    logic             tile_accept;
    logic             set_release;
    logic             set_release_id;
    logic             tile_done;

    kgrid_loader loader (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tlast   (s_axis_tlast),
        .tile_done      (tile_done),
        .origin_data    (origin_data),
        .origin_toggle  (origin_toggle),
        .flush_toggle   (flush_toggle),
        .clear_toggle   (clear_toggle),
        .queue_level    (queue_level),
        .push_seen      (push_seen),
        .loader_busy    (loader_busy),
        .err_region     (err_region),
        .err_order      (err_order),
        .err_keep       (err_keep),
        .err_framing    (err_framing),
        .hold           (hold),
        .tile_count     (tile_count),
        .load_set       (load_set),
        .wr_en          (sample_wr_en),
        .wr_row         (sample_wr_row),
        .wr_data        (sample_wr_data),
        .dir_wr_en      (dir_wr_en),
        .dir_wr_set     (dir_wr_set),
        .dir_wr_addr    (dir_wr_addr),
        .dir_wr_data    (dir_wr_data),
        .tile_valid     (tile_valid),
        .tile_set       (tile_set),
        .tile_origin_x  (tile_origin_x),
        .tile_origin_y  (tile_origin_y),
        .tile_accept    (tile_accept),
        .set_release    (set_release),
        .set_release_id (set_release_id)
    );

    kgrid_sample_buffer sample_buffer (
        .clk      (core_clk),
        .load_set (load_set),
        .wr_en    (sample_wr_en),
        .wr_row   (sample_wr_row),
        .wr_data  (sample_wr_data),
        .rd_en    (sample_rd_en),
        .rd_row   (sample_rd_row),
        .rd_set   (sample_rd_set),
        .rd_data  (sample_rd_data)
    );

    kgrid_bin_directory bin_directory (
        .clk     (core_clk),
        .wr_en   (dir_wr_en),
        .wr_set  (dir_wr_set),
        .wr_addr (dir_wr_addr),
        .wr_data (dir_wr_data),
        .rd_en   (dir_rd_en),
        .rd_set  (dir_rd_set),
        .rd_addr (dir_rd_addr),
        .rd_data (dir_rd_data)
    );

    // -------------------------------------------------------------------------
    // Sequencer and crossbar
    // -------------------------------------------------------------------------

    logic [LANES-1:0]            point_valid;
    logic [LANES-1:0]            point_ready;
    logic                        point_set;
    logic [7:0]                  point_index;
    logic [9:0]                  point_x;
    logic [9:0]                  point_y;
    logic [2:0][10:0]            range_start;
    logic [2:0][10:0]            range_end;
    logic [LANES-1:0][1:0]       lane_set_busy;
    logic                        slot_freed;

    logic [LANES-1:0]            req_valid;
    logic [LANES-1:0][9:0]       req_addr;
    logic [LANES-1:0]            req_set;
    logic [LANES-1:0]            req_grant;
    logic [LANES-1:0][63:0]      lane_data;

    kgrid_sequencer #(
        .LANES (LANES)
    ) sequencer (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .tile_valid     (tile_valid),
        .tile_set       (tile_set),
        .tile_origin_x  (tile_origin_x),
        .tile_origin_y  (tile_origin_y),
        .tile_accept    (tile_accept),
        .set_release    (set_release),
        .set_release_id (set_release_id),
        .dir_rd_en      (dir_rd_en),
        .dir_rd_set     (dir_rd_set),
        .dir_rd_addr    (dir_rd_addr),
        .dir_rd_data    (dir_rd_data),
        .point_valid    (point_valid),
        .point_ready    (point_ready),
        .point_set      (point_set),
        .point_index    (point_index),
        .point_x        (point_x),
        .point_y        (point_y),
        .range_start    (range_start),
        .range_end      (range_end),
        .lane_set_busy  (lane_set_busy),
        .slot_freed     (slot_freed),
        .output_valid   (m_axis_tvalid),
        .compute_busy   (compute_busy)
    );

    kgrid_crossbar #(
        .LANES (LANES)
    ) crossbar (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .req_valid (req_valid),
        .req_addr  (req_addr),
        .req_set   (req_set),
        .req_grant (req_grant),
        .rd_en     (sample_rd_en),
        .rd_row    (sample_rd_row),
        .rd_set    (sample_rd_set),
        .rd_data   (sample_rd_data),
        .lane_data (lane_data)
    );

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0][7:0]  result_index;
    logic [LANES-1:0][31:0] result_re;
    logic [LANES-1:0][31:0] result_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic lane_clk;
        logic lane_active;

        kgrid_clock_gate clock_gate (
            .clk         (core_clk),
            .enable      (lane_active),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        kgrid_lane lane_unit (
            .clk          (lane_clk),
            .rst_n        (core_rst_n),
            .point_valid  (point_valid[lane]),
            .point_ready  (point_ready[lane]),
            .point_set    (point_set),
            .point_index  (point_index),
            .point_x      (point_x),
            .point_y      (point_y),
            .range_start  (range_start),
            .range_end    (range_end),
            .req_valid    (req_valid[lane]),
            .req_addr     (req_addr[lane]),
            .req_set      (req_set[lane]),
            .req_grant    (req_grant[lane]),
            .rd_data      (lane_data[lane]),
            .radius_sq    (radius_sq),
            .kernel_coeff (kernel_coeff),
            .result_valid (result_valid[lane]),
            .result_index (result_index[lane]),
            .result_re    (result_re[lane]),
            .result_im    (result_im[lane]),
            .set_busy     (lane_set_busy[lane]),
            .lane_active  (lane_active)
        );
    end

    // -------------------------------------------------------------------------
    // Result writer
    // -------------------------------------------------------------------------

    kgrid_writer #(
        .LANES (LANES)
    ) writer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .result_valid  (result_valid),
        .result_index  (result_index),
        .result_re     (result_re),
        .result_im     (result_im),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .slot_freed    (slot_freed),
        .tile_done     (tile_done)
    );

endmodule
