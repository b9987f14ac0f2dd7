// Hands ready channel-windows to the lanes, oldest event record first.

module lane_scheduler
  import artifact_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pause,

  // RECORDS
  input  logic [7:0][63:0]        pending,
  input  logic [7:0]              added_records,
  input  logic [5:0]              added_channel,
  input  logic [7:0][7:0]         older,
  input  logic [7:0][1:0]         pattern,
  input  logic [7:0][7:0]         start,
  input  logic [7:0][7:0]         start_behind,
  input  logic [7:0][63:0]        lag,
  input  logic [LANES-1:0]        lane_held,

  // CORE REGISTERS
  input  logic [3:0][31:0]        threshold,
  input  logic [2:0]              ema_shift,
  input  logic                    update_enable,

  // HAND-OVER, to the tracker
  output logic [LANES-1:0]        commit,
  output logic [LANES-1:0][2:0]   commit_record,
  output logic [LANES-1:0][5:0]   commit_channel,

  // WINDOWS, to the lanes
  output logic [LANES-1:0]        window_valid,
  input  logic [LANES-1:0]        window_ready,
  output logic [LANES-1:0][2:0]   window_record,
  output logic [LANES-1:0][5:0]   window_channel,
  output logic [LANES-1:0][1:0]   window_pattern,
  output logic [LANES-1:0][7:0]   window_start,
  output logic [LANES-1:0][31:0]  window_threshold,
  output logic [LANES-1:0][2:0]   window_shift,
  output logic [LANES-1:0]        window_update,

  input  logic [LANES-1:0]        lane_idle,
  output logic                    all_idle
);

  function automatic logic [63:0] lane_channels(input int lane);
    logic [63:0] mask;
    for (int ch = 0; ch < 64; ch++) begin
      mask[ch] = ((ch % LANES) == lane);
    end
    return mask;
  endfunction

  // At most one hand-over per cycle, lowest lane first. A lane that commits is
  // held for many cycles, so no lane waits long.
  logic [LANES-1:0] eligible;

  for (genvar l = 0; l < LANES; l++) begin : lane_select
    localparam logic [63:0] LANE_CHANNELS = lane_channels(l);

    // OLDEST RECORD WITH A READY WINDOW
    logic [7:0]  candidate;
    logic [7:0]  oldest;
    logic [63:0] oldest_pending;
    logic [7:0]  oldest_record;     // one-hot
    logic [63:0] ready_channels;
    logic [7:0]  group_ready;       // any ready channel in each group of eight

    // Records with a ready window of this lane, registered to keep the age
    // search off the pending bits' own cycle. Their channels are the pending
    // bits without those set at the last edge, so the record and its channels
    // come from one view, and two windows of a channel that become ready with
    // the same sample leave in tag order. Bits cleared since only drop out.
    logic [63:0]      added_select;
    logic [7:0][63:0] pending_view;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate <= '0;
      end else begin
        for (int r = 0; r < 8; r++) begin
          candidate[r] <= |(pending[r] & LANE_CHANNELS);
        end
      end
    end

    always_comb begin
      added_select = 64'd1 << added_channel;
      for (int r = 0; r < 8; r++) begin
        pending_view[r] = pending[r] & LANE_CHANNELS & ~(added_records[r] ? added_select : 64'd0);
      end
    end

    always_comb begin
      for (int r = 0; r < 8; r++) begin
        logic older_candidate;
        older_candidate = 1'b0;
        for (int j = 0; j < 8; j++) begin
          logic [7:0] younger;
          younger = older[j];
          older_candidate = older_candidate | (candidate[j] & younger[r]);
        end
        oldest[r] = candidate[r] & !older_candidate;
      end
      oldest_pending = '0;
      for (int r = 0; r < 8; r++) begin
        oldest_pending = oldest_pending | (oldest[r] ? pending_view[r] : 64'd0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest_record <= '0;
        ready_channels <= '0;
        group_ready <= '0;
      end else begin
        oldest_record <= oldest;
        ready_channels <= oldest_pending;
        for (int g = 0; g < 8; g++) begin
          group_ready[g] <= |oldest_pending[8 * g +: 8];
        end
      end
    end

    // LOWEST CHANNEL OF IT
    // The channels are searched in eight groups of eight, the lowest group
    // with a ready channel first.
    logic [7:0]  lower_group;
    logic [7:0]  first_group;
    logic [7:0]  group_channels;
    logic [7:0]  lower_channel;
    logic [7:0]  first_channel;
    logic [63:0] lowest;

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        lower_group[g] = 1'b0;
        for (int j = 0; j < 8; j++) begin
          lower_group[g] = lower_group[g] | (group_ready[j] & (j < g));
        end
      end
      first_group = group_ready & ~lower_group;

      group_channels = '0;
      for (int g = 0; g < 8; g++) begin
        group_channels = group_channels | (first_group[g] ? ready_channels[8 * g +: 8] : 8'd0);
      end
      for (int c = 0; c < 8; c++) begin
        lower_channel[c] = 1'b0;
        for (int j = 0; j < 8; j++) begin
          lower_channel[c] = lower_channel[c] | (group_channels[j] & (j < c));
        end
      end
      first_channel = group_channels & ~lower_channel;

      for (int ch = 0; ch < 64; ch++) begin
        lowest[ch] = first_group[ch / 8] & first_channel[ch % 8];
      end
    end

    logic        choice_valid;
    logic [7:0]  choice_record;     // one-hot
    logic [63:0] choice_channel;    // one-hot

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        choice_valid <= 1'b0;
        choice_record <= '0;
        choice_channel <= '0;
      end else begin
        choice_valid <= |group_ready;
        choice_record <= oldest_record;
        choice_channel <= lowest;
      end
    end

    // HAND-OVER
    // The choice is two cycles old, so its window is checked once more. An
    // overrun or a discard may have cleared it meanwhile, and the previous
    // hand-over may have taken it.
    logic [63:0] choice_row;
    logic [63:0] choice_lag;
    logic        still_pending;
    logic [2:0]  record;
    logic [5:0]  channel;

    always_comb begin
      choice_row = '0;
      choice_lag = '0;
      for (int r = 0; r < 8; r++) begin
        choice_row = choice_row | (choice_record[r] ? pending[r] : 64'd0);
        choice_lag = choice_lag | (choice_record[r] ? lag[r] : 64'd0);
      end
      still_pending = choice_valid && (|(choice_row & choice_channel));

      record = '0;
      for (int r = 0; r < 8; r++) begin
        record = record | (choice_record[r] ? 3'(r) : 3'd0);
      end
      channel = '0;
      for (int ch = 0; ch < 64; ch++) begin
        channel = channel | (choice_channel[ch] ? 6'(ch) : 6'd0);
      end
    end

    assign eligible[l] = !pause && !lane_held[l] && still_pending;
    assign commit[l] = eligible[l] && ((eligible & ((LANES'(1) << l) - LANES'(1))) == '0);
    assign commit_record[l] = record;
    assign commit_channel[l] = channel;

    // WINDOW FIELDS
    logic [1:0] choice_pattern;
    logic [7:0] choice_start;

    always_comb begin
      choice_pattern = pattern[record];
      choice_start = (|(choice_lag & choice_channel)) ? start_behind[record] : start[record];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_valid[l] <= 1'b0;
      end else if (commit[l]) begin
        window_valid[l] <= 1'b1;
      end else if (window_ready[l]) begin
        window_valid[l] <= 1'b0;
      end
    end

    // The fields follow the choice until a window is offered, so their load
    // does not wait for the pending check.
    always_ff @(posedge clk) begin
      if (!window_valid[l]) begin
        window_record[l] <= record;
        window_channel[l] <= channel;
        window_pattern[l] <= choice_pattern;
        window_start[l] <= choice_start;
        window_threshold[l] <= threshold[choice_pattern];
        window_shift[l] <= ema_shift;
        window_update[l] <= update_enable;
      end
    end
  end

  // A window counts as held from its commit, so a lane that has not yet taken
  // its window is never reported idle.
  assign all_idle = (&lane_idle) && !(|lane_held);

endmodule
