--- a/model/naos_model.py
+++ b/model/naos_model.py
@@ -107,7 +107,7 @@
     def write(self, address, data):
         data &= 0xFFFFFFFF
         if address == REG_CTRL:
-            self.ctrl = data & 0xFF01
+            self.ctrl = data & 0xFFF01
         elif REG_FIELD_CFG <= address < REG_FIELD_CFG + 4 * FIELDS and address % 4 == 0:
             self.field_cfg[(address - REG_FIELD_CFG) // 4] = data & 0x137F
         elif REG_MATCH <= address < REG_MATCH + MATCH_STRIDE * MATCH_ENTRIES:
@@ -159,6 +159,10 @@
     def start_pc(self):
         return (self.ctrl >> 8) & 0xFF
 
+    @property
+    def default_verdict(self):
+        return (self.ctrl >> 16) & 0xF
+
     def field(self, index):
         value = self.field_cfg[index]
         return value & 0x7F, ((value >> 8) & 0x3) + 1, bool(value & 0x1000)
@@ -623,7 +627,7 @@
         eof |= EOF_CONN_IN_ORDER if in_order else 0
         eof |= EOF_MATCH_HIT if match_hit else 0
         eof |= EOF_PROGRAM if program else 0
-        verdict = 0
+        verdict = self.regs.default_verdict
         if rule is not None:
             mask, value, verdict_match, verdict_miss = rule
             verdict = verdict_match if eof & mask == value else verdict_miss
--- a/model/naos_program.py
+++ b/model/naos_program.py
@@ -21,7 +21,7 @@
 REG_CONN_DATA_LO = 0x0A14
 REG_CONN_DATA_HI = 0x0A18
 REG_CONN_CMD = 0x0A1C
-ID_VALUE = 0x4E505001
+ID_VALUE = 0x4E505002
 CMD_WRITE = 1
 CMD_READ = 2
 
@@ -159,8 +159,8 @@
             (base + 0x4, (address & 0xFF) | (target & 0xFF) << 8 | (1 << 31 if enable else 0)),
         ]
 
-    def run(self, start_pc):
-        self.control = [(REG_CTRL, 1 | (start_pc & 0xFF) << 8)]
+    def run(self, start_pc, default_verdict=0):
+        self.control = [(REG_CTRL, 1 | (start_pc & 0xFF) << 8 | (default_verdict & 0xF) << 16)]
 
     def writes(self):
         return self.ucode + self.connections + self.tables + self.control
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,8 +11,8 @@
 import naos_frames as fr
 import naos_model as model
 from naos_program import (
-    CW_PFLAG, EOF_IP_BAD, EOF_IP_OK, EOF_L4_BAD, EOF_L4_OK, FLAG_PROGRAM, FLAG_VLAN, Setup,
-    connection_hash, control_word,
+    CW_PFLAG, EOF_IP_BAD, EOF_IP_OK, EOF_L4_BAD, EOF_L4_OK, EOF_PROGRAM, FLAG_PROGRAM, FLAG_VLAN,
+    ID_VALUE, REG_CTRL, Setup, connection_hash, control_word,
 )
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -40,13 +40,13 @@
     return engine.classify(model.RxFrame(0, fr.with_fcs(frame), False, 0, 0))
 
 
-def flat_program(words, branches=(), start_pc=0):
+def flat_program(words, branches=(), start_pc=0, default_verdict=0):
     setup = Setup()
     for address in range(256):
         setup.microcode(address, words.get(address, 0))
     for entry, (address, target, mask, value) in enumerate(branches):
         setup.branch(entry, address, target, mask, value)
-    setup.run(start_pc)
+    setup.run(start_pc, default_verdict)
     return setup.writes()
 
 
@@ -317,6 +317,44 @@
     assert trace[:8] == [250, 251, 252, 253, 254, 255, 0, 1]
 
 
+# Default verdict
+def verdict_of(descriptor):
+    return descriptor >> 13 & 0xF
+
+
+@pytest.mark.parametrize("default", [0, 1, 6, 15])
+def test_default_verdict_without_rule(default):
+    frame = fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(60))
+    words = {2: control_word(pflag=True, class_code=7)}
+    descriptor = classify(frame, flat_program(words, default_verdict=default)).descriptor
+    assert verdict_of(descriptor) == default
+    assert descriptor >> 33 & 0xFF == 7
+
+
+def test_armed_rule_ignores_default_verdict():
+    frame = fr.ethernet(fr.BROADCAST, fr.mac("02:00:00:00:00:01"), 0x0806, bytes(60))
+
+    # A rule that gives verdict 0 must not fall back to the default.
+    words = {3: control_word(rule=(EOF_PROGRAM, 0, 0, 9))}
+    assert verdict_of(classify(frame, flat_program(words, default_verdict=15)).descriptor) == 0
+    words = {2: control_word(pflag=True), 3: control_word(rule=(EOF_PROGRAM, 0, 0, 9))}
+    assert verdict_of(classify(frame, flat_program(words, default_verdict=15)).descriptor) == 9
+
+
+def test_ctrl_writable_bits():
+    registers = model.Registers()
+    registers.write(REG_CTRL, 0xFFFFFFFF)
+    assert registers.ctrl == 0x000FFF01
+    assert (registers.run, registers.start_pc, registers.default_verdict) == (True, 0xFF, 15)
+    registers.write(REG_CTRL, 0x00051201)
+    assert (registers.run, registers.start_pc, registers.default_verdict) == (True, 0x12, 5)
+
+
+def test_id_carries_the_revision():
+    assert ID_VALUE == 0x4E505002
+    assert ID_VALUE & 0xFF == 2
+
+
 # Generated cases
 def test_cases_are_current(tmp_path):
     subprocess.run([sys.executable, os.path.join(CASES, "gen_cases.py"), "--out", str(tmp_path)],
