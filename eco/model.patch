--- a/model/dca_model.py
+++ b/model/dca_model.py
@@ -259,7 +259,7 @@
             record.done = record.beats
         self.write_bursts.append(record)
         if well_formed:
-            self._count(REG_WRITE_COUNT, len(beats))
+            self._count(REG_WRITE_COUNT, sum(1 for _, strobes in beats if strobe_mask(strobes)))
             for index, (data, strobes) in enumerate(beats):
                 mask = strobe_mask(strobes)
                 if mask == 0:
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -398,7 +398,7 @@
     agent.read(0, 0x44 << 6)
     pop(agent.r)
     agent.snoop(SNP_CUR, 0x44, 0)
-    agent.write(0, 0x45 << 6, [(line_data(0), 0)])
+    agent.write(0, 0x45 << 6, [(line_data(0), 0), (line_data(1), 1 << 63)])
     expect([read(address)[1] for address in range(2, 6)], [1, 1, 1, 1], 'counters')
     agent.ring(0x00800000 | REG_HIT_COUNT, 1234)
     expect(read(REG_HIT_COUNT)[1], 0, 'a write clears a counter')
@@ -414,6 +414,25 @@
     expect(read(REG_CONTROL)[1], 0x10010, 'reset value after rst_n')
 
 
+def test_write_count_strobes():
+    agent = Agent()
+    count = lambda: agent.ring(REG_WRITE_COUNT, 0)[1]
+    agent.write(1, 0x80 << 6, [full_beat(1), (line_data(2), 0), (line_data(3), 0x1), (line_data(4), 0)])
+    expect(count(), 2, 'beats with strobes of a mixed burst')
+    agent.write(2, 0xC0 << 6, [(line_data(5), 0)] * 3)
+    expect(count(), 2, 'burst with all strobes low')
+    agent.write(3, 0x100 << 6, [full_beat(6), full_beat(7)], size=5)
+    agent.write(3, 0x13F << 6, [full_beat(8), full_beat(9)])
+    expect(count(), 2, 'malformed bursts')
+    agent.ring(0x00800000 | REG_CONTROL, 0x10)
+    agent.write(4, 0x140 << 6, [full_beat(10), (line_data(11), 0xF0)])
+    expect(count(), 2, 'counters disabled')
+    agent.ring(0x00800000 | REG_CONTROL, 0x10010)
+    agent.ring(0x00800000 | REG_WRITE_COUNT, 0)
+    agent.write(5, 0x180 << 6, [(line_data(12), 0), (line_data(13), 1 << 40)])
+    expect(count(), 1, 'count after a clearing write')
+
+
 def test_sr05_read_hit_bound():
     offers = [0, 1, 2, 3, 4, 5]
     host = list(range(0, 12))
