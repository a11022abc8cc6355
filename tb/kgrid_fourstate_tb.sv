// =============================================================================
// kgrid_fourstate_tb.sv
// Four-state reset check of the kgrid control outputs
// =============================================================================

`timescale 1ps / 1ps

module kgrid_fourstate_tb;

  localparam int CORE_HIGH_PS   = 472;
  localparam int CORE_LOW_PS    = 471;
  localparam int RESET_CYCLES   = 8;
  localparam int RUN_CYCLES     = 64;
  localparam int TIMEOUT_CYCLES = 32;

  localparam logic [7:0] ADDR_STATUS = 8'h04;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;

  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;

  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in the same blocking step, so every flop of either
  // domain samples the values from before the shared rising edge.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_LOW_PS);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int  failures = 0;
  bit  checking = 1'b0;
  int  samples = 0;

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (failures < 20) begin
          $display("FOURSTATE FAIL %0t ps: %s = %0b is unknown", $time, name, value);
        end
        failures++;
        return;
      end
    end
  endtask

  // Outputs are sampled at the falling edge of core_clk, where both the RTL
  // and the gate models have settled.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("s_axis_tready", s_axis_tready, 1);
      expect_known("m_axis_tvalid", m_axis_tvalid, 1);
      expect_known("m_axis_tlast", m_axis_tlast, 1);
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_bresp", s_axil_bresp, 2);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      expect_known("s_axil_rresp", s_axil_rresp, 2);
      expect_known("scan_out", scan_out, 8);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  initial begin
    int waited;
    logic [31:0] status;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = 16'hffff;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset, both clocks running
    repeat (RESET_CYCLES) @(negedge core_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Idle after reset
    @(posedge cfg_clk);
    @(posedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    // STATUS read
    cfg_cycles(1);
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;

    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      cfg_cycles(1);
      waited++;
    end
    status = s_axil_rdata;
    expect_known("s_axil_rvalid", s_axil_rvalid, 1);
    expect_known("s_axil_rresp", s_axil_rresp, 2);
    expect_known("s_axil_rdata", s_axil_rdata, 32);
    if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== 2'b00) begin
      $display("FOURSTATE FAIL STATUS read: rvalid %b rresp %b after %0d cfg cycles",
               s_axil_rvalid, s_axil_rresp, waited);
      failures++;
    end
    cfg_cycles(4);

    if (samples == 0) begin
      $display("FOURSTATE FAIL no output was sampled");
      failures++;
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS %0d samples, STATUS 0x%08h", samples, status);
    end
    else begin
      $display("FOURSTATE FAIL %0d unknown or wrong samples", failures);
    end
    $finish;
  end

endmodule
