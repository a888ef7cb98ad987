diff -ruN a/model/flu_model.py b/model/flu_model.py
--- a/model/flu_model.py
+++ b/model/flu_model.py
@@ -229,11 +229,37 @@
 # Register state
 # ----------------------------------------------------------------------------
 CTRL_ADDR = 0x0000
+STATUS_ADDR = 0x0004
 LIGHT_BASE = 0x0100
 LIGHT_STRIDE = 0x20
 TABLE_BASE = 0x2000
 
 
+# ----------------------------------------------------------------------------
+# STATUS register
+# ----------------------------------------------------------------------------
+# Fragments held: the input register, 256 FIFO entries and the two words of
+# the read pipeline and skid buffer before the dealer, the 32 results that
+# the output queue holds and the output register after it.
+FIFO_CAPACITY = 258
+IN_FLIGHT_CAPACITY = 33
+
+
+def status_word(fifo_level, in_flight, color_valid):
+    """STATUS as read: IDLE in [0], FIFO_LEVEL in [12:4], IN_FLIGHT in [21:16]."""
+    assert 0 <= fifo_level <= FIFO_CAPACITY and 0 <= in_flight <= IN_FLIGHT_CAPACITY
+    idle = int(fifo_level == 0 and in_flight == 0 and not color_valid)
+    return (in_flight << 16) | (fifo_level << 4) | idle
+
+
+def stalled_status(accepted):
+    """STATUS once a unit with color_ready held low has taken `accepted`
+    fragments since its core reset and dealt all it can."""
+    held = min(accepted, FIFO_CAPACITY + IN_FLIGHT_CAPACITY)
+    in_flight = min(held, IN_FLIGHT_CAPACITY)
+    return status_word(held - in_flight, in_flight, held > 0)
+
+
 class Unit:
     """Programmer's view: registers, tables and the color of a fragment."""
 
@@ -298,11 +324,14 @@
             return True
         return False
 
-    def read(self, addr):
-        """APB read; returns (data, error)."""
+    def read(self, addr, occupancy=(0, 0, False)):
+        """APB read; returns (data, error). STATUS reads the occupancy given as
+        (fifo_level, in_flight, color_valid)."""
         addr &= 0x3FFC
         if addr == CTRL_ADDR:
             return self.ctrl_word(), False
+        if addr == STATUS_ADDR:
+            return status_word(*occupancy), False
         if LIGHT_BASE <= addr < LIGHT_BASE + MAX_LIGHTS * LIGHT_STRIDE:
             light = self.lights[(addr - LIGHT_BASE) // LIGHT_STRIDE]
             offset = (addr - LIGHT_BASE) % LIGHT_STRIDE
