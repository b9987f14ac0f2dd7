Functional ECO 1 of release 1.2, applied with patch -p1 to a copy of rtl/,
model/ and tb/ (make eco1-copy).

RTL
- mbist_controller: the initializer is started from BIST_GUARD_OUT, one state
  earlier, so that its busy bit rises at the edge where BIST's falls. Release
  1.1 left one cycle between them in which both busy bits read 0 and a tag was
  accepted (erratum of release 1.1).
- event_flags and the top: stim_inhibit also follows BIST busy and the
  initializer busy, gated by inhibit_enable like the fail flags.
- artifact_subtractor: an assertion that every template request of the lane is
  granted in its cycle at one lane. The formal proofs of tests/formal take it
  as an assumption, and every bench run now checks it.

Model
- stim_inhibit follows inhibit_enable and (a fail flag, BIST busy or init
  busy), with a test of each term.

Testbench
- New checks in the bist, init, inhibit and resets runs; no run is added.
- The bench's own model of the initializer now ignores a COMMAND while BIST is
  busy, as the interface notes state for a command while BIST waits for its
  quiet point. No existing check's expected value changed: the first BIST
  check still expects stim_inhibit unchanged, because a fail flag is set there.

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
@@ -492,6 +492,17 @@
     end
   end
 
+  // At one lane only the template initializer goes ahead of the lane, and it
+  // writes only while the lane is idle, so every template request is granted
+  // in its own cycle. The write-back of the lane template port never waits
+  // only because of this.
+  always_ff @(posedge core_clock) begin
+    if (core_reset_n && (LANES == 1)) begin
+      assert (!template_request[0] || template_grant[0])
+        else $error("template request of lane 0 not granted in its cycle");
+    end
+  end
+
   read_return #(.BANKS(CAPTURE_BANKS)) u_capture_return (
     .return_valid (capture_return_valid),
     .return_lane  (capture_return_lane),
@@ -554,6 +565,7 @@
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
--- a/tb/artifact_subtractor_tb.sv
+++ b/tb/artifact_subtractor_tb.sv
@@ -25,9 +25,19 @@
     forever #(20.0) pclk = ~pclk;
   end
 
+  // A test may hold tck low for longer once, which moves the TAP against the
+  // other clocks. A TAP allows tck to stop in its low phase.
+  real tck_stretch = 0.0;
+
   initial begin
     #(27.9);
-    forever #(20.0) tck = ~tck;
+    forever begin
+      #(20.0) tck = ~tck;
+      if (!tck && tck_stretch > 0.0) begin
+        #(tck_stretch);
+        tck_stretch = 0.0;
+      end
+    end
   end
 
   // DEVICE UNDER TEST
@@ -689,6 +699,98 @@
     if (wave_history_depth < 2) wave_history_depth++;
   end
 
+  // INHIBIT HISTORY
+  // Every change of stim_inhibit with the cycle in which it is first seen, so
+  // that a test can look back over a span once it knows where the span ended.
+  longint inhibit_event_cycle [$];
+  bit     inhibit_event_value [$];
+  logic   inhibit_sampled = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (stim_inhibit !== inhibit_sampled) begin
+      inhibit_event_cycle.push_back(cycle);
+      inhibit_event_value.push_back(stim_inhibit === 1'b1);
+      inhibit_sampled = stim_inhibit;
+    end
+  end
+
+  function automatic bit inhibit_at(longint at);
+    for (int i = inhibit_event_cycle.size() - 1; i >= 0; i--)
+      if (inhibit_event_cycle[i] <= at) return inhibit_event_value[i];
+    return 1'b0;
+  endfunction
+
+  function automatic int inhibit_events_between(longint after, longint upto);
+    int count = 0;
+    foreach (inhibit_event_cycle[i])
+      if (inhibit_event_cycle[i] > after && inhibit_event_cycle[i] <= upto) count++;
+    return count;
+  endfunction
+
+  function automatic longint inhibit_next_event(longint after, bit value);
+    foreach (inhibit_event_cycle[i])
+      if (inhibit_event_cycle[i] > after && inhibit_event_value[i] == value) return inhibit_event_cycle[i];
+    return -1;
+  endfunction
+
+  // EXPECTED INHIBIT
+  int    inhibit_expected = -1;      // -1 while the bench does not know
+  string inhibit_expected_what = "";
+  bit    inhibit_mismatch_seen = 1'b0;
+
+  task automatic expect_inhibit(int value, string what);
+    inhibit_expected = value;
+    inhibit_expected_what = what;
+    inhibit_mismatch_seen = 1'b0;
+  endtask
+
+  always @(negedge core_clk) begin
+    if (checking && core_rst_n_pin && inhibit_expected >= 0 && !inhibit_mismatch_seen
+        && stim_inhibit !== inhibit_expected[0]) begin
+      error($sformatf("%s: stim_inhibit %b, expected %0d", inhibit_expected_what, stim_inhibit,
+                      inhibit_expected));
+      inhibit_mismatch_seen = 1'b1;
+    end
+  end
+
+  // INHIBIT AFTER A CORE RESET
+  // Low for two core_clk edges after core_rst_n rises, high from the third for
+  // the initializer. The span is judged only when no CONTROL write met it.
+  int     edges_since_release = 0;
+  bit     reset_span_active = 1'b0;
+  longint reset_span_start = 0;
+  int     reset_span_writes = 0;
+  longint reset_init_cycles = -1;   // last uncut span, used to place reads
+
+  always @(posedge core_clk)
+    edges_since_release <= !core_rst_n_pin ? 0 : (edges_since_release < 4) ? edges_since_release + 1 : 4;
+
+  always @(negedge core_clk) begin
+    if (!core_rst_n_pin || scan_mode) begin
+      reset_span_active = 1'b0;
+    end else if (checking) begin
+      if ((edges_since_release == 1 || edges_since_release == 2) && stim_inhibit !== 1'b0)
+        error($sformatf("stim_inhibit high %0d core_clk edges after core_rst_n rose", edges_since_release));
+      if (edges_since_release == 3 && !reset_span_active) begin
+        if (stim_inhibit !== 1'b1) begin
+          error("stim_inhibit low at the third core_clk edge after core_rst_n rose, with the initializer running");
+        end else begin
+          reset_span_active = 1'b1;
+          reset_span_start = cycle;
+          reset_span_writes = control_writes;
+        end
+      end else if (edges_since_release == 4 && reset_span_active && stim_inhibit !== 1'b1) begin
+        reset_span_active = 1'b0;
+        if (control_writes == reset_span_writes) begin
+          if (cycle - reset_span_start < 2048 || cycle - reset_span_start > 2064)
+            error($sformatf("stim_inhibit high for %0d cycles for the initializer after core reset, about 2,050 expected",
+                            cycle - reset_span_start));
+          else reset_init_cycles = cycle - reset_span_start;
+        end
+      end
+    end
+  end
+
   // APB and JTAG monitors
   always @(negedge pclk) begin
     if (checking && presetn_pin && $isunknown({apb_pready, apb_pslverr, irq}))
@@ -926,6 +1028,8 @@
   localparam int APB_TIMEOUT = 2;
 
   realtime apb_done_time;
+  realtime apb_setup_time;      // pclk edge that drives the setup phase
+  int      control_writes = 0;  // CONTROL writes started
 
   // One process drives the APB pins and checks the outcome, so that every
   // access shares its code.
@@ -955,7 +1059,7 @@
         if (shift_k > 6) shift_k = 6;
         shadow_control = {25'b0, 3'(shift_k), 1'b0, data[2:0]};
       end
-      COMMAND: if (data[0] && !init_command_active && !init_after_reset) begin
+      COMMAND: if (data[0] && !init_command_active && !init_after_reset && !bist_active) begin
         init_command_active = 1'b1;
         init_command_cycle = cycle;
         for (int channel = 0; channel < channel_count; channel++) init_pending[channel] = 1'b1;
@@ -983,6 +1087,8 @@
       wait (apb_go);
       apb_go = 1'b0;
       @(posedge pclk);
+      apb_setup_time = $realtime;
+      if (apb_request_write && apb_request_address == CONTROL) control_writes++;
       apb_psel <= 1'b1;
       apb_penable <= 1'b0;
       apb_pwrite <= apb_request_write;
@@ -1148,10 +1254,14 @@
   endtask
 
   // COMMON SEQUENCES
+  longint busy_poll_start = -1;   // start of the last STATUS poll that read busy
+
   task automatic wait_init_done(string when);
     logic [31:0] status;
     for (int attempt = 0; attempt < 400; attempt++) begin
+      longint poll_start = cycle;
       apb_read_settled(STATUS, status);
+      if (status[0] || status[1]) busy_poll_start = poll_start;
       if (!status[0] && !status[1]) begin
         init_after_reset = 1'b0;
         if (init_command_active) begin
@@ -1635,6 +1745,41 @@
     if (model_flags != (64'h1 << 45)) error($sformatf("inhibit: flags %016h, only channel 45 expected", model_flags));
     quiet_check("inhibit, single failure");
     for (int channel = 0; channel < channel_count; channel++) amplitude[channel] = 900 + 45 * channel;
+
+    // BIST WITH THE INHIBIT DISABLED AND A FLAG SET, CUT SHORT BY A CORE RESET
+    begin
+      logic [3:0] captured;
+      logic [15:0] status;
+      logic [31:0] data;
+      longint flags_cleared;
+      write_enable(1'b0, 1'b0, "inhibit disabled with a flag set");
+      jtag_ir(IR_BIST_CTRL, captured);
+      request_bist();
+      apb_read(STATUS, data);
+      if (data[1] !== 1'b1) error($sformatf("inhibit: STATUS %08h, bist_busy expected after the request", data));
+      expect_inhibit(0, "inhibit: BIST with the inhibit disabled and a flag set");
+      wait_cycles(200);
+      write_enable(1'b1, 1'b1, "inhibit: inhibit_enable written 1 while BIST runs with a flag set");
+      flags_cleared = cycle;
+      apb_write(FAIL_FLAGS_HIGH, 32'h0000_2000);
+      apb_expect(FAIL_FLAGS_HIGH, 32'h0, "inhibit: FAIL_FLAGS_HIGH cleared while BIST runs");
+      if (inhibit_events_between(flags_cleared, cycle) != 0)
+        error("inhibit: stim_inhibit moved when the last flag was cleared while BIST runs");
+      write_enable(1'b0, 1'b0, "inhibit: inhibit_enable written 0 while BIST runs, no flag");
+      write_enable(1'b1, 1'b1, "inhibit: inhibit_enable written 1 while BIST runs, no flag");
+      apb_read(STATUS, data);
+      if (data[1] !== 1'b1) error($sformatf("bench: STATUS %08h, BIST ended before the enable writes", data));
+
+      // core_rst_n alone while BIST runs
+      expect_inhibit(-1, "");
+      pulse_reset(3'b001, 120.0);
+      wait_init_done("inhibit, core reset during BIST");
+      jtag_ir(IR_BIST_STATUS, captured);
+      bist_status(status);
+      if (status[15] !== 1'b0) error($sformatf("inhibit: BIST_STATUS %04h after a core reset during BIST, not busy expected", status));
+      jtag_reset_by_tms();
+      quiet_check("inhibit, BIST cut short by a core reset");
+    end
   endtask
 
   // TEST: RESETS
@@ -1814,6 +1959,7 @@
   endtask
 
   task automatic test_resets();
+    longint inhibit_before_resets;
     logic [31:0] data;
     int result;
     int sweep_point = 0;
@@ -1850,6 +1996,11 @@
         apb_expect(INTERRUPT_MASK, 32'h0, "INTERRUPT_MASK after core reset");
         apb_read(STATUS, data);
         if (data[0] !== 1'b1) error($sformatf("STATUS %08h: initializer not running after core reset", data));
+        write_enable(1'b0, 1'b0, "resets: inhibit_enable written 0 while the initializer runs after core reset");
+        write_enable(1'b1, 1'b1, "resets: inhibit_enable written 1 while the initializer runs after core reset");
+        apb_read(STATUS, data);
+        if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
+        expect_inhibit(-1, "");
         plan_tag(scan_number + 1, 10, 0);
         plan_tag(scan_number + 1, 50, 1);
         wait_init_done("core reset in mid-traffic");
@@ -1859,9 +2010,13 @@
         quiet_check("core reset in mid-traffic");
 
         // PRESETN ALONE IN MID-TRAFFIC, ODD AND EVEN TRANSFER COUNTS
+        // A failing event first, so that stim_inhibit is high across them.
+        apb_write(THRESHOLD0, 32'h0);
         planned = scan_number + 1;
         plan_tag(planned, 0, 0);
         wait (scan_number > planned + 48);
+        while (stim_inhibit !== 1'b1 && scan_number < planned + 200) @(posedge core_clk);
+        inhibit_before_resets = cycle;
         apb_write(INTERRUPT_MASK, 32'h2);
         apb_write(CONTROL, 32'h46);
         presetn_after_transfers(1);
@@ -1890,6 +2045,8 @@
           if (shifted[7:0] !== 8'h4A) error($sformatf("BYPASS shifted out %02h, expected 4a", shifted[7:0]));
           jtag_reset_by_tms();
         end
+        if (stim_inhibit !== 1'b1 || inhibit_events_between(inhibit_before_resets, cycle) != 0)
+          error("resets: stim_inhibit moved across presetn and trst_n alone with a flag set");
         scans_stop = 1'b1;
       end
     join
@@ -1957,6 +2114,219 @@
     quiet_check("after the sweep");
   endtask
 
+  // TAG STREAM
+  // A tag in every cycle while tag_stream is set, for spans in which each one
+  // must be dropped. The sample driver is idle meanwhile.
+  bit tag_stream = 1'b0;
+  int tags_streamed = 0;
+
+  initial begin
+    forever begin
+      wait (tag_stream);
+      while (tag_stream) begin
+        @(posedge core_clk);
+        tag_valid <= 1'b1;
+        tag_pattern <= 2'(tags_streamed);
+        tags_streamed++;
+      end
+      @(posedge core_clk);
+      tag_valid <= 1'b0;
+    end
+  end
+
+  // ACCESS TIMING
+  // An APB access reaches the core a fixed number of core_clk edges after one
+  // of the pclk edges of its transfer, so a register sample can be put on a
+  // chosen core cycle once that edge and count are known. Each candidate pair
+  // is kept while it agrees with every observation. Writes of inhibit_enable
+  // show their cycle on stim_inhibit, and reads are then fixed against the
+  // last busy cycle of an initializer, which stim_inhibit also shows.
+  localparam int LAUNCHES = 5;
+  localparam int OFFSETS = 48;
+
+  longint core_edge_ps = -1;
+  longint core_period_ps = 0;
+  longint pclk_edge_ps = -1;
+  longint pclk_period_ps = 0;
+  bit     write_fit [LAUNCHES][OFFSETS];
+  bit     read_fit [LAUNCHES][OFFSETS];
+  int     write_samples = 0;
+
+  always @(posedge core_clk) begin
+    if (core_edge_ps < 0) core_edge_ps = to_ps($realtime);
+    else if (core_period_ps == 0) core_period_ps = to_ps($realtime) - core_edge_ps;
+  end
+
+  always @(posedge pclk) begin
+    if (pclk_edge_ps < 0) pclk_edge_ps = to_ps($realtime);
+    else if (pclk_period_ps == 0) pclk_period_ps = to_ps($realtime) - pclk_edge_ps;
+  end
+
+  initial begin
+    foreach (write_fit[j, k]) begin
+      write_fit[j][k] = 1'b1;
+      read_fit[j][k] = 1'b0;
+    end
+  end
+
+  function automatic longint to_ps(realtime at);
+    return longint'(at * 1000.0);
+  endfunction
+
+  // core_clk rising edges up to and including the given time, which is the
+  // value of cycle in the core cycle that begins at the next edge
+  function automatic longint edges_until(longint at_ps);
+    if (at_ps < core_edge_ps) return 0;
+    return (at_ps - core_edge_ps) / core_period_ps + 1;
+  endfunction
+
+  // A launch within 0.4 ns of a core_clk edge could be taken at either edge.
+  function automatic bit clear_of_edges(longint at_ps);
+    longint offset = (at_ps - core_edge_ps) % core_period_ps;
+    return offset >= 400 && offset <= core_period_ps - 400;
+  endfunction
+
+  function automatic longint next_pclk_edge(longint after_ps);
+    return pclk_edge_ps + ((after_ps - pclk_edge_ps) / pclk_period_ps + 1) * pclk_period_ps;
+  endfunction
+
+  function automatic void write_observed(longint setup_ps, longint landed);
+    for (int j = 0; j < LAUNCHES; j++) begin
+      longint launch = setup_ps + j * pclk_period_ps;
+      if (!clear_of_edges(launch)) continue;
+      for (int k = 0; k < OFFSETS; k++)
+        if (edges_until(launch) + k != landed) write_fit[j][k] = 1'b0;
+    end
+    write_samples++;
+  endfunction
+
+  function automatic int fit_count(bit read);
+    int count = 0;
+    foreach (write_fit[j, k]) count += read ? read_fit[j][k] : write_fit[j][k];
+    return count;
+  endfunction
+
+  // A read samples within a few cycles of where a write to the same pclk
+  // edge would land, and the read observations settle the offset.
+  function automatic void reads_from_writes();
+    foreach (write_fit[j, k]) read_fit[j][k] = 1'b0;
+    foreach (write_fit[j, k])
+      if (write_fit[j][k])
+        for (int shift = -6; shift <= 6; shift++)
+          if (k + shift >= 0 && k + shift < OFFSETS) read_fit[j][k + shift] = 1'b1;
+  endfunction
+
+  // Predicted sample cycle of a read set up at setup_ps, or -1 where the
+  // surviving candidates disagree or a launch is too close to an edge.
+  function automatic longint read_sample_cycle(longint setup_ps);
+    longint agreed = -1;
+    foreach (read_fit[j, k]) begin
+      if (!read_fit[j][k]) continue;
+      if (!clear_of_edges(setup_ps + j * pclk_period_ps)) return -1;
+      if (agreed < 0) agreed = edges_until(setup_ps + j * pclk_period_ps) + k;
+      else if (agreed != edges_until(setup_ps + j * pclk_period_ps) + k) return -1;
+    end
+    return agreed;
+  endfunction
+
+  // Earliest setup edge from now whose read samples exactly the target cycle.
+  function automatic longint read_edge_for(longint target);
+    longint setup = next_pclk_edge(to_ps($realtime) + 25_000);
+    while (edges_until(setup) <= target) begin
+      if (read_sample_cycle(setup) == target) return setup;
+      setup += pclk_period_ps;
+    end
+    return -1;
+  endfunction
+
+  task automatic read_at(longint setup_ps, logic [11:0] address, output logic [31:0] data);
+    longint lead = setup_ps - 20_000 - to_ps($realtime);
+    if (lead > 0) #(real'(lead) / 1000.0);
+    apb_read(address, data);
+    if (to_ps(apb_setup_time) != setup_ps)
+      error($sformatf("bench: read set up at %0.3f ns, planned %0.3f ns", apb_setup_time, real'(setup_ps) / 1000.0));
+  endtask
+
+  // The pclk edge after from_ps whose STATUS read best splits the remaining
+  // candidates, for an initializer busy from first_busy to last_busy.
+  function automatic int probe_split(longint first_busy, longint last_busy, longint from_ps,
+                                     output longint best);
+    int best_split = 0;
+    longint setup = next_pclk_edge(from_ps);
+    best = -1;
+    for (int n = 0; n < 100_000; n++) begin
+      int busy = 0;
+      int idle = 0;
+      bit usable = 1'b1;
+      longint earliest = -1;
+      foreach (read_fit[j, k]) begin
+        longint sample;
+        if (!read_fit[j][k]) continue;
+        if (!clear_of_edges(setup + j * pclk_period_ps)) usable = 1'b0;
+        sample = edges_until(setup + j * pclk_period_ps) + k;
+        if (earliest < 0 || sample < earliest) earliest = sample;
+        if (sample >= first_busy && sample <= last_busy) busy++;
+        else idle++;
+      end
+      if (earliest > last_busy + 4) break;
+      if (usable && earliest > first_busy && ((busy < idle) ? busy : idle) > best_split) begin
+        best = setup;
+        best_split = (busy < idle) ? busy : idle;
+      end
+      setup += pclk_period_ps;
+    end
+    return best_split;
+  endfunction
+
+  task automatic read_probe(longint first_busy, longint last_busy, longint setup);
+    logic [31:0] data;
+    read_at(setup, STATUS, data);
+    foreach (read_fit[j, k]) begin
+      longint sample = edges_until(setup + j * pclk_period_ps) + k;
+      if (read_fit[j][k] && ((sample >= first_busy && sample <= last_busy) != (data[0] || data[1])))
+        read_fit[j][k] = 1'b0;
+    end
+  endtask
+
+  // Write inhibit_enable and check that stim_inhibit takes the given value
+  // one cycle after the write lands. A change also places the write.
+  task automatic write_enable(bit enable, bit expected, string what);
+    logic [31:0] value = shadow_control;
+    longint start = cycle;
+    bit previous = stim_inhibit === 1'b1;
+    longint change;
+    value[2] = enable;
+    expect_inhibit(-1, "");
+    apb_write(CONTROL, value);
+    wait_cycles(4);
+    change = inhibit_next_event(start, expected);
+    if (expected == previous) begin
+      if (inhibit_events_between(start, cycle) != 0)
+        error($sformatf("%s: stim_inhibit moved on an inhibit_enable write that should leave it at %b", what, expected));
+    end else if (change < 0 || inhibit_events_between(start, cycle) != 1) begin
+      error($sformatf("%s: stim_inhibit did not go to %b once after inhibit_enable was written %b", what,
+                      expected, enable));
+    end else begin
+      write_observed(to_ps(apb_setup_time), change - 1);
+    end
+    expect_inhibit(expected, what);
+  endtask
+
+  task automatic request_bist();
+    logic [63:0] shifted;
+    jtag_dr(1, 64'h1, shifted);
+    bist_active = 1'b1;
+  endtask
+
+  task automatic wait_inhibit_rise(longint after, int limit, output longint rise);
+    for (int n = 0; n < limit; n++) begin
+      rise = inhibit_next_event(after, 1'b1);
+      if (rise >= 0) return;
+      @(posedge core_clk);
+    end
+    rise = inhibit_next_event(after, 1'b1);
+  endtask
+
   // TEST: BIST
   longint bist_request_cycle = 0;
   int bist_windows_after_request [LANES];
@@ -1976,6 +2346,7 @@
     int inhibit_changes_before;
     int tags_during_bist = 0;
     int words_before;
+    int words_at_command;
 
     // BYPASS and an unused code
     jtag_ir(IR_BYPASS, captured);
@@ -2026,12 +2397,18 @@
       end
     end
 
+    // init command while the lanes drain ahead of BIST
+    apb_write(COMMAND, 32'h1);
+    words_at_command = words_checked;
+
     // status while running, a repeated start, samples and tags meanwhile
     jtag_ir(IR_BIST_STATUS, captured);
     bist_status(status);
     if (status[15] !== 1'b1) error($sformatf("BIST_STATUS %04h, busy expected after the request", status));
     apb_read(STATUS, data);
     if (data[1] !== 1'b1) error($sformatf("STATUS %08h, bist_busy expected", data));
+    if (data[0] !== 1'b0)
+      error($sformatf("STATUS %08h: init_busy set by a command while BIST waited for its quiet point", data));
     wait_cycles(3000);
     run_scans(3);
     repeat (3) begin
@@ -2068,7 +2445,10 @@
     for (int lane = 0; lane < LANES; lane++)
       if (bist_windows_after_request[lane] > 4)
         error($sformatf("bist: lane %0d started %0d windows after the request", lane, bist_windows_after_request[lane]));
-    note($sformatf("bist: %0d residual words after the request", words_checked - words_before));
+    note($sformatf("bist: %0d residual words after the request, %0d after the init command", words_checked - words_before,
+                   words_checked - words_at_command));
+    if (words_checked == words_at_command)
+      error("bench: the init command did not meet the lanes draining ahead of BIST");
     if (inhibit_changes != inhibit_changes_before || stim_inhibit !== 1'b1) error("bist: stim_inhibit changed");
     bist_status(status);
     if (status !== 16'h4000) error($sformatf("BIST_STATUS %04h after a repeated start, expected 4000", status));
@@ -2077,6 +2457,8 @@
     apb_read(EVENT_STATUS, data);
     if (data[0] !== 1'b0) error($sformatf("EVENT_STATUS %08h: window_fail set during BIST", data));
     if (model_drop_count != tags_during_bist) error("bist: bench did not count the refused tags");
+    apb_read(STATUS, data);
+    if (data[0] !== 1'b0) error($sformatf("STATUS %08h after BIST: the ignored init command ran", data));
     quiet_check("bist");
 
     // templates are zero: residual equals the sample
@@ -2089,6 +2471,8 @@
     zero_template_check = 1'b0;
     quiet_check("after BIST");
 
+    bist_without_flags();
+
     // BIST START IN SCAN MODE AT THE CORE RESET RELEASE
     // Scan mode takes the core reset straight from its port, so a start
     // whose Update-DR follows the release by one tck cycle must be taken.
@@ -2121,6 +2505,194 @@
     if (status !== 16'h0) error($sformatf("BIST_STATUS %04h after the core reset, expected 0", status));
   endtask
 
+  // BIST WITH THE INHIBIT ENABLED AND NO FLAG SET
+  // The first BIST gives its length and the write timing, and core resets
+  // then fix the read timing. The second BIST puts a STATUS read on the first
+  // cycle after BIST's busy bit falls, with a tag in every cycle across it.
+  task automatic bist_without_flags();
+    logic [3:0] captured;
+    logic [15:0] status;
+    logic [31:0] data;
+    longint request;
+    longint rise;
+    longint fall;
+    longint first_end;
+    longint bist_cycles = -1;     // from bist_busy rising to the first cycle without it
+    int tags_before;
+
+    clear_flags();
+    wait_cycles(8);
+    if (stim_inhibit !== 1'b0) error("bist: stim_inhibit high with no flag set before BIST");
+
+    // FIRST BIST, INHIBIT_ENABLE WRITTEN WHILE IT RUNS
+    jtag_ir(IR_BIST_CTRL, captured);
+    request = cycle;
+    request_bist();
+    wait_inhibit_rise(request, 40, rise);
+    if (rise < 0) begin
+      error("bist: stim_inhibit did not rise within 40 cycles of the BIST request, inhibit enabled and no flag set");
+    end else begin
+      expect_inhibit(1, "bist, inhibit enabled and no flag set");
+      note($sformatf("bist: stim_inhibit rose %0d cycles after the request scan began", rise - request));
+    end
+    apb_read(STATUS, data);
+    if (data[1:0] !== 2'b10) error($sformatf("STATUS %08h while BIST runs, bist_busy alone expected", data));
+    tags_before = tags_streamed;
+    tag_stream = 1'b1;
+    for (int i = 0; i < 16 && rise >= 0; i++) begin
+      wait_cycles($urandom_range(9));
+      write_enable(i[0], i[0], $sformatf("bist, inhibit_enable written %b while BIST runs", i[0]));
+    end
+
+    // trst_n alone while BIST runs
+    pulse_reset(3'b100, 120.0);
+    jtag_idle(3);
+    jtag_ir(IR_BIST_STATUS, captured);
+    for (int poll = 0; poll < 400; poll++) begin
+      bist_status(status);
+      if (!status[15]) break;
+      wait_cycles(200);
+    end
+    tag_stream = 1'b0;
+    apb_read(STATUS, data);
+    if (data[1:0] !== 2'b01) error($sformatf("STATUS %08h just after BIST, init_busy alone expected", data));
+    write_enable(1'b0, 1'b0, "bist, inhibit_enable written 0 while the initializer runs");
+    write_enable(1'b1, 1'b1, "bist, inhibit_enable written 1 while the initializer runs");
+    apb_read(STATUS, data);
+    if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
+    first_end = cycle;
+    expect_inhibit(-1, "");
+    wait_init_done("bist, inhibit enabled");
+    bist_active = 1'b0;
+    fall = inhibit_next_event(first_end, 1'b0);
+    if (stim_inhibit !== 1'b0 || fall < 0 || fall <= busy_poll_start || inhibit_events_between(first_end, fall) != 1)
+      error($sformatf("bist: stim_inhibit %b, fell at cycle %0d, last busy STATUS read from cycle %0d", stim_inhibit,
+                      fall, busy_poll_start));
+    check_stream_dropped("first BIST", tags_streamed - tags_before);
+    if (rise >= 0 && fall >= 0 && reset_init_cycles > 0) begin
+      bist_cycles = fall - reset_init_cycles - 1 - (rise - 1);
+      note($sformatf("bist: busy for %0d cycles from the start, then the initializer", bist_cycles));
+    end
+    note($sformatf("bist: %0d inhibit_enable writes placed, %0d write timings left", write_samples, fit_count(1'b0)));
+    quiet_check("first BIST without flags");
+
+    // READ TIMING FROM THE END OF THE INITIALIZER AFTER A CORE RESET
+    reads_from_writes();
+    for (int probe = 0; probe < 6 && fit_count(1'b1) > 1 && reset_init_cycles > 0; probe++)
+      core_reset_probe("read timing");
+    note($sformatf("bist: %0d read timings left", fit_count(1'b1)));
+
+    // SECOND BIST, READ AND TAGS ON THE GAP CYCLE
+    if (bist_cycles < 0 || fit_count(1'b1) == 0) begin
+      error("bist: the gap cycle cannot be placed, so its STATUS read did not run");
+      return;
+    end
+    begin
+      longint target = -1;
+      longint setup = -1;
+      bit placed = 1'b0;
+      for (int attempt = 0; attempt < 12 && !placed; attempt++) begin
+        jtag_ir(IR_BIST_CTRL, captured);
+        jtag_idle(1);
+        request = cycle;
+        request_bist();
+        wait_inhibit_rise(request, 40, rise);
+        if (rise < 0) begin
+          error("bist: stim_inhibit did not rise after the second BIST request");
+          return;
+        end
+        expect_inhibit(1, "bist, every cycle from the start to the end of the initializer");
+        target = rise - 1 + bist_cycles;
+        setup = read_edge_for(target);
+        placed = setup >= 0;
+
+        // core_rst_n alone while BIST runs, then start again with tck held low
+        // for as many core cycles as the next read lies beyond the target
+        if (!placed) begin
+          longint later = next_pclk_edge(to_ps($realtime) + 25_000);
+          while (read_sample_cycle(later) < target) later += pclk_period_ps;
+          tck_stretch = real'((read_sample_cycle(later) - target) * core_period_ps) / 1000.0;
+          expect_inhibit(-1, "");
+          core_reset_probe("BIST start without a read on its gap cycle");
+          jtag_ir(IR_BIST_STATUS, captured);
+          bist_status(status);
+          if (status[15] !== 1'b0) error($sformatf("BIST_STATUS %04h after a core reset during BIST, not busy expected", status));
+        end
+      end
+      if (!placed) begin
+        error("bench: no BIST start allowed a STATUS read on the gap cycle");
+        return;
+      end
+      tags_before = tags_streamed;
+      tag_stream = 1'b1;
+      read_at(setup, STATUS, data);
+      note($sformatf("bist: STATUS %08h sampled in cycle %0d, the first after BIST's busy bit fell", data, target));
+      if (data[1:0] !== 2'b01)
+        error($sformatf("gap cycle: STATUS %08h in the first cycle after BIST's busy bit fell, init_busy alone expected",
+                        data));
+      while (cycle < target + 300) @(posedge core_clk);
+      tag_stream = 1'b0;
+      while (cycle < target + reset_init_cycles - 20) @(posedge core_clk);
+      expect_inhibit(-1, "");
+      wait_init_done("second BIST");
+      bist_active = 1'b0;
+      fall = inhibit_next_event(rise, 1'b0);
+      if (fall != target + reset_init_cycles + 1)
+        error($sformatf("bench: stim_inhibit fell in cycle %0d, %0d expected from the first BIST, so the read missed the gap cycle",
+                        fall, target + reset_init_cycles + 1));
+      check_stream_dropped("second BIST", tags_streamed - tags_before);
+      quiet_check("second BIST without flags");
+    end
+  endtask
+
+  // A core reset alone, released at the moment whose initializer end lets a
+  // STATUS read split the remaining read timings best.
+  task automatic core_reset_probe(string when);
+    longint now_ps = to_ps($realtime);
+    longint release_ps = now_ps + 120_000;
+    longint setup = -1;
+    longint first_busy = 0;
+    longint last_busy = 0;
+    int best_split = 0;
+    if (fit_count(1'b1) > 1 && reset_init_cycles > 0) begin
+      for (longint delay = 0; delay < pclk_period_ps; delay += 250) begin
+        longint pin = now_ps + 120_000 + delay + 200;
+        longint rise;
+        longint candidate;
+        int split;
+        if (!clear_of_edges(pin)) continue;
+        rise = edges_until(pin) + 3;
+        split = probe_split(rise - 1, rise + reset_init_cycles - 2, pin + 8_000_000, candidate);
+        if (split > best_split) begin
+          best_split = split;
+          release_ps = pin - 200;
+          setup = candidate;
+          first_busy = rise - 1;
+          last_busy = rise + reset_init_cycles - 2;
+        end
+      end
+    end
+    pulse_reset(3'b001, real'(release_ps - now_ps) / 1000.0);
+    repeat (5) @(posedge core_clk);
+    @(negedge core_clk);
+    if (setup >= 0) begin
+      if (reset_span_active && reset_span_start == first_busy + 1) read_probe(first_busy, last_busy, setup);
+      else error($sformatf("bench: initializer after the core reset began in cycle %0d, %0d expected",
+                           reset_span_start - 1, first_busy));
+    end
+    wait_init_done(when);
+  endtask
+
+  task automatic check_stream_dropped(string when, int presented);
+    logic [31:0] data;
+    apb_read(TAG_DROP_COUNT, data);
+    if (data != presented)
+      error($sformatf("%s: TAG_DROP_COUNT %0d after %0d tags, one in every cycle across the end of BIST", when, data,
+                      presented));
+    apb_read(STATUS, data);
+    if (data[11:8] !== 4'd0) error($sformatf("%s: STATUS %08h, a tag was accepted across the end of BIST", when, data));
+  endtask
+
   // TEST: INIT
   task automatic issue_init_command(string when);
     apb_write(COMMAND, 32'h1);
@@ -2164,6 +2736,44 @@
       join
       wait_windows_done("init round");
     end
+    // INHIBIT AND TAGS DURING A COMMANDED INITIALIZER
+    begin
+      logic [31:0] data;
+      longint command_start;
+      longint rise;
+      longint fall;
+      int live;
+      wait_windows_done("init, before the inhibit case");
+      wait_cycles(20);
+      if (model_flags != 0 || stim_inhibit !== 1'b0) error("init: a flag is set before the inhibit case");
+      apb_read(STATUS, data);
+      live = int'(data[11:8]);
+      command_start = cycle;
+      issue_init_command("with the lanes idle");
+      wait_cycles(3);
+      rise = inhibit_next_event(command_start, 1'b1);
+      if (rise < 0 || stim_inhibit !== 1'b1)
+        error("init: stim_inhibit not high once the init command was written");
+      expect_inhibit(1, "init: stim_inhibit while the commanded initializer runs");
+      apb_read(STATUS, data);
+      if (data[0] !== 1'b1) error($sformatf("init: STATUS %08h, init_busy expected after the command", data));
+      send_tag(1);
+      apb_read(STATUS, data);
+      if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended around the tag", data));
+      if (int'(data[11:8]) != live + 1)
+        error($sformatf("init: STATUS %08h, the tag during the commanded initializer was not accepted", data));
+      write_enable(1'b0, 1'b0, "init: inhibit_enable written 0 while the commanded initializer runs");
+      write_enable(1'b1, 1'b1, "init: inhibit_enable written 1 while the commanded initializer runs");
+      apb_read(STATUS, data);
+      if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
+      command_start = cycle;
+      expect_inhibit(-1, "");
+      wait_init_done("init, inhibit case");
+      fall = inhibit_next_event(command_start, 1'b0);
+      if (stim_inhibit !== 1'b0 || fall <= busy_poll_start || inhibit_events_between(command_start, cycle) != 1)
+        error($sformatf("init: stim_inhibit fell in cycle %0d, last busy STATUS read from cycle %0d", fall,
+                        busy_poll_start));
+    end
     run_scans(48);
     wait_windows_done("init");
     quiet_check("init");
