# =============================================================================
# bench.patch
# Hand-over part of kernel_busy, queue level part of core_reset
# =============================================================================

--- a/tb/kgrid_tb.sv
+++ b/tb/kgrid_tb.sv
@@ -168,9 +168,9 @@
     return setup[5 + index];
   endfunction
 
-  task automatic load_case();
+  task automatic load_case(string name);
     string stem;
-    stem = {case_folder, "/", test_name};
+    stem = {case_folder, "/", name};
     $readmemh({stem, "_setup.hex"}, setup);
     $readmemh({stem, "_beats.hex"}, beats);
     $readmemh({stem, "_grid.hex"}, grid);
@@ -179,8 +179,8 @@
     set_total  = int'(setup[2]);
     if (tile_total < 1 || tile_total > TILE_DEPTH || beat_total < 1 || beat_total > BEAT_DEPTH
         || set_total < 1 || $isunknown(setup[0]) || $isunknown(setup[1])) begin
-      $display("BENCH FAIL case files of %s in %s are missing or unreadable", test_name, case_folder);
-      $error("kgrid_tb: no case data for %s", test_name);
+      $display("BENCH FAIL case files of %s in %s are missing or unreadable", name, case_folder);
+      $error("kgrid_tb: no case data for %s", name);
       $finish;
     end
     for (int beat = 0; beat < BEAT_DEPTH; beat++)
@@ -199,13 +199,16 @@
   // Verdict
   // ---------------------------------------------------------------------------
 
-  int error_count;
-  int cycle;
+  int    error_count;
+  int    cycle;
+  string part;
 
   function automatic void fail(string message);
+    string label;
+    label = (part == "") ? test_name : {test_name, " ", part};
     error_count++;
     if (error_count <= MAX_ERRORS)
-      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
+      $display("ERROR %s cycle %0d: %s", label, cycle, message);
   endfunction
 
   task automatic finish_run();
@@ -597,6 +600,22 @@
   // Common steps
   // ---------------------------------------------------------------------------
 
+  // A further part of a run loads its own case with the block idle, and the
+  // source and the stream monitor start again from its first beat and word.
+  task automatic start_part(string name, string case_name);
+    @(negedge core_clk);
+    part = name;
+    load_case(case_name);
+    source_next    = 0;
+    source_stop    = 0;
+    tiles_started  = 0;
+    expect_tile    = 0;
+    expect_point   = 0;
+    beats_accepted = 0;
+    words_received = 0;
+    $display("%s %s: %0d tiles, %0d beats from %s", test_name, name, tile_total, beat_total, case_folder);
+  endtask
+
   task automatic load_kernel_set(int set, bit read_back);
     write_expect(ADDR_RADIUS_SQ, set_word(set, 0), 4'hF, OKAY, "RADIUS_SQ load");
     for (int k = 0; k < 48; k++)
@@ -1156,6 +1175,123 @@
     end
     $display("racing writes accepted: %0d of %0d", accepted, tile_total - 1);
     final_status(tile_total, 0);
+    sweep_handover(tile_total);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Writes at the hand-over from loader to sequencer
+  // ---------------------------------------------------------------------------
+
+  // The source and the stream monitor go back to the first beat and word of
+  // the tile, so that one case tile can be sent again.
+  task automatic rewind_tile(int tile);
+    source_stop   = tile_first[tile];
+    source_next   = tile_first[tile];
+    tiles_started = tile;
+    expect_tile   = tile;
+    expect_point  = 0;
+  endtask
+
+  // A RADIUS_SQ write and a STATUS read are accepted together at one cfg edge
+  // and judged at the next, offset core cycles after the last beat of the
+  // tile. The last beat is offered only on the cfg_clk phase that puts the
+  // judging edge on a cfg edge. word_out tells whether a grid word of the tile
+  // had been transferred by then.
+  task automatic handover_at(input int tile, input int offset, input int tiles_done, output bit word_out);
+    logic [31:0] old_radius;
+    logic [31:0] new_radius;
+    logic [31:0] errors;
+    logic [31:0] status;
+    logic [1:0]  write_resp;
+    logic [1:0]  read_resp;
+    real         last_time;
+    int          last_beat;
+    string       what;
+    old_radius = set_word(tile_field(tile, 3), 0);
+    new_radius = set_word(tile_field(tile, 5), 0);
+    errors     = tile_errors(tile);
+    last_beat  = tile_end[tile] - 1;
+    what       = $sformatf("tile %0d, cfg edge %0d core cycles after its %s", tile, offset,
+                           (errors & ERR_FRAMING) ? "512th beat" : "TLAST beat");
+
+    rewind_tile(tile);
+    push_origin(tile);
+    source_phase_beat = last_beat;
+    source_phase      = offset % 2;
+    release_tile(tile);
+    do
+      @(posedge core_clk);
+    while (!(s_axis_tvalid && s_axis_tready && source_next == last_beat));
+    last_time = $realtime;
+
+    // Write and read judged at the same edge
+    repeat (offset - 3)
+      @(posedge core_clk);
+    fork
+      axil_write(ADDR_RADIUS_SQ, new_radius, 4'hF, write_resp);
+      axil_read(ADDR_STATUS, status, read_resp);
+      begin
+        repeat (3)
+          @(posedge core_clk);
+        word_out = expect_point != 0 || expect_tile > tile;
+      end
+    join
+    if (core_cycles(last_time, write_time) != offset - 2 || read_time != write_time)
+      fail($sformatf("%s: write and read accepted %0d and %0d core cycles after the last beat, wanted %0d", what,
+                     core_cycles(last_time, write_time), core_cycles(last_time, read_time), offset - 2));
+    if (read_resp !== OKAY || (status & BUSY) == 0)
+      fail($sformatf("%s: BUSY is %0d, expected 1 (STATUS %08h, response %b)", what, status & BUSY, status,
+                     read_resp));
+    if (write_resp !== SLVERR)
+      fail($sformatf("%s: RADIUS_SQ write %08h got response %b, expected %b", what, new_radius, write_resp,
+                     SLVERR));
+    read_expect(ADDR_RADIUS_SQ, old_radius, OKAY, $sformatf("%s, RADIUS_SQ after the write", what));
+
+    // Tile done
+    wait_tiles(tile + 1);
+    wait_idle();
+    if (write_resp === OKAY)
+      write_expect(ADDR_RADIUS_SQ, old_radius, 4'hF, OKAY, "RADIUS_SQ restore");
+    if ((errors & ERR_FRAMING) == 0) begin
+      status_expect(STATUS_USED, {16'(tiles_done), 16'h0000} | errors, $sformatf("%s, after the tile", what));
+    end else begin
+      status_expect(STATUS_USED, {16'(tiles_done), 16'h0000} | errors | HOLD,
+                    $sformatf("%s, after the tile", what));
+      write_expect(ADDR_CONTROL, 32'h3, 4'hF, OKAY, "FLUSH and CLEAR_ERRORS after 512 beats");
+      source_stop = tile_end[tile] + 1;
+      wait_beat(tile_end[tile] + 1);
+      status_expect(STATUS_USED, {16'(tiles_done), 16'h0000}, $sformatf("%s, after the discard", what));
+    end
+  endtask
+
+  // The hand-over is not seen at the ports, and its cycle depends on the
+  // bins. Every core cycle is therefore tried from the third after the last
+  // beat, the first that the bench can reach once it sees that beat, up to the
+  // first grid word of the tile.
+  task automatic sweep_handover(int tiles_before);
+    int tiles_done;
+    int offset;
+    bit word_out;
+    start_part("hand-over", "kernel_busy_handover");
+    load_kernel_set(tile_field(0, 3), 1'b0);
+    sink_ready_pct = 100;
+    tiles_done = tiles_before;
+    for (int tile = 0; tile < tile_total; tile++) begin
+      offset   = 2;
+      word_out = 1'b0;
+      while (!word_out) begin
+        offset++;
+        tiles_done++;
+        handover_at(tile, offset, tiles_done, word_out);
+      end
+      $display("tile %0d: write and STATUS judged at every core cycle from 3 to %0d after the last beat", tile,
+               offset);
+    end
+    source_phase_beat = -1;
+    repeat (50)
+      @(posedge core_clk);
+    if (words_received != WORDS_PER_TILE * (tiles_done - tiles_before) || expect_point != 0)
+      fail($sformatf("%0d words received for %0d tiles", words_received, tiles_done - tiles_before));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1263,6 +1399,7 @@
     release_tile(edge_tile);
     wait_tiles(edge_tile + 1);
     final_status(1, tile_errors(edge_tile));
+    sweep_reset_level();
   endtask
 
   // The write is accepted at a cfg edge with core_rst_n low and decided at the
@@ -1303,6 +1440,96 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Queue level at a core reset
+  // ---------------------------------------------------------------------------
+
+  // The loader's copy of the origin toggle is cleared at the first core edge
+  // that samples core_rst_n low, the toggle itself at the first cfg edge.
+  // After an odd number of writes the two differ between those edges, where
+  // the queue must still read empty.
+  task automatic level_at_core_reset(int first, int writes, bit on_cfg_edge);
+    logic [31:0] status;
+    logic [1:0]  response;
+    real         reset_time;
+    int          data_cycles;
+    string       noun;
+    string       what;
+    noun = (writes == 1) ? "write" : "writes";
+    what = $sformatf("core reset first sampled %s cfg edges after %0d ORIGIN %s", on_cfg_edge ? "on" : "between",
+                     writes, noun);
+    for (int tile = first; tile < first + writes; tile++) begin
+      push_origin(tile);
+      release_tile(tile);
+      wait_tiles(tile + 1);
+    end
+    wait_idle();
+    status_expect(STATUS_USED, {16'(writes), 16'h0000}, $sformatf("%s, before the reset", what));
+
+    // The read is accepted at the second cfg edge from here and takes its data
+    // at the third. core_rst_n is first sampled low at the core edge before
+    // the third, or at the second.
+    @(posedge cfg_clk);
+    fork
+      axil_read(ADDR_STATUS, status, response);
+      begin
+        repeat (on_cfg_edge ? 2 : 3)
+          @(negedge core_clk);
+        core_rst_n = 1'b0;
+        reset_time = $realtime + period_ns / 2.0;
+        repeat (10)
+          @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+    join
+    data_cycles = core_cycles(reset_time, read_time) + 2;
+    if (data_cycles != (on_cfg_edge ? 2 : 1))
+      fail($sformatf("%s: STATUS data taken %0d core cycles after the first reset edge, wanted %0d", what,
+                     data_cycles, on_cfg_edge ? 2 : 1));
+    if (response !== OKAY || status !== CORE_RESET)
+      fail($sformatf("%s: STATUS at the next cfg edge is %08h (%b), expected %08h, QUEUE_LEVEL %0d, expected 0",
+                     what, status, response, CORE_RESET, (status & QUEUE_LEVEL) >> 1));
+
+    repeat (4)
+      @(posedge core_clk);
+    status_expect(STATUS_USED | CORE_RESET, 0, $sformatf("%s, after the reset", what));
+  endtask
+
+  task automatic sweep_reset_level();
+    int first;
+    start_part("queue level", "core_reset_level");
+    load_kernel_set(0, 1'b0);
+    sink_ready_pct = 100;
+
+    // Idle core reset first. The ORIGIN writes of the first part would
+    // otherwise add to the 1, 3 and 5 counted below.
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (10)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (4)
+      @(posedge core_clk);
+    status_expect(STATUS_USED | CORE_RESET, 0, "after the idle core reset");
+
+    first = 0;
+    for (int writes = 1; writes <= 5; writes += 2) begin
+      if (first + 2 * writes > tile_total) begin
+        fail($sformatf("%0d tiles in the case, %0d needed", tile_total, first + 2 * writes));
+        return;
+      end
+      level_at_core_reset(first, writes, 1'b0);
+      level_at_core_reset(first + writes, writes, 1'b1);
+      first += 2 * writes;
+    end
+    repeat (50)
+      @(posedge core_clk);
+    if (words_received != WORDS_PER_TILE * first || expect_point != 0)
+      fail($sformatf("%0d words received for %0d tiles", words_received, first));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Configuration reset alone
   // ---------------------------------------------------------------------------
 
@@ -1530,9 +1757,13 @@
   //                 DR-13), also with both buffer halves busy, and core_rst_n inside a discard
   //   backpressure  long and random stalls of m_axis_tready, then a last tile metered by m_axis_tready so that
   //                 one point passes alone through each lane
-  //   kernel_busy   RADIUS_SQ and every KERNEL write refused while busy, writes at the cycle busy rises
+  //   kernel_busy   RADIUS_SQ and every KERNEL write refused while busy, writes at the cycle busy rises, then
+  //                 a lone tile and a tile closed at 512 beats, each sent again with a RADIUS_SQ write and a
+  //                 STATUS read judged at each cfg edge between its last beat and its first grid word
   //   core_reset    core_rst_n alone in mid-traffic with odd toggles, ORIGIN write in the first cycle after,
-  //                 CLEAR_ERRORS before, during and after, ORIGIN decided on either side of a reset end (DR-14)
+  //                 CLEAR_ERRORS before, during and after, ORIGIN decided on either side of a reset end (DR-14),
+  //                 then STATUS at the next cfg edge of a core reset first sampled between and on cfg edges
+  //                 after 1, 3 and 5 ORIGIN writes
   //   cfg_reset     cfg_rst_n alone in mid-traffic with odd toggles and a response pending, access in the first
   //                 cycle after, error bits kept through it, CLEAR_ERRORS before and after, and dropped or kept
   //                 by a reset at or after its deciding edge (DR-14)
@@ -1542,7 +1773,8 @@
   //   back_to_back  consecutive tiles with far origins and dense last bins (DR-12)
   //
   // Case files come from tests/gen_cases.py (NAME_setup.hex, _beats.hex, _grid.hex), read from the folder
-  // given by +cases=DIR, tests/cases by default.
+  // given by +cases=DIR, tests/cases by default. The second parts of kernel_busy and core_reset read their
+  // own cases, kernel_busy_handover and core_reset_level.
 
   // ---------------------------------------------------------------------------
   // Main
@@ -1551,6 +1783,7 @@
   initial begin
     error_count       = 0;
     cycle             = 0;
+    part              = "";
     checks_on         = 1'b0;
     core_reset_seen   = 1'b0;
     cfg_reset_seen    = 1'b0;
@@ -1614,7 +1847,7 @@
     end
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
-    load_case();
+    load_case(test_name);
     $display("run %s: %0d tiles, %0d beats from %s, core_clk %0.3f ns", test_name, tile_total, beat_total,
              case_folder, period_ns);
 
