// =============================================================================
// kgrid_loader.sv
// Tile loader, sample store and bin directory build
// =============================================================================

module kgrid_loader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,
    input  logic [127:0]     s_axis_tdata,
    input  logic [15:0]      s_axis_tkeep,
    input  logic             s_axis_tlast,

    input  logic             tile_done,

    input  logic [17:0]      origin_data,
    input  logic             origin_toggle,
    input  logic             flush_toggle,
    input  logic             clear_toggle,

    output logic [1:0]       queue_level,
    output logic             push_seen,
    output logic             loader_busy,
    output logic             err_region,
    output logic             err_order,
    output logic             err_keep,
    output logic             err_framing,
    output logic             hold,
    output logic [15:0]      tile_count,

    output logic             load_set,
    output logic [3:0]       wr_en,
    output logic [3:0][7:0]  wr_row,
    output logic [3:0][63:0] wr_data,

    output logic             dir_wr_en,
    output logic             dir_wr_set,
    output logic [5:0]       dir_wr_addr,
    output logic [27:0]      dir_wr_data,

    output logic             tile_valid,
    output logic             tile_set,
    output logic [8:0]       tile_origin_x,
    output logic [8:0]       tile_origin_y,
    input  logic             tile_accept,
    input  logic             set_release,
    input  logic             set_release_id
);

    localparam logic [8:0] TILE_BEATS_LAST = 9'd511;
    localparam logic [6:0] SCAN_FIRST_WRITE = 7'd3;
    localparam logic [6:0] SCAN_END = 7'd67;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic gated_clk;
    logic clock_enable;
    logic input_take;
    logic origin_pending;
    logic flush_pending;
    logic clear_pending;
    logic pipeline_empty;
    logic finishing;
    logic store_write_any;

    // The enable covers reset and every event that can move a loader flop.
    assign clock_enable = !rst_n
        || input_take
        || !pipeline_empty
        || finishing
        || store_write_any
        || dir_wr_en
        || origin_pending
        || flush_pending
        || clear_pending
        || tile_accept
        || set_release
        || tile_done;

    kgrid_clock_gate clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Configuration events
    // -------------------------------------------------------------------------

    logic flush_seen;
    logic clear_seen;

    assign origin_pending = origin_toggle != push_seen;
    assign flush_pending = flush_toggle != flush_seen;
    assign clear_pending = clear_toggle != clear_seen;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            push_seen <= 1'b0;
            flush_seen <= 1'b0;
            clear_seen <= 1'b0;
        end
        else begin
            push_seen <= origin_toggle;
            flush_seen <= flush_toggle;
            clear_seen <= clear_toggle;
        end
    end

    // -------------------------------------------------------------------------
    // Input framing
    // -------------------------------------------------------------------------

    logic       in_tile;
    logic [8:0] beat_count;
    logic       discard;
    logic       tile_take;
    logic       input_overrun;
    logic       input_end;
    logic       input_two;
    logic       input_one;
    logic       framing_event;
    logic       in_tile_next;
    logic       hold_next;
    logic       discard_next;

    // After a framing error the rest of the broken tile is taken and dropped
    // here, up to and including its TLAST beat. These beats never enter the
    // skid buffer, so they need no origin and no free half.
    assign input_take = s_axis_tvalid && s_axis_tready;
    assign tile_take = input_take && !discard;
    assign input_overrun = !s_axis_tlast && beat_count == TILE_BEATS_LAST;
    assign input_end = s_axis_tlast || input_overrun;
    assign input_two = s_axis_tkeep == 16'hffff;
    assign input_one = s_axis_tkeep == 16'h00ff && s_axis_tlast;
    assign framing_event = tile_take && input_overrun;

    assign in_tile_next = tile_take ? !input_end : in_tile;
    assign hold_next = framing_event || (hold && !flush_pending);
    assign discard_next = framing_event || (discard && !(input_take && s_axis_tlast));

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            in_tile <= 1'b0;
            beat_count <= 9'd0;
            hold <= 1'b0;
            discard <= 1'b0;
        end
        else begin
            in_tile <= in_tile_next;
            hold <= hold_next;
            discard <= discard_next;
            if (tile_take) begin
                beat_count <= input_end ? 9'd0 : beat_count + 9'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Origin queue
    // -------------------------------------------------------------------------

    logic [17:0] queue_head;
    logic [17:0] queue_tail;
    logic [17:0] load_origin;
    logic        queue_pop;
    logic [1:0]  level_kept;
    logic [1:0]  level_next;

    // A FLUSH that meets a first beat lets the beat take the head entry and
    // then empties the queue.
    assign queue_pop = tile_take && !in_tile;
    assign level_kept = flush_pending ? 2'd0 : queue_level - {1'b0, queue_pop};
    assign level_next = level_kept + {1'b0, origin_pending};

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            queue_level <= 2'd0;
        end
        else begin
            queue_level <= level_next;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (queue_pop) begin
            load_origin <= queue_head;
            queue_head <= queue_tail;
        end
        if (origin_pending && level_kept == 2'd0) begin
            queue_head <= origin_data;
        end
        if (origin_pending && level_kept != 2'd0) begin
            queue_tail <= origin_data;
        end
    end

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------

    logic         main_valid;
    logic [127:0] main_data;
    logic         main_two;
    logic         main_one;
    logic         main_last;
    logic         spare_valid;
    logic [127:0] spare_data;
    logic         spare_two;
    logic         spare_one;
    logic         spare_last;

    logic         check_ready;
    logic         main_load;
    logic         spare_load;
    logic         spare_valid_next;

    assign main_load = !main_valid || check_ready;
    assign spare_load = tile_take && (spare_valid || !main_load);
    assign spare_valid_next = main_load ? spare_valid && tile_take : spare_valid || tile_take;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end
        else begin
            if (main_load) begin
                main_valid <= spare_valid || tile_take;
            end
            spare_valid <= spare_valid_next;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (main_load && spare_valid) begin
            main_data <= spare_data;
            main_two <= spare_two;
            main_one <= spare_one;
            main_last <= spare_last;
        end
        else if (main_load) begin
            main_data <= s_axis_tdata;
            main_two <= input_two;
            main_one <= input_one;
            main_last <= input_end;
        end
        if (spare_load) begin
            spare_data <= s_axis_tdata;
            spare_two <= input_two;
            spare_one <= input_one;
            spare_last <= input_end;
        end
    end

    // -------------------------------------------------------------------------
    // Ready and buffer halves
    // -------------------------------------------------------------------------

    logic [1:0] set_busy;
    logic [1:0] set_busy_next;
    logic       load_set_next;
    logic       finishing_next;
    logic       finish_now;
    logic       index_finish;
    logic       first_ready;
    logic       ready_next;

    assign finish_now = finishing && !tile_valid;
    assign finishing_next = index_finish || (finishing && !finish_now);
    assign load_set_next = finish_now ? !load_set : load_set;

    always_comb begin
        set_busy_next = set_busy;
        if (set_release) begin
            set_busy_next[set_release_id] = 1'b0;
        end
        if (finish_now) begin
            set_busy_next[load_set] = 1'b1;
        end
    end

    // A first beat waits for an empty pipeline, a queued origin and a free
    // half. Every term is taken after this edge, because the gated clock may
    // not tick again to raise the ready later.
    assign first_ready = pipeline_empty
        && !tile_take
        && !finishing_next
        && level_next != 2'd0
        && !set_busy_next[load_set_next];

    assign ready_next = !hold_next && (discard_next || (in_tile_next ? !spare_valid_next : first_ready));

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            set_busy <= 2'b00;
            load_set <= 1'b0;
            finishing <= 1'b0;
            tile_valid <= 1'b0;
            tile_set <= 1'b0;
        end
        else begin
            s_axis_tready <= ready_next;
            set_busy <= set_busy_next;
            load_set <= load_set_next;
            finishing <= finishing_next;
            if (finish_now) begin
                tile_valid <= 1'b1;
                tile_set <= load_set;
            end
            else if (tile_accept) begin
                tile_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (finish_now) begin
            tile_origin_x <= load_origin[8:0];
            tile_origin_y <= load_origin[17:9];
        end
    end

    // -------------------------------------------------------------------------
    // Region check
    // -------------------------------------------------------------------------

    logic             check_valid;
    logic [127:0]     check_data;
    logic             check_last;
    logic [1:0]       check_ok;
    logic [1:0][5:0]  check_bin;
    logic             store_ready;

    logic [1:0]       sample_present;
    logic [1:0]       sample_inside;
    logic [1:0][5:0]  sample_bin;
    logic             beat_bad;
    logic             region_event;

    assign check_ready = !check_valid || store_ready;
    assign beat_bad = !main_two && !main_one;
    assign sample_present = {main_two, main_two || main_one};

    // Cell offset from the origin, plus the two guard cells
    always_comb begin
        for (int sample = 0; sample < 2; sample++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [10:0] cell_x;
            logic [10:0] cell_y;
            /* verilator lint_on UNUSEDSIGNAL */
            cell_x = {2'b00, main_data[64 * sample + 7 +: 9]} + 11'd2 - {2'b00, load_origin[8:0]};
            cell_y = {2'b00, main_data[64 * sample + 23 +: 9]} + 11'd2 - {2'b00, load_origin[17:9]};
            sample_inside[sample] = cell_x[10:4] == 7'd0 && cell_y[10:4] == 7'd0;
            sample_bin[sample] = {cell_y[3:1], cell_x[3:1]};
        end
    end

    assign region_event = main_valid && check_ready && |(sample_present & ~sample_inside);

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end
        else if (check_ready) begin
            check_valid <= main_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (main_valid && check_ready) begin
            check_data <= main_data;
            check_last <= main_last;
            check_ok <= sample_present & sample_inside;
            check_bin <= sample_bin;
        end
    end

    // -------------------------------------------------------------------------
    // Order check and sample store
    // -------------------------------------------------------------------------

    logic             store_valid;
    logic             store_any;
    logic [5:0]       store_last_bin;
    logic [10:0]      store_count;
    logic             index_ready;
    logic             store_take;

    logic [5:0]       floor_first;
    logic [5:0]       floor_second;
    logic [1:0]       keep;
    logic             order_event;

    logic [1:0]       store_keep;
    logic [1:0][5:0]  store_bin;
    logic [10:0]      store_base;
    logic [9:0]       store_second_index;
    logic             store_last;
    logic [6:0]       store_target;
    logic [1:0]       store_write;
    logic [63:0]      store_first_sample;
    logic [63:0]      store_second_sample;

    assign store_ready = !store_valid || index_ready;
    assign store_take = check_valid && store_ready;

    assign floor_first = store_any ? store_last_bin : 6'd0;
    assign keep[0] = check_ok[0] && check_bin[0] >= floor_first;
    assign floor_second = keep[0] ? check_bin[0] : floor_first;
    assign keep[1] = check_ok[1] && check_bin[1] >= floor_second;
    assign order_event = store_take && |(check_ok & ~keep);

    // Scan target of the beat, taken here so that the directory stage decides
    // its stall from registers. Zero means that the beat passes no bin.
    logic [6:0] beat_target;

    always_comb begin
        if (check_last) begin
            beat_target = SCAN_END;
        end
        else if (keep[1]) begin
            beat_target = {1'b0, check_bin[1]} + 7'd1;
        end
        else if (keep[0]) begin
            beat_target = {1'b0, check_bin[0]} + 7'd1;
        end
        else begin
            beat_target = 7'd0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            store_any <= 1'b0;
            store_count <= 11'd0;
            store_write <= 2'b00;
        end
        else begin
            if (store_ready) begin
                store_valid <= check_valid;
            end
            store_write <= store_take ? keep : 2'b00;
            if (store_take) begin
                store_any <= !check_last && (store_any || |keep);
                store_count <= check_last ? 11'd0 : store_count + 11'(keep[0]) + 11'(keep[1]);
            end
        end
    end

    // The write port registers load every cycle and matter only while
    // store_write is set, in the cycle after a take.
    always_ff @(posedge gated_clk) begin
        store_second_index <= store_count[9:0] + 10'(keep[0]);
        store_first_sample <= check_data[63:0];
        store_second_sample <= check_data[127:64];
    end

    always_ff @(posedge gated_clk) begin
        if (store_take) begin
            store_keep <= keep;
            store_bin <= check_bin;
            store_base <= store_count;
            store_last <= check_last;
            store_target <= beat_target;
        end
        if (store_take && keep[1]) begin
            store_last_bin <= check_bin[1];
        end
        else if (store_take && keep[0]) begin
            store_last_bin <= check_bin[0];
        end
    end

    assign store_write_any = |store_write;

    // Bank routing
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic take_first;
        logic take_second;

        assign take_first = store_write[0] && store_base[1:0] == 2'(bank);
        assign take_second = store_write[1] && store_second_index[1:0] == 2'(bank);

        assign wr_en[bank] = take_first || take_second;
        assign wr_row[bank] = take_first ? store_base[9:2] : store_second_index[9:2];
        assign wr_data[bank] = take_first ? store_first_sample : store_second_sample;
    end

    // -------------------------------------------------------------------------
    // Directory build
    // -------------------------------------------------------------------------

    logic             index_valid;
    logic [1:0]       index_keep;
    logic [1:0][5:0]  index_bin;
    logic [10:0]      index_base;
    logic             index_last;
    logic [6:0]       scan;
    logic [3:0][10:0] start_slot;

    logic [6:0]       index_target;
    logic [6:0]       write_point;
    logic [6:0]       write_limit;
    logic [6:0]       write_point_next;
    logic             write_now;
    logic [6:0]       scan_next;
    logic             index_done;

    // Samples of this tile in bins below a scan position. Every earlier
    // sample lies below the scan, so only this beat's two are compared.
    function automatic logic [10:0] count_below(input logic [6:0] position);
        logic first_below;
        logic second_below;
        first_below = index_keep[0] && {1'b0, index_bin[0]} < position;
        second_below = index_keep[1] && {1'b0, index_bin[1]} < position;
        count_below = index_base + 11'(first_below) + 11'(second_below);
    endfunction

    // Scan positions below 3 close no entry and are passed in one cycle, so a
    // beat stalls only for entries beyond its first. write_point (max(scan, 3))
    // and write_limit (one above) are registers because this decision feeds
    // every load enable upstream.
    assign write_now = index_valid && index_target > write_point;
    assign index_done = index_valid && index_target <= write_limit;

    always_comb begin
        if (write_now) begin
            scan_next = write_point + 7'd1;
        end
        else if (index_target > scan) begin
            scan_next = index_target;
        end
        else begin
            scan_next = scan;
        end
    end

    assign write_point_next = index_finish || scan_next < SCAN_FIRST_WRITE ? SCAN_FIRST_WRITE : scan_next;
    assign index_finish = index_done && index_last;
    assign index_ready = !index_valid || index_done;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
            scan <= 7'd0;
            write_point <= SCAN_FIRST_WRITE;
            write_limit <= SCAN_FIRST_WRITE + 7'd1;
            dir_wr_en <= 1'b0;
        end
        else begin
            if (index_ready) begin
                index_valid <= store_valid;
            end
            if (index_valid) begin
                scan <= index_finish ? 7'd0 : scan_next;
                write_point <= write_point_next;
                write_limit <= write_point_next + 7'd1;
            end
            dir_wr_en <= write_now;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (store_valid && index_ready) begin
            index_keep <= store_keep;
            index_bin <= store_bin;
            index_base <= store_base;
            index_last <= store_last;
            index_target <= store_target;
        end
    end

    // Start of every newly passed scan position, kept modulo 4
    always_ff @(posedge gated_clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            logic [1:0] offset;
            logic [6:0] position;
            offset = 2'(slot) - scan[1:0];
            position = scan + {5'd0, offset};
            if (index_valid && position < scan_next) begin
                start_slot[slot] <= count_below(position);
            end
        end
    end

    logic [1:0] entry_slot;

    assign entry_slot = write_point[1:0] + 2'd1;

    // Entry b holds start(b) and start(min(b + 3, 64)), written as the scan
    // passes b + 3. The start of bin 0 is always zero.
    always_ff @(posedge gated_clk) begin
        dir_wr_addr <= 6'(write_point - SCAN_FIRST_WRITE);
        dir_wr_data[10:0] <= write_point == SCAN_FIRST_WRITE ? 11'd0 : start_slot[entry_slot];
        dir_wr_data[21:11] <= count_below(write_point);
        dir_wr_data[27:22] <= 6'd0;
    end

    assign dir_wr_set = load_set;

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    logic keep_event;

    assign keep_event = main_valid && check_ready && beat_bad;

    // An error that meets CLEAR_ERRORS stays set.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            err_region <= 1'b0;
            err_order <= 1'b0;
            err_keep <= 1'b0;
            err_framing <= 1'b0;
            tile_count <= 16'd0;
        end
        else begin
            err_region <= region_event || (err_region && !clear_pending);
            err_order <= order_event || (err_order && !clear_pending);
            err_keep <= keep_event || (err_keep && !clear_pending);
            err_framing <= framing_event || (err_framing && !clear_pending);
            if (tile_done) begin
                tile_count <= tile_count + 16'd1;
            end
        end
    end

    assign pipeline_empty = !main_valid && !spare_valid && !check_valid && !store_valid && !index_valid;
    assign loader_busy = in_tile || !pipeline_empty || finishing || tile_valid;

endmodule
