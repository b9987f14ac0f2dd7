// Sticky fail flags, stimulation inhibit, event status and event counters.

module event_flags
  import artifact_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // EVENTS
  input  logic [LANES-1:0]        verdict_valid,
  input  logic [LANES-1:0][5:0]   verdict_channel,
  input  logic [LANES-1:0]        verdict_fail,
  input  logic [LANES-1:0]        parity_error,
  input  logic                    tag_drop,
  input  logic                    overrun,

  // REGISTER WRITES
  input  logic                    inhibit_enable,
  input  logic                    unit_busy,      // BIST or template init
  input  logic [3:0]              interrupt_mask,
  input  logic [63:0]             flag_clear,
  input  logic [3:0]              status_clear,
  input  logic [4:0]              counter_clear,  // window, fail, tag drop, overrun, parity

  output logic [63:0]             fail_flags,
  output logic [3:0]              event_status,   // window_fail, tag_drop, overrun, parity_error
  output logic [4:0][15:0]        counter,
  output logic                    stim_inhibit,
  output logic                    interrupt_level
);

  // EVENT SUMS
  logic [63:0] flag_set;
  logic [1:0]  window_count;
  logic [1:0]  fail_count;
  logic [1:0]  parity_count;

  always_comb begin
    flag_set = '0;
    window_count = '0;
    fail_count = '0;
    parity_count = '0;
    for (int l = 0; l < LANES; l++) begin
      if (verdict_valid[l] && verdict_fail[l]) begin
        flag_set[verdict_channel[l]] = 1'b1;
      end
      window_count = window_count + 2'(verdict_valid[l]);
      fail_count = fail_count + 2'(verdict_valid[l] && verdict_fail[l]);
      parity_count = parity_count + 2'(parity_error[l]);
    end
  end

  // FLAGS AND STATUS
  // A set in the same cycle as its clear wins, so no event is lost.
  logic [3:0] status_set;

  assign status_set = {(|parity_error), overrun, tag_drop, (|fail_count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
      event_status <= '0;
      stim_inhibit <= 1'b0;
      interrupt_level <= 1'b0;
    end else begin
      fail_flags <= (fail_flags & ~flag_clear) | flag_set;
      event_status <= (event_status & ~status_clear) | status_set;
      stim_inhibit <= inhibit_enable && ((|fail_flags) || unit_busy);
      interrupt_level <= |(event_status & interrupt_mask);
    end
  end

  // COUNTERS
  // A clear in the same cycle as an increment keeps the increment.
  logic [4:0][1:0] increment;

  assign increment = {parity_count, 2'(overrun), 2'(tag_drop), fail_count, window_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        logic [16:0] sum;
        sum = (counter_clear[c] ? 17'd0 : {1'b0, counter[c]}) + 17'(increment[c]);
        counter[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // INHIBIT LATENCY
  // A failing verdict must raise stim_inhibit within 3 cycles while the
  // inhibit stays enabled.
  logic [1:0] inhibit_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inhibit_deadline <= '0;
    end else if (stim_inhibit || !inhibit_enable) begin
      inhibit_deadline <= '0;
    end else if ((|fail_count) && (inhibit_deadline == 2'd0)) begin
      inhibit_deadline <= 2'd3;
    end else if (inhibit_deadline != 2'd0) begin
      inhibit_deadline <= inhibit_deadline - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (inhibit_deadline != 2'd1 || stim_inhibit || !inhibit_enable)
        else $error("stim_inhibit later than 3 cycles after a failing verdict");
    end
  end

endmodule
