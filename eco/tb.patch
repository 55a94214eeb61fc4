--- a/tb/dca_tb.sv
+++ b/tb/dca_tb.sv
@@ -216,6 +216,28 @@
     $finish;
   end
 
+  // STROBED W BEATS
+  // Rising edges of clk counted here, and the edges of W handshakes with strobes while recording
+  longint clk_edges;
+  bit     record_beats;
+  longint beat_edges [$];
+  w_beat_t held_beats [$];            // beats of a burst handed to the NIC model one at a time
+
+  always @(posedge clk) begin
+    clk_edges++;
+    if (record_beats && axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wstrb !== '0)
+      beat_edges.push_back(clk_edges);
+  end
+
+  function automatic int beats_until(longint last);
+    int count;
+    count = 0;
+    foreach (beat_edges[i])
+      if (beat_edges[i] <= last)
+        count++;
+    return count;
+  endfunction
+
   // HELPERS
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
@@ -1072,6 +1094,150 @@
     wait_quiet();
     ring_write(REG_CONTROL, CONTROL_RESET);
     check_memory();
+
+    test_write_count();
+  endtask
+
+  // WRITE_COUNT
+  task automatic write_burst(int id, line_t line, strb_t strobes [$], int size = 6, int burst = 1);
+    data_t data [$];
+    foreach (strobes[b])
+      data.push_back(rand_data());
+    nic_write_raw(id, {line, 6'd0}, strobes.size() - 1, size, burst, data, strobes);
+  endtask
+
+  task automatic test_write_count();
+    localparam int SWEEP = 56;
+    ring_frame_t frame;
+    strb_t strobes [$];
+    line_t line;
+    longint first_edge;
+    longint access_edge;
+    longint clear_edge;
+    int found;
+    bit fits;
+
+    set_case("write_count_strobes");
+    wait_quiet();
+    ring_write(REG_WRITE, 32'h1234_5678);
+    ring_expect(REG_WRITE, 0, "WRITE_COUNT cleared");
+    line = fresh_line(0, 40) & ~40'h3F;
+    write_burst(1, line, '{'1, '0, 64'h1, '0, 64'h8000_0000_0000_0000, 64'h00FF_0000_0000_0000, '0});
+    write_burst(2, line + 40'd8, '{'0, '0, '0});
+    write_burst(3, line + 40'd12, '{'0});
+    write_burst(4, line + 40'd13, '{64'h0000_0000_0001_0000});
+    wait_quiet();
+    ring_expect(REG_WRITE, 5, "WRITE_COUNT after beats with and without strobes");
+
+    set_case("write_count_malformed");
+    line = fresh_line(1, 41);
+    write_burst(5, line, '{'1, '1}, 5);
+    write_burst(5, line, '{'1, '0, 64'h1, '1}, 6, 2);
+    write_burst(6, {line[39:6], 6'd62}, '{'1, 64'hF, '1, '1});
+    write_burst(6, line, '{'0, 64'h2}, 6, 0);
+    wait_quiet();
+    ring_expect(REG_WRITE, 5, "WRITE_COUNT after malformed bursts");
+
+    set_case("write_count_disabled");
+    ring_write(REG_CONTROL, 32'h0000_0010);
+    line = fresh_line(2, 42) & ~40'h3F;
+    write_burst(7, line, '{'1, 64'h1, '0, '1});
+    wait_quiet();
+    ring_expect(REG_WRITE, 5, "WRITE_COUNT after beats with counters_enable 0");
+    ring_write(REG_CONTROL, CONTROL_RESET);
+    write_burst(7, line + 40'd4, '{'0, 64'hF0});
+    wait_quiet();
+    ring_expect(REG_WRITE, 6, "WRITE_COUNT once counting again");
+
+    // A clearing write that meets a counted beat. A read returns the count before its access edge,
+    // so it holds the beats taken up to two edges earlier, and a beat taken one edge before the
+    // clearing write's access is the event of the clearing cycle. The frames leave the ring master 8
+    // ring cycles apart, which is exactly 64 clk cycles since the clocks are locked, and a read and a
+    // write are made at the same step of the register handshake. So every frame's access edge is the
+    // first one's plus 64 per frame. The first SWEEP reads find that edge: the beat beside read k is
+    // taken one edge later relative to its frame than the one beside read k - 1, so the reads count
+    // it up to some k and not after, and exactly one first access edge fits every read. Beats are
+    // then taken two edges and one edge before the clearing write and once after it. The read that
+    // follows must count the last two.
+    set_case("write_count_clear");
+    ring_write(REG_WRITE, 0);
+    ring_expect(REG_WRITE, 0, "WRITE_COUNT cleared");
+    line = fresh_line(3, 43) & ~40'h3F;
+    strobes.delete();
+    for (int b = 0; b < SWEEP + 3; b++)
+      strobes.push_back(strb_t'(1) << b);
+    @(posedge clk);
+    #(period_ns / 4.0);
+    write_burst(9, line, strobes);
+    held_beats = w_queue;
+    w_queue.delete();
+    while (writes_open > 0 && aw_queue.size() > 0)
+      @(negedge clk);
+    wait_cycles(4);
+    beat_edges.delete();
+    record_beats = 1;
+    first_edge = clk_edges + 4;
+    ring_answers.delete();
+    frame.data = 0;
+    frame.not_ready_ok = 0;
+    frame.passthrough = 0;
+    for (int k = 0; k < SWEEP + 4; k++) begin
+      frame.header = ring_header(0, k == SWEEP + 2, 0, REG_WRITE);
+      ring_queue.push_back(frame);
+    end
+    for (int k = 0; k < SWEEP; k++)
+      take_beat_at(first_edge + 65 * k);
+    while (ring_answers.size() < SWEEP)
+      @(negedge clk);
+    found = 0;
+    for (longint candidate = first_edge - 8; candidate <= first_edge + 80; candidate++) begin
+      fits = 1;
+      for (int k = 0; k < SWEEP; k++)
+        if (ring_answers[k].data !== 32'(beats_until(candidate + 64 * k - 2)))
+          fits = 0;
+      if (fits) begin
+        found++;
+        access_edge = candidate;
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("%0d first access edges fit the WRITE_COUNT reads of the sweep", found));
+      access_edge = first_edge;
+    end
+    clear_edge = access_edge + 64 * (SWEEP + 2);
+    note($sformatf("first access at edge %0d, beats from %0d, clear at %0d", access_edge, first_edge, clear_edge));
+    take_beat_at(clear_edge - 2);
+    take_beat_at(clear_edge - 1);
+    take_beat_at(clear_edge + 8);
+    while (ring_answers.size() < SWEEP + 4)
+      @(negedge clk);
+    if (beat_edges.size() != SWEEP + 3)
+      fail($sformatf("%0d beats taken, %0d sent", beat_edges.size(), SWEEP + 3));
+    else if (beat_edges[SWEEP] != clear_edge - 2 || beat_edges[SWEEP + 1] != clear_edge - 1
+             || beat_edges[SWEEP + 2] != clear_edge + 8)
+      fail($sformatf("beats taken at edges %0d %0d %0d around a clear at %0d", beat_edges[SWEEP], beat_edges[SWEEP + 1],
+                     beat_edges[SWEEP + 2], clear_edge));
+    if (ring_answers[SWEEP + 1].data !== 32'(beats_until(clear_edge - 66)))
+      fail($sformatf("WRITE_COUNT reads %0d before the clear, %0d beats were taken", ring_answers[SWEEP + 1].data,
+                     beats_until(clear_edge - 66)));
+    if (ring_answers[SWEEP + 3].data !== 32'd2)
+      fail($sformatf("WRITE_COUNT reads %0d after a clear with beats one and two edges before it and one after, expected 2",
+                     ring_answers[SWEEP + 3].data));
+    record_beats = 0;
+    ring_answers.delete();
+    wait_quiet();
+    ring_expect(REG_WRITE, 2, "WRITE_COUNT after the clear");
+    check_memory();
+  endtask
+
+  // The beat is handed to the NIC model after the edge before the planned one, so that it is
+  // presented at the falling edge between them and taken at the planned edge.
+  task automatic take_beat_at(longint planned);
+    while (clk_edges < planned - 2)
+      @(negedge clk);
+    @(posedge clk);
+    #(period_ns / 4.0);
+    w_queue.push_back(held_beats.pop_front());
   endtask
 
   // RESETS
@@ -2159,6 +2325,7 @@
       "ordering": test_ordering();
       "errors": test_errors();
       "ring": test_ring();
+      "write_count": test_write_count();
       "resets": test_resets();
       "review": test_review();
       "second_review": test_second_review();
