// Event records of the stimulus tags, window completion and overrun detection.

module context_tracker
  import artifact_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // TAGS
  input  logic                    tag_valid,
  input  logic [1:0]              tag_pattern,
  input  logic                    capture_enable,
  input  logic                    refuse_tags,      // template init after reset or BIST, or BIST
  input  logic                    discard,          // BIST start
  input  logic [7:0]              front_position,
  input  logic [7:0]              front_behind_position,
  input  logic [63:0]             at_front,

  // CAPTURE WRITES
  input  logic                    write_valid,
  input  logic [5:0]              write_channel,
  input  logic [63:0]             write_select,
  input  logic [7:0]              write_position,

  // HAND-OVER AND RELEASE
  input  logic [LANES-1:0]        commit,
  input  logic [LANES-1:0][2:0]   commit_record,
  input  logic [LANES-1:0][5:0]   commit_channel,
  input  logic [LANES-1:0]        release_valid,
  input  logic [LANES-1:0][2:0]   release_record,

  // RECORDS, to the scheduler
  output logic [7:0][63:0]        pending,
  output logic [7:0]              added_records,    // records whose pending bit of added_channel was set at the last edge
  output logic [5:0]              added_channel,
  output logic [7:0][7:0]         older,            // [i][j] set where record i is older than record j
  output logic [7:0][1:0]         pattern,
  output logic [7:0][7:0]         start,
  output logic [7:0][7:0]         start_behind,     // start - 1, modulo the ring
  output logic [7:0][63:0]        lag,
  output logic [LANES-1:0]        lane_held,

  // EVENTS AND STATUS
  output logic                    tag_drop,
  output logic                    overrun,
  output logic [2:0]              capturing_count,
  output logic [3:0]              live_count
);

  typedef enum logic [1:0] {
    RECORD_FREE,
    RECORD_CAPTURING,
    RECORD_WAITING
  } record_state_t;

  record_state_t [7:0]  state;
  logic [7:0][63:0]     captured;

  logic [LANES-1:0][2:0] held_record;
  logic [LANES-1:0][5:0] held_channel;

  // OCCUPANCY
  logic [7:0] free;
  logic [7:0] capturing;

  always_comb begin
    capturing_count = '0;
    live_count = '0;
    for (int r = 0; r < 8; r++) begin
      free[r] = (state[r] == RECORD_FREE);
      capturing[r] = (state[r] == RECORD_CAPTURING);
      capturing_count = capturing_count + 3'(capturing[r]);
      live_count = live_count + 4'(!free[r]);
    end
  end

  // TAG PORT REGISTER
  // tag_valid is read only inside this clocked block, never through a net of
  // its own. A bench that drives the port with blocking writes at the edge
  // (Verilator runs an initial block's <= as =) then gives every flop the
  // same tag, where a separate accept net could lag by one cycle. The tag is
  // held one cycle, as the sample is in the capture writer, and the enables
  // of its cycle are held with it.
  logic       tag_held;
  logic       tag_permitted;
  logic [1:0] tag_held_pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_held <= 1'b0;
      tag_permitted <= 1'b0;
      tag_held_pattern <= '0;
    end else begin
      tag_held <= tag_valid;
      tag_permitted <= capture_enable && !refuse_tags;
      tag_held_pattern <= tag_pattern;
    end
  end

  // TAG DELAY
  // A record leaves the capturing state five edges after its last sample is
  // presented, so the tag and the front it saw wait four more cycles before
  // they are judged. A tag in any cycle after a record's last sample then
  // finds that record no longer capturing. BIST's discard cancels the tags
  // still waiting.
  localparam int TAG_DELAY = 4;

  logic [TAG_DELAY-1:0]            delay_valid;
  logic [TAG_DELAY-1:0]            delay_permitted;
  logic [TAG_DELAY-1:0][1:0]       delay_pattern;
  logic [TAG_DELAY-1:0][7:0]       delay_front;
  logic [TAG_DELAY-1:0][7:0]       delay_front_behind;
  logic [TAG_DELAY-1:0][63:0]      delay_at_front;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_permitted <= '0;
    end else if (discard) begin
      delay_valid <= '0;
      delay_permitted <= '0;
    end else begin
      delay_valid <= {delay_valid[TAG_DELAY-2:0], tag_held};
      delay_permitted <= {delay_permitted[TAG_DELAY-2:0], tag_permitted};
    end
  end

  always_ff @(posedge clk) begin
    delay_pattern <= {delay_pattern[TAG_DELAY-2:0], tag_held_pattern};
    delay_front <= {delay_front[TAG_DELAY-2:0], front_position};
    delay_front_behind <= {delay_front_behind[TAG_DELAY-2:0], front_behind_position};
    delay_at_front <= {delay_at_front[TAG_DELAY-2:0], at_front};
  end

  logic       judged_valid;
  logic       judged_permitted;
  logic [1:0] judged_pattern;

  assign judged_valid = delay_valid[TAG_DELAY-1];
  assign judged_permitted = delay_permitted[TAG_DELAY-1];
  assign judged_pattern = delay_pattern[TAG_DELAY-1];

  // TAG ACCEPT
  // Room for a tag is registered from the counts, for one tag and for two. A
  // record taken in the previous cycle is not yet in the counts, so the second
  // applies then. Records freed in the previous cycle count one cycle later.
  logic       room_one;
  logic       room_two;
  logic       allocated;
  logic       tag_open;
  logic       tag_accept;
  logic [7:0] lower_free;
  logic [7:0] allocate;
  logic [3:0] free_count;

  assign free_count = 4'd8 - live_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
      allocated <= 1'b0;
    end else begin
      room_one <= (capturing_count < 3'(CAPTURING_RECORDS)) && (free_count >= 4'd1);
      room_two <= (capturing_count < 3'(CAPTURING_RECORDS - 1)) && (free_count >= 4'd2);
      allocated <= |allocate;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      lower_free[r] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        lower_free[r] = lower_free[r] | (free[j] & (j < r));
      end
    end
  end

  assign tag_open = judged_permitted && (allocated ? room_two : room_one);
  assign tag_accept = judged_valid && tag_open && !discard;
  assign allocate = {8{tag_accept}} & free & ~lower_free;

  // WRITE STAGE ONE, POSITION AGAINST EACH RECORD
  // The written position lies at offset (p - start) modulo the ring in the
  // record's window of that channel. The 9-bit difference wraps to 321 and
  // above when negative, so offsets 0 to 47 are differences 0 to 47 and 321
  // to 367, and offset 47 is 47 or 367. Both starts are compared while the
  // channel's lag bit is looked up.
  function automatic logic inside_window(input logic [8:0] difference);
    return (difference < 9'(WINDOW)) || (difference >= 9'(512 - RING + 1) && difference < 9'(512 - RING + WINDOW));
  endfunction

  function automatic logic last_of_window(input logic [8:0] difference);
    return (difference == 9'(WINDOW - 1)) || (difference == 9'(512 - RING + WINDOW - 1));
  endfunction

  logic [7:0] lagging;
  logic [7:0] in_window;
  logic [7:0] at_end;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic [8:0] difference;
      logic [8:0] difference_behind;
      difference = {1'b0, write_position} - {1'b0, start[r]};
      difference_behind = {1'b0, write_position} - {1'b0, start_behind[r]};
      lagging[r] = |(lag[r] & write_select);
      in_window[r] = lagging[r] ? inside_window(difference_behind) : inside_window(difference);
      at_end[r] = lagging[r] ? last_of_window(difference_behind) : last_of_window(difference);
    end
  end

  // A record taken by a tag in this cycle was compared with its old start, so
  // that compare is not carried into stage two. None of its windows can end
  // this soon after the tag.
  logic        stage_valid;
  logic [5:0]  stage_channel;
  logic [63:0] stage_select;
  logic [7:0]  stage_in_window;
  logic [7:0]  stage_at_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_channel <= write_channel;
    stage_select <= write_select;
    stage_in_window <= in_window & ~allocate;
    stage_at_end <= at_end & ~allocate;
  end

  // WRITE STAGE TWO, COMPLETION AND OVERRUN
  logic [7:0]       complete;
  logic [7:0]       pending_hit;
  logic [LANES-1:0] held_hit;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      complete[r] = stage_valid && capturing[r] && stage_at_end[r] && !(|(captured[r] & stage_select));
      pending_hit[r] = stage_valid && !free[r] && stage_in_window[r] && (|(pending[r] & stage_select));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_records <= '0;
    end else begin
      added_records <= complete;
    end
  end

  always_ff @(posedge clk) begin
    added_channel <= stage_channel;
  end

  // A window that a lane is reading is only counted, so the lane finishes it
  // with the data it read.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_hit[l] = stage_valid && lane_held[l] && (held_channel[l] == stage_channel) && stage_in_window[held_record[l]];
    end
  end

  // HAND-OVER CLEARS
  // A hand-over clears its pending bit one cycle later, which keeps the
  // scheduler's pending check out of the pending bits' own cycle. The lane is
  // held from the hand-over on, so the window is not offered twice.
  logic [LANES-1:0]      commit_taken;
  logic [LANES-1:0][2:0] commit_taken_record;
  logic [LANES-1:0][5:0] commit_taken_channel;
  logic [7:0][63:0]      commit_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken <= '0;
    end else begin
      commit_taken <= commit;
    end
  end

  always_ff @(posedge clk) begin
    commit_taken_record <= commit_record;
    commit_taken_channel <= commit_channel;
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      commit_clear[r] = '0;
      for (int l = 0; l < LANES; l++) begin
        commit_clear[r] = commit_clear[r] | ((commit_taken[l] && (commit_taken_record[l] == 3'(r))) ? (64'd1 << commit_taken_channel[l]) : 64'd0);
      end
    end
  end

  // RECORD HOLDERS
  logic [7:0] record_held;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      record_held[r] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        record_held[r] = record_held[r] | (lane_held[l] && (held_record[l] == 3'(r)));
      end
    end
  end

  // RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        state[r] <= RECORD_FREE;
      end
      captured <= '0;
      pending <= '0;
    end else if (discard) begin
      for (int r = 0; r < 8; r++) begin
        state[r] <= RECORD_FREE;
      end
      captured <= '0;
      pending <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (allocate[r]) begin
          state[r] <= RECORD_CAPTURING;
          captured[r] <= '0;
          pending[r] <= '0;
        end else begin
          if (complete[r]) begin
            captured[r] <= captured[r] | stage_select;
          end
          pending[r] <= (pending[r] | (complete[r] ? stage_select : 64'd0)) & ~commit_clear[r] & ~(pending_hit[r] ? stage_select : 64'd0);
          case (state[r])
            RECORD_CAPTURING: begin
              if (&captured[r]) begin
                state[r] <= RECORD_WAITING;
              end
            end
            RECORD_WAITING: begin
              if (!(|pending[r]) && !record_held[r]) begin
                state[r] <= RECORD_FREE;
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

  // AGE ORDER
  // A new record is younger than every other record.
  for (genvar i = 0; i < 8; i++) begin : age_rows
    for (genvar j = 0; j < 8; j++) begin : age_columns
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          older[i][j] <= 1'b0;
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end else if (allocate[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Pattern, start and lag are only read while the record is in use.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (allocate[r]) begin
        pattern[r] <= judged_pattern;
        start[r] <= delay_front[TAG_DELAY-1];
        start_behind[r] <= delay_front_behind[TAG_DELAY-1];
        lag[r] <= ~delay_at_front[TAG_DELAY-1];
      end
    end
  end

  // WINDOWS HELD BY LANES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
      held_record <= '0;
      held_channel <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!lane_held[l]) begin
          held_record[l] <= commit_record[l];
          held_channel[l] <= commit_channel[l];
        end
        if (commit[l]) begin
          lane_held[l] <= 1'b1;
        end else if (release_valid[l] && (release_record[l] == held_record[l])) begin
          lane_held[l] <= 1'b0;
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_drop <= 1'b0;
      overrun <= 1'b0;
    end else begin
      tag_drop <= judged_valid && !tag_open;
      overrun <= (|pending_hit) || (|held_hit);
    end
  end

endmodule
