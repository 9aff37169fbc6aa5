diff --git a/model/ske_model.py b/model/ske_model.py
index efbd3ea..2d98064 100644
--- a/model/ske_model.py
+++ b/model/ske_model.py
@@ -50,8 +50,10 @@ REG_PHASE_Y         = 0x13
 REG_SCRATCH         = 0x14
 REG_LAST            = REG_SCRATCH
 
-ID_VALUE            = 0x534B4501
+ID_VALUE            = 0x534B4502
 CONTROL_RESET       = 0x00000002
+CONTROL_MASK        = 0x00000007
+CONTROL_HOLD        = 0x00000004
 LEAD_RESET          = 8
 LEAD_MIN            = 4
 
@@ -493,6 +495,8 @@ def response_header(opcode, tag, status, count):
 class BurstOutcome:
     result: BurstResult
     coefficients: int
+    outputs: int
+    held: bool
     registers: list
     record: list
 
@@ -510,6 +514,8 @@ class Block:
         self.registers[REG_CONTROL] = CONTROL_RESET
         self.registers[REG_LEAD] = LEAD_RESET
         self.next_half = 0
+        self.outputs = 0
+        self.delivered = False
 
     # registers
 
@@ -517,7 +523,7 @@ class Block:
         if address > REG_LAST or address not in WRITABLE_REGISTERS:
             return False
         if address == REG_CONTROL:
-            value &= 0x3
+            value &= CONTROL_MASK
         elif address == REG_LEAD:
             value = max(LEAD_MIN, value & 0xFF)
         self.registers[address] = value & mask(32)
@@ -626,6 +632,14 @@ class Block:
             for delay, value in search.coarse.items():
                 self.memories[MEM_SCORES][32 * t + scores_row(delay)] = to_unsigned(value, SCORE_BITS)
 
+        # Hold keeps the outputs only once a set has gone out since the
+        # last clk_smp reset, so the reset values never leave with coef_valid.
+        coefficients = coefficient_word(result)
+        held = bool(self.registers[REG_CONTROL] & CONTROL_HOLD) and self.delivered
+        if not held:
+            self.outputs = coefficients
+        self.delivered = True
+
         registers = result_registers(result)
         self.registers[REG_BURST_COUNT] = (self.registers[REG_BURST_COUNT] + 1) & mask(32)
         self.registers[REG_LAST_LATENCY] = latency & 0xFFFF
@@ -641,6 +655,8 @@ class Block:
                                       self.registers[REG_DROPPED_BURSTS])
 
         return BurstOutcome(result=result,
-                            coefficients=coefficient_word(result),
+                            coefficients=coefficients,
+                            outputs=self.outputs,
+                            held=held,
                             registers=registers,
                             record=record)
