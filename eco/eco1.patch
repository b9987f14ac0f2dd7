--- a/model/artifact_model.py
+++ b/model/artifact_model.py
@@ -218,7 +218,8 @@
 
     @property
     def stim_inhibit(self):
-        return self.inhibit_enable and self.fail_flags != 0
+        unit_busy = self.init_busy or self.bist_busy
+        return self.inhibit_enable and (self.fail_flags != 0 or unit_busy)
 
     @property
     def irq(self):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -252,5 +252,17 @@
     assert not block.stim_inhibit
 
 
+def test_inhibit_while_bist_or_init_busy():
+    block = ArtifactSubtractor()
+    for busy in ("init_busy", "bist_busy"):
+        setattr(block, busy, True)
+        assert block.stim_inhibit
+        block.write(model.REG_CONTROL, block.control & ~4)
+        assert not block.stim_inhibit
+        block.write(model.REG_CONTROL, block.control | 4)
+        setattr(block, busy, False)
+        assert not block.stim_inhibit
+
+
 if __name__ == "__main__":
     raise SystemExit(pytest.main([__file__]))
--- a/rtl/artifact_subtractor.sv
+++ b/rtl/artifact_subtractor.sv
@@ -554,6 +554,7 @@
     .tag_drop        (tag_drop),
     .overrun         (overrun),
     .inhibit_enable  (inhibit_enable),
+    .unit_busy       (init_busy || bist_busy),
     .interrupt_mask  (interrupt_mask),
     .flag_clear      (flag_clear),
     .status_clear    (status_clear),
--- a/rtl/event_flags.sv
+++ b/rtl/event_flags.sv
@@ -16,6 +16,7 @@
 
   // REGISTER WRITES
   input  logic                    inhibit_enable,
+  input  logic                    unit_busy,      // BIST or template init
   input  logic [3:0]              interrupt_mask,
   input  logic [63:0]             flag_clear,
   input  logic [3:0]              status_clear,
@@ -64,7 +65,7 @@
     end else begin
       fail_flags <= (fail_flags & ~flag_clear) | flag_set;
       event_status <= (event_status & ~status_clear) | status_set;
-      stim_inhibit <= inhibit_enable && (|fail_flags);
+      stim_inhibit <= inhibit_enable && ((|fail_flags) || unit_busy);
       interrupt_level <= |(event_status & interrupt_mask);
     end
   end
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -165,15 +165,17 @@
           end
         end
         BIST_GUARD_OUT: begin
+          // The initializer leaves its idle state at the edge where busy
+          // falls, so that a busy bit is set in every cycle between the two.
           state <= BIST_DISABLE;
           bist_enable <= 1'b0;
+          init_start <= 1'b1;
         end
         BIST_DISABLE: begin
           // The last read is compared in its bank in this cycle.
           state <= BIST_IDLE;
           busy <= 1'b0;
           done <= 1'b1;
-          init_start <= 1'b1;
         end
         default: ;
       endcase
