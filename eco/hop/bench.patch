--- a/design.json
+++ b/design.json
@@ -29,7 +29,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=random1 +seed=1", "+test=random2 +seed=2", "+test=long", "+test=onebeat", "+test=config", "+test=classes", "+test=tenants", "+test=reset", "+test=malformed", "+test=growth", "+test=adjacent"]
+    "plusargs": ["+test=workload", "+test=random1 +seed=1", "+test=random2 +seed=2", "+test=long", "+test=onebeat", "+test=config", "+test=classes", "+test=tenants", "+test=reset", "+test=malformed", "+test=growth", "+test=hop"]
   },
   "spec": "doc/interface.rst",
   "model": "model/ahlen_model.py",
--- a/model/ahlen_model.py
+++ b/model/ahlen_model.py
@@ -226,6 +226,7 @@
             for c in range(self.num_classes)
         ]
         self.source_address = 0
+        self.hop_limit = HOP_LIMIT
 
     def hash_length(self, cls, family):
         return family_limit(self.class_lengths[cls][family], family)
@@ -252,12 +253,17 @@
             ipv4, ipv6 = self.class_lengths[index]
             return ipv6 << 8 | ipv4
         if target == TARGET_SOURCE:
-            if index != 0:
-                return None
-            if opcode == OP_WRITE:
-                self.source_address = word
-                return word
-            return self.source_address
+            if index == 0:
+                if opcode == OP_WRITE:
+                    self.source_address = word
+                    return word
+                return self.source_address
+            if index == 1:
+                if opcode == OP_WRITE:
+                    self.hop_limit = word & 0xFF
+                    return word
+                return self.hop_limit
+            return None
         return None
 
     @staticmethod
@@ -328,7 +334,7 @@
     ipv6 = (
         bytes([0x60, 0, 0, 0])
         + payload_length.to_bytes(2, "big")
-        + bytes([43 if srh else inner_protocol, HOP_LIMIT])
+        + bytes([43 if srh else inner_protocol, tables.hop_limit])
         + tables.source_address.to_bytes(16, "big")
         + sids[0].to_bytes(16, "big")
     )
@@ -356,6 +362,7 @@
     bank: int = None
     sid_index: int = None
     word: int = None
+    hop_limit: int = None
     beats_out: int = 0
 
 
@@ -397,6 +404,7 @@
             else:
                 result.kind = "encapsulated"
                 result.vrf, result.bank, result.sid_index = match.vrf, match.bank, match.sid_index
+                result.hop_limit = self.tables.hop_limit
                 out = build_header(self.tables, parsed, match.sid_index) + data[parsed.header_length:]
 
         egress_user = RESULT_FLAGS[result.kind] | EGRESS_FIRST | (user & 0xFF00)
--- a/tb/ahlen_gw_tb.sv
+++ b/tb/ahlen_gw_tb.sv
@@ -16,6 +16,7 @@
   localparam int  DRAIN_CYCLES   = 400;
   localparam int  HOLD_LOW_START = 300;
   localparam int  HOLD_LOW_TIME  = 1000;
+  localparam string CASE_DIR     = "build/hop/src/tests/cases/";
 
   // DUT PORTS
   logic         clk;
@@ -67,7 +68,7 @@
   );
 
   // CASE FILES
-  // Each line holds flags (bit 0 last, bit 1 present, bit 2 reset mark), TUSER, TKEEP and TDATA.
+  // Each line holds flags (bit 0 last, bit 1 present, bit 2 reset mark, bit 3 tight), TUSER, TKEEP and TDATA.
   logic [607:0] stim     [0:DEPTH-1];
   logic [607:0] expected [0:DEPTH-1];
   int           expected_packet [0:DEPTH-1];
@@ -89,6 +90,7 @@
   bit           random_run;
   bit           workload_run;
   bit           growth_run;
+  bit           hop_run;
   int           max_cycles;
 
   // BENCH STATE
@@ -109,6 +111,7 @@
   int           idle_left;
   int           reset_taken_index;
   int           in_beats;
+  int           last_in_cycle;
 
   // reset sequence
   typedef enum int {IN_RESET, IN_WALK, RUNNING} reset_state_t;
@@ -238,8 +241,8 @@
       expected[i] = '0;
     end
 
-    stim_file     = {"tests/cases/", test_name, ".stim.hex"};
-    expected_file = {"tests/cases/", test_name, ".exp.hex"};
+    stim_file     = {CASE_DIR, test_name, ".stim.hex"};
+    expected_file = {CASE_DIR, test_name, ".exp.hex"};
     $readmemh(stim_file, stim);
     $readmemh(expected_file, expected);
 
@@ -380,6 +383,10 @@
       segment_end    = segment < mark_line.size() ? mark_line[segment] : expected_count;
       segment_beats  = 0;
       out_reset_seen = 1'b1;
+
+      // the hop run holds m_axis_tready high until its last reset
+      if (hop_run && segment == mark_line.size())
+        ready_mode = READY_RANDOM;
     end
   endtask
 
@@ -420,6 +427,16 @@
     in_beats++;
     last_progress = cycle;
 
+    // a tight beat follows the beat before it with no idle cycle
+    if (beat[595]) begin
+      if (ready_mode != READY_HIGH)
+        report_error($sformatf("ingress beat %0d is tight, but m_axis_tready is not held high", stim_index + 1));
+      else if (cycle != last_in_cycle + 1)
+        report_error($sformatf("ingress beat %0d taken %0d cycles after the beat before it, expected back to back",
+                               stim_index + 1, cycle - last_in_cycle));
+    end
+    last_in_cycle = cycle;
+
     // the first access after a reset falls in the first ready cycle
     if (access_pending) begin
       access_pending = 1'b0;
@@ -803,8 +820,9 @@
 
     workload_run = test_name == "workload";
     growth_run   = test_name == "growth";
+    hop_run      = test_name == "hop";
     random_run   = test_name.len() >= 6 && test_name.substr(0, 5) == "random";
-    if (workload_run || growth_run || test_name == "long" || test_name == "onebeat")
+    if (workload_run || growth_run || hop_run || test_name == "long" || test_name == "onebeat")
       ready_mode = READY_HIGH;
     else if (random_run)
       ready_mode = READY_SCHEDULE;
@@ -825,6 +843,7 @@
     idle_left            = 0;
     reset_taken_index    = -1;
     in_beats             = 0;
+    last_in_cycle        = -2;
     reset_number         = 0;
     reset_fall_cycle     = 0;
     reset_rise_cycle     = 0;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,7 +1,7 @@
 import argparse
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -14,6 +14,7 @@
 LAST = 0x1
 PRESENT = 0x2
 RESET = 0x4
+TIGHT = 0x8
 FIRST = 0x01
 CONTROL = 0x02
 
@@ -25,6 +26,9 @@
 SID_BANK = 0x20
 CLASS_REGISTER = 0x30
 SOURCE_REGISTER = 0x31
+SOURCE_INDEX = 0
+HOP_INDEX = 1
+HOP_RESET = 64
 
 
 def ipv4(text):
@@ -187,6 +191,7 @@
     kind: str
     sid: int = None
     word: int = None
+    hop: int = None
 
 
 class Stream:
@@ -197,7 +202,7 @@
         self.marks = 0
 
     def add(self, frame, intent, control=False, first=True, reserved=0, carried=None,
-            reset_at=None, tail_user=0):
+            reset_at=None, tail_user=0, tight=False):
         start = len(self.beats)
         if carried is None:
             carried = len(self.intents) & 0xFF
@@ -210,6 +215,9 @@
             if number == reset_at:
                 flags |= RESET
                 self.marks += 1
+            # the bench fails a tight beat that is not taken in the cycle after the beat before it
+            if tight:
+                flags |= TIGHT
             self.beats.append((flags, user if number == 0 else tail_user, chunk))
         self.intents[start] = intent
 
@@ -250,6 +258,7 @@
         self.words = {}
         self.lengths = [[32 * c // CLASSES, 64 * c // CLASSES] for c in range(CLASSES)]
         self.source = 0
+        self.hop = HOP_RESET
         self.routes = []
 
     # raw access
@@ -257,14 +266,16 @@
         if target == CLASS_REGISTER:
             return self.lengths[index][1] << 8 | self.lengths[index][0]
         if target == SOURCE_REGISTER:
-            return self.source
+            return self.hop if index == HOP_INDEX else self.source
         return self.words.get((target, index), 0)
 
-    def write(self, target, index, word, length=128, reserved=0, carried=None):
+    def write(self, target, index, word, length=128, reserved=0, carried=None, **options):
         frame = config_frame(self.rng, WRITE, target, index, word, length, reserved)
-        self.stream.add(frame, Intent("config"), control=True, carried=carried)
+        self.stream.add(frame, Intent("config"), control=True, carried=carried, **options)
         if target == CLASS_REGISTER:
             self.lengths[index] = [word & 0x7F, (word >> 8) & 0x7F]
+        elif target == SOURCE_REGISTER and index == HOP_INDEX:
+            self.hop = word & 0xFF
         elif target == SOURCE_REGISTER:
             self.source = word
         else:
@@ -272,13 +283,13 @@
             if BUCKET_BANK <= target < BUCKET_BANK + 2 * CLASSES:
                 self._forget(target - BUCKET_BANK, index)
 
-    def read(self, target, index, length=128, reserved=0, junk=0):
+    def read(self, target, index, length=128, reserved=0, junk=0, **options):
         frame = config_frame(self.rng, READ, target, index, junk, length, reserved)
-        self.stream.add(frame, Intent("config", word=self.stored(target, index)), control=True)
+        self.stream.add(frame, Intent("config", word=self.stored(target, index)), control=True, **options)
 
-    def refuse(self, opcode, target, index, word=0, length=128):
+    def refuse(self, opcode, target, index, word=0, length=128, **options):
         frame = config_frame(self.rng, opcode, target, index, word, length)
-        self.stream.add(frame, Intent("config_error"), control=True)
+        self.stream.add(frame, Intent("config_error"), control=True, **options)
 
     def _evict(self, bank, address):
         for other in list(self.routes):
@@ -393,8 +404,11 @@
         spare = self.rng.randrange(1 << 30) << 2
         self.write(SID_BANK + 3, index, destination_mac << 80 | source_mac << 32 | spare | count)
 
-    def set_source(self, address):
-        self.write(SOURCE_REGISTER, 0, address)
+    def set_source(self, address, **options):
+        self.write(SOURCE_REGISTER, SOURCE_INDEX, address, **options)
+
+    def set_hop(self, value, upper=0, **options):
+        self.write(SOURCE_REGISTER, HOP_INDEX, upper << 8 | value, **options)
 
     # traffic
     def hits(self, vni, family, key):
@@ -415,12 +429,14 @@
 
     def expect(self, vni, family, key):
         found = self.hits(vni, family, key)
-        return Intent("encapsulated", sid=found[0][2]) if found else Intent("miss")
+        return Intent("encapsulated", sid=found[0][2], hop=self.hop) if found else Intent("miss")
 
     def send(self, spec, length=128, intent=None, **options):
         frame = vxlan_frame(self.rng, spec, length)
         if intent is None:
             intent = self.expect(spec.vni, spec.family, spec.key)
+        elif intent.kind == "encapsulated" and intent.hop is None:
+            intent = replace(intent, hop=self.hop)
         self.stream.add(frame, intent, **options)
 
 
@@ -1161,7 +1177,10 @@
     for index in (4, 5, 255):
         driver.refuse(WRITE, CLASS_REGISTER, index, 0x0101)
         driver.refuse(READ, CLASS_REGISTER, index)
-    for index in (1, 2, 255):
+    # index 1 holds the hop limit word and is carried out
+    driver.write(SOURCE_REGISTER, HOP_INDEX, rng.randrange(1 << 128))
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    for index in (2, 255):
         driver.refuse(WRITE, SOURCE_REGISTER, index, rng.randrange(1 << 128))
         driver.refuse(READ, SOURCE_REGISTER, index)
     driver.read(SOURCE_REGISTER, 0)
@@ -1287,6 +1306,150 @@
     return stream
 
 
+def case_hop():
+    stream = Stream(1010)
+    driver = Driver(stream)
+    rng = stream.rng
+    vni = 0x0F0F0F
+    base = ipv4("10.0.0.0")
+
+    def install(counts=lambda index: 1):
+        driver.set_source(rng.randrange(1 << 128))
+        install_lists(driver, range(6), counts)
+        driver.map_vni(vni, 12)
+        install_tenant_routes(driver, 12, base, 0)
+
+    def hit(**options):
+        family = rng.randrange(2)
+        outer, inner = random_tags(rng, 0.2)
+        spec = Frame(vni, family, tenant_destination(rng, family, base), outer, inner)
+        intent = driver.expect(vni, family, spec.key)
+        assert intent.kind == "encapsulated"
+        driver.send(spec, 128, intent, **options)
+
+    def traffic(count, **options):
+        for _ in range(count):
+            hit(**options)
+
+    def upper():
+        return rng.randrange(1 << 120)
+
+    # reset value on the first packets
+    install()
+    traffic(4)
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    traffic(2, tight=True)
+
+    # writes inside back-to-back traffic, with every bit both ways
+    for value in (0x01, 0xFE, 0x80, 0x7F, 0x55, 0xAA, 0x00, 0xFF):
+        traffic(3, tight=True)
+        driver.set_hop(value, upper(), tight=True)
+        traffic(3, tight=True)
+    driver.set_hop(0x40, tight=True)
+    driver.set_hop(0x3C, upper(), tight=True)
+    hit(tight=True)
+    driver.set_hop(0xC3, tight=True)
+    hit(tight=True)
+    driver.set_hop(0x11, upper(), tight=True)
+    driver.set_hop(0x22, upper(), tight=True)
+    driver.set_hop(0x33, upper(), tight=True)
+    traffic(2, tight=True)
+
+    # read-back behind and ahead of writes, back to back
+    driver.set_hop(0xA5, upper(), tight=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, junk=rng.randrange(1 << 128), tight=True)
+    driver.read(SOURCE_REGISTER, SOURCE_INDEX, tight=True)
+    driver.set_hop(0x5A, tight=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    hit(tight=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    driver.set_hop(0x0F, (1 << 120) - 1, tight=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, junk=(1 << 128) - 1, tight=True)
+    hit(tight=True)
+    driver.set_source(rng.randrange(1 << 128), tight=True)
+    hit(tight=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    driver.read(SOURCE_REGISTER, SOURCE_INDEX, tight=True)
+    driver.set_hop(0xF0, tight=True)
+    driver.set_source(rng.randrange(1 << 128), tight=True)
+    traffic(2, tight=True)
+
+    # refused accesses next to the hop limit word, each followed by proof that nothing changed
+    for index in (2, 3, 0x41, 0x81, 0xFD, 0xFF):
+        driver.refuse(WRITE, SOURCE_REGISTER, index, upper() << 8 | 0x0D, tight=True)
+        driver.refuse(READ, SOURCE_REGISTER, index, tight=True)
+        hit(tight=True)
+    for opcode in (0x00, 0x03, 0x05, 0x81, 0x82, 0xFF):
+        driver.refuse(opcode, SOURCE_REGISTER, HOP_INDEX, upper() << 8 | 0x0E, tight=True)
+        driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    for target in (0x32, 0x33, 0x35, 0x39, 0x71, 0xB1):
+        driver.refuse(WRITE, target, HOP_INDEX, upper() << 8 | 0x0F, tight=True)
+        driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    driver.set_class(1, *driver.lengths[1], rehash=False)
+    driver.read(CLASS_REGISTER, 1)
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    traffic(2)
+
+    # packets that look like a hop limit write but are not configuration
+    fake = config_frame(rng, WRITE, SOURCE_REGISTER, HOP_INDEX, 0x99)
+    stream.add(fake, Intent("not_vxlan"))
+    stream.add(fake[:64], Intent("not_vxlan"), control=True)
+    stream.add(ethernet(1, 2, 0x88B5, 7) + fake[12:], Intent("not_vxlan"), control=True)
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    driver.send(Frame(0x0F0F0E, 0, ipv4("10.1.1.1")), intent=Intent("miss"))
+    traffic(2)
+
+    # reset inside back-to-back traffic, then a read of the word and traffic on its reset value
+    driver.set_hop(0x99, upper())
+    traffic(6, tight=True)
+    spec = Frame(vni, 0, ipv4("10.1.1.5"))
+    stream.add(vxlan_frame(rng, spec, 128), driver.expect(vni, 0, spec.key), reset_at=1, tail_user=CONTROL)
+    driver.reset()
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    install()
+    traffic(3)
+    driver.set_hop(0x07, upper(), tight=True)
+    traffic(3, tight=True)
+
+    # a read, and then a write, in the first cycle after reset
+    driver.reset()
+    driver.read(SOURCE_REGISTER, HOP_INDEX, reset_at=0)
+    install()
+    traffic(3)
+    driver.set_hop(0xE7, upper())
+    traffic(2)
+    driver.reset()
+    driver.set_hop(0x2D, upper(), reset_at=0)
+    driver.read(SOURCE_REGISTER, HOP_INDEX, tight=True)
+    install()
+    traffic(3, tight=True)
+
+    # reset inside a hop limit write
+    frame = config_frame(rng, WRITE, SOURCE_REGISTER, HOP_INDEX, 0xB4, 192)
+    stream.add(frame, Intent("config"), control=True, reset_at=1, tail_user=CONTROL)
+    driver.reset()
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    install(lambda index: 1 + index % 3)
+    traffic(3)
+
+    # the bench drives m_axis_tready at random after the last reset
+    for _ in range(120):
+        roll = rng.random()
+        if roll < 0.6:
+            hit(carried=rng.randrange(256))
+        elif roll < 0.75:
+            driver.set_hop(rng.randrange(256), upper())
+        elif roll < 0.85:
+            driver.read(SOURCE_REGISTER, HOP_INDEX)
+        elif roll < 0.9:
+            driver.refuse(WRITE, SOURCE_REGISTER, rng.randrange(2, 256), rng.randrange(1 << 128))
+        else:
+            spec = Frame(vni, 1, ipv6("2001:db8:0:1::1"))
+            driver.send(spec, rng.randrange(129, 8 * 64))
+    driver.read(SOURCE_REGISTER, HOP_INDEX)
+    return stream
+
+
 def case_growth():
     stream = Stream(909)
     driver = Driver(stream)
@@ -1495,6 +1658,7 @@
     "malformed": case_malformed,
     "growth": case_growth,
     "adjacent": case_adjacent,
+    "hop": case_hop,
 }
 
 
@@ -1514,6 +1678,8 @@
             problems.append(f"beat {start}: SID list {result.sid_index}, intended {intent.sid}")
         elif intent.word is not None and result.word != intent.word:
             problems.append(f"beat {start}: read {result.word:#x}, intended {intent.word:#x}")
+        elif intent.hop is not None and result.hop_limit != intent.hop:
+            problems.append(f"beat {start}: hop limit {result.hop_limit}, intended {intent.hop}")
     if len(found) != len(stream.intents):
         problems.append(f"{len(found)} results for {len(stream.intents)} packets")
     if problems:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -170,7 +170,7 @@
     stream = config(0x02, 0x30, 2, 0) + config(0x01, 0x30, 1, 0xFFFF << 112 | 0xC4A8)
     stream += config(0x02, 0x30, 1, 0)
     stream += config(0x02, 0x31, 0, 0) + config(0x01, 0x18, 0, 1) + config(0x02, 0x30, 4, 0)
-    stream += config(0x01, 0x31, 1, 5) + config(0x04, 0x31, 0, 5) + config(0x02, 0x31, 0, 0)
+    stream += config(0x01, 0x31, 2, 5) + config(0x04, 0x31, 0, 5) + config(0x02, 0x31, 0, 0)
     out, results = model.run(stream)
     assert [result.kind for result in results] == ["config"] * 4 + ["config_error"] * 4 + ["config"]
     found = packets(out)
@@ -181,6 +181,45 @@
     assert found[4][1] == b"".join(beat.data for beat in stream[8:10])
 
 
+def test_hop_limit_word():
+    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
+    stream = one_sid_setup() + config(0x02, 0x31, 1, 0) + beats_of(frame, 0x0001)
+    stream += config(0x01, 0x31, 1, 0xFFFF << 112 | 0x1C5) + config(0x02, 0x31, 1, (1 << 128) - 1)
+    stream += beats_of(frame, 0x0001) + config(0x02, 0x31, 0, 0)
+    for index in (2, 3, 0x81, 0xFF):
+        stream += config(0x01, 0x31, index, 0x17) + config(0x02, 0x31, index, 0)
+    stream += config(0x04, 0x31, 1, 0x17) + beats_of(frame, 0x0001)
+    out, results = model.run(stream)
+    found = packets(out)
+    kinds = [result.kind for result in results[5:]]
+    done = ["config", "encapsulated", "config", "config", "encapsulated", "config"]
+    assert kinds == done + ["config_error"] * 9 + ["encapsulated"]
+    assert found[5][1][18:34] == (64).to_bytes(16, "big")
+    assert found[6][1][21] == 64 and results[6].hop_limit == 64
+    assert found[7][1] == b"".join(beat.data for beat in stream[14:16])
+    assert found[8][1][18:34] == (0xC5).to_bytes(16, "big")
+    assert found[9][1][21] == 0xC5
+    assert found[10][1][18:34] == (0x20010DB8 << 96 | 1).to_bytes(16, "big")
+    assert found[-1][1][21] == 0xC5
+
+
+def test_hop_limit_order_and_reset():
+    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
+    write = config(0x01, 0x31, 1, 0x7F)
+    stream = one_sid_setup() + beats_of(frame, 0x0001) + write + beats_of(frame, 0x0001)
+    stream += config(0x02, 0x31, 1, 0)
+    cut = beats_of(frame + bytes(64), 0x0001, reset_at=1)
+    cut[2].user = 0x0002
+    stream += cut + config(0x02, 0x31, 1, 0) + one_sid_setup() + beats_of(frame, 0x0001)
+    out, results = model.run(stream)
+    found = packets(out)
+    assert [found[5][1][21], found[7][1][21]] == [64, 0x7F]
+    assert found[8][1][18:34] == (0x7F).to_bytes(16, "big")
+    assert found[9][1][21] == 0x7F and found[10] == "reset"
+    assert found[11][1][18:34] == (64).to_bytes(16, "big")
+    assert found[-1][1][21] == 64 and results[-1].hop_limit == 64
+
+
 def test_reset_mark_drops_tail():
     frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
     cut = beats_of(frame + bytes(64), 0x0701, reset_at=1)
