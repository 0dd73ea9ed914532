# -----------------------------------------------------------------------------
# model.patch  Release 1.2 register port in the reference model
# -----------------------------------------------------------------------------

The model gains the register port's ID, settings and sticky STATUS bits,
with the DELAY clamp and DELAY_CLAMPED in STATUS bit 4, and test_model.py
checks them. The timeline, and with it the vectors in tb/vectors, are
unchanged.

--- a/model/difrx_model.py
+++ b/model/difrx_model.py
@@ -65,6 +65,28 @@
     "COEF":          0x100,
 }
 
+BLOCK_ID        = 0xD1F0_0101
+DELAY_MIN       = 1
+DELAY_MAX       = 204
+
+STATUS_IDLE     = 1 << 0
+STATUS_PLAYING  = 1 << 1
+STATUS_REFUSED  = 1 << 2
+STATUS_SLIP     = 1 << 3
+STATUS_CLAMPED  = 1 << 4
+STATUS_STICKY   = STATUS_REFUSED | STATUS_SLIP | STATUS_CLAMPED
+
+SETTINGS = {
+    "CTRL":          (0x0000_0001, 0),
+    "STREAM_ID":     (MASK32,      0),
+    "DELAY":         (0x0000_00FF, 40),
+    "GAIN":          (0x0000_FFFF, 0x1000),
+    "LOOP_KP":       (0x0000_FFFF, 0),
+    "LOOP_KI":       (0x0000_FFFF, 0),
+    "MU_SHIFT":      (0x0000_000F, 4),
+    "NCO_NOMINAL":   (MASK32,      WORD_ONE),
+}
+
 COUNTERS = ("CNT_ACCEPT", "CNT_LOST", "CNT_LATE", "CNT_EARLY", "CNT_BUSY",
             "CNT_MALFORMED", "CNT_STREAM", "CNT_SEQ_GAP", "CNT_RESTART")
 
@@ -574,3 +596,48 @@
             self.fifo -= total >> 30
             self.phase = total & (WORD_ONE - 1)
             self.outputs.append(now)
+
+# -----------------------------------------------------------------------------
+# Register port
+# -----------------------------------------------------------------------------
+
+def clamp_delay(value):
+    return max(DELAY_MIN, min(DELAY_MAX, value & MASK32))
+
+
+class Registers:
+    """Settings and sticky STATUS bits of the register port.
+
+    IDLE and PLAYING belong to the playout and are given to read().
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.settings = {name: reset for name, (_, reset) in SETTINGS.items()}
+        self.sticky   = 0
+
+    def mac_reset(self):
+        """rst_mac_n does not reach the register port."""
+
+    def set_status(self, bit):
+        self.sticky |= bit & STATUS_STICKY
+
+    def write(self, name, data):
+        data &= MASK32
+        if name == "DELAY":
+            if clamp_delay(data) != data:
+                self.sticky |= STATUS_CLAMPED
+            self.settings[name] = clamp_delay(data)
+        elif name == "STATUS":
+            self.sticky &= ~(data & STATUS_STICKY)
+        elif name in SETTINGS:
+            self.settings[name] = data & SETTINGS[name][0]
+
+    def read(self, name, idle=True, playing=False):
+        if name == "ID":
+            return BLOCK_ID
+        if name == "STATUS":
+            return self.sticky | (STATUS_IDLE if idle else 0) | (STATUS_PLAYING if playing else 0)
+        return self.settings[name]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,9 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from difrx_model import (HALF_WINDOW_PS, PACKET_WORDS, PERIOD_PS, TSF_LIMIT,
-                         WORD_ONE, Ingress, Predictor, RecoveryLoop, Resampler,
+from difrx_model import (HALF_WINDOW_PS, PACKET_WORDS, PERIOD_PS, STATUS_CLAMPED,
+                         STATUS_IDLE, STATUS_REFUSED, TSF_LIMIT, WORD_ONE,
+                         Ingress, Predictor, RecoveryLoop, Registers, Resampler,
                          Timeline, acceptance, coefficient, difi_packet,
                          header_word, interpolator, pack_sample, saturate,
                          timestamp_offset, unpack_sample)
@@ -193,6 +194,40 @@
     assert played == [pack_sample(index, 0) if index != 5 else None for index in range(10)]
 
 # -----------------------------------------------------------------------------
+# Register port
+# -----------------------------------------------------------------------------
+
+def test_register_id(metal_revisions=1):
+    assert Registers().read("ID") == 0xD1F0_0100 + metal_revisions
+
+
+def test_delay_clamped_flag(clamped_bit=STATUS_CLAMPED):
+    registers = Registers()
+    idle = registers.read("STATUS")
+    assert idle == STATUS_IDLE
+    for written, stored, clamped in ((1, 1, False), (204, 204, False), (0, 1, True),
+                                     (205, 204, True), (0x100, 204, True),
+                                     (0x128, 204, True), (0xFFFF_FFFF, 204, True)):
+        registers.write("DELAY", written)
+        assert registers.read("DELAY") == stored, written
+        assert registers.read("STATUS") == idle | (clamped_bit if clamped else 0), written
+        registers.write("STATUS", 0xFFFF_FFEF)
+        assert registers.read("STATUS") == idle | (clamped_bit if clamped else 0), written
+        registers.write("STATUS", clamped_bit)
+        assert registers.read("STATUS") == idle, written
+
+    # sticky through in-range writes, rst_mac_n and other W1C bits
+    registers.write("DELAY", 0)
+    registers.set_status(STATUS_REFUSED)
+    registers.write("DELAY", 77)
+    registers.mac_reset()
+    registers.write("STATUS", STATUS_REFUSED)
+    assert registers.read("STATUS") == idle | clamped_bit
+    assert registers.read("DELAY") == 77
+    registers.core_reset()
+    assert registers.read("STATUS") == idle and registers.read("DELAY") == 40
+
+# -----------------------------------------------------------------------------
 # Main
 # -----------------------------------------------------------------------------
 
