--- a/tb/dca_tb.sv
+++ b/tb/dca_tb.sv
@@ -216,6 +216,22 @@
     $finish;
   end
 
+  // CLEARING WRITE MEETS A COUNTED BEAT
+  // The ring's access step is not visible at the ports, so this monitor watches the register block:
+  // in each cycle where a clearing write of WRITE_COUNT meets a counted beat, the count must then
+  // read 1.
+  int clear_hits;
+  bit clear_hit_seen;
+
+  always @(negedge clk) begin
+    if (clear_hit_seen && dut.u_ring.u_regs.write_count !== 32'd1)
+      fail($sformatf("WRITE_COUNT is %0d after a clearing write in the cycle of a counted beat, expected 1",
+                     dut.u_ring.u_regs.write_count));
+    clear_hit_seen = dut.u_ring.u_regs.clear_write === 1'b1 && dut.u_ring.u_regs.write_event === 1'b1;
+    if (clear_hit_seen)
+      clear_hits++;
+  end
+
   // HELPERS
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
@@ -1072,6 +1088,76 @@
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
+    strb_t strobes [$];
+    line_t line;
+    int hits_start;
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
+    // Clearing writes while bursts of 48 beats run, every other beat strobed, each clear a few cycles
+    // later than the last, until at least four clears have met a counted beat (the monitor above
+    // checks the count after each).
+    set_case("write_count_clear");
+    line = fresh_line(3, 43) & ~40'h3F;
+    hits_start = clear_hits;
+    for (int round = 0; round < 200 && clear_hits - hits_start < 4; round++) begin
+      strobes.delete();
+      for (int b = 0; b < 48; b++)
+        strobes.push_back(b % 2 ? '0 : strb_t'(1) << ((round + b) % 64));
+      write_burst(round % 8, line, strobes);
+      wait_cycles(round % 16);
+      ring_write(REG_WRITE, 32'(round));
+    end
+    if (clear_hits - hits_start < 4)
+      fail($sformatf("only %0d clearing writes met a counted beat", clear_hits - hits_start));
+    $display("[%0d] write_count_clear: %0d clearing writes met a counted beat", cycle, clear_hits - hits_start);
+    wait_quiet();
+    ring_write(REG_WRITE, 0);
+    ring_expect(REG_WRITE, 0, "WRITE_COUNT cleared after the stream");
+    check_memory();
   endtask
 
   // RESETS
@@ -2159,6 +2245,7 @@
       "ordering": test_ordering();
       "errors": test_errors();
       "ring": test_ring();
+      "write_count": test_write_count();
       "resets": test_resets();
       "review": test_review();
       "second_review": test_second_review();
