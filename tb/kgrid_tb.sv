// =============================================================================
// kgrid_tb.sv
// Self-checking top-level testbench of kgrid
// =============================================================================

`timescale 1ns / 1ps

module kgrid_tb;

  // ---------------------------------------------------------------------------
  // Sizes and addresses
  // ---------------------------------------------------------------------------

  localparam int SETUP_DEPTH     = 2048;
  localparam int BEAT_DEPTH      = 8192;
  localparam int GRID_DEPTH      = 4096;
  localparam int TILE_DEPTH      = 64;
  localparam int SETUP_WORDS     = 16;
  localparam int SET_WORDS       = 64;
  localparam int TILE_WORDS      = 16;
  localparam int WORDS_PER_TILE  = 144;
  localparam int MAX_ERRORS      = 20;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [7:0] ADDR_CONTROL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_ORIGIN    = 8'h08;
  localparam logic [7:0] ADDR_RADIUS_SQ = 8'h0C;
  localparam logic [7:0] ADDR_KERNEL    = 8'h40;

  localparam int APART_LEADS [4] = '{1, 4, -1, -4};

  localparam logic [31:0] STALE_ORIGIN = 32'h0155_0155;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] QUEUE_LEVEL = 32'h0000_0006;
  localparam logic [31:0] CORE_RESET  = 32'h0000_0008;
  localparam logic [31:0] ERR_REGION  = 32'h0000_0010;
  localparam logic [31:0] ERR_ORDER   = 32'h0000_0020;
  localparam logic [31:0] ERR_KEEP    = 32'h0000_0040;
  localparam logic [31:0] ERR_FRAMING = 32'h0000_0080;
  localparam logic [31:0] ERRORS      = 32'h0000_00F0;
  localparam logic [31:0] HOLD        = 32'h0000_0100;
  localparam logic [31:0] TILE_COUNT  = 32'hFFFF_0000;
  localparam logic [31:0] STATUS_USED = 32'hFFFF_01FF;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;

  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kgrid dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [31:0]  setup [SETUP_DEPTH];
  logic [147:0] beats [BEAT_DEPTH];
  logic [63:0]  grid  [GRID_DEPTH];

  string test_name;
  real   period_ns;
  int    lanes;
  int    tile_total;
  int    beat_total;
  int    set_total;

  int    tile_first       [TILE_DEPTH];
  int    tile_end         [TILE_DEPTH];
  int    tile_grid        [TILE_DEPTH];
  real   tile_start_time  [TILE_DEPTH];
  real   tile_done_time   [TILE_DEPTH];
  int    beat_tile        [BEAT_DEPTH];

  function automatic int tile_field(int tile, int index);
    return int'(setup[SETUP_WORDS + SET_WORDS * set_total + TILE_WORDS * tile + index]);
  endfunction

  function automatic logic [31:0] origin_of(int tile);
    return setup[SETUP_WORDS + SET_WORDS * set_total + TILE_WORDS * tile + 2];
  endfunction

  function automatic logic [31:0] set_word(int set, int index);
    return setup[SETUP_WORDS + SET_WORDS * set + index];
  endfunction

  function automatic logic [31:0] tile_errors(int tile);
    return setup[SETUP_WORDS + SET_WORDS * set_total + TILE_WORDS * tile + 7];
  endfunction

  function automatic logic [31:0] param(int index);
    return setup[5 + index];
  endfunction

  task automatic load_case();
    string stem;
    stem = {"tests/cases/", test_name};
    $readmemh({stem, "_setup.hex"}, setup);
    $readmemh({stem, "_beats.hex"}, beats);
    $readmemh({stem, "_grid.hex"}, grid);
    tile_total = int'(setup[0]);
    beat_total = int'(setup[1]);
    set_total  = int'(setup[2]);
    if (tile_total < 1 || tile_total > TILE_DEPTH || beat_total < 1 || beat_total > BEAT_DEPTH
        || set_total < 1 || $isunknown(setup[0]) || $isunknown(setup[1])) begin
      $display("BENCH FAIL case files of %s are missing or unreadable", test_name);
      $error("kgrid_tb: no case data for %s", test_name);
      $finish;
    end
    for (int beat = 0; beat < BEAT_DEPTH; beat++)
      beat_tile[beat] = -1;
    for (int tile = 0; tile < tile_total; tile++) begin
      tile_first[tile]      = tile_field(tile, 0);
      tile_end[tile]        = tile_field(tile, 0) + tile_field(tile, 1);
      tile_grid[tile]       = tile_field(tile, 4);
      tile_start_time[tile] = -1.0;
      tile_done_time[tile]  = -1.0;
      beat_tile[tile_first[tile]] = tile;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int error_count;
  int cycle;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in run %s", error_count, test_name);
      $error("kgrid_tb: %0d checks failed", error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Split the period into whole picoseconds so that the sum stays exact.
  real high_ns;
  real low_ns;

  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    wait (period_ns > 0.0);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      {core_clk, cfg_clk} = {1'b1, ~cfg_clk};
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------------------

  int source_next;
  int source_stop;
  int source_gap_pct;
  int source_phase_beat;
  int source_phase;
  bit source_taken;

  always @(negedge core_clk) begin
    bit present;
    bit taken;
    taken = source_taken;
    if (source_taken) begin
      source_next++;
      source_taken = 1'b0;
    end
    present = 1'b0;
    if (source_next < source_stop) begin
      if (s_axis_tvalid && !taken)
        present = 1'b1;
      else if (source_next == source_phase_beat)
        present = s_axis_tready && ((cfg_clk == 1'b0) == (source_phase == 0));
      else
        present = $urandom_range(99) >= source_gap_pct;
    end
    s_axis_tvalid = present;
    s_axis_tdata  = present ? beats[source_next][127:0] : '0;
    s_axis_tkeep  = present ? beats[source_next][143:128] : '0;
    s_axis_tlast  = present ? beats[source_next][144] : 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Grid sink
  // ---------------------------------------------------------------------------

  int sink_ready_pct;
  bit sink_block;

  always @(negedge core_clk)
    m_axis_tready = !sink_block && ($urandom_range(99) < sink_ready_pct);

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  bit           checks_on;
  bit           core_reset_seen;
  bit           expect_tready_low;
  bit           watch_ready_rise;
  real          ready_rise_time;
  int           tiles_started;
  int           expect_tile;
  int           expect_point;
  int           beats_accepted;
  int           words_received;
  int           phase_seen;
  bit           s_pending;
  logic [144:0] s_pending_beat;
  bit           m_pending;
  logic [63:0]  m_pending_data;
  logic         m_pending_last;

  always @(posedge core_clk) begin
    cycle++;
    if (checks_on) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("s_axis_tready or m_axis_tvalid is unknown");
      if (!core_reset_seen && (s_axis_tready || m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid high in core reset");
      if (expect_tready_low && s_axis_tready)
        fail("s_axis_tready high during HOLD");
      if (watch_ready_rise && s_axis_tready) begin
        ready_rise_time  = $realtime;
        watch_ready_rise = 1'b0;
      end

      // The source itself must keep an offered beat until it is taken.
      if (s_pending && core_rst_n && core_reset_seen
          && (!s_axis_tvalid || {s_axis_tlast, s_axis_tkeep, s_axis_tdata} !== s_pending_beat))
        fail("sample beat withdrawn or changed before s_axis_tready");
      s_pending      = s_axis_tvalid && !s_axis_tready;
      s_pending_beat = {s_axis_tlast, s_axis_tkeep, s_axis_tdata};

      if (s_axis_tvalid && s_axis_tready) begin
        source_taken = 1'b1;
        beats_accepted++;
        if (beat_tile[source_next] >= 0) begin
          tiles_started = beat_tile[source_next] + 1;
          tile_start_time[beat_tile[source_next]] = $realtime;
        end
        if (source_next == source_phase_beat)
          phase_seen = cfg_clk ? 0 : 1;
      end

      if (m_pending && core_reset_seen) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before m_axis_tready");
        else if (m_axis_tdata !== m_pending_data || m_axis_tlast !== m_pending_last)
          fail("m_axis_tdata or m_axis_tlast changed while waiting for m_axis_tready");
      end
      m_pending      = m_axis_tvalid && !m_axis_tready;
      m_pending_data = m_axis_tdata;
      m_pending_last = m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready)
        check_word();
    end
    core_reset_seen = core_rst_n;
  end

  function automatic void check_word();
    int offset;
    words_received++;
    if (expect_tile >= tiles_started) begin
      fail($sformatf("word %016h for tile %0d, which was never sent", m_axis_tdata, expect_tile));
      return;
    end
    offset = tile_grid[expect_tile] + expect_point;
    if (m_axis_tdata !== grid[offset])
      fail($sformatf("tile %0d point %0d (i %0d, j %0d): expected %016h, got %016h", expect_tile,
                     expect_point, expect_point % 12, expect_point / 12, grid[offset], m_axis_tdata));
    if (m_axis_tlast !== (expect_point == WORDS_PER_TILE - 1))
      fail($sformatf("tile %0d point %0d: m_axis_tlast is %b", expect_tile, expect_point, m_axis_tlast));
    expect_point++;
    if (expect_point == WORDS_PER_TILE) begin
      tile_done_time[expect_tile] = $realtime;
      expect_tile++;
      expect_point = 0;
    end
  endfunction

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d core cycles, %0d words of tile %0d received",
                     cycle, expect_point, expect_tile));
      finish_run();
    end
    if (error_count >= MAX_ERRORS)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------------------

  bit          cfg_reset_seen;
  bit          b_pending;
  bit          r_pending;
  logic [1:0]  b_pending_resp;
  logic [33:0] r_pending_word;

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail("an AXI4-Lite ready or valid output is unknown");
      if (!cfg_reset_seen) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
          fail("AXI4-Lite ready or valid output high in cfg reset");
      end else begin
        if (b_pending && (!s_axil_bvalid || s_axil_bresp !== b_pending_resp))
          fail("write response changed or fell before s_axil_bready");
        if (r_pending && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_pending_word))
          fail("read response changed or fell before s_axil_rready");
        if (s_axil_bvalid && (s_axil_awready || s_axil_wready))
          fail("awready or wready high while a write response is pending");
        if (s_axil_rvalid && s_axil_arready)
          fail("arready high while a read response is pending");
      end
    end
    b_pending      = cfg_reset_seen && s_axil_bvalid && !s_axil_bready;
    b_pending_resp = s_axil_bresp;
    r_pending      = cfg_reset_seen && s_axil_rvalid && !s_axil_rready;
    r_pending_word = {s_axil_rresp, s_axil_rdata};
    cfg_reset_seen = cfg_rst_n;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  bit  write_lock;
  bit  read_lock;
  real write_time;
  real read_time;

  // Every call starts at a core falling edge, which never coincides with a cfg rising edge.
  task automatic write_request(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    @(negedge core_clk);
    while (write_lock)
      @(negedge core_clk);
    write_lock     = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    address_done   = 1'b0;
    data_done      = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        write_time = $realtime;
      @(negedge core_clk);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end
  endtask

  task automatic write_response(output logic [1:0] response);
    s_axil_bready = 1'b1;
    do
      @(posedge cfg_clk);
    while (!s_axil_bvalid);
    response = s_axil_bresp;
    @(negedge core_clk);
    s_axil_bready = 1'b0;
    write_lock    = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    write_request(address, data, strobe);
    write_response(response);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge core_clk);
    while (read_lock)
      @(negedge core_clk);
    read_lock      = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    do
      @(posedge cfg_clk);
    while (!s_axil_arready);
    read_time = $realtime;
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    do
      @(posedge cfg_clk);
    while (!s_axil_rvalid);
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
    read_lock     = 1'b0;
  endtask

  // One channel of a write on its own, with a bounded wait for the ready
  task automatic write_channel(input bit address_channel, input string what);
    bit    done;
    string channel;
    channel = "W";
    if (address_channel)
      channel = "AW";
    done = 1'b0;
    @(negedge core_clk);
    if (address_channel)
      s_axil_awvalid = 1'b1;
    else
      s_axil_wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16 && !done; wait_cycles++) begin
      @(posedge cfg_clk);
      done = address_channel ? s_axil_awready : s_axil_wready;
    end
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (!done)
      fail($sformatf("%s: %s never accepted", what, channel));
  endtask

  // Address and data phases of a write apart. A positive lead sends AW that many cfg cycles ahead of W,
  // a negative one sends W first.
  task automatic write_apart(input logic [7:0] address, input logic [31:0] data, input int lead,
                             input logic [1:0] expected, input string what);
    bit answered;
    @(negedge core_clk);
    while (write_lock)
      @(negedge core_clk);
    write_lock    = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = 4'hF;
    write_channel(lead > 0, what);
    repeat ((lead > 0) ? lead : -lead)
      @(posedge cfg_clk);
    write_channel(lead <= 0, what);

    s_axil_bready = 1'b1;
    answered      = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 16 && !answered; wait_cycles++) begin
      @(posedge cfg_clk);
      answered = s_axil_bvalid;
    end
    if (!answered)
      fail($sformatf("%s: no write response", what));
    else if (s_axil_bresp !== expected)
      fail($sformatf("%s: write %08h to %02h got response %b, expected %b", what, data, address, s_axil_bresp,
                     expected));
    @(negedge core_clk);
    s_axil_bready = 1'b0;
    write_lock    = 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("%s: write %08h to %02h got response %b, expected %b", what, data, address, response,
                     expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (data !== expected || response !== expected_response)
      fail($sformatf("%s: read of %02h gave %08h (%b), expected %08h (%b)", what, address, data, response,
                     expected, expected_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axil_read(ADDR_STATUS, status, response);
    if (response !== OKAY)
      fail($sformatf("STATUS read got response %b", response));
    if ((status & ~STATUS_USED) != 0)
      fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS is %08h, expected %08h under mask %08h", what, status, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic load_kernel_set(int set, bit read_back);
    write_expect(ADDR_RADIUS_SQ, set_word(set, 0), 4'hF, OKAY, "RADIUS_SQ load");
    for (int k = 0; k < 48; k++)
      write_expect(ADDR_KERNEL + 8'(4 * k), set_word(set, 1 + k), 4'hF, OKAY, $sformatf("KERNEL[%0d] load", k));
    if (read_back)
      check_kernel_set(set, "kernel set read-back");
  endtask

  task automatic check_kernel_set(int set, string what);
    read_expect(ADDR_RADIUS_SQ, set_word(set, 0), OKAY, what);
    for (int k = 0; k < 48; k++)
      read_expect(ADDR_KERNEL + 8'(4 * k), set_word(set, 1 + k), OKAY, $sformatf("%s KERNEL[%0d]", what, k));
  endtask

  task automatic push_origin(int tile);
    write_expect(ADDR_ORIGIN, origin_of(tile), 4'hF, OKAY, $sformatf("ORIGIN of tile %0d", tile));
  endtask

  task automatic feed_origins(int first, int last);
    logic [1:0] response;
    for (int tile = first; tile < last; tile++) begin
      axil_write(ADDR_ORIGIN, origin_of(tile), 4'hF, response);
      while (response !== OKAY) begin
        if (response !== SLVERR)
          fail($sformatf("ORIGIN write got response %b", response));
        repeat (8)
          @(posedge cfg_clk);
        axil_write(ADDR_ORIGIN, origin_of(tile), 4'hF, response);
      end
    end
  endtask

  task automatic wait_tiles(int count);
    while (expect_tile < count)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    repeat (8)
      @(posedge core_clk);
    read_status(status);
    for (int poll = 0; poll < 200 && (status & BUSY) != 0; poll++)
      read_status(status);
    if ((status & BUSY) != 0)
      fail("BUSY stays high after the last word");
  endtask

  task automatic release_tile(int tile);
    @(posedge core_clk);
    source_stop = tile_end[tile];
  endtask

  task automatic wait_beat(int beat);
    while (source_next < beat)
      @(posedge core_clk);
  endtask

  task automatic final_status(int tiles, logic [31:0] errors);
    wait_idle();
    status_expect(STATUS_USED, {16'(tiles), 16'h0000} | errors, "final");
    repeat (50)
      @(posedge core_clk);
    if (words_received != WORDS_PER_TILE * expect_tile || expect_point != 0)
      fail($sformatf("%0d words received for %0d tiles", words_received, expect_tile));
  endtask

  task automatic print_throughput(string name, int first, int last);
    real    cycles;
    longint work;
    work = 0;
    for (int tile = first; tile < last; tile++)
      work += longint'(tile_field(tile, 8));
    cycles = $floor((tile_done_time[last - 1] - tile_start_time[first]) / period_ns + 0.5) + 1.0;
    $display("FIGURE %s %0.2f", name, 100.0 * real'(work) / (real'(lanes) * cycles));
    if (name == "throughput_pct")
      $display("FIGURE cycles %0d", int'(cycles));
  endtask

  function automatic int core_cycles(real from, real to);
    return int'($floor((to - from) / period_ns + 0.5));
  endfunction

  // ---------------------------------------------------------------------------
  // Stream runs
  // ---------------------------------------------------------------------------

  task automatic run_stream(int gap_pct, int ready_pct, int first_feed, int last_tile);
    source_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    fork
      feed_origins(first_feed, last_tile);
    join_none
    @(posedge core_clk);
    source_stop = tile_end[last_tile - 1];
    wait_tiles(last_tile);
  endtask

  // Tile t loads into the half of tile t - 2, which is released once every
  // read of that tile has been granted. A point reaches the writer 15 cycles
  // after its last grant, so with its origin queued and its beat offered, tile
  // t must start before the last word of tile t - 2 has left.
  function automatic void check_half_reuse(int first, int last);
    int earliest;
    earliest = WATCHDOG_CYCLES;
    for (int tile = first + 2; tile < last; tile++) begin
      int lead;
      lead = core_cycles(tile_start_time[tile], tile_done_time[tile - 2]);
      if (lead < earliest)
        earliest = lead;
      if (lead <= 0)
        fail($sformatf("tile %0d started %0d core cycles after the last word of tile %0d, whose half it reuses",
                       tile, -lead, tile - 2));
    end
    $display("half reuse: smallest lead of a first beat over the last word of tile t - 2 is %0d core cycles",
             earliest);
  endfunction

  task automatic run_workload();
    load_kernel_set(0, 1'b0);
    run_stream(0, 100, 0, tile_total);
    print_throughput("throughput_pct", 0, tile_total);
    check_half_reuse(0, tile_total);
    final_status(tile_total, 0);
  endtask

  task automatic run_random();
    load_kernel_set(0, 1'b1);
    run_stream(25, 70, 0, tile_total);
    final_status(tile_total, 0);
  endtask

  task automatic run_sparse();
    int first_sparse;
    first_sparse = int'(param(0));
    load_kernel_set(0, 1'b0);
    run_stream(0, 100, 0, first_sparse);
    wait_idle();
    run_stream(0, 100, first_sparse, tile_total);
    print_throughput("sparse_throughput_pct", first_sparse, tile_total);
    final_status(tile_total, 0);
  endtask

  task automatic run_back_to_back();
    load_kernel_set(0, 1'b0);
    run_stream(0, 100, 0, tile_total);
    final_status(tile_total, 0);
  endtask

  task automatic sink_until(int words);
    sink_block = 1'b0;
    wait (expect_point >= words);
    sink_block = 1'b1;
  endtask

  task automatic run_backpressure();
    int paced_tile;
    paced_tile = tile_total - 1;
    load_kernel_set(0, 1'b0);
    sink_block = 1'b1;
    fork
      begin
        while (!m_axis_tvalid)
          @(posedge core_clk);
        repeat (3000)
          @(posedge core_clk);
        if (beats_accepted >= tile_first[paced_tile])
          fail("the input never stalled behind a blocked output");
        sink_block = 1'b0;
        sink_ready_pct = 30;
        repeat (2000)
          @(posedge core_clk);
        sink_block = 1'b1;
        repeat (1500)
          @(posedge core_clk);
        sink_block = 1'b0;
        sink_ready_pct = 100;
      end
      run_stream(0, 0, 0, paced_tile);
    join

    // Metered last tile
    // Point p is dispatched once word p - 16 has left its writer slot, and a
    // blocked sink holds one word in the output register. With words 0 to
    // w - 1 taken, points up to w + 16 are therefore dispatched. The steps
    // below send one point alone through each lane, as the last point that
    // lane gets, so a lane clock gate that closes on a lone stage holds the
    // tile back for good.
    sink_block = 1'b1;
    push_origin(paced_tile);
    release_tile(paced_tile);

    // Points up to 131, including the long points 120 and 121
    sink_until(115);
    repeat (300)
      @(posedge core_clk);

    // Long points 132 and 133 walk in lanes 0 and 1 while 134 and 135 wait
    // behind them, so 136 goes alone to lane 2.
    sink_until(120);
    repeat (300)
      @(posedge core_clk);

    // Points 137 to 141 to lanes 0 and 1 in turn, then 142 and 143 alone
    sink_until(125);
    repeat (300)
      @(posedge core_clk);
    sink_block = 1'b0;
    wait_tiles(tile_total);
    final_status(tile_total, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Error and register run
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [31:0] errors;
    logic [31:0] queue;

    // Registers
    load_kernel_set(0, 1'b1);
    read_expect(ADDR_CONTROL, 0, OKAY, "CONTROL reads 0");
    write_expect(ADDR_STATUS, 32'h1, 4'hF, SLVERR, "STATUS is read-only");
    write_expect(8'h10, 32'h1, 4'hF, SLVERR, "unmapped write");
    write_expect(8'h3C, 32'h1, 4'hF, SLVERR, "unmapped write");
    read_expect(8'h20, 0, SLVERR, "unmapped read");
    read_expect(8'h3C, 0, SLVERR, "unmapped read");
    write_expect(ADDR_RADIUS_SQ, 32'h0001_0001, 4'hF, SLVERR, "RADIUS_SQ above 4.0");
    write_expect(ADDR_RADIUS_SQ, 32'h0000_8000, 4'h7, SLVERR, "RADIUS_SQ partial strobe");
    read_expect(ADDR_RADIUS_SQ, set_word(0, 0), OKAY, "RADIUS_SQ after refused writes");
    write_expect(ADDR_RADIUS_SQ, 32'hFFFE_1234, 4'hF, OKAY, "RADIUS_SQ upper bits ignored");
    read_expect(ADDR_RADIUS_SQ, 32'h0000_1234, OKAY, "RADIUS_SQ upper bits read 0");
    write_expect(ADDR_RADIUS_SQ + 8'h3, 32'h0000_ABCD, 4'hF, OKAY, "address bits 1:0 ignored");
    read_expect(ADDR_RADIUS_SQ + 8'h2, 32'h0000_ABCD, OKAY, "address bits 1:0 ignored");
    write_expect(ADDR_KERNEL + 8'd20, 32'hFFFF_FFFF, 4'hF, OKAY, "KERNEL upper bits ignored");
    read_expect(ADDR_KERNEL + 8'd20, 32'h0003_FFFF, OKAY, "KERNEL reads 18 bits");
    write_expect(ADDR_KERNEL + 8'd24, 32'h0000_0123, 4'h0, SLVERR, "KERNEL without strobes");
    read_expect(ADDR_KERNEL + 8'd24, set_word(0, 7), OKAY, "KERNEL after a refused write");
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFC, 4'hF, OKAY, "CONTROL without action bits");

    // Write and read on one register together
    fork
      axil_write(ADDR_RADIUS_SQ, 32'h0000_8000, 4'hF, response);
      axil_read(ADDR_RADIUS_SQ, data, read_response);
    join
    if (response !== OKAY || read_response !== OKAY)
      fail("RADIUS_SQ write beside a read was refused");
    if (write_time == read_time && data !== 32'h0000_ABCD)
      fail($sformatf("read in the write's cycle returned %08h, expected the old value", data));
    if (read_time < write_time && data !== 32'h0000_ABCD)
      fail($sformatf("read before the write returned %08h", data));
    if (read_time > write_time && data !== 32'h0000_8000)
      fail($sformatf("read after the write returned %08h", data));
    $display("write and read together: handshakes %0d core cycles apart, read %08h",
             core_cycles(write_time, read_time), data);
    write_expect(ADDR_KERNEL + 8'd20, set_word(0, 6), 4'hF, OKAY, "KERNEL restore");

    // Address and data apart
    foreach (APART_LEADS[n]) begin
      logic [31:0] value;
      value = 32'h0000_1000 + 32'(n);
      write_apart(ADDR_RADIUS_SQ, value, APART_LEADS[n], OKAY,
                  $sformatf("RADIUS_SQ with lead %0d", APART_LEADS[n]));
      read_expect(ADDR_RADIUS_SQ, value, OKAY, $sformatf("RADIUS_SQ after lead %0d", APART_LEADS[n]));
    end
    write_apart(8'h10, 32'h1, 2, SLVERR, "unmapped write with AW first");
    write_apart(ADDR_KERNEL + 8'd8, 32'h0002_0000, -2, OKAY, "KERNEL with W first");
    read_expect(ADDR_KERNEL + 8'd8, 32'h0002_0000, OKAY, "KERNEL after W first");
    write_expect(ADDR_KERNEL + 8'd8, set_word(0, 3), 4'hF, OKAY, "KERNEL restore");
    write_expect(ADDR_RADIUS_SQ, set_word(0, 0), 4'hF, OKAY, "RADIUS_SQ restore");

    // Origin queue
    push_origin(0);
    push_origin(1);
    write_expect(ADDR_ORIGIN, 32'h0155_0155, 4'hF, SLVERR, "ORIGIN with the queue full");
    read_expect(ADDR_ORIGIN, origin_of(1), OKAY, "ORIGIN reads the last accepted write");
    status_expect(QUEUE_LEVEL | BUSY | ERRORS, 32'h4, "queue full");

    // Tiles with input errors
    sink_ready_pct = 100;
    for (int tile = 0; tile < tile_total; tile++) begin
      if (tile >= 2)
        push_origin(tile);
      if (tile == 4)
        sink_block = 1'b1;
      release_tile(tile);
      if (tile == 4) begin
        while (!m_axis_tvalid)
          @(posedge core_clk);
        status_expect(BUSY, BUSY, "BUSY with output words pending");
        sink_block = 1'b0;
      end
      wait_tiles(tile + 1);
      wait_idle();
      errors = (tile == 5) ? tile_errors(4) | tile_errors(5) : tile_errors(tile);
      queue  = (tile == 0) ? 32'h2 : 32'h0;
      status_expect(STATUS_USED, {16'(tile + 1), 16'h0000} | errors | queue,
                    $sformatf("errors of tile %0d", tile));
      if (tile != 4) begin
        write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS");
        status_expect(ERRORS | HOLD, 0, "errors cleared");
      end
    end
    final_status(tile_total, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Framing run
  // ---------------------------------------------------------------------------

  task automatic run_framing();
    logic [31:0] status;
    int          held;
    int          discard_end;
    int          discard_half;
    real         discard_done_time;
    int          first_x;
    held         = int'(param(0));
    discard_end  = int'(param(1));
    discard_half = (held + discard_end) / 2;
    first_x      = int'(param(3));
    load_kernel_set(0, 1'b0);
    sink_ready_pct = 100;

    // Origins of tiles A, B and C queued ahead
    push_origin(0);
    write_expect(ADDR_ORIGIN, param(2), 4'hF, OKAY, "ORIGIN of tile B");
    @(posedge core_clk);
    source_stop = tile_first[first_x];
    read_status(status);
    while ((status & QUEUE_LEVEL) == 32'h4)
      read_status(status);
    write_expect(ADDR_ORIGIN, origin_of(1), 4'hF, OKAY, "ORIGIN of tile C ahead of the framing error");

    // HOLD with the next beat offered
    read_status(status);
    while ((status & HOLD) == 0)
      read_status(status);
    expect_tready_low = 1'b1;
    if (source_next != held || !s_axis_tvalid)
      fail($sformatf("beat %0d offered in HOLD, expected beat %0d held valid", source_next, held));
    status_expect(HOLD | ERR_FRAMING | QUEUE_LEVEL, HOLD | ERR_FRAMING | 32'h4, "HOLD after 512 beats");
    wait_tiles(1);
    repeat (50)
      @(posedge core_clk);
    status_expect(STATUS_USED, {16'd1, 16'h0000} | HOLD | tile_errors(0) | 32'h4, "HOLD waits for FLUSH");
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS in HOLD");
    status_expect(ERRORS | HOLD, HOLD, "HOLD kept through CLEAR_ERRORS");
    if (source_next != held || !s_axis_tvalid)
      fail($sformatf("beat %0d taken or withdrawn in HOLD", held));
    expect_tready_low = 1'b0;

    // Discard of the rest of tile B with the queue empty
    write_expect(ADDR_CONTROL, 32'h1, 4'hF, OKAY, "FLUSH");
    status_expect(HOLD | QUEUE_LEVEL | ERRORS, 0, "after FLUSH");
    for (int wait_cycles = 0; wait_cycles < 200 && source_next < discard_half; wait_cycles++)
      @(posedge core_clk);
    if (source_next < discard_half)
      fail($sformatf("discard stopped at beat %0d with the origin queue empty", source_next));

    // An origin pushed during the discard belongs to tile C.
    fork
      begin
        wait (source_next >= discard_end);
        discard_done_time = $realtime;
      end
      push_origin(1);
    join
    if (write_time >= discard_done_time)
      fail("ORIGIN of tile C was accepted after the discard had ended");
    $display("discard of beats %0d to %0d ended %0d core cycles after the ORIGIN of tile C", held, discard_end - 1,
             core_cycles(write_time, discard_done_time));
    wait (tiles_started >= 2);
    if (words_received > WORDS_PER_TILE)
      fail($sformatf("%0d words out before tile C started, 144 expected at most", words_received));
    push_origin(2);
    wait_tiles(first_x);
    final_status(first_x, 0);

    discard_with_halves_busy(first_x);
    core_reset_in_discard(int'(param(4)), int'(param(5)));
  endtask

  // Tile X waits on the blocked sink in one half and tile Y, closed at 512
  // beats, in the other, so the rest of tile W is discarded with no half free.
  task automatic discard_with_halves_busy(int first);
    logic [31:0] status;
    int          tile_z;
    int          discard_end;
    tile_z      = first + 2;
    discard_end = tile_first[tile_z];
    sink_block  = 1'b1;
    push_origin(first);
    push_origin(first + 1);
    @(posedge core_clk);
    source_stop = tile_end[tile_z];
    read_status(status);
    while ((status & HOLD) == 0)
      read_status(status);
    if (tiles_started != first + 2 || expect_tile != first)
      fail($sformatf("HOLD with %0d tiles started and tile %0d out, expected tiles X and Y both loaded",
                     tiles_started, expect_tile));

    // Discard with both halves busy
    write_expect(ADDR_CONTROL, 32'h1, 4'hF, OKAY, "FLUSH with both halves busy");
    for (int wait_cycles = 0; wait_cycles < 400 && source_next < discard_end; wait_cycles++)
      @(posedge core_clk);
    if (source_next != discard_end)
      fail($sformatf("discard stopped at beat %0d of %0d with both buffer halves busy", source_next,
                     discard_end));

    // Tile Z must now wait for a half. A beat taken here means that a half was
    // free, and the discard above did not meet two busy halves.
    push_origin(tile_z);
    repeat (100)
      @(posedge core_clk);
    if (source_next != discard_end || expect_tile != first)
      fail($sformatf("source at beat %0d, tile %0d out, with the sink blocked: expected beat %0d held",
                     source_next, expect_tile, discard_end));
    status_expect(HOLD | QUEUE_LEVEL | BUSY | TILE_COUNT, {16'(first), 16'h0000} | BUSY | 32'h2,
                  "tile Z waits for a free half");

    sink_block = 1'b0;
    wait_tiles(tile_z + 1);
    final_status(tile_z + 1, tile_errors(first) | tile_errors(first + 1) | tile_errors(tile_z));
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS after tile Z");
  endtask

  // Tile E is closed at 512 beats, and core_rst_n falls inside the discard of
  // tile V that follows FLUSH. The rest of tile V is then tile F.
  task automatic core_reset_in_discard(int first, int reset_beat);
    logic [31:0] status;
    int          tile_f;
    tile_f = first + 1;
    push_origin(first);
    @(posedge core_clk);
    source_stop = reset_beat;
    read_status(status);
    while ((status & HOLD) == 0)
      read_status(status);
    wait_tiles(first + 1);
    wait_idle();
    status_expect(STATUS_USED, {16'(first + 1), 16'h0000} | HOLD | tile_errors(first), "HOLD after tile E");
    write_expect(ADDR_CONTROL, 32'h1, 4'hF, OKAY, "FLUSH after tile E");
    for (int wait_cycles = 0; wait_cycles < 400 && source_next < reset_beat; wait_cycles++)
      @(posedge core_clk);
    if (source_next != reset_beat)
      fail($sformatf("discard stopped at beat %0d before the core reset at beat %0d", source_next, reset_beat));

    // The source goes on offering tile V through the reset. It is let go only
    // after the first reset edge, so that no beat meets the falling reset.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    source_stop = beat_total;
    $display("core reset %0d beats into the discard", reset_beat - tile_end[first]);
    repeat (2)
      @(posedge core_clk);
    status_expect(STATUS_USED | CORE_RESET, CORE_RESET, "core reset in the discard");
    write_expect(ADDR_ORIGIN, origin_of(tile_f), 4'hF, SLVERR, "ORIGIN in core reset");
    repeat (20)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // With the discard ended and no origin queued, the offered beat must wait.
    repeat (40)
      @(posedge core_clk);
    if (source_next != reset_beat)
      fail($sformatf("beat %0d taken after the core reset with no origin queued, so the discard went on",
                     reset_beat));
    status_expect(STATUS_USED, 0, "after the core reset in the discard");

    feed_origins(tile_f, tile_total);
    wait_tiles(tile_total);
    final_status(tile_total - tile_f, tile_errors(tile_f) | tile_errors(tile_f + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Kernel and radius writes while busy
  // ---------------------------------------------------------------------------

  task automatic run_kernel_busy();
    int          other;
    logic [1:0]  response;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] old_value;
    int          distance;
    int          accepted;
    other = int'(param(0));
    load_kernel_set(0, 1'b1);
    sink_ready_pct = 100;

    // Refused while busy
    sink_block = 1'b1;
    push_origin(0);
    release_tile(0);
    while (!m_axis_tvalid)
      @(posedge core_clk);
    status_expect(BUSY, BUSY, "BUSY before the refused writes");
    write_expect(ADDR_RADIUS_SQ, set_word(other, 0), 4'hF, SLVERR, "RADIUS_SQ while busy");
    for (int k = 0; k < 48; k++)
      write_expect(ADDR_KERNEL + 8'(4 * k), set_word(other, 1 + k), 4'hF, SLVERR,
                   $sformatf("KERNEL[%0d] while busy", k));
    check_kernel_set(0, "after writes while busy");
    sink_block = 1'b0;
    wait_tiles(1);
    wait_idle();

    // Writes racing the first beat
    accepted = 0;
    for (int tile = 1; tile < tile_total; tile++) begin
      int alternate;
      alternate = tile_field(tile, 5);
      if (alternate == int'(param(1))) begin
        address   = ADDR_KERNEL;
        value     = set_word(alternate, 1);
        old_value = set_word(0, 1);
      end else begin
        address   = ADDR_RADIUS_SQ;
        value     = set_word(alternate, 0);
        old_value = set_word(0, 0);
      end
      push_origin(tile);
      @(posedge cfg_clk);
      fork
        begin
          repeat (tile - 1)
            @(posedge core_clk);
          source_stop = tile_end[tile];
        end
        begin
          @(posedge cfg_clk);
          axil_write(address, value, 4'hF, response);
        end
      join
      distance = core_cycles(tile_start_time[tile], write_time);
      if (response === OKAY) begin
        tile_grid[tile] = tile_field(tile, 6);
        accepted++;
      end
      $display("tile %0d: write to %02h %0d core cycles after the first beat, response %b", tile, address,
               distance, response);
      if (distance < -1 && response !== OKAY)
        fail($sformatf("write %0d cycles before the first beat of tile %0d was refused", -distance, tile));
      if (distance > 2 && response !== SLVERR)
        fail($sformatf("write %0d cycles into tile %0d was accepted", distance, tile));
      read_expect(address, (response === OKAY) ? value : old_value, OKAY, "register after the racing write");
      wait_tiles(tile + 1);
      wait_idle();
      write_expect(address, old_value, 4'hF, OKAY, "restore after the racing write");
    end
    $display("racing writes accepted: %0d of %0d", accepted, tile_total - 1);
    final_status(tile_total, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] status;
    real         release_time;
    int          resume_tile;
    int          edge_tile;
    resume_tile = int'(param(1));
    edge_tile   = int'(param(2));
    load_kernel_set(0, 1'b0);
    sink_ready_pct = 100;

    // Toggles left odd by one FLUSH, one CLEAR_ERRORS and five ORIGIN writes,
    // so that a toggle that survives the reset on one side only shows up as an
    // event.
    write_expect(ADDR_CONTROL, 32'h3, 4'hF, OKAY, "FLUSH and CLEAR_ERRORS before the first origin");
    fork
      feed_origins(0, resume_tile);
    join_none
    @(posedge core_clk);
    source_stop = tile_end[resume_tile - 1];
    wait_tiles(1);
    status_expect(ERR_REGION | CORE_RESET | BUSY, ERR_REGION | BUSY, "before core reset");
    wait_beat(int'(param(0)));
    push_origin(0);
    push_origin(1);
    status_expect(QUEUE_LEVEL | CORE_RESET, 32'h4, "stale origins queued before core reset");
    if (expect_tile >= resume_tile - 1)
      fail("the traffic ended before the core reset");

    // Reset in mid-traffic
    @(posedge core_clk);
    source_stop = source_next;
    sink_block  = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("core reset at beat %0d, %0d words of tile %0d out", source_next, expect_point, expect_tile);
    repeat (2)
      @(posedge core_clk);
    expect_tile  = resume_tile;
    expect_point = 0;
    status_expect(STATUS_USED | CORE_RESET, CORE_RESET, "in core reset");
    write_expect(ADDR_ORIGIN, origin_of(resume_tile), 4'hF, SLVERR, "ORIGIN in core reset");
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS in core reset");
    repeat (40)
      @(posedge core_clk);

    // First cycle after the reset
    words_received = WORDS_PER_TILE * resume_tile;
    @(posedge cfg_clk);
    source_next = tile_first[resume_tile];
    @(negedge core_clk);
    fork
      axil_write(ADDR_ORIGIN, origin_of(resume_tile), 4'hF, response);
      axil_read(ADDR_STATUS, status, read_response);
      begin
        @(posedge core_clk);
        source_stop = tile_end[resume_tile];
        @(negedge core_clk);
        core_rst_n       = 1'b1;
        watch_ready_rise = 1'b1;
        sink_block       = 1'b0;
        release_time     = $realtime + period_ns / 2.0;
      end
    join
    if (response !== OKAY)
      fail($sformatf("ORIGIN write in the first cycle after core reset got %b", response));
    $display("ORIGIN accepted %0d core cycles after core_rst_n was sampled high",
             core_cycles(release_time, write_time));

    // The read shares the write's accepting edge, so it shows the queue before the push.
    if (read_response !== OKAY || read_time != write_time || (status & STATUS_USED) !== 0)
      fail($sformatf("STATUS beside the first ORIGIN write after core reset is %08h (%b), %0d core cycles apart",
                     status, read_response, core_cycles(write_time, read_time)));

    // A flop that sees the push can rise two core edges after the write is accepted at the earliest.
    for (int wait_cycles = 0; wait_cycles < 50 && watch_ready_rise; wait_cycles++)
      @(posedge core_clk);
    if (watch_ready_rise)
      fail("s_axis_tready stays low after the ORIGIN push that follows core reset");
    else if (core_cycles(write_time, ready_rise_time) < 2)
      fail($sformatf("s_axis_tready rose %0d core cycles after the ORIGIN write, before its push",
                     core_cycles(write_time, ready_rise_time)));
    watch_ready_rise = 1'b0;
    $display("s_axis_tready rose %0d core cycles after the ORIGIN write", core_cycles(write_time, ready_rise_time));

    check_kernel_set(0, "after core reset");
    run_stream(0, 100, resume_tile + 1, edge_tile);

    // The last tile's order error comes after the reset. No CLEAR_ERRORS from
    // before or during the reset may clear it, and the next one must.
    final_status(edge_tile - resume_tile, tile_errors(edge_tile - 1));
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS after core reset");
    status_expect(STATUS_USED, {16'(edge_tile - resume_tile), 16'h0000}, "CLEAR_ERRORS after core reset");

    // ORIGIN writes accepted in an idle core reset, decided on either side of its end
    origin_at_reset_end(STALE_ORIGIN, 1'b1, origin_of(edge_tile - 1));
    origin_at_reset_end(origin_of(edge_tile), 1'b0, origin_of(edge_tile - 1));
    release_tile(edge_tile);
    wait_tiles(edge_tile + 1);
    final_status(1, tile_errors(edge_tile));
  endtask

  // The write is accepted at a cfg edge with core_rst_n low and decided at the
  // next cfg edge. core_rst_n is first sampled high either at that edge, which
  // makes the write OKAY and pushes the origin, or one core cycle after it,
  // which leaves SLVERR.
  task automatic origin_at_reset_end(input logic [31:0] origin, input bit decided_in_reset,
                                     input logic [31:0] origin_before);
    logic [1:0] response;
    logic [1:0] expected;
    real        release_time;
    int         release_cycles;
    string      what;
    expected       = decided_in_reset ? SLVERR : OKAY;
    release_cycles = decided_in_reset ? 3 : 2;
    what           = decided_in_reset ? "ORIGIN decided at the last cfg edge of core reset"
                                      : "ORIGIN accepted in core reset and decided after it";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8)
      @(posedge core_clk);

    write_request(ADDR_ORIGIN, origin, 4'hF);
    repeat (release_cycles - 1)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    release_time = $realtime + period_ns / 2.0;
    if (core_cycles(write_time, release_time) != release_cycles)
      fail($sformatf("%s: core_rst_n first sampled high %0d core cycles after the accepting edge, wanted %0d",
                     what, core_cycles(write_time, release_time), release_cycles));
    write_response(response);
    if (response !== expected)
      fail($sformatf("%s: response %b, expected %b", what, response, expected));

    status_expect(STATUS_USED, decided_in_reset ? 32'h0 : 32'h2, what);
    read_expect(ADDR_ORIGIN, decided_in_reset ? origin_before : origin, OKAY, what);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration reset alone
  // ---------------------------------------------------------------------------

  task automatic run_cfg_reset();
    logic [31:0] status;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] level_before;
    logic [31:0] errors_before;
    real         release_time;
    int          beats_before;
    int          started_before;
    load_kernel_set(0, 1'b0);
    sink_ready_pct = 100;

    // One FLUSH, one CLEAR_ERRORS and five ORIGIN writes leave the three
    // toggles at 1. Two origins are queued at the reset, because a false FLUSH
    // and a false push together would leave a queue of one unchanged.
    write_expect(ADDR_ORIGIN, STALE_ORIGIN, 4'hF, OKAY, "stale ORIGIN");
    write_expect(ADDR_CONTROL, 32'h1, 4'hF, OKAY, "FLUSH of the stale origin");
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS ahead of the traffic");
    status_expect(QUEUE_LEVEL, 0, "queue after FLUSH");
    fork
      feed_origins(0, 3);
    join_none
    @(posedge core_clk);
    source_stop = tile_end[3];
    wait_beat(int'(param(0)));
    while (write_lock)
      @(posedge core_clk);

    // Reset with a write response pending
    write_request(ADDR_ORIGIN, origin_of(3), 4'hF);
    read_status(status);
    level_before   = status & QUEUE_LEVEL;
    errors_before  = status & ERRORS;
    started_before = tiles_started;
    if (level_before !== 32'h4)
      fail($sformatf("QUEUE_LEVEL before cfg reset is %0d, expected 2", level_before >> 1));
    if (errors_before !== tile_errors(1))
      fail($sformatf("error bits before cfg reset are %08h, expected %08h", errors_before, tile_errors(1)));
    if (!s_axil_bvalid)
      fail("no write response for the ORIGIN write before cfg reset");
    @(negedge core_clk);
    cfg_rst_n    = 1'b0;
    beats_before = beats_accepted;
    repeat (100)
      @(posedge cfg_clk);
    if (beats_accepted == beats_before)
      fail("the sample stream stopped during cfg reset");
    $display("cfg reset: %0d beats accepted while it was low", beats_accepted - beats_before);
    write_lock = 1'b0;

    // First cycle after the reset
    @(posedge cfg_clk);
    @(negedge core_clk);
    fork
      begin
        axil_write(ADDR_CONTROL, 32'h0, 4'hF, write_resp);
        if (core_cycles(release_time, write_time) != 2)
          fail($sformatf("write accepted %0d core cycles after cfg_rst_n was sampled high",
                         core_cycles(release_time, write_time) - 2));
      end
      begin
        axil_read(ADDR_STATUS, status, read_resp);
        if (core_cycles(release_time, read_time) != 2)
          fail($sformatf("read accepted %0d core cycles after cfg_rst_n was sampled high",
                         core_cycles(release_time, read_time) - 2));
      end
      begin
        @(negedge core_clk);
        cfg_rst_n    = 1'b1;
        release_time = $realtime + period_ns / 2.0;
      end
    join
    if (write_resp !== OKAY || read_resp !== OKAY)
      fail($sformatf("first accesses after cfg reset got %b and %b", write_resp, read_resp));

    // The origins of tiles 2 and 3 must still be queued, neither flushed nor pushed twice.
    if (tiles_started != started_before)
      fail("a tile started during cfg reset, so the queue level cannot be compared");
    else if ((status & QUEUE_LEVEL) !== level_before)
      fail($sformatf("QUEUE_LEVEL after cfg reset is %0d, %0d before", (status & QUEUE_LEVEL) >> 1,
                     level_before >> 1));

    // The error of tile 1 must outlast the reset, and the first CLEAR_ERRORS after it must clear it.
    if ((status & ERRORS) !== errors_before)
      fail($sformatf("error bits after cfg reset are %08h, %08h before", status & ERRORS, errors_before));
    write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS after cfg reset");
    status_expect(ERRORS, 0, "CLEAR_ERRORS after cfg reset");

    check_kernel_set(0, "after cfg reset");
    run_stream(0, 100, 4, tile_total);
    final_status(tile_total, tile_errors(tile_total - 1));

    // CLEAR_ERRORS with cfg_rst_n sampled low at its deciding edge, then one edge later
    clear_at_cfg_reset(1'b0, {16'(tile_total), 16'h0000} | tile_errors(tile_total - 1),
                       "CLEAR_ERRORS with cfg_rst_n low at its deciding edge");
    clear_at_cfg_reset(1'b1, {16'(tile_total), 16'h0000}, "CLEAR_ERRORS with cfg_rst_n low after its response");
  endtask

  // The write is accepted at one cfg edge and decided at the next. cfg_rst_n
  // is sampled low either at the deciding edge, which drops the write, or at
  // the edge after it, which drops only the raised response.
  task automatic clear_at_cfg_reset(input bit response_raised, input logic [31:0] expected, input string what);
    real reset_time;
    int  reset_cycles;
    reset_cycles = response_raised ? 4 : 2;
    write_request(ADDR_CONTROL, 32'h2, 4'hF);
    if (s_axil_bvalid)
      fail($sformatf("%s: response raised at the edge that accepts the write", what));
    if (response_raised) begin
      @(posedge cfg_clk);
      @(negedge core_clk);
      if (!s_axil_bvalid || s_axil_bresp !== OKAY)
        fail($sformatf("%s: no OKAY response one cfg edge after the write was accepted", what));
    end
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    reset_time = $realtime;
    if (core_cycles(write_time, reset_time) != reset_cycles)
      fail($sformatf("%s: cfg_rst_n sampled low %0d core cycles after the accepting edge, wanted %0d", what,
                     core_cycles(write_time, reset_time), reset_cycles));
    repeat (3)
      @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n  = 1'b1;
    write_lock = 1'b0;
    status_expect(STATUS_USED, expected, what);
  endtask

  // ---------------------------------------------------------------------------
  // Events on both cfg_clk phases
  // ---------------------------------------------------------------------------

  task automatic run_phases();
    int          origin_tiles;
    logic [1:0]  response;
    origin_tiles = int'(param(0));
    load_kernel_set(0, 1'b0);
    sink_ready_pct = 100;

    // ORIGIN pushes around the pop
    push_origin(0);
    for (int tile = 0; tile < origin_tiles; tile++) begin
      if (tile + 1 < origin_tiles) begin
        @(posedge cfg_clk);
        fork
          begin
            repeat (tile)
              @(posedge core_clk);
            source_stop = tile_end[tile];
          end
          begin
            @(posedge cfg_clk);
            axil_write(ADDR_ORIGIN, origin_of(tile + 1), 4'hF, response);
          end
        join
        if (response !== OKAY)
          fail($sformatf("ORIGIN push beside the pop of tile %0d got %b", tile, response));
        $display("tile %0d: push %0d core cycles after the pop", tile,
                 core_cycles(tile_start_time[tile], write_time));
      end else begin
        release_tile(tile);
      end
      wait_tiles(tile + 1);
      wait_idle();
      status_expect(STATUS_USED, {16'(tile + 1), 16'h0000} | ((tile + 1 < origin_tiles) ? 32'h2 : 32'h0),
                    $sformatf("queue after tile %0d", tile));
    end

    // Error beats on each phase
    for (int tile = origin_tiles; tile < tile_total; tile++) begin
      push_origin(tile);
      source_phase_beat = tile_field(tile, 9);
      source_phase      = tile_field(tile, 10);
      phase_seen        = -1;
      release_tile(tile);
      wait_tiles(tile + 1);
      wait_idle();
      if (phase_seen != source_phase)
        fail($sformatf("error beat of tile %0d taken on phase %0d, wanted %0d", tile, phase_seen, source_phase));
      status_expect(STATUS_USED, {16'(tile + 1), 16'h0000} | tile_errors(tile),
                    $sformatf("error of tile %0d on phase %0d", tile, source_phase));
      write_expect(ADDR_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR_ERRORS");
      status_expect(ERRORS, 0, "errors cleared");
    end
    source_phase_beat = -1;
    final_status(tile_total, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Arithmetic edges
  // ---------------------------------------------------------------------------

  task automatic run_arith();
    int loaded;
    loaded = -1;
    sink_ready_pct = 100;
    for (int tile = 0; tile < tile_total; tile++) begin
      if (tile_field(tile, 3) != loaded) begin
        wait_idle();
        loaded = tile_field(tile, 3);
        load_kernel_set(loaded, 1'b1);
      end
      push_origin(tile);
      release_tile(tile);
      wait_tiles(tile + 1);
    end
    final_status(tile_total, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // One run per +test=NAME, each followed by +period_ns=P:
  //
  //   workload      8 radial tiles of 1,024 samples at full rate, FIGURE throughput_pct and cycles, half reuse
  //                 ahead of the last word two tiles back (DR-6)
  //   random        random tiles, origins at the grid edges, random kernel and radius, gaps on both streams
  //   sparse        empty windows, one-sample tile, bin jumps, crowded bins, sparse throughput (DR-1, DR-5)
  //   errors        REGION, ORDER and KEEP errors, all-dropped tile, STATUS and register rules, AW and W apart (DR-1)
  //   framing       lost TLAST closes the tile at 512 beats, HOLD until FLUSH, rest of the tile discarded (DR-7,
  //                 DR-13), also with both buffer halves busy, and core_rst_n inside a discard
  //   backpressure  long and random stalls of m_axis_tready, then a last tile metered by m_axis_tready so that
  //                 one point passes alone through each lane
  //   kernel_busy   RADIUS_SQ and every KERNEL write refused while busy, writes at the cycle busy rises
  //   core_reset    core_rst_n alone in mid-traffic with odd toggles, ORIGIN write in the first cycle after,
  //                 CLEAR_ERRORS before, during and after, ORIGIN decided on either side of a reset end (DR-14)
  //   cfg_reset     cfg_rst_n alone in mid-traffic with odd toggles and a response pending, access in the first
  //                 cycle after, error bits kept through it, CLEAR_ERRORS before and after, and dropped or kept
  //                 by a reset at or after its deciding edge (DR-14)
  //   phases        ORIGIN pushes around the pop and error beats on both cfg_clk phases (DR-2)
  //   arith         radius edge, r squared 6.25, segment ends, full-scale accumulate (DR-3, DR-4)
  //   back_to_back  consecutive tiles with far origins and dense last bins (DR-12)
  //
  // Case files come from tests/gen_cases.py (tests/cases/NAME_setup.hex, _beats.hex, _grid.hex).

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    error_count       = 0;
    cycle             = 0;
    checks_on         = 1'b0;
    core_reset_seen   = 1'b0;
    cfg_reset_seen    = 1'b0;
    expect_tready_low = 1'b0;
    watch_ready_rise  = 1'b0;
    ready_rise_time   = -1.0;
    tiles_started     = 0;
    expect_tile       = 0;
    expect_point      = 0;
    beats_accepted    = 0;
    words_received    = 0;
    phase_seen        = -1;
    s_pending         = 1'b0;
    m_pending         = 1'b0;
    b_pending         = 1'b0;
    r_pending         = 1'b0;
    source_next       = 0;
    source_stop       = 0;
    source_gap_pct    = 0;
    source_phase_beat = -1;
    source_phase      = 0;
    source_taken      = 1'b0;
    sink_ready_pct    = 100;
    sink_block        = 1'b0;
    write_lock        = 1'b0;
    read_lock         = 1'b0;
    write_time        = 0.0;
    read_time         = 0.0;

    core_rst_n     = 1'b0;
    cfg_rst_n      = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tkeep   = '0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("kgrid_tb: no test");
      $finish;
    end
    // kgrid's default LANES, which the bench cannot read from the dut
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 3;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $error("kgrid_tb: no period");
      $finish;
    end
    load_case();
    $display("run %s: %0d tiles, %0d beats, core_clk %0.3f ns", test_name, tile_total, beat_total, period_ns);

    // Both resets
    repeat (4)
      @(posedge core_clk);
    checks_on = 1'b1;
    repeat (6)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4)
      @(posedge core_clk);

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "sparse":       run_sparse();
      "errors":       run_errors();
      "framing":      run_framing();
      "backpressure": run_backpressure();
      "kernel_busy":  run_kernel_busy();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "phases":       run_phases();
      "arith":        run_arith();
      "back_to_back": run_back_to_back();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
