// Stimulus artifact template subtractor for the 64 recording channels.

module artifact_subtractor
  import artifact_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // SAMPLES AND TAGS
  input  logic         sample_valid,
  input  logic [21:0]  sample_word,
  input  logic         tag_valid,
  input  logic [1:0]   tag_pattern,

  // RESIDUAL AND INHIBIT
  output logic         residual_valid,
  output logic [31:0]  residual_data,
  input  logic         residual_ready,
  output logic         stim_inhibit,
  output logic         irq,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // WAVEFORM PASS-THROUGH
  input  logic         wave_in_valid,
  input  logic [127:0] wave_in_data,
  output logic         wave_out_valid,
  output logic [127:0] wave_out_data,

  // TEST
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Template bank b is wired to lane l where some channel is served by l and
  // stored in b.
  function automatic logic [LANES-1:0] template_lanes(input int bank_index);
    logic [LANES-1:0] mask;
    mask = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if ((ch % TEMPLATE_BANKS) == bank_index) begin
        mask[ch % LANES] = 1'b1;
      end
    end
    return mask;
  endfunction

  // CLOCKS
  logic core_clock;
  logic apb_clock;

  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (tck),
    .select_test    (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (tck),
    .select_test    (scan_mode),
    .clk_out        (apb_clock)
  );

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic tap_reset_n;
  logic tap_core_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk         (apb_clock),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_reset_n)
  );

  reset_synchronizer u_tap_reset_sync (
    .clk         (tck),
    .async_rst_n (trst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tap_reset_n)
  );

  // Clears the BIST start toggle together with its receiver in the core.
  reset_synchronizer u_tap_core_reset_sync (
    .clk         (tck),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tap_core_reset_n)
  );

  // WAVEFORM
  waveform_pipe u_waveform_pipe (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (wave_in_valid),
    .in_data   (wave_in_data),
    .out_valid (wave_out_valid),
    .out_data  (wave_out_data)
  );

  // CONTROL SIGNALS
  logic                   capture_enable;
  logic                   update_enable;
  logic                   inhibit_enable;
  logic [2:0]             ema_shift;
  logic [3:0][31:0]       threshold;
  logic [3:0]             interrupt_mask;
  logic                   init_command;
  logic                   init_busy;
  logic                   init_pause;
  logic                   init_refuse_tags;
  logic [7:0]             init_bank_write;
  logic [8:0]             init_address;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_refuse_tags;
  logic                   bist_discard;
  logic                   bist_pause;
  logic                   bist_sample_block;
  logic                   bist_memory_hold;
  logic                   bist_init_start;
  logic                   all_lanes_idle;

  // CAPTURE WRITER
  logic        capture_write_valid;
  logic [2:0]  capture_write_bank;
  logic [8:0]  capture_write_address;
  logic [63:0] capture_write_data;
  logic [63:0] capture_write_mask;
  logic [5:0]  capture_write_channel;
  logic [7:0]  capture_write_position;
  logic [63:0] capture_write_select;
  logic [7:0]  front_position;
  logic [7:0]  front_behind_position;
  logic [63:0] at_front;

  capture_writer u_capture_writer (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .sample_valid          (sample_valid),
    .sample_word           (sample_word),
    .block                 (bist_sample_block),
    .write_valid           (capture_write_valid),
    .write_bank            (capture_write_bank),
    .write_address         (capture_write_address),
    .write_data            (capture_write_data),
    .write_mask            (capture_write_mask),
    .write_channel         (capture_write_channel),
    .write_select          (capture_write_select),
    .write_position        (capture_write_position),
    .front_position        (front_position),
    .front_behind_position (front_behind_position),
    .at_front              (at_front)
  );

  // CONTEXT TRACKER
  logic [LANES-1:0]       commit;
  logic [LANES-1:0][2:0]  commit_record;
  logic [LANES-1:0][5:0]  commit_channel;
  logic [LANES-1:0]       release_valid;
  logic [LANES-1:0][2:0]  release_record;
  logic [7:0][63:0]       record_pending;
  logic [7:0]             record_added;
  logic [5:0]             record_added_channel;
  logic [7:0][7:0]        record_older;
  logic [7:0][1:0]        record_pattern;
  logic [7:0][7:0]        record_start;
  logic [7:0][7:0]        record_start_behind;
  logic [7:0][63:0]       record_lag;
  logic [LANES-1:0]       lane_held;
  logic                   tag_drop;
  logic                   overrun;
  logic [2:0]             capturing_count;
  logic [3:0]             live_count;

  context_tracker u_context_tracker (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .tag_valid             (tag_valid),
    .tag_pattern           (tag_pattern),
    .capture_enable        (capture_enable),
    .refuse_tags           (init_refuse_tags || bist_refuse_tags),
    .discard               (bist_discard),
    .front_position        (front_position),
    .front_behind_position (front_behind_position),
    .at_front              (at_front),
    .write_valid           (capture_write_valid),
    .write_channel         (capture_write_channel),
    .write_select          (capture_write_select),
    .write_position        (capture_write_position),
    .commit                (commit),
    .commit_record         (commit_record),
    .commit_channel        (commit_channel),
    .release_valid         (release_valid),
    .release_record        (release_record),
    .pending               (record_pending),
    .added_records         (record_added),
    .added_channel         (record_added_channel),
    .older                 (record_older),
    .pattern               (record_pattern),
    .start                 (record_start),
    .start_behind          (record_start_behind),
    .lag                   (record_lag),
    .lane_held             (lane_held),
    .tag_drop              (tag_drop),
    .overrun               (overrun),
    .capturing_count       (capturing_count),
    .live_count            (live_count)
  );

  // LANE SCHEDULER
  logic [LANES-1:0]       window_valid;
  logic [LANES-1:0]       window_ready;
  logic [LANES-1:0][2:0]  window_record;
  logic [LANES-1:0][5:0]  window_channel;
  logic [LANES-1:0][1:0]  window_pattern;
  logic [LANES-1:0][7:0]  window_start;
  logic [LANES-1:0][31:0] window_threshold;
  logic [LANES-1:0][2:0]  window_shift;
  logic [LANES-1:0]       window_update;
  logic [LANES-1:0]       lane_idle;

  lane_scheduler u_lane_scheduler (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .pause            (init_pause || bist_pause),
    .pending          (record_pending),
    .added_records    (record_added),
    .added_channel    (record_added_channel),
    .older            (record_older),
    .pattern          (record_pattern),
    .start            (record_start),
    .start_behind     (record_start_behind),
    .lag              (record_lag),
    .lane_held        (lane_held),
    .threshold        (threshold),
    .ema_shift        (ema_shift),
    .update_enable    (update_enable),
    .commit           (commit),
    .commit_record    (commit_record),
    .commit_channel   (commit_channel),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_record    (window_record),
    .window_channel   (window_channel),
    .window_pattern   (window_pattern),
    .window_start     (window_start),
    .window_threshold (window_threshold),
    .window_shift     (window_shift),
    .window_update    (window_update),
    .lane_idle        (lane_idle),
    .all_idle         (all_lanes_idle)
  );

  // LANES
  logic [LANES-1:0]       capture_request;
  logic [LANES-1:0][2:0]  capture_bank;
  logic [LANES-1:0][8:0]  capture_address;
  logic [LANES-1:0]       capture_grant;
  logic [LANES-1:0]       capture_read_valid;
  logic [LANES-1:0][63:0] capture_read_data;
  logic [LANES-1:0]       template_request;
  logic [LANES-1:0]       template_write;
  logic [LANES-1:0][2:0]  template_bank;
  logic [LANES-1:0][8:0]  template_address;
  logic [LANES-1:0][63:0] template_write_data;
  logic [LANES-1:0]       template_grant;
  logic [LANES-1:0]       template_read_valid;
  logic [LANES-1:0][63:0] template_read_data;
  logic [LANES-1:0]       lane_residual_valid;
  logic [LANES-1:0][31:0] lane_residual_word;
  logic [LANES-1:0]       lane_residual_ready;
  logic [LANES-1:0]       verdict_valid;
  logic [LANES-1:0][5:0]  verdict_channel;
  logic [LANES-1:0]       verdict_fail;
  logic [LANES-1:0]       parity_error;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane #(.INDEX(l)) u_lane (
      .clk                 (core_clock),
      .rst_n               (core_reset_n),
      .scan_mode           (scan_mode),
      .window_valid        (window_valid[l]),
      .window_ready        (window_ready[l]),
      .window_record       (window_record[l]),
      .window_channel      (window_channel[l]),
      .window_pattern      (window_pattern[l]),
      .window_start        (window_start[l]),
      .window_threshold    (window_threshold[l]),
      .window_shift        (window_shift[l]),
      .window_update       (window_update[l]),
      .release_valid       (release_valid[l]),
      .release_record      (release_record[l]),
      .capture_request     (capture_request[l]),
      .capture_bank        (capture_bank[l]),
      .capture_address     (capture_address[l]),
      .capture_grant       (capture_grant[l]),
      .capture_read_valid  (capture_read_valid[l]),
      .capture_read_data   (capture_read_data[l]),
      .template_request    (template_request[l]),
      .template_write      (template_write[l]),
      .template_bank       (template_bank[l]),
      .template_address    (template_address[l]),
      .template_write_data (template_write_data[l]),
      .template_grant      (template_grant[l]),
      .template_read_valid (template_read_valid[l]),
      .template_read_data  (template_read_data[l]),
      .residual_valid      (lane_residual_valid[l]),
      .residual_word       (lane_residual_word[l]),
      .residual_ready      (lane_residual_ready[l]),
      .verdict_valid       (verdict_valid[l]),
      .verdict_channel     (verdict_channel[l]),
      .verdict_fail        (verdict_fail[l]),
      .parity_error        (parity_error[l]),
      .idle                (lane_idle[l])
    );
  end

  // MEMORY BIST SIGNALS
  logic [13:0] bist_bank_select;
  logic [13:0] bist_fail;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_clear;

  // TEMPLATE BANKS
  logic [TEMPLATE_BANKS-1:0][LANES-1:0] template_bank_grant;
  logic [TEMPLATE_BANKS-1:0]            template_return_valid;
  logic [TEMPLATE_BANKS-1:0][1:0]       template_return_lane;
  logic [TEMPLATE_BANKS-1:0][63:0]      template_bank_data;

  for (genvar b = 0; b < TEMPLATE_BANKS; b++) begin : template_banks
    logic [LANES-1:0] lane_request;
    logic             enable;
    logic             write;
    logic [8:0]       address;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;
    logic             read_issued;

    for (genvar l = 0; l < LANES; l++) begin : requests
      assign lane_request[l] = template_request[l] && (template_bank[l] == 3'(b));
    end

    bank_arbiter #(.LANE_MASK(template_lanes(b))) u_arbiter (
      .clk              (core_clock),
      .rst_n            (core_reset_n),
      .priority_request (init_bank_write[b]),
      .priority_write   (1'b1),
      .priority_address (init_address),
      .priority_data    (64'd0),
      .priority_mask    ({64{1'b1}}),
      .lane_request     (lane_request),
      .lane_write       (template_write),
      .lane_address     (template_address),
      .lane_data        (template_write_data),
      .lane_grant       (template_bank_grant[b]),
      .memory_enable    (enable),
      .memory_write     (write),
      .memory_address   (address),
      .memory_data      (write_data),
      .memory_mask      (write_mask),
      .read_issued      (read_issued),
      .return_valid     (template_return_valid[b]),
      .return_lane      (template_return_lane[b])
    );

    bank u_bank (
      .clk                (core_clock),
      .rst_n              (core_reset_n),
      .scan_mode          (scan_mode),
      .enable             (enable),
      .write              (write),
      .address            (address),
      .write_data         (write_data),
      .write_mask         (write_mask),
      .read_issued        (read_issued),
      .memory_hold        (bist_memory_hold),
      .read_data          (template_bank_data[b]),
      .bist_enable        (bist_enable),
      .bist_select        (bist_bank_select[b]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[b])
    );
  end

  // CAPTURE BANKS
  logic [CAPTURE_BANKS-1:0][LANES-1:0] capture_bank_grant;
  logic [CAPTURE_BANKS-1:0]            capture_return_valid;
  logic [CAPTURE_BANKS-1:0][1:0]       capture_return_lane;
  logic [CAPTURE_BANKS-1:0][63:0]      capture_bank_data;

  for (genvar b = 0; b < CAPTURE_BANKS; b++) begin : capture_banks
    logic [LANES-1:0] lane_request;
    logic             enable;
    logic             write;
    logic [8:0]       address;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;
    logic             read_issued;

    for (genvar l = 0; l < LANES; l++) begin : requests
      assign lane_request[l] = capture_request[l] && (capture_bank[l] == 3'(b));
    end

    bank_arbiter u_arbiter (
      .clk              (core_clock),
      .rst_n            (core_reset_n),
      .priority_request (capture_write_valid && (capture_write_bank == 3'(b))),
      .priority_write   (1'b1),
      .priority_address (capture_write_address),
      .priority_data    (capture_write_data),
      .priority_mask    (capture_write_mask),
      .lane_request     (lane_request),
      .lane_write       ('0),
      .lane_address     (capture_address),
      .lane_data        ('0),
      .lane_grant       (capture_bank_grant[b]),
      .memory_enable    (enable),
      .memory_write     (write),
      .memory_address   (address),
      .memory_data      (write_data),
      .memory_mask      (write_mask),
      .read_issued      (read_issued),
      .return_valid     (capture_return_valid[b]),
      .return_lane      (capture_return_lane[b])
    );

    bank u_bank (
      .clk                (core_clock),
      .rst_n              (core_reset_n),
      .scan_mode          (scan_mode),
      .enable             (enable),
      .write              (write),
      .address            (address),
      .write_data         (write_data),
      .write_mask         (write_mask),
      .read_issued        (read_issued),
      .memory_hold        (bist_memory_hold),
      .read_data          (capture_bank_data[b]),
      .bist_enable        (bist_enable),
      .bist_select        (bist_bank_select[TEMPLATE_BANKS + b]),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[TEMPLATE_BANKS + b])
    );
  end

  // GRANTS AND READ RETURN
  always_comb begin
    capture_grant = '0;
    template_grant = '0;
    for (int b = 0; b < CAPTURE_BANKS; b++) begin
      capture_grant = capture_grant | capture_bank_grant[b];
    end
    for (int b = 0; b < TEMPLATE_BANKS; b++) begin
      template_grant = template_grant | template_bank_grant[b];
    end
  end

  // At one lane only the template initializer goes ahead of the lane, and it
  // writes only while the lane is idle, so every template request is granted
  // in its own cycle. The write-back of the lane template port never waits
  // only because of this.
  always_ff @(posedge core_clock) begin
    if (core_reset_n && (LANES == 1)) begin
      assert (!template_request[0] || template_grant[0])
        else $error("template request of lane 0 not granted in its cycle");
    end
  end

  read_return #(.BANKS(CAPTURE_BANKS)) u_capture_return (
    .return_valid (capture_return_valid),
    .return_lane  (capture_return_lane),
    .bank_data    (capture_bank_data),
    .lane_valid   (capture_read_valid),
    .lane_data    (capture_read_data)
  );

  read_return #(.BANKS(TEMPLATE_BANKS)) u_template_return (
    .return_valid (template_return_valid),
    .return_lane  (template_return_lane),
    .bank_data    (template_bank_data),
    .lane_valid   (template_read_valid),
    .lane_data    (template_read_data)
  );

  // TEMPLATE INITIALIZER
  template_init u_template_init (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .command     (init_command),
    .after_bist  (bist_init_start),
    .bist_busy   (bist_busy),
    .lanes_idle  (all_lanes_idle),
    .busy        (init_busy),
    .pause       (init_pause),
    .refuse_tags (init_refuse_tags),
    .bank_write  (init_bank_write),
    .address     (init_address)
  );

  // RESIDUAL MERGE
  residual_merge u_residual_merge (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .lane_valid     (lane_residual_valid),
    .lane_word      (lane_residual_word),
    .lane_ready     (lane_residual_ready),
    .residual_valid (residual_valid),
    .residual_data  (residual_data),
    .residual_ready (residual_ready)
  );

  // EVENT FLAGS
  logic [63:0]      fail_flags;
  logic [3:0]       event_status;
  logic [4:0][15:0] event_counter;
  logic [63:0]      flag_clear;
  logic [3:0]       status_clear;
  logic [4:0]       counter_clear;
  logic             interrupt_level;

  event_flags u_event_flags (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .verdict_valid   (verdict_valid),
    .verdict_channel (verdict_channel),
    .verdict_fail    (verdict_fail),
    .parity_error    (parity_error),
    .tag_drop        (tag_drop),
    .overrun         (overrun),
    .inhibit_enable  (inhibit_enable),
    .unit_busy       (init_busy || bist_busy),
    .interrupt_mask  (interrupt_mask),
    .flag_clear      (flag_clear),
    .status_clear    (status_clear),
    .counter_clear   (counter_clear),
    .fail_flags      (fail_flags),
    .event_status    (event_status),
    .counter         (event_counter),
    .stim_inhibit    (stim_inhibit),
    .interrupt_level (interrupt_level)
  );

  // APB AND CORE REGISTERS
  logic        request_toggle;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;
  logic        apb_awake;
  logic        core_ready;

  apb_slave u_apb_slave (
    .clk                (apb_clock),
    .rst_n              (apb_reset_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .apb_awake          (apb_awake),
    .core_ready         (core_ready),
    .interrupt_level    (interrupt_level),
    .irq                (irq)
  );

  core_regs u_core_regs (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .apb_awake          (apb_awake),
    .core_ready         (core_ready),
    .capture_enable     (capture_enable),
    .update_enable      (update_enable),
    .inhibit_enable     (inhibit_enable),
    .ema_shift          (ema_shift),
    .threshold          (threshold),
    .interrupt_mask     (interrupt_mask),
    .init_command       (init_command),
    .fail_flags         (fail_flags),
    .event_status       (event_status),
    .counter            (event_counter),
    .flag_clear         (flag_clear),
    .status_clear       (status_clear),
    .counter_clear      (counter_clear),
    .init_busy          (init_busy),
    .bist_busy          (bist_busy),
    .lanes_idle         (all_lanes_idle),
    .capturing_count    (capturing_count),
    .live_count         (live_count)
  );

  // MEMORY BIST AND TAP
  logic bist_start_toggle;

  mbist_controller u_mbist_controller (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .start_toggle       (bist_start_toggle),
    .busy               (bist_busy),
    .done               (bist_done),
    .lanes_idle         (all_lanes_idle),
    .init_busy          (init_busy),
    .refuse_tags        (bist_refuse_tags),
    .discard            (bist_discard),
    .pause              (bist_pause),
    .sample_block       (bist_sample_block),
    .memory_hold        (bist_memory_hold),
    .init_start         (bist_init_start),
    .bist_enable        (bist_enable),
    .bank_select        (bist_bank_select),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear)
  );

  jtag_tap u_jtag_tap (
    .tck               (tck),
    .rst_n             (tap_reset_n),
    .toggle_rst_n      (tap_core_reset_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

endmodule
