// =============================================================================
// kgrid_gate_checks.sv
// White-box clock-gate closure checks
// =============================================================================

// Shared between the port monitor and the monitors bound into every ICG
package kgrid_gate_state;

  bit idle_edge;
  int loader_gates;
  int lane_gates;

endpackage

// -----------------------------------------------------------------------------
// Idle block, seen at the ports
// -----------------------------------------------------------------------------

module kgrid_idle_monitor (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [7:0]  s_axil_araddr,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic [31:0] s_axil_rdata
);

  localparam logic [5:0] WORD_STATUS  = 6'h01;
  localparam int         WRITE_CYCLES = 3;
  localparam int         BEAT_CYCLES  = 4;

  bit armed;
  bit status_pending;
  bit status_clean;
  int write_hold;
  int beat_age;

  initial begin
    kgrid_gate_state::idle_edge = 1'b0;
    armed                       = 1'b0;
    status_pending              = 1'b0;
    status_clean                = 1'b0;
    write_hold                  = 0;
    beat_age                    = 0;
  end

  // The block is idle from the response of a STATUS read that shows BUSY at 0,
  // when no beat was taken for four core cycles before its address handshake,
  // until the next beat or reset. A write takes effect at the cfg edge after
  // the one that accepts it, and the loader takes its event at the next core
  // edge, so the three core edges after each AW or W handshake are left out.
  always @(posedge core_clk) begin
    bit beat;
    bit cfg_edge;
    beat = s_axis_tvalid && s_axis_tready;

    // cfg_clk rises together with every second core_clk edge, so a high
    // cfg_clk at a core edge marks a cfg edge.
    cfg_edge = cfg_clk;

    // Verdict for this edge, from what was known before it
    kgrid_gate_state::idle_edge = armed && write_hold == 0 && !beat && core_rst_n && cfg_rst_n;
    if (write_hold > 0)
      write_hold--;

    // Events at this edge
    beat_age = beat ? 0 : beat_age + 1;
    if (beat || !core_rst_n || !cfg_rst_n) begin
      armed        = 1'b0;
      status_clean = 1'b0;
    end

    if (cfg_edge && cfg_rst_n) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))
        write_hold = WRITE_CYCLES;
      if (s_axil_rvalid && s_axil_rready && status_pending) begin
        if (!s_axil_rdata[0] && status_clean && core_rst_n)
          armed = 1'b1;
        status_pending = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        status_pending = s_axil_araddr[7:2] == WORD_STATUS;
        status_clean   = beat_age >= BEAT_CYCLES;
      end
    end
  end

  final begin
    if (kgrid_gate_state::loader_gates != 1 || kgrid_gate_state::lane_gates < 1) begin
      $display("BENCH FAIL %0d loader and %0d lane clock gates found", kgrid_gate_state::loader_gates,
               kgrid_gate_state::lane_gates);
      $error("kgrid_gate_checks: clock gates not found");
    end
  end

endmodule

// -----------------------------------------------------------------------------
// One clock gate
// -----------------------------------------------------------------------------

module kgrid_gate_monitor (
  input logic clock,
  input logic enable
);

  localparam int MAX_REPORTS = 5;

  string name;
  bit    loader;
  bit    enable_at_edge;
  int    checked;
  int    open_count;

  // A flattened netlist keeps the instance path in one escaped name, so the
  // unit is found by a substring of the path.
  function automatic bit has_text(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    name       = $sformatf("%m");
    loader     = has_text(name, "loader");
    checked    = 0;
    open_count = 0;
    if (loader)
      kgrid_gate_state::loader_gates++;
    else if (has_text(name, "lane"))
      kgrid_gate_state::lane_gates++;
  end

  // The enable before a rising edge decides whether that edge passes. It is
  // judged half a cycle later against the verdict that the port monitor set
  // at the same edge.
  always @(posedge clock)
    enable_at_edge = enable;

  always @(negedge clock) begin
    if (kgrid_gate_state::idle_edge) begin
      checked++;
      if (enable_at_edge !== 1'b0) begin
        open_count++;
        if (open_count <= MAX_REPORTS) begin
          $display("ERROR gate %s: enable is %b at %0t while the block is idle", name, enable_at_edge, $time);
          $display("BENCH FAIL clock gate open in an idle cycle");
          $error("kgrid_gate_checks: %s open while idle", name);
        end
      end
    end
  end

  final begin
    if (checked == 0) begin
      $display("BENCH FAIL gate %s was never checked in an idle cycle", name);
      $error("kgrid_gate_checks: %s never checked", name);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Binding
// -----------------------------------------------------------------------------

bind kgrid kgrid_idle_monitor idle_monitor (
  .core_clk       (core_clk),
  .cfg_clk        (cfg_clk),
  .core_rst_n     (core_rst_n),
  .cfg_rst_n      (cfg_rst_n),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tready  (s_axis_tready),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .s_axil_rdata   (s_axil_rdata)
);

bind ICGx1_ASAP7_75t_R kgrid_gate_monitor gate_monitor (
  .clock  (CLK),
  .enable (ENA)
);
