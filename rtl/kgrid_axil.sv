// =============================================================================
// kgrid_axil.sv
// AXI4-Lite slave, register file and kernel table
// =============================================================================

module kgrid_axil (
    input  logic              cfg_clk,
    input  logic              cfg_rst_n,
    input  logic              core_rst_n,

    // Address bits [1:0] and data bits [31:25] are ignored by the map.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic              s_axil_awvalid,
    output logic              s_axil_awready,
    input  logic [7:0]        s_axil_awaddr,
    input  logic              s_axil_wvalid,
    output logic              s_axil_wready,
    input  logic [31:0]       s_axil_wdata,
    input  logic [3:0]        s_axil_wstrb,
    output logic              s_axil_bvalid,
    input  logic              s_axil_bready,
    output logic [1:0]        s_axil_bresp,
    input  logic              s_axil_arvalid,
    output logic              s_axil_arready,
    input  logic [7:0]        s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              s_axil_rvalid,
    input  logic              s_axil_rready,
    output logic [31:0]       s_axil_rdata,
    output logic [1:0]        s_axil_rresp,

    output logic [16:0]       radius_sq,
    output logic [47:0][17:0] kernel_coeff,
    output logic [17:0]       origin_data,
    output logic              origin_toggle,
    output logic              flush_toggle,
    output logic              clear_toggle,

    input  logic [1:0]        queue_level,
    input  logic              push_seen,
    input  logic              loader_busy,
    input  logic              compute_busy,
    input  logic              err_region,
    input  logic              err_order,
    input  logic              err_keep,
    input  logic              err_framing,
    input  logic              hold,
    input  logic [15:0]       tile_count
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [5:0] WORD_CONTROL   = 6'd0;
    localparam logic [5:0] WORD_STATUS    = 6'd1;
    localparam logic [5:0] WORD_ORIGIN    = 6'd2;
    localparam logic [5:0] WORD_RADIUS_SQ = 6'd3;
    localparam logic [5:0] WORD_KERNEL    = 6'd16;

    localparam logic [16:0] RADIUS_SQ_MAX = 17'h10000;

    // -------------------------------------------------------------------------
    // Core-domain levels
    // -------------------------------------------------------------------------

    logic       busy;
    logic       origin_pending;
    logic [2:0] origin_level;
    logic       origin_full;

    assign busy = loader_busy || compute_busy;
    assign origin_pending = origin_toggle != push_seen;
    assign origin_level = {1'b0, queue_level} + {2'b00, origin_pending};
    assign origin_full = origin_level >= 3'd2;

    // -------------------------------------------------------------------------
    // Write channel
    // -------------------------------------------------------------------------

    logic        write_addr_valid;
    logic        write_data_valid;
    logic [5:0]  write_word;
    logic [24:0] write_value;
    logic        write_strobe_full;

    logic        aw_take;
    logic        w_take;
    logic        b_take;
    logic        write_go;
    logic        write_addr_valid_next;
    logic        write_data_valid_next;
    logic        bvalid_next;

    assign aw_take = s_axil_awvalid && s_axil_awready;
    assign w_take = s_axil_wvalid && s_axil_wready;
    assign b_take = s_axil_bvalid && s_axil_bready;
    assign write_go = write_addr_valid && write_data_valid;

    assign write_addr_valid_next = aw_take || (write_addr_valid && !write_go);
    assign write_data_valid_next = w_take || (write_data_valid && !write_go);
    assign bvalid_next = write_go || (s_axil_bvalid && !b_take);

    always_ff @(posedge cfg_clk) begin
        if (aw_take) begin
            write_word <= s_axil_awaddr[7:2];
        end
        if (w_take) begin
            write_value <= s_axil_wdata[24:0];
            write_strobe_full <= s_axil_wstrb == 4'hf;
        end
    end

    // Write decode
    logic        target_control;
    logic        target_origin;
    logic        target_radius;
    logic        target_kernel;
    logic        write_allowed;
    logic        write_commit;
    logic [5:0]  kernel_write_index;

    assign target_control = write_word == WORD_CONTROL;
    assign target_origin = write_word == WORD_ORIGIN;
    assign target_radius = write_word == WORD_RADIUS_SQ;
    assign target_kernel = write_word >= WORD_KERNEL;

    always_comb begin
        write_allowed = 1'b0;
        if (target_control) begin
            write_allowed = 1'b1;
        end
        if (target_origin) begin
            write_allowed = !origin_full && core_rst_n;
        end
        if (target_radius) begin
            write_allowed = !busy && write_value[16:0] <= RADIUS_SQ_MAX;
        end
        if (target_kernel) begin
            write_allowed = !busy;
        end
        write_allowed = write_allowed && write_strobe_full;
    end

    // A write still waiting at a cfg reset is dropped with its response.
    assign write_commit = write_go && write_allowed && cfg_rst_n;
    assign kernel_write_index = write_word - WORD_KERNEL;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            write_addr_valid <= 1'b0;
            write_data_valid <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESP_OKAY;
        end
        else begin
            write_addr_valid <= write_addr_valid_next;
            write_data_valid <= write_data_valid_next;
            s_axil_awready <= !write_addr_valid_next && !bvalid_next;
            s_axil_wready <= !write_data_valid_next && !bvalid_next;
            s_axil_bvalid <= bvalid_next;
            if (write_go) begin
                s_axil_bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    // Kernel table, radius and origin have no reset and keep their values
    // through both resets.
    always_ff @(posedge cfg_clk) begin
        if (write_commit && target_radius) begin
            radius_sq <= write_value[16:0];
        end
        if (write_commit && target_origin) begin
            origin_data <= {write_value[24:16], write_value[8:0]};
        end
    end

    always_ff @(posedge cfg_clk) begin
        for (int k = 0; k < 48; k++) begin
            if (write_commit && target_kernel && kernel_write_index == 6'(k)) begin
                kernel_coeff[k] <= write_value[17:0];
            end
        end
    end

    // The event toggles are reset by core_rst_n, not cfg_rst_n, so that
    // neither reset alone can create or lose an event seen by the core.
    always_ff @(posedge cfg_clk) begin
        if (!core_rst_n) begin
            origin_toggle <= 1'b0;
            flush_toggle <= 1'b0;
            clear_toggle <= 1'b0;
        end
        else if (write_commit) begin
            if (target_origin) begin
                origin_toggle <= !origin_toggle;
            end
            if (target_control && write_value[0]) begin
                flush_toggle <= !flush_toggle;
            end
            if (target_control && write_value[1]) begin
                clear_toggle <= !clear_toggle;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read channel
    // -------------------------------------------------------------------------

    logic        read_addr_valid;
    logic [5:0]  read_word;
    logic        ar_take;
    logic        r_take;
    logic        rvalid_next;

    assign ar_take = s_axil_arvalid && s_axil_arready;
    assign r_take = s_axil_rvalid && s_axil_rready;
    assign rvalid_next = read_addr_valid || (s_axil_rvalid && !r_take);

    always_ff @(posedge cfg_clk) begin
        if (ar_take) begin
            read_word <= s_axil_araddr[7:2];
        end
    end

    // Read mux
    logic [31:0] status_word;
    logic [5:0]  kernel_read_index;
    logic [31:0] read_value;
    logic        read_mapped;

    assign status_word = {
        tile_count,
        7'd0,
        hold,
        err_framing,
        err_keep,
        err_order,
        err_region,
        !core_rst_n,
        origin_level[1:0],
        busy
    };

    assign kernel_read_index = read_word - WORD_KERNEL;

    always_comb begin
        read_value = 32'd0;
        read_mapped = 1'b1;
        if (read_word >= WORD_KERNEL) begin
            read_value = {14'd0, kernel_coeff[kernel_read_index]};
        end
        else if (read_word == WORD_STATUS) begin
            read_value = status_word;
        end
        else if (read_word == WORD_ORIGIN) begin
            read_value = {7'd0, origin_data[17:9], 7'd0, origin_data[8:0]};
        end
        else if (read_word == WORD_RADIUS_SQ) begin
            read_value = {15'd0, radius_sq};
        end
        else if (read_word != WORD_CONTROL) begin
            read_mapped = 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            read_addr_valid <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= RESP_OKAY;
        end
        else begin
            read_addr_valid <= ar_take;
            s_axil_arready <= !ar_take && !rvalid_next;
            s_axil_rvalid <= rvalid_next;
            if (read_addr_valid) begin
                s_axil_rdata <= read_value;
                s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

endmodule
