`timescale 1ns/1ps

module artifact_subtractor_tb;

  import artifact_pkg::LANES;
  import artifact_reference_pkg::*;

  // CLOCKS AND RESETS
  real core_period = 8.47;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.7);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(13.1);
    forever #(20.0) pclk = ~pclk;
  end

  // A test may hold tck low for longer once, which moves the TAP against the
  // other clocks. A TAP allows tck to stop in its low phase.
  real tck_stretch = 0.0;

  initial begin
    #(27.9);
    forever begin
      #(20.0) tck = ~tck;
      if (!tck && tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
    end
  end

  // DEVICE UNDER TEST
  logic         sample_valid = 1'b0;
  logic [21:0]  sample_word = '0;
  logic         tag_valid = 1'b0;
  logic [1:0]   tag_pattern = '0;
  logic         residual_valid;
  logic [31:0]  residual_data;
  logic         residual_ready = 1'b1;
  logic         stim_inhibit;
  logic         irq;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         wave_in_valid = 1'b0;
  logic [127:0] wave_in_data = '0;
  logic         wave_out_valid;
  logic [127:0] wave_out_data;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // INPUT DRIVE
  // Every input reaches the design 200 ps after the bench sets it. Verilator
  // runs a nonblocking assignment of an initial block as a blocking one, so
  // without the delay a flop at the same edge could see either value.
  logic core_rst_n_pin;
  logic sample_valid_pin;
  logic [21:0] sample_word_pin;
  logic tag_valid_pin;
  logic [1:0] tag_pattern_pin;
  logic residual_ready_pin;
  logic presetn_pin;
  logic apb_psel_pin;
  logic apb_penable_pin;
  logic apb_pwrite_pin;
  logic [11:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;
  logic wave_in_valid_pin;
  logic [127:0] wave_in_data_pin;
  logic trst_n_pin;
  logic tms_pin;
  logic tdi_pin;
  logic scan_mode_pin;
  logic scan_en_pin;
  logic [7:0] scan_in_pin;

  assign #(0.2) core_rst_n_pin = core_rst_n;
  assign #(0.2) sample_valid_pin = sample_valid;
  assign #(0.2) sample_word_pin = sample_word;
  assign #(0.2) tag_valid_pin = tag_valid;
  assign #(0.2) tag_pattern_pin = tag_pattern;
  assign #(0.2) residual_ready_pin = residual_ready;
  assign #(0.2) presetn_pin = presetn;
  assign #(0.2) apb_psel_pin = apb_psel;
  assign #(0.2) apb_penable_pin = apb_penable;
  assign #(0.2) apb_pwrite_pin = apb_pwrite;
  assign #(0.2) apb_paddr_pin = apb_paddr;
  assign #(0.2) apb_pwdata_pin = apb_pwdata;
  assign #(0.2) wave_in_valid_pin = wave_in_valid;
  assign #(0.2) wave_in_data_pin = wave_in_data;
  assign #(0.2) trst_n_pin = trst_n;
  assign #(0.2) tms_pin = tms;
  assign #(0.2) tdi_pin = tdi;
  assign #(0.2) scan_mode_pin = scan_mode;
  assign #(0.2) scan_en_pin = scan_en;
  assign #(0.2) scan_in_pin = scan_in;

  artifact_subtractor dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_pin),
    .sample_valid    (sample_valid_pin),
    .sample_word     (sample_word_pin),
    .tag_valid       (tag_valid_pin),
    .tag_pattern     (tag_pattern_pin),
    .residual_valid  (residual_valid),
    .residual_data   (residual_data),
    .residual_ready  (residual_ready_pin),
    .stim_inhibit    (stim_inhibit),
    .irq             (irq),
    .pclk            (pclk),
    .presetn         (presetn_pin),
    .apb_psel        (apb_psel_pin),
    .apb_penable     (apb_penable_pin),
    .apb_pwrite      (apb_pwrite_pin),
    .apb_paddr       (apb_paddr_pin),
    .apb_pwdata      (apb_pwdata_pin),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .wave_in_valid   (wave_in_valid_pin),
    .wave_in_data    (wave_in_data_pin),
    .wave_out_valid  (wave_out_valid),
    .wave_out_data   (wave_out_data),
    .tck             (tck),
    .trst_n          (trst_n_pin),
    .tms             (tms_pin),
    .tdi             (tdi_pin),
    .tdo             (tdo),
    .scan_mode       (scan_mode_pin),
    .scan_en         (scan_en_pin),
    .scan_in         (scan_in_pin),
    .scan_out        (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int error_limit = 20;
  longint cycle = 0;
  bit checking = 1'b0;  // outputs are judged once the first reset has acted

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  initial begin
    #(25_000_000.0);
    $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // Loop bounds are variables so that the simulator keeps loops as loops.
  int channel_count = CHANNELS;
  int window_length = WINDOW;
  int ring_length = RING;

  // REGISTER SHADOWS
  logic [31:0] shadow_control = 32'h47;
  logic [31:0] shadow_threshold [PATTERNS];
  logic [31:0] threshold_alternate [PATTERNS];  // second value written during compares
  bit          threshold_pair_active = 1'b0;
  logic [31:0] shadow_mask = '0;

  function automatic bit capture_enabled();
    return shadow_control[0];
  endfunction

  function automatic bit inhibit_enabled();
    return shadow_control[2];
  endfunction

  // BENCH MODEL STATE
  class tag_record;
    int id;
    int pattern;
    int start [CHANNELS];
    int remaining [CHANNELS];
    int captured;
    bit capturing;
    int windows_closed;      // finished or discarded
    int words_accepted;
    longint first_ready;
    longint last_accept;
    longint tag_cycle;
  endclass

  class expected_window;
    tag_record record;
    int channel;
    int pattern;
    int position;            // ring position of sample 0
    int x [WINDOW];
    longint ready_cycle;
    bit optional;            // may be discarded (overrun, BIST)
    int next_index;
    bit init_pending;
    bit match_old;
    bit match_zero;
    logic [31:0] words_old [WINDOW];
    logic [31:0] words_zero [WINDOW];
    int template_old [WINDOW];
    int template_zero [WINDOW];
    bit fail_old;
    bit fail_zero;
    longint first_word_cycle;
  endclass

  int write_position [CHANNELS];
  int ring [CHANNELS][RING];
  int template_state [CHANNELS][PATTERNS][WINDOW];
  bit template_unknown [CHANNELS][PATTERNS];  // written back from a window that an overrun hit
  bit init_pending [CHANNELS];
  tag_record records [$];
  tag_record all_tags [$];
  expected_window channel_queue [CHANNELS][$];
  expected_window current_window [CHANNELS];
  int lane_channel [LANES];
  longint lane_last_done [LANES];
  longint lane_run_start [LANES];   // windows that waited for the lane, back to back
  int     lane_run_windows [LANES];
  longint lane_period [LANES];      // their mean spacing
  int lane_held_after_cut [LANES];
  int next_tag_id = 0;

  bit init_after_reset = 1'b0;   // tags are dropped until the initializer ends
  bit init_command_active = 1'b0;
  longint init_command_cycle = 0;
  bit bist_active = 1'b0;
  bit overrun_expected = 1'b0;
  bit in_core_reset = 1'b1;
  longint core_release_cycle = 0;

  logic [63:0] model_flags = '0;
  logic [3:0]  model_status = '0;
  int model_window_count = 0;
  int model_fail_count = 0;
  int model_drop_count = 0;
  int model_overruns = 0;
  int windows_checked = 0;
  int words_checked = 0;
  int fails_seen = 0;

  bit zero_template_check = 1'b0;   // residual must equal the sample
  bit zero_checked [CHANNELS][PATTERNS];

  // vector files of the arithmetic run
  bit use_vectors = 1'b0;
  logic [31:0] vector_events [0:63];
  logic [15:0] vector_samples [0:65535];
  logic [31:0] vector_expected [0:65535];
  int vector_window_count [CHANNELS];

  // figures
  longint window_cycles_max = 0;
  bit window_cycles_seen = 1'b0;

  function automatic void model_reset();
    for (int channel = 0; channel < channel_count; channel++) begin
      write_position[channel] = 0;
      for (int position = 0; position < ring_length; position++) ring[channel][position] = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) template_unknown[channel][pattern] = 1'b0;
      init_pending[channel] = 1'b0;
      channel_queue[channel].delete();
      current_window[channel] = null;
      vector_window_count[channel] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_channel[lane] = -1;
      lane_last_done[lane] = 0;
      lane_run_start[lane] = 0;
      lane_run_windows[lane] = 0;
      lane_period[lane] = 0;
    end
    records.delete();
    capturing_records = 0;
    required_windows = 0;
    shadow_control = 32'h47;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      shadow_threshold[pattern] = 32'hFFFF_FFFF;
      threshold_alternate[pattern] = 32'hFFFF_FFFF;
    end
    shadow_mask = '0;
    model_flags = '0;
    model_status = '0;
    model_window_count = 0;
    model_fail_count = 0;
    model_drop_count = 0;
    model_overruns = 0;
    init_after_reset = 1'b1;
    init_command_active = 1'b0;
    bist_active = 1'b0;
  endfunction

  int capturing_records = 0;
  int required_windows = 0;   // queued or in progress, not optional

  function automatic int capturing_count();
    return capturing_records;
  endfunction

  // Start position S is the largest write position taken around the ring.
  function automatic int start_position();
    bit present [RING];
    for (int position = 0; position < ring_length; position++) present[position] = 1'b0;
    for (int channel = 0; channel < channel_count; channel++) present[write_position[channel]] = 1'b1;
    for (int position = 0; position < ring_length; position++)
      if (present[position] && !present[(position + 1) % RING]) return position;
    return 0;
  endfunction

  function automatic void model_tag(int pattern);
    tag_record record;
    int start;
    bit accept;
    accept = capture_enabled() && !init_after_reset && !bist_active
             && capturing_count() < 4 && records.size() < 8;
    if (!accept) begin
      model_drop_count++;
      model_status[1] = 1'b1;
      if (model_drop_count <= 8) note($sformatf("tag pattern %0d dropped (capturing %0d, live %0d)", pattern,
                     capturing_count(), records.size()));
      return;
    end
    record = new();
    record.id = next_tag_id++;
    record.pattern = pattern;
    record.captured = 0;
    record.capturing = 1'b1;
    capturing_records++;
    record.windows_closed = 0;
    record.words_accepted = 0;
    record.first_ready = -1;
    record.last_accept = -1;
    record.tag_cycle = cycle;
    start = start_position();
    for (int channel = 0; channel < channel_count; channel++) begin
      record.start[channel] = (write_position[channel] == start) ? start : (start + RING - 1) % RING;
      record.remaining[channel] = (record.start[channel] + WINDOW - 1 - write_position[channel] + 2 * RING) % RING + 1;
    end
    records.push_back(record);
    all_tags.push_back(record);
  endfunction

  function automatic void release_record(tag_record record);
    if (record.capturing || record.windows_closed < CHANNELS) return;
    foreach (records[i]) begin
      if (records[i] == record) begin
        records.delete(i);
        return;
      end
    end
  endfunction

  function automatic void model_sample(int channel, int value);
    int position;
    if (bist_active) return;
    position = write_position[channel];

    // overrun of windows not yet started at the port
    foreach (channel_queue[channel][i]) begin
      expected_window window = channel_queue[channel][i];
      if (!window.optional && ((position - window.position + RING) % RING) < WINDOW) begin
        window.optional = 1'b1;
        required_windows--;
        model_overruns++;
        if (!overrun_expected)
          error($sformatf("bench traffic overran the window of channel %0d (tag %0d)",
                          channel, window.record.id));
      end
    end

    ring[channel][position] = value;
    write_position[channel] = (position + 1) % RING;
    foreach (records[i]) begin
      tag_record record = records[i];
      if (!record.capturing || record.remaining[channel] == 0) continue;
      record.remaining[channel]--;
      if (record.remaining[channel] == 0) begin
        expected_window window = new();
        window.record = record;
        window.channel = channel;
        window.pattern = record.pattern;
        window.position = record.start[channel];
        for (int n = 0; n < window_length; n++)
          window.x[n] = ring[channel][(record.start[channel] + n) % RING];
        window.ready_cycle = cycle + 2;
        window.optional = 1'b0;
        window.next_index = 0;
        if (record.first_ready < 0) record.first_ready = window.ready_cycle;
        channel_queue[channel].push_back(window);
        required_windows++;
        record.captured++;
        if (record.captured == CHANNELS) begin
          record.capturing = 1'b0;
          capturing_records--;
        end
      end
    end
  endfunction

  function automatic void close_window(expected_window window);
    window.record.windows_closed++;
    release_record(window.record);
  endfunction

  // SCOREBOARD
  function automatic void prepare_window(expected_window window);
    int x [WINDOW];
    int template_in [WINDOW];
    int template_out [WINDOW];
    logic [31:0] words [WINDOW];
    int zero [WINDOW];
    bit fail;
    bit fail_alternate;
    int shift;
    longint energy;
    int pattern = window.pattern;
    int channel = window.channel;
    int shift_k = int'(shadow_control[6:4]);
    bit update = shadow_control[1];

    for (int n = 0; n < window_length; n++) begin
      x[n] = window.x[n];
      template_in[n] = template_state[channel][pattern][n];
      zero[n] = 0;
    end
    lane_window(x, template_in, shift_k, shadow_threshold[pattern], update, channel, pattern,
                words, fail, template_out, shift, energy);
    fail_alternate = (energy >>> 4) > longint'({32'b0, threshold_alternate[pattern]});
    if (fail_alternate != fail)
      error($sformatf("bench setup: thresholds %08h and %08h give different verdicts for channel %0d",
                      shadow_threshold[pattern], threshold_alternate[pattern], channel));
    for (int n = 0; n < window_length; n++) begin
      window.words_old[n] = words[n];
      window.template_old[n] = template_out[n];
    end
    window.fail_old = fail;
    window.match_old = 1'b1;
    window.init_pending = init_pending[channel];
    window.match_zero = window.init_pending;
    if (window.init_pending) begin
      lane_window(x, zero, shift_k, shadow_threshold[pattern], update, channel, pattern,
                  words, fail, template_out, shift, energy);
      for (int n = 0; n < window_length; n++) begin
        window.words_zero[n] = words[n];
        window.template_zero[n] = template_out[n];
      end
      window.fail_zero = fail;
    end

    // cross-check against the Python model's words
    if (use_vectors && !window.init_pending) begin
      int event_index = vector_window_count[channel]++;
      int base = (event_index * CHANNELS + channel) * WINDOW;
      for (int n = 0; n < window_length; n++) begin
        if (vector_expected[base + n] !== window.words_old[n]) begin
          error($sformatf("reference disagrees with the Python model: event %0d channel %0d index %0d model %08h reference %08h",
                          event_index, channel, n, vector_expected[base + n], window.words_old[n]));
          break;
        end
      end
      for (int n = 0; n < window_length; n++) window.words_old[n] = vector_expected[base + n];
    end
  endfunction

  function automatic expected_window take_window(int channel, logic [31:0] word);
    while (channel_queue[channel].size() > 0) begin
      expected_window window = channel_queue[channel].pop_front();
      if (window.optional && window.pattern != int'(word[29:28])) begin
        close_window(window);
        continue;
      end
      return window;
    end
    return null;
  endfunction

  function automatic void finish_window(expected_window window);
    int channel = window.channel;
    int pattern = window.pattern;
    int lane = channel % LANES;
    bit fail;
    bit used_zero;

    used_zero = window.init_pending && window.match_zero
                && (!window.match_old || window.ready_cycle > init_command_cycle);
    if (window.init_pending) begin
      if (used_zero) begin
        for (int other = 0; other < PATTERNS; other++)
          for (int n = 0; n < window_length; n++) template_state[channel][other][n] = 0;
        for (int other = 0; other < PATTERNS; other++) template_unknown[channel][other] = 1'b0;
        for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = window.template_zero[n];
        init_pending[channel] = 1'b0;
      end else begin
        for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = window.template_old[n];
        lane_held_after_cut[lane]++;
      end
      fail = used_zero ? window.fail_zero : window.fail_old;
    end else begin
      for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = window.template_old[n];
      fail = window.fail_old;
    end

    if (window.optional) template_unknown[channel][pattern] = 1'b1;
    windows_checked++;
    model_window_count++;
    if (fail) begin
      fails_seen++;
      model_fail_count++;
      model_flags[channel] = 1'b1;
      model_status[0] = 1'b1;
    end

    // throughput figures
    if (lane_last_done[lane] > 0 && window.ready_cycle <= lane_last_done[lane]) begin
      longint interval = cycle - lane_last_done[lane];
      window_cycles_seen = 1'b1;
      if (interval > window_cycles_max) window_cycles_max = interval;
      lane_run_windows[lane]++;
      lane_period[lane] = (cycle - lane_run_start[lane]) / lane_run_windows[lane];
    end else begin
      lane_run_start[lane] = cycle;
      lane_run_windows[lane] = 0;
    end
    lane_last_done[lane] = cycle;
    if (!window.optional) required_windows--;
    close_window(window);
  endfunction

  function automatic void accept_word(logic [31:0] word);
    int channel = int'(word[21:16]);
    int index = int'(word[27:22]);
    int lane = channel % LANES;
    expected_window window;

    words_checked++;
    if (lane_channel[lane] >= 0 && lane_channel[lane] != channel)
      error($sformatf("lane %0d interleaved channel %0d into the window of channel %0d", lane,
                      channel, lane_channel[lane]));

    window = current_window[channel];
    if (window == null) begin
      if (index != 0) begin
        error($sformatf("channel %0d word %08h starts a window at index %0d", channel, word, index));
        return;
      end
      window = take_window(channel, word);
      if (window == null) begin
        error($sformatf("unexpected residual word %08h: no window of channel %0d is expected", word, channel));
        return;
      end
      if (!window.optional && int'(word[29:28]) != window.pattern)
        error($sformatf("channel %0d: a window of pattern %0d came first, tag %0d of pattern %0d is next in tag order",
                        channel, word[29:28], window.record.id, window.pattern));
      prepare_window(window);
      window.first_word_cycle = cycle;
      current_window[channel] = window;
      lane_channel[lane] = channel;
    end

    if (index != window.next_index) begin
      error($sformatf("channel %0d index %0d arrived, %0d expected", channel, index, window.next_index));
      window.next_index = index;
    end
    if (word !== window.words_old[index]) window.match_old = 1'b0;
    if (!window.init_pending || word !== window.words_zero[index]) window.match_zero = 1'b0;
    if (zero_template_check && !zero_checked[channel][window.pattern]
        && int'($signed(word[15:0])) != window.x[index])
      error($sformatf("zero template: channel %0d index %0d residual %0d, sample %0d", channel, index,
                      $signed(word[15:0]), window.x[index]));
    // A window that an overrun hit while its lane read it is finished as read,
    // so neither its values nor the template it leaves behind are predictable.
    if (window.optional || template_unknown[channel][window.pattern]) begin
      window.match_old = 1'b1;
    end else if (!window.match_old && !window.match_zero) begin
      error($sformatf("residual mismatch channel %0d index %0d pattern %0d tag %0d: expected %08h got %08h",
                      channel, index, window.pattern, window.record.id, window.words_old[index], word));
      window.match_old = 1'b1;
    end
    window.next_index++;
    window.record.words_accepted++;
    window.record.last_accept = cycle;

    if (index == WINDOW - 1) begin
      if (zero_template_check) zero_checked[channel][window.pattern] = 1'b1;
      finish_window(window);
      current_window[channel] = null;
      lane_channel[lane] = -1;
    end
  endfunction

  function automatic int windows_outstanding();
    return required_windows;
  endfunction

  // RESET EDGES
  // A reset that reaches its pin exactly at a sample point may clear the
  // outputs later in the same time step, so they are judged from the next
  // sample point on. Each reset leads its pin by 200 ps, which gives the time
  // of that edge before the pin moves.
  longint core_reset_fall_ps = -1;
  longint apb_reset_fall_ps = -1;

  always @(negedge core_rst_n) core_reset_fall_ps = to_ps($realtime) + 200;
  always @(negedge presetn) apb_reset_fall_ps = to_ps($realtime) + 200;

  // PORT MONITOR
  logic         last_residual_valid = 1'b0;
  logic         last_residual_ready = 1'b0;
  logic [31:0]  last_residual_data = '0;
  logic         wave_valid_history [3];
  logic [127:0] wave_data_history [3];
  int           wave_history_depth = 0;
  longint       inhibit_rise_cycle = -1;
  logic         last_inhibit = 1'b0;
  int           inhibit_changes = 0;

  always @(negedge core_clk) begin
    bit reset_edge_now;
    reset_edge_now = !core_rst_n_pin && to_ps($realtime) == core_reset_fall_ps;
    if (!core_rst_n_pin) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        model_reset();
      end
      if (checking && !reset_edge_now) begin
        if (residual_valid !== 1'b0) error("residual_valid is not low during core reset");
        if (stim_inhibit !== 1'b0) error("stim_inhibit is not low during core reset");
        if (wave_out_valid !== 1'b0) error("wave_out_valid is not low during core reset");
      end
      last_residual_valid = 1'b0;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        core_release_cycle = cycle;
      end

      // inputs of this cycle; a tag comes before a sample of the same cycle
      if (cycle > core_release_cycle + 1) begin
        if (tag_valid) model_tag(int'(tag_pattern));
        if (sample_valid) model_sample(int'(sample_word[21:16]), int'($signed(sample_word[15:0])));
      end

      if (checking) begin
        if ($isunknown({residual_valid, stim_inhibit, wave_out_valid}))
          error("control output unknown after reset");
        if (residual_valid && $isunknown(residual_data)) error("residual_data unknown while valid");

        // residual protocol
        if (last_residual_valid && !last_residual_ready) begin
          if (!residual_valid) error("residual_valid dropped before the word was taken");
          else if (residual_data !== last_residual_data)
            error($sformatf("residual_data changed from %08h to %08h before it was taken",
                            last_residual_data, residual_data));
        end

        // inhibit ahead of the last word of a failing window
        if (residual_valid && !(last_residual_valid && !last_residual_ready)
            && residual_data[30] && residual_data[31] && inhibit_enabled() && stim_inhibit !== 1'b1)
          error($sformatf("stim_inhibit low when the last word of failing channel %0d is offered",
                          residual_data[21:16]));

        if (residual_valid && residual_ready) accept_word(residual_data);
      end

      if (stim_inhibit !== last_inhibit) begin
        inhibit_changes++;
        if (stim_inhibit) inhibit_rise_cycle = cycle;
      end
      last_inhibit = stim_inhibit;
      last_residual_valid = residual_valid;
      last_residual_ready = residual_ready;
      last_residual_data = residual_data;
    end

    // waveform pass-through
    if (checking && wave_history_depth >= 2) begin
      if (wave_out_data !== wave_data_history[1])
        error($sformatf("wave_out_data %032h, expected %032h", wave_out_data, wave_data_history[1]));
      if (!core_rst_n_pin || cycle <= core_release_cycle + 2) begin
        if (wave_out_valid !== 1'b0 && !reset_edge_now) error("wave_out_valid high during or just after core reset");
      end else if (cycle > core_release_cycle + 5) begin
        if (wave_out_valid !== wave_valid_history[1])
          error($sformatf("wave_out_valid %b, expected %b", wave_out_valid, wave_valid_history[1]));
      end
    end
    wave_valid_history[1] = wave_valid_history[0];
    wave_data_history[1] = wave_data_history[0];
    wave_valid_history[0] = wave_in_valid;
    wave_data_history[0] = wave_in_data;
    if (wave_history_depth < 2) wave_history_depth++;
  end

  // INHIBIT HISTORY
  // Every change of stim_inhibit with the cycle in which it is first seen, so
  // that a test can look back over a span once it knows where the span ended.
  longint inhibit_event_cycle [$];
  bit     inhibit_event_value [$];
  logic   inhibit_sampled = 1'b0;

  always @(negedge core_clk) begin
    if (stim_inhibit !== inhibit_sampled) begin
      inhibit_event_cycle.push_back(cycle);
      inhibit_event_value.push_back(stim_inhibit === 1'b1);
      inhibit_sampled = stim_inhibit;
    end
  end

  function automatic bit inhibit_at(longint at);
    for (int i = inhibit_event_cycle.size() - 1; i >= 0; i--)
      if (inhibit_event_cycle[i] <= at) return inhibit_event_value[i];
    return 1'b0;
  endfunction

  function automatic int inhibit_events_between(longint after, longint upto);
    int count = 0;
    foreach (inhibit_event_cycle[i])
      if (inhibit_event_cycle[i] > after && inhibit_event_cycle[i] <= upto) count++;
    return count;
  endfunction

  function automatic longint inhibit_next_event(longint after, bit value);
    foreach (inhibit_event_cycle[i])
      if (inhibit_event_cycle[i] > after && inhibit_event_value[i] == value) return inhibit_event_cycle[i];
    return -1;
  endfunction

  // EXPECTED INHIBIT
  int    inhibit_expected = -1;      // -1 while the bench does not know
  string inhibit_expected_what = "";
  bit    inhibit_mismatch_seen = 1'b0;

  task automatic expect_inhibit(int value, string what);
    inhibit_expected = value;
    inhibit_expected_what = what;
    inhibit_mismatch_seen = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (checking && core_rst_n_pin && inhibit_expected >= 0 && !inhibit_mismatch_seen
        && stim_inhibit !== inhibit_expected[0]) begin
      error($sformatf("%s: stim_inhibit %b, expected %0d", inhibit_expected_what, stim_inhibit,
                      inhibit_expected));
      inhibit_mismatch_seen = 1'b1;
    end
  end

  // INHIBIT AFTER A CORE RESET
  // Low for two core_clk edges after core_rst_n rises, high from the third for
  // the initializer. The span is judged only when no CONTROL write met it.
  int     edges_since_release = 0;
  bit     reset_span_active = 1'b0;
  longint reset_span_start = 0;
  int     reset_span_writes = 0;
  longint reset_init_cycles = -1;   // last uncut span, used to place reads

  always @(posedge core_clk)
    edges_since_release <= !core_rst_n_pin ? 0 : (edges_since_release < 4) ? edges_since_release + 1 : 4;

  always @(negedge core_clk) begin
    if (!core_rst_n_pin || scan_mode) begin
      reset_span_active = 1'b0;
    end else if (checking) begin
      if ((edges_since_release == 1 || edges_since_release == 2) && stim_inhibit !== 1'b0)
        error($sformatf("stim_inhibit high %0d core_clk edges after core_rst_n rose", edges_since_release));
      if (edges_since_release == 3 && !reset_span_active) begin
        if (stim_inhibit !== 1'b1) begin
          error("stim_inhibit low at the third core_clk edge after core_rst_n rose, with the initializer running");
        end else begin
          reset_span_active = 1'b1;
          reset_span_start = cycle;
          reset_span_writes = control_writes;
        end
      end else if (edges_since_release == 4 && reset_span_active && stim_inhibit !== 1'b1) begin
        reset_span_active = 1'b0;
        if (control_writes == reset_span_writes) begin
          if (cycle - reset_span_start < 2048 || cycle - reset_span_start > 2064)
            error($sformatf("stim_inhibit high for %0d cycles for the initializer after core reset, about 2,050 expected",
                            cycle - reset_span_start));
          else reset_init_cycles = cycle - reset_span_start;
        end
      end
    end
  end

  // APB and JTAG monitors
  always @(negedge pclk) begin
    if (checking && presetn_pin && $isunknown({apb_pready, apb_pslverr, irq}))
      error("APB control output unknown after reset");
    if (checking && !presetn_pin && to_ps($realtime) != apb_reset_fall_ps
        && apb_psel && apb_penable && !(apb_pready && apb_pslverr))
      error("APB access during presetn low does not complete at once with pslverr");
  end

  always @(negedge tck) begin
    if (checking && trst_n_pin && $isunknown(tdo)) error("tdo unknown after reset");
  end

  // PEAK MONITOR
  // With +peak_monitor the bench prints when four records capture, when the
  // lanes have a window, and when both hold with wave_in_valid high in every
  // cycle since the last change. It reads the bench's own model and checks
  // nothing.
  bit     peak_monitor = 1'b0;
  int     peak_capturing = 0;
  bit     peak_lanes_busy = 1'b0;
  bit     peak_active = 1'b0;
  longint wave_valid_since = -1;
  realtime wave_valid_since_ns = 0.0;

  initial peak_monitor = $test$plusargs("peak_monitor");

  always @(negedge core_clk) begin
    if (peak_monitor) begin
      bit lanes_busy;
      bit peak;
      lanes_busy = windows_outstanding() > 0;
      if (!wave_in_valid || !core_rst_n_pin) begin
        wave_valid_since = -1;
      end else if (wave_valid_since < 0) begin
        wave_valid_since = cycle;
        wave_valid_since_ns = $realtime;
      end
      if (capturing_count() != peak_capturing)
        $display("PEAK %0.1f ns cycle %0d: %0d records capturing", $realtime, cycle, capturing_count());
      if (lanes_busy != peak_lanes_busy)
        $display("PEAK %0.1f ns cycle %0d: lanes %s", $realtime, cycle, lanes_busy ? "busy" : "idle");
      peak = capturing_count() == 4 && lanes_busy && wave_valid_since >= 0;
      if (peak && !peak_active)
        $display("PEAK %0.1f ns cycle %0d: start, wave_in_valid high since %0.1f ns", $realtime, cycle,
                 wave_valid_since_ns);
      if (!peak && peak_active)
        $display("PEAK %0.1f ns cycle %0d: end", $realtime, cycle);
      peak_capturing = capturing_count();
      peak_lanes_busy = lanes_busy;
      peak_active = peak;
    end
  end

  // BACKGROUND DRIVERS
  int ready_mode = 0;        // 0 always, 1 random, 2 held low
  int ready_percent = 100;
  int wave_percent = 50;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: residual_ready <= 1'b1;
      1: residual_ready <= ($urandom_range(99) < ready_percent);
      default: residual_ready <= 1'b0;
    endcase
    wave_in_valid <= ($urandom_range(99) < wave_percent);
    wave_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // SAMPLE AND TAG DRIVER
  int sample_gap = 8;
  bit scans_stop = 1'b0;      // ends run_scans at the next scan boundary
  int gap_random_max = 0;     // extra random gap, 0 for a fixed rate
  longint scan_number = 0;
  int tag_plan [longint];     // sample index (scan * 64 + channel) to pattern, same cycle
  int idle_tag_plan [longint]; // (sample index) * 64 + idle cycle offset to pattern
  int gap_plan [longint];     // sample index to the cycles until the next sample
  int value_mode = 0;         // 0 artifacts, 1 vector file, 2 constant table
  int constant_value [CHANNELS];
  int amplitude [CHANNELS];
  longint vector_base_scan = 0;
  int vector_event = 0;
  int artifact_shape [17][WINDOW];

  class artifact_event;
    longint first_sample;
    int pattern;
    int offset;
  endclass
  artifact_event artifacts [$];

  initial begin
    for (int offset = 0; offset < 17; offset++) begin
      for (int n = 0; n < window_length; n++) begin
        real u;
        real pulse;
        real tail;
        u = real'(n) - 12.0 - (real'(offset) - 8.0) / 8.0;
        pulse = -u / 2.5 * $exp(-u * u / 12.5);
        tail = (u > 0.0) ? 0.35 * $exp(-u / 9.0) : 0.0;
        artifact_shape[offset][n] = int'(1000.0 * (pulse + tail));
      end
    end
    for (int channel = 0; channel < channel_count; channel++) begin
      amplitude[channel] = 900 + 45 * channel;
      constant_value[channel] = 0;
    end
  end

  function automatic int artifact_value(int channel);
    int value = $urandom_range(40) - 20;
    longint index = scan_number * CHANNELS + channel;
    foreach (artifacts[i]) begin
      artifact_event item = artifacts[i];
      longint first_scan = item.first_sample / CHANNELS;
      int first_channel = int'(item.first_sample % CHANNELS);
      longint start = first_scan + ((channel < first_channel) ? 1 : 0);
      longint n = scan_number - start;
      if (n >= 0 && n < WINDOW)
        value += amplitude[channel] * (4 + item.pattern) / 4 * artifact_shape[item.offset][n] / 1000;
    end
    if (index % 4096 == 0) begin
      while (artifacts.size() > 0 && artifacts[0].first_sample / CHANNELS + 50 < scan_number)
        void'(artifacts.pop_front());
    end
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value;
  endfunction

  function automatic int sample_value(int channel);
    case (value_mode)
      1: return int'($signed(vector_samples[((vector_event * WINDOW) + int'(scan_number - vector_base_scan)) * CHANNELS + channel]));
      2: return (constant_value[channel] != 0) ? constant_value[channel] : artifact_value(channel);
      default: return artifact_value(channel);
    endcase
  endfunction

  function automatic void add_artifact(longint first_sample, int pattern);
    artifact_event item = new();
    item.first_sample = first_sample;
    item.pattern = pattern;
    item.offset = $urandom_range(16);
    artifacts.push_back(item);
  endfunction

  // Samples pause for a few cycles after a core reset ends, because the
  // release passes a synchronizer and the first cycles may go either way.
  task automatic wait_sample_slot();
    while (core_rst_n && (in_core_reset || cycle < core_release_cycle + 6)) @(posedge core_clk);
  endtask

  // One process drives the sample port; run_scans hands it a count.
  int  scan_request = 0;
  int  scan_request_last_gap = 0;
  bit  scan_finished = 1'b0;

  initial begin
    forever begin
      int count;
      int last_scan_gap;
      wait (scan_request > 0);
      count = scan_request;
      last_scan_gap = scan_request_last_gap;
      for (int scan = 0; scan < count; scan++) begin
        if (scans_stop) break;
        for (int channel = 0; channel < channel_count; channel++) begin
          longint index;
          int gap;
          index = scan_number * CHANNELS + channel;
          gap = sample_gap + ((gap_random_max > 0) ? $urandom_range(gap_random_max) : 0);
          if (gap_plan.exists(index)) gap = gap_plan[index];
          if (last_scan_gap > 0 && scan == count - 1) gap = last_scan_gap;
          @(posedge core_clk);
          wait_sample_slot();
          sample_valid <= 1'b1;
          sample_word <= {channel[5:0], 16'(sample_value(channel))};
          if (tag_plan.exists(index)) begin
            tag_valid <= 1'b1;
            tag_pattern <= 2'(tag_plan[index]);
            add_artifact(index, tag_plan[index]);
          end else begin
            tag_valid <= 1'b0;
          end
          for (int idle = 1; idle < gap; idle++) begin
            @(posedge core_clk);
            sample_valid <= 1'b0;
            if (idle_tag_plan.exists(index * 64 + idle)) begin
              tag_valid <= 1'b1;
              tag_pattern <= 2'(idle_tag_plan[index * 64 + idle]);
              add_artifact(index + 1, idle_tag_plan[index * 64 + idle]);
            end else begin
              tag_valid <= 1'b0;
            end
          end
        end
        scan_number++;
      end
      @(posedge core_clk);
      sample_valid <= 1'b0;
      tag_valid <= 1'b0;
      scan_request = 0;
      scan_finished = 1'b1;
    end
  end

  task automatic run_scans(int count, int last_scan_gap = 0);
    scan_finished = 1'b0;
    scan_request_last_gap = last_scan_gap;
    scan_request = count;
    wait (scan_finished);
  endtask

  task automatic plan_tag(longint scan, int channel, int pattern);
    tag_plan[scan * CHANNELS + channel] = pattern;
  endtask

  task automatic plan_idle_tag(longint scan, int channel, int offset, int pattern);
    idle_tag_plan[(scan * CHANNELS + channel) * 64 + offset] = pattern;
  endtask

  task automatic send_tag(int pattern);
    @(posedge core_clk);
    tag_valid <= 1'b1;
    tag_pattern <= 2'(pattern);
    add_artifact(scan_number * CHANNELS, pattern);
    @(posedge core_clk);
    tag_valid <= 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // APB MASTER
  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_TIMEOUT = 2;

  realtime apb_done_time;
  realtime apb_setup_time;      // pclk edge that drives the setup phase
  int      control_writes = 0;  // CONTROL writes started

  // One process drives the APB pins and checks the outcome, so that every
  // access shares its code.
  localparam int KIND_RAW = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_EXPECT = 3;

  bit          apb_busy = 1'b0;
  bit          apb_go = 1'b0;
  bit          apb_finished = 1'b0;
  int          apb_request_kind;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_request_expected;
  string       apb_request_what;
  logic [31:0] apb_response_data;
  int          apb_response_result;

  function automatic void model_register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      CONTROL: begin
        int shift_k;
        shift_k = int'(data[6:4]);
        if (shift_k < 2) shift_k = 2;
        if (shift_k > 6) shift_k = 6;
        shadow_control = {25'b0, 3'(shift_k), 1'b0, data[2:0]};
      end
      COMMAND: if (data[0] && !init_command_active && !init_after_reset && !bist_active) begin
        init_command_active = 1'b1;
        init_command_cycle = cycle;
        for (int channel = 0; channel < channel_count; channel++) init_pending[channel] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) lane_held_after_cut[lane] = 0;
      end
      12'h010, 12'h014, 12'h018, 12'h01C: if (!threshold_pair_active) begin
        shadow_threshold[address[3:2]] = data;
        threshold_alternate[address[3:2]] = data;
      end
      EVENT_STATUS: model_status &= ~data[3:0];
      INTERRUPT_MASK: shadow_mask = {28'b0, data[3:0]};
      FAIL_FLAGS_LOW: model_flags[31:0] &= ~data;
      FAIL_FLAGS_HIGH: model_flags[63:32] &= ~data;
      WINDOW_COUNT: model_window_count = 0;
      FAIL_COUNT: model_fail_count = 0;
      TAG_DROP_COUNT: model_drop_count = 0;
      OVERRUN_COUNT: model_overruns = 0;
      default: ;
    endcase
  endfunction

  initial begin
    forever begin
      int waits;
      wait (apb_go);
      apb_go = 1'b0;
      @(posedge pclk);
      apb_setup_time = $realtime;
      if (apb_request_write && apb_request_address == CONTROL) control_writes++;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      apb_response_result = APB_OK;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits == 8) begin
          error($sformatf("APB %s of %03h: no pready within 8 cycles of the access phase",
                          apb_request_write ? "write" : "read", apb_request_address));
          apb_response_result = APB_TIMEOUT;
          break;
        end
      end
      apb_response_data = apb_prdata;
      if (apb_response_result == APB_OK && apb_pslverr === 1'b1) apb_response_result = APB_ERROR;
      @(posedge pclk);
      apb_done_time = $realtime;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;

      // outcome
      if (apb_request_kind != KIND_RAW && apb_response_result != APB_OK)
        error($sformatf("APB %s %03h failed (%0d)", apb_request_write ? "write" : "read",
                        apb_request_address, apb_response_result));
      else if (apb_request_kind == KIND_WRITE)
        model_register_write(apb_request_address, apb_request_data);
      else if (apb_request_kind == KIND_EXPECT && apb_response_data !== apb_request_expected)
        error($sformatf("%s: register %03h reads %08h, expected %08h", apb_request_what,
                        apb_request_address, apb_response_data, apb_request_expected));
      apb_finished = 1'b1;
    end
  end

  task automatic apb_request(int kind, bit write, logic [11:0] address, logic [31:0] data,
                             logic [31:0] expected, string what);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    apb_request_kind = kind;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_expected = expected;
    apb_request_what = what;
    apb_finished = 1'b0;
    apb_go = 1'b1;
    wait (apb_finished);
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int result);
    apb_request(KIND_RAW, write, address, data, 32'h0, "");
    read_data = apb_response_data;
    result = apb_response_result;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_request(KIND_WRITE, 1'b1, address, data, 32'h0, "");
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_request(KIND_READ, 1'b0, address, 32'h0, 32'h0, "");
    data = apb_response_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    apb_request(KIND_EXPECT, 1'b0, address, 32'h0, expected, what);
  endtask

  // Retry while the handshake reports a reset, within a bound.
  task automatic apb_read_settled(logic [11:0] address, output logic [31:0] data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_request(KIND_RAW, 1'b0, address, 32'h0, 32'h0, "");
      data = apb_response_data;
      if (apb_response_result == APB_OK) return;
    end
    error($sformatf("APB read %03h still failing long after reset", address));
  endtask

  // JTAG DRIVER
  // One process steps the TAP through a whole sequence of TMS and TDI bits
  // and samples TDO at each rising edge.
  bit           jtag_abort = 1'b0;   // lets a reset test cut a scan short
  bit           jtag_go = 1'b0;
  bit           jtag_finished = 1'b0;
  int           jtag_length;
  logic [127:0] jtag_tms;
  logic [127:0] jtag_tdi;
  logic [127:0] jtag_tdo;

  initial begin
    forever begin
      wait (jtag_go);
      jtag_go = 1'b0;
      jtag_tdo = '0;
      for (int i = 0; i < jtag_length; i++) begin
        if (jtag_abort) break;
        @(negedge tck);
        tms <= jtag_tms[i];
        tdi <= jtag_tdi[i];
        @(posedge tck);
        jtag_tdo[i] = tdo;
      end
      jtag_finished = 1'b1;
    end
  end

  task automatic jtag_sequence(int length, logic [127:0] tms_bits, logic [127:0] tdi_bits);
    jtag_length = length;
    jtag_tms = tms_bits;
    jtag_tdi = tdi_bits;
    jtag_finished = 1'b0;
    jtag_go = 1'b1;
    wait (jtag_finished);
  endtask

  task automatic jtag_idle(int count);
    jtag_sequence(count, '0, '0);
  endtask

  task automatic jtag_reset_by_tms();
    jtag_sequence(6, 128'b011111, '0);
  endtask

  // Run-Test/Idle, Select-DR, Select-IR, Capture-IR, Shift-IR x4, Update-IR, Run-Test/Idle
  task automatic jtag_ir(logic [3:0] instruction, output logic [3:0] captured);
    jtag_sequence(10, 128'b0110000011, {118'b0, 2'b0, instruction, 4'b0});
    captured = jtag_tdo[7:4];
    if (!jtag_abort && captured[1:0] !== 2'b01) error($sformatf("IR capture value %b, expected xx01", captured));
  endtask

  task automatic jtag_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] tms_bits = '0;
    logic [127:0] tdi_bits = '0;
    tms_bits[0] = 1'b1;                  // Select-DR, then Capture-DR and Shift-DR
    tms_bits[3 + length - 1] = 1'b1;     // last bit leaves Shift-DR
    tms_bits[3 + length] = 1'b1;         // Update-DR, then Run-Test/Idle
    for (int i = 0; i < length; i++) tdi_bits[3 + i] = data_in[i];
    jtag_sequence(length + 5, tms_bits, tdi_bits);
    data_out = '0;
    for (int i = 0; i < length; i++) data_out[i] = jtag_tdo[3 + i];
    if (!jtag_abort && jtag_tdo[length + 4] !== 1'b0) error("tdo not low outside a shift state");
  endtask

  task automatic jtag_check_idcode(string when);
    logic [63:0] data;
    jtag_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) error($sformatf("%s: IDCODE %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [63:0] data;
    jtag_dr(16, 64'h0, data);
    status = data[15:0];
  endtask

  // COMMON SEQUENCES
  longint busy_poll_start = -1;   // start of the last STATUS poll that read busy

  task automatic wait_init_done(string when);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      longint poll_start = cycle;
      apb_read_settled(STATUS, status);
      if (status[0] || status[1]) busy_poll_start = poll_start;
      if (!status[0] && !status[1]) begin
        init_after_reset = 1'b0;
        if (init_command_active) begin
          init_command_active = 1'b0;
          for (int channel = 0; channel < channel_count; channel++) begin
            if (init_pending[channel] && current_window[channel] == null) begin
              init_pending[channel] = 1'b0;
              for (int pattern = 0; pattern < PATTERNS; pattern++)
                for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = 0;
              for (int pattern = 0; pattern < PATTERNS; pattern++) template_unknown[channel][pattern] = 1'b0;
            end
          end
        end
        return;
      end
      wait_cycles(40);
    end
    error($sformatf("%s: template initializer still busy", when));
  endtask

  task automatic wait_windows_done(string when, int limit_cycles = 200000);
    longint start = cycle;
    while (windows_outstanding() > 0) begin
      if (cycle - start > limit_cycles) begin
        error($sformatf("%s: %0d windows still outstanding", when, windows_outstanding()));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Compare flags, status and counters with the model once traffic has
  // drained, then clear them so that the next phase starts from zero.
  task automatic quiet_check(string when, bit check_overrun = 1'b1);
    logic [31:0] data;
    wait_windows_done(when);
    wait_cycles(20);
    apb_read(STATUS, data);
    if (data[2] !== 1'b1) error($sformatf("%s: STATUS %08h, lanes not idle", when, data));
    if (int'(data[11:8]) != records.size() || int'(data[6:4]) != capturing_count())
      error($sformatf("%s: STATUS %08h, expected %0d live and %0d capturing records", when, data,
                      records.size(), capturing_count()));
    apb_expect(FAIL_FLAGS_LOW, model_flags[31:0], {when, " FAIL_FLAGS_LOW"});
    apb_expect(FAIL_FLAGS_HIGH, model_flags[63:32], {when, " FAIL_FLAGS_HIGH"});
    apb_read(EVENT_STATUS, data);
    if (data[1:0] !== model_status[1:0] || data[3] !== 1'b0 || (check_overrun && data[2] !== model_status[2]))
      error($sformatf("%s: EVENT_STATUS %08h, expected %01h", when, data, model_status));
    apb_expect(WINDOW_COUNT, model_window_count, {when, " WINDOW_COUNT"});
    apb_expect(FAIL_COUNT, model_fail_count, {when, " FAIL_COUNT"});
    apb_expect(TAG_DROP_COUNT, model_drop_count, {when, " TAG_DROP_COUNT"});
    if (check_overrun) apb_expect(OVERRUN_COUNT, 32'(model_overruns), {when, " OVERRUN_COUNT"});
    apb_expect(PARITY_COUNT, 0, {when, " PARITY_COUNT"});
    if (stim_inhibit !== (inhibit_enabled() && model_flags != 0))
      error($sformatf("%s: stim_inhibit %b with flags %016h and inhibit enable %b", when, stim_inhibit,
                      model_flags, inhibit_enabled()));
    apb_write(WINDOW_COUNT, 0);
    apb_write(FAIL_COUNT, 0);
    apb_write(TAG_DROP_COUNT, 0);
    apb_write(OVERRUN_COUNT, 0);
    apb_write(EVENT_STATUS, 32'hF);
  endtask

  task automatic clear_flags();
    apb_write(FAIL_FLAGS_LOW, 32'hFFFF_FFFF);
    apb_write(FAIL_FLAGS_HIGH, 32'hFFFF_FFFF);
    apb_write(EVENT_STATUS, 32'hF);
  endtask

  task automatic start_up();
    logic [31:0] data;
    model_reset();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(150.0 + real'($urandom_range(4000)) / 100.0);
    checking = 1'b1;
    fork
      begin #(real'($urandom_range(3000)) / 100.0); core_rst_n = 1'b1; end
      begin #(real'($urandom_range(3000)) / 100.0); presetn = 1'b1; end
      begin #(real'($urandom_range(3000)) / 100.0); trst_n = 1'b1; end
    join
    apb_read_settled(IDENTITY, data);
    if (data !== (32'h0A51_0000 | 32'(LANES)))
      error($sformatf("IDENTITY %08h, expected %08h", data, 32'h0A51_0000 | 32'(LANES)));
    wait_init_done("start");
    jtag_idle(3);
  endtask

  // Event timing of the workload figure: the largest span from the first
  // ready window to the last accepted word, over events whose lane work
  // overlapped no other event's.
  task automatic report_figures(bit require_isolated);
    longint event_cycles = -1;
    int isolated = 0;
    for (int i = 0; i < all_tags.size(); i++) begin
      tag_record record = all_tags[i];
      bit alone = 1'b1;
      if (record.words_accepted != CHANNELS * WINDOW || record.first_ready < 0) continue;
      if (i > 0 && all_tags[i - 1].last_accept > record.first_ready) alone = 1'b0;
      if (i + 1 < all_tags.size() && all_tags[i + 1].first_ready >= 0
          && all_tags[i + 1].first_ready < record.last_accept) alone = 1'b0;
      if (i + 1 >= all_tags.size()) alone = 1'b0;  // no capture left around the last event
      if (alone) isolated++;
      if (alone || !require_isolated)
        if (record.last_accept - record.first_ready > event_cycles)
          event_cycles = record.last_accept - record.first_ready;
    end
    if (require_isolated && isolated == 0) begin
      note("no isolated event: event_cycles taken over every event");
      report_figures(1'b0);
      return;
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE event_cycles %0d", event_cycles);
    $display("FIGURE window_cycles %0d", window_cycles_seen ? window_cycles_max : 0);
    note($sformatf("event_cycles x lanes / 64 = %0.1f (goal 160), window_cycles %0d (goal 160), %0d isolated events",
                   real'(event_cycles) * LANES / 64.0, window_cycles_max, isolated));
  endtask

  // TEST: WORKLOAD
  // Six tags 12 scans apart keep four contexts capturing and the lanes busy.
  // The seventh tag is placed late enough that its windows meet no backlog,
  // and the tags after it capture at the burst rate while it is processed
  // but become ready only after it ends, so it gives the event figure.
  // Every tag must also find fewer than four records capturing. The third tag
  // captures until scan 73 on channels 0 to 13, and the fourth to sixth until
  // scans 85, 97 and 109, so at two or three lanes the seventh tag waits for
  // scan 74 and the three after it keep 12 scans from it and each other.
  task automatic test_workload();
    longint base = scan_number;
    longint isolated_scan;
    int event_scans = (CHANNELS * 160 / LANES) / 512 + 2;
    int follow_scans = (event_scans > 12) ? event_scans : 12;
    wave_percent = 100;
    sample_gap = 8;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      apb_write(THRESHOLD0 + 12'(4 * pattern), 32'h0100_0000);
    for (int i = 0; i < 6; i++) plan_tag(base + 1 + 12 * i, 7 * i, i % PATTERNS);
    isolated_scan = base + 1 + 6 * event_scans;
    if (isolated_scan < base + 74) isolated_scan = base + 74;
    plan_tag(isolated_scan, 0, 2);
    for (int i = 1; i <= 3; i++) plan_tag(isolated_scan + follow_scans + 12 * (i - 1), 7 * i, (i + 2) % PATTERNS);
    run_scans(isolated_scan - base + follow_scans + 24 + 48 + 2);
    wait_windows_done("workload");
    report_figures(1'b1);
    if (all_tags.size() != 10) error($sformatf("workload: %0d tags accepted, 10 expected", all_tags.size()));
    quiet_check("workload");
  endtask

  // TEST: ARITHMETIC

  // The SV reference must give the Python model's words for every vector
  // window before the device is compared with them.
  task automatic reference_self_check(int event_count);
    int templates [CHANNELS][PATTERNS][WINDOW];
    int x [WINDOW];
    int template_in [WINDOW];
    int template_out [WINDOW];
    logic [31:0] words [WINDOW];
    bit fail;
    int shift;
    longint energy;
    int mismatches = 0;
    int shift_seen [17];
    foreach (shift_seen[i]) shift_seen[i] = 0;
    foreach (templates[channel, pattern, n]) templates[channel][pattern][n] = 0;
    for (int event_index = 0; event_index < event_count; event_index++) begin
      int pattern = int'(vector_events[1 + 4 * event_index]);
      int shift_k = int'(vector_events[2 + 4 * event_index]);
      bit update = vector_events[3 + 4 * event_index][0];
      logic [31:0] threshold = vector_events[4 + 4 * event_index];
      for (int channel = 0; channel < channel_count; channel++) begin
        int base = (event_index * CHANNELS + channel) * WINDOW;
        for (int n = 0; n < window_length; n++) begin
          x[n] = int'($signed(vector_samples[(event_index * WINDOW + n) * CHANNELS + channel]));
          template_in[n] = templates[channel][pattern][n];
        end
        lane_window(x, template_in, shift_k, threshold, update, channel, pattern, words, fail,
                    template_out, shift, energy);
        shift_seen[shift + 8]++;
        for (int n = 0; n < window_length; n++) begin
          templates[channel][pattern][n] = template_out[n];
          if (words[n] !== vector_expected[base + n]) mismatches++;
        end
      end
    end
    if (mismatches > 0)
      error($sformatf("arithmetic: SV reference and Python model differ in %0d words", mismatches));
    for (int i = 0; i < 17; i++)
      if (shift_seen[i] == 0) error($sformatf("arithmetic: vectors never give shift %0d", i - 8));
    note($sformatf("reference self-check: %0d windows, %0d mismatching words", event_count * CHANNELS, mismatches));
  endtask

  task automatic test_arithmetic();
    int event_count;
    $readmemh("tests/cases/arithmetic_events.hex", vector_events);
    $readmemh("tests/cases/arithmetic_samples.hex", vector_samples);
    $readmemh("tests/cases/arithmetic_expected.hex", vector_expected);
    event_count = int'(vector_events[0]);
    if (event_count < 1 || event_count > 15) begin
      error("arithmetic: vector files missing or unreadable");
      return;
    end
    reference_self_check(event_count);
    use_vectors = 1'b1;
    value_mode = 1;
    sample_gap = 4;
    for (int event_index = 0; event_index < event_count; event_index++) begin
      int pattern = int'(vector_events[1 + 4 * event_index]);
      int shift_k = int'(vector_events[2 + 4 * event_index]);
      int update = int'(vector_events[3 + 4 * event_index]);
      logic [31:0] threshold = vector_events[4 + 4 * event_index];
      wait_windows_done("arithmetic");
      apb_write(CONTROL, 32'h5 | (update << 1) | (shift_k << 4));
      apb_write(THRESHOLD0 + 12'(4 * pattern), threshold);
      vector_event = event_index;
      vector_base_scan = scan_number;
      plan_tag(scan_number, 0, pattern);
      run_scans(WINDOW);
    end
    wait_windows_done("arithmetic");
    for (int channel = 0; channel < channel_count; channel++)
      if (vector_window_count[channel] != event_count)
        error($sformatf("arithmetic: channel %0d gave %0d windows, %0d expected", channel,
                        vector_window_count[channel], event_count));
    value_mode = 0;
    quiet_check("arithmetic");
  endtask

  // TEST: ORDER
  bit order_values_done = 1'b0;

  task automatic test_order();
    longint tag_scan;
    longint period;
    int pairs;
    apb_write(CONTROL, 32'h27);  // k = 2
    value_mode = 2;
    for (int channel = 0; channel < 32; channel++) constant_value[channel] = 800;
    run_scans(2);

    // two tags of one pattern between two scans, a third 12 scans later
    tag_scan = scan_number;
    plan_idle_tag(tag_scan, CHANNELS - 1, 2, 2);
    plan_idle_tag(tag_scan, CHANNELS - 1, 4, 2);
    plan_tag(tag_scan + 13, 0, 2);
    run_scans(1 + 47);

    // the scan that completes both windows arrives at the average rate
    run_scans(1, 61);
    run_scans(14);
    wait_windows_done("order");
    quiet_check("order");
    check_order_values();
    order_values_done = 1'b1;
    value_mode = 0;

    // PAIRS OF WINDOWS BEHIND THE YOUNGER TAG'S BACKLOG
    // Tags after the samples of channels 47 and 51 end both windows of
    // channels 52 to 63 and 0 to 47 on one sample. The burst before the wrap
    // leaves the younger tag's windows of channels 52 to 63 waiting. After the
    // wrap a lane's pairs come twice its window period plus one cycle apart, so
    // each meets the lane's next hand-over one cycle later than the one before,
    // and every epoch starts that many cycles later until the period is covered.
    sample_gap = 8;
    pairs = 48 / LANES;
    period = (lane_period[0] > 0) ? lane_period[0] : 150;
    for (int epoch = 0; epoch * pairs < period; epoch++) begin
      longint epoch_scan = scan_number;
      longint wrap = (epoch_scan + 47) * CHANNELS + 63;
      int pre_gap;
      plan_idle_tag(epoch_scan, 47, 2, epoch % PATTERNS);
      plan_idle_tag(epoch_scan, 51, 2, (epoch + 1) % PATTERNS);

      // the lanes finish the older tag's windows in this gap, not the younger's
      pre_gap = int'(period * ((16 + LANES - 1) / LANES) + period / 4 + epoch * pairs);
      gap_plan[wrap] = pre_gap;
      fork
        run_scans(49);
        begin
          longint spacing;
          while (!(sample_valid && scan_number == epoch_scan + 47 && sample_word[21:16] == 6'd63)) @(negedge core_clk);
          wait_cycles(pre_gap / 2);
          if (lane_period[0] > 0) period = lane_period[0];
          spacing = 2 * period + 1;
          for (int channel = 0; channel < 48; channel++)
            gap_plan[wrap + 1 + channel] = int'((channel + 1) * spacing / LANES - channel * spacing / LANES);
          note($sformatf("order: epoch %0d, lane period %0d, pairs %0d cycles apart", epoch, period, spacing));
        end
      join
      wait_windows_done("order, pairs behind a backlog");
    end
    quiet_check("order, pairs behind a backlog");
  endtask

  // Words of channel 0 in the order run are checked by value as well.
  int order_channel0_residual [$];
  always @(negedge core_clk) begin
    if (test_name == "order" && !order_values_done && checking && core_rst_n && residual_valid && residual_ready
        && residual_data[21:16] == 6'd0 && residual_data[27:22] == 6'd10)
      order_channel0_residual.push_back(int'($signed(residual_data[15:0])));
  end

  task automatic check_order_values();
    int expected [3] = '{800, 600, 450};
    if (order_channel0_residual.size() != 3)
      error($sformatf("order: channel 0 gave %0d windows, 3 expected", order_channel0_residual.size()));
    for (int i = 0; i < order_channel0_residual.size() && i < 3; i++)
      if (order_channel0_residual[i] != expected[i])
        error($sformatf("order: window %0d of channel 0 has residual %0d, expected %0d", i,
                        order_channel0_residual[i], expected[i]));
  endtask

  // TEST: REGISTERS
  task automatic check_register_file(string when);
    apb_expect(CONTROL, shadow_control, when);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      apb_expect(THRESHOLD0 + 12'(4 * pattern), shadow_threshold[pattern], when);
    apb_expect(INTERRUPT_MASK, shadow_mask, when);
  endtask

  task automatic wait_irq(logic expected, string when);
    for (int i = 0; i < 5; i++) begin
      if (irq === expected) return;
      @(posedge pclk);
    end
    error($sformatf("%s: irq not %b within 4 pclk cycles", when, expected));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    longint base;
    bit scans_done = 1'b0;
    logic [31:0] patterns [4] = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000, 32'hFFFF_FFFF};
    logic [11:0] unmapped [11] = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h100,
                                   12'h800, 12'hFFC, 12'h002, 12'h011};
    int result;

    // reset values
    apb_expect(IDENTITY, 32'h0A51_0000 | 32'(LANES), "reset IDENTITY");
    apb_expect(CONTROL, 32'h47, "reset CONTROL");
    apb_expect(COMMAND, 32'h0, "reset COMMAND");
    apb_expect(STATUS, 32'h4, "reset STATUS");
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      apb_expect(THRESHOLD0 + 12'(4 * pattern), 32'hFFFF_FFFF, "reset THRESHOLD");
    apb_expect(EVENT_STATUS, 0, "reset EVENT_STATUS");
    apb_expect(INTERRUPT_MASK, 0, "reset INTERRUPT_MASK");
    apb_expect(FAIL_FLAGS_LOW, 0, "reset FAIL_FLAGS_LOW");
    apb_expect(FAIL_FLAGS_HIGH, 0, "reset FAIL_FLAGS_HIGH");
    for (int address = 'h40; address <= 'h50; address += 4) apb_expect(12'(address), 0, "reset counter");
    if (irq !== 1'b0) error("irq high after reset");

    // read-write registers
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int i = 0; i < 4; i++) begin
        apb_write(THRESHOLD0 + 12'(4 * pattern), patterns[(i + pattern) % 4] ^ (32'h1 << pattern));
        apb_expect(THRESHOLD0 + 12'(4 * pattern), patterns[(i + pattern) % 4] ^ (32'h1 << pattern), "THRESHOLD");
      end
    apb_write(INTERRUPT_MASK, 32'hFFFF_FFFF);
    apb_expect(INTERRUPT_MASK, 32'hF, "INTERRUPT_MASK");
    apb_write(INTERRUPT_MASK, 32'h0);
    apb_write(CONTROL, 32'hFFFF_FFFF);
    apb_expect(CONTROL, 32'h67, "CONTROL all ones");
    for (int shift_k = 0; shift_k < 8; shift_k++) begin
      apb_write(CONTROL, 32'h7 | (shift_k << 4));
      apb_expect(CONTROL, shadow_control, $sformatf("CONTROL ema_shift written as %0d", shift_k));
    end
    apb_write(CONTROL, 32'h47);

    // read-only and write-only
    apb_write(IDENTITY, 32'h0);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_expect(IDENTITY, 32'h0A51_0000 | 32'(LANES), "IDENTITY after write");
    apb_expect(STATUS, 32'h4, "STATUS after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'h0, data, result);
      if (result != APB_ERROR || data !== 32'h0)
        error($sformatf("read of unmapped %03h: result %0d data %08h, expected pslverr and 0", unmapped[i], result, data));
      apb_transfer(1'b1, unmapped[i], 32'h0000_0013, data, result);
      if (result != APB_ERROR) error($sformatf("write of unmapped %03h completed without pslverr", unmapped[i]));
    end
    check_register_file("after unmapped writes");
    apb_expect(EVENT_STATUS, 0, "EVENT_STATUS after unmapped writes");

    // status W1C, interrupt and counters
    apb_write(CONTROL, 32'h46);
    repeat (3) send_tag(1);
    wait_cycles(4);
    apb_expect(EVENT_STATUS, 32'h2, "EVENT_STATUS after drops");
    if (irq !== 1'b0) error("irq high with the interrupt masked");
    apb_write(INTERRUPT_MASK, 32'h2);
    wait_irq(1'b1, "tag_drop unmasked");
    apb_write(EVENT_STATUS, 32'h1);
    apb_expect(EVENT_STATUS, 32'h2, "EVENT_STATUS after a write of another bit");
    apb_write(EVENT_STATUS, 32'h2);
    apb_expect(EVENT_STATUS, 32'h0, "EVENT_STATUS after W1C");
    wait_irq(1'b0, "tag_drop cleared");
    apb_expect(TAG_DROP_COUNT, 3, "TAG_DROP_COUNT");
    apb_write(TAG_DROP_COUNT, 32'h1234_5678);
    apb_expect(TAG_DROP_COUNT, 0, "TAG_DROP_COUNT after a write");

    // counter saturation
    @(posedge core_clk);
    tag_valid <= 1'b1;
    tag_pattern <= 2'd3;
    repeat (65536 + 20) @(posedge core_clk);
    tag_valid <= 1'b0;
    wait_cycles(4);
    apb_expect(TAG_DROP_COUNT, 32'hFFFF, "TAG_DROP_COUNT saturated");
    apb_write(TAG_DROP_COUNT, 0);
    apb_write(EVENT_STATUS, 32'hF);
    apb_write(INTERRUPT_MASK, 0);
    apb_write(CONTROL, 32'h47);

    // thresholds rewritten every few cycles while windows are compared
    for (int channel = 0; channel < channel_count; channel++)
      amplitude[channel] = (channel % 2 == 0) ? 100 + 4 * channel : 600 + 40 * channel;
    apb_write(THRESHOLD0, 32'h0001_0000);
    base = scan_number;
    plan_tag(base + 1, 7, 0);
    plan_tag(base + 13, 30, 0);
    fork
      begin
        run_scans(1 + 12 + 48);
        scans_done = 1'b1;
      end
      begin
        int writes = 0;
        shadow_threshold[0] = 32'h0000_FFFF;
        threshold_alternate[0] = 32'h0001_0000;
        threshold_pair_active = 1'b1;
        while (!scans_done || windows_outstanding() > 0) begin
          if (windows_outstanding() == 0) begin
            @(posedge core_clk);
            continue;
          end
          apb_write(THRESHOLD0, 32'h0000_FFFF);
          apb_write(THRESHOLD0, 32'h0001_0000);
          writes += 2;
        end
        threshold_pair_active = 1'b0;
        shadow_threshold[0] = 32'h0001_0000;
        note($sformatf("threshold 0 rewritten %0d times during compares", writes));
      end
    join
    wait_windows_done("registers");
    if (fails_seen == 0 || fails_seen == windows_checked)
      error($sformatf("registers: %0d of %0d windows failed, a mix is needed", fails_seen, windows_checked));
    quiet_check("registers");
    for (int channel = 0; channel < channel_count; channel++) amplitude[channel] = 900 + 45 * channel;
  endtask

  // TEST: INHIBIT
  task automatic test_inhibit();
    tag_record record;
    int words_before;

    // inhibit with residual_ready low across the window's end
    apb_write(THRESHOLD0, 32'h0);
    words_before = words_checked;
    ready_mode = 2;
    plan_tag(scan_number + 1, 0, 0);
    run_scans(1 + 48);
    record = all_tags[all_tags.size() - 1];
    wait_cycles(400);
    if (inhibit_rise_cycle < record.first_ready)
      error("inhibit: stim_inhibit did not rise while residual_ready was low");
    else begin
      note($sformatf("inhibit latency from the first ready window, residual_ready low: %0d cycles",
                     inhibit_rise_cycle - record.first_ready));
      if (inhibit_rise_cycle - record.first_ready > 156)
        error($sformatf("inhibit rose %0d cycles after the failing window was ready, bound 156",
                        inhibit_rise_cycle - record.first_ready));
    end
    if (words_checked != words_before) error("a residual word was taken while residual_ready was low");
    ready_mode = 0;
    quiet_check("inhibit, ready low");

    // enable off, then on
    apb_write(CONTROL, 32'h43);
    wait_cycles(8);
    if (stim_inhibit !== 1'b0) error("stim_inhibit stays high with inhibit_enable off");
    clear_flags();
    plan_tag(scan_number + 1, 0, 0);
    fork
      begin
        int changes = inhibit_changes;
        run_scans(1 + 48);
        wait_windows_done("inhibit disabled");
        if (inhibit_changes != changes) error("stim_inhibit moved with inhibit_enable off");
      end
    join
    quiet_check("inhibit disabled");
    apb_write(INTERRUPT_MASK, 32'h1);
    apb_expect(FAIL_FLAGS_LOW, 32'hFFFF_FFFF, "flags with inhibit disabled");
    apb_write(CONTROL, 32'h47);
    wait_cycles(8);
    if (stim_inhibit !== 1'b1) error("stim_inhibit low after inhibit_enable set with flags set");

    // partial and full W1C
    apb_write(FAIL_FLAGS_LOW, 32'h0000_FFFF);
    apb_expect(FAIL_FLAGS_LOW, 32'hFFFF_0000, "FAIL_FLAGS_LOW after partial clear");
    wait_cycles(8);
    if (stim_inhibit !== 1'b1) error("stim_inhibit low with flags left set");
    apb_write(FAIL_FLAGS_HIGH, 32'hFFFF_FFFF);
    apb_write(FAIL_FLAGS_LOW, 32'hFFFF_0000);
    wait_cycles(8);
    if (stim_inhibit !== 1'b0) error("stim_inhibit high after every flag was cleared");

    // interrupt follows window_fail
    apb_write(EVENT_STATUS, 32'hE);
    wait_cycles(40);
    apb_expect(EVENT_STATUS, 32'h0, "EVENT_STATUS after W1C");
    wait_irq(1'b0, "window_fail cleared");

    // one failing window among passing ones, under back-pressure
    for (int channel = 0; channel < channel_count; channel++) amplitude[channel] = (channel == 45) ? 6000 : 150;
    apb_write(THRESHOLD0 + 12'h4, 32'h0004_0000);
    apb_write(INTERRUPT_MASK, 32'h1);
    ready_mode = 1;
    ready_percent = 30;
    plan_tag(scan_number + 1, 0, 1);
    run_scans(1 + 48);
    wait_windows_done("inhibit, single failure");
    wait_irq(1'b1, "window_fail set");
    ready_mode = 0;
    if (model_flags != (64'h1 << 45)) error($sformatf("inhibit: flags %016h, only channel 45 expected", model_flags));
    quiet_check("inhibit, single failure");
    for (int channel = 0; channel < channel_count; channel++) amplitude[channel] = 900 + 45 * channel;

    // BIST WITH THE INHIBIT DISABLED AND A FLAG SET, CUT SHORT BY A CORE RESET
    begin
      logic [3:0] captured;
      logic [15:0] status;
      logic [31:0] data;
      longint flags_cleared;
      write_enable(1'b0, 1'b0, "inhibit disabled with a flag set");
      jtag_ir(IR_BIST_CTRL, captured);
      request_bist();
      apb_read(STATUS, data);
      if (data[1] !== 1'b1) error($sformatf("inhibit: STATUS %08h, bist_busy expected after the request", data));
      expect_inhibit(0, "inhibit: BIST with the inhibit disabled and a flag set");
      wait_cycles(200);
      write_enable(1'b1, 1'b1, "inhibit: inhibit_enable written 1 while BIST runs with a flag set");
      flags_cleared = cycle;
      apb_write(FAIL_FLAGS_HIGH, 32'h0000_2000);
      apb_expect(FAIL_FLAGS_HIGH, 32'h0, "inhibit: FAIL_FLAGS_HIGH cleared while BIST runs");
      if (inhibit_events_between(flags_cleared, cycle) != 0)
        error("inhibit: stim_inhibit moved when the last flag was cleared while BIST runs");
      write_enable(1'b0, 1'b0, "inhibit: inhibit_enable written 0 while BIST runs, no flag");
      write_enable(1'b1, 1'b1, "inhibit: inhibit_enable written 1 while BIST runs, no flag");
      apb_read(STATUS, data);
      if (data[1] !== 1'b1) error($sformatf("bench: STATUS %08h, BIST ended before the enable writes", data));

      // core_rst_n alone while BIST runs
      expect_inhibit(-1, "");
      pulse_reset(3'b001, 120.0);
      wait_init_done("inhibit, core reset during BIST");
      jtag_ir(IR_BIST_STATUS, captured);
      bist_status(status);
      if (status[15] !== 1'b0) error($sformatf("inhibit: BIST_STATUS %04h after a core reset during BIST, not busy expected", status));
      jtag_reset_by_tms();
      quiet_check("inhibit, BIST cut short by a core reset");
    end
  endtask

  // TEST: RESETS
  realtime reset_assert_time;
  realtime reset_release_time;

  task automatic pulse_reset(int which, real length);
    reset_assert_time = $realtime;
    if (which[0]) core_rst_n = 1'b0;
    if (which[1]) presetn = 1'b0;
    if (which[2]) trst_n = 1'b0;
    #(length);
    if (which[0]) core_rst_n = 1'b1;
    if (which[1]) presetn = 1'b1;
    if (which[2]) trst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // An access started in the first pclk cycle after a reset ends must
  // either complete or end with pslverr, and then settle within a bound.
  task automatic first_access_after_reset(logic [11:0] address, logic [31:0] expected, string when);
    logic [31:0] data;
    int result;
    apb_transfer(1'b0, address, 32'h0, data, result);
    if (result == APB_OK && data !== expected)
      error($sformatf("%s: first read of %03h gave %08h, expected %08h", when, address, data, expected));
    if (result == APB_TIMEOUT) error($sformatf("%s: first access hung", when));
    for (int attempt = 0; attempt < 6 && result != APB_OK; attempt++)
      apb_transfer(1'b0, address, 32'h0, data, result);
    if (result != APB_OK) error($sformatf("%s: APB still refuses accesses 7 transfers after reset", when));
    else if (data !== expected)
      error($sformatf("%s: read of %03h gave %08h, expected %08h", when, address, data, expected));
  endtask

  task automatic set_known_registers(int iteration);
    apb_write(CONTROL, 32'h35);
    apb_write(THRESHOLD0, 32'h3000_0000 + iteration);
    apb_write(THRESHOLD0 + 12'h4, 32'h3100_0000 + iteration);
    apb_write(THRESHOLD0 + 12'h8, 32'h3200_0000 + iteration);
    apb_write(THRESHOLD0 + 12'hC, 32'h3300_0000 + iteration);
    apb_write(INTERRUPT_MASK, 32'h5);
  endtask

  // Sweep a reset edge across one APB write: the write must land once or
  // not at all, and no earlier transfer may be repeated.
  task automatic reset_sweep_point(int which, real offset, int iteration);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] old_second;
    logic [31:0] new_value = 32'hC100_0000 + iteration;
    logic [31:0] second_value = 32'hC200_0000 + iteration;
    logic [31:0] control_before;
    logic [31:0] threshold_before [PATTERNS];
    logic [31:0] mask_before;
    int first_result;
    int second_result;
    realtime setup_time;
    realtime done_time;
    bit core = which[0];

    set_known_registers(iteration);
    old_value = shadow_threshold[1];
    old_second = shadow_threshold[2];
    control_before = shadow_control;
    mask_before = shadow_mask;
    foreach (threshold_before[i]) threshold_before[i] = shadow_threshold[i];

    @(posedge pclk);
    fork
      begin
        logic [31:0] unused;
        #(150.0);
        setup_time = $realtime + 10.0;
        apb_transfer(1'b1, THRESHOLD0 + 12'h4, new_value, unused, first_result);
        done_time = apb_done_time;
      end
      begin
        #(160.0 + offset);
        pulse_reset(which, 120.0);
      end
    join

    // access in the first pclk cycle after the release
    if (reset_release_time > $realtime) #(reset_release_time - $realtime);
    begin
      logic [31:0] unused;
      apb_transfer(1'b1, THRESHOLD0 + 12'h8, second_value, unused, second_result);
    end
    apb_read_settled(THRESHOLD0 + 12'h4, data);

    if (core) begin
      bit landed = (first_result == APB_OK) && (setup_time >= reset_release_time);
      if (data !== (landed ? new_value : 32'hFFFF_FFFF))
        error($sformatf("sweep %0d offset %0.1f: THRESHOLD1 %08h after core reset (write result %0d)",
                        which, offset, data, first_result));
    end else begin
      bit in_flight = (setup_time < reset_assert_time + 120.0) && (done_time > reset_assert_time);
      bit ok = (data === new_value && (first_result == APB_OK || in_flight))
               || (data === old_value && (first_result != APB_OK || in_flight));
      if (!ok) error($sformatf("sweep %0d offset %0.1f: THRESHOLD1 %08h, old %08h, written %08h, result %0d",
                               which, offset, data, old_value, new_value, first_result));
    end
    apb_read_settled(THRESHOLD0 + 12'h8, data);
    if (data !== ((second_result == APB_OK) ? second_value : (core ? 32'hFFFF_FFFF : old_second)))
      error($sformatf("sweep %0d offset %0.1f: THRESHOLD2 %08h after the first access (result %0d)",
                      which, offset, data, second_result));
    apb_read_settled(CONTROL, data);
    if (data !== (core ? 32'h47 : control_before)) error($sformatf("sweep %0d offset %0.1f: CONTROL %08h", which, offset, data));
    apb_read_settled(INTERRUPT_MASK, data);
    if (data !== (core ? 32'h0 : mask_before)) error($sformatf("sweep %0d offset %0.1f: INTERRUPT_MASK %08h", which, offset, data));
    apb_read_settled(THRESHOLD0 + 12'hC, data);
    if (data !== (core ? 32'hFFFF_FFFF : threshold_before[3]))
      error($sformatf("sweep %0d offset %0.1f: THRESHOLD3 %08h", which, offset, data));

    // a later write lands exactly once
    apb_write(THRESHOLD0 + 12'h4, 32'hD000_0000 + iteration);
    wait_cycles(30);
    apb_expect(THRESHOLD0 + 12'h4, 32'hD000_0000 + iteration, "write after the sweep point");
    if (core) begin
      shadow_control = 32'h47;
      shadow_mask = '0;
      shadow_threshold[0] = 32'hFFFF_FFFF;
      shadow_threshold[3] = 32'hFFFF_FFFF;
    end
    shadow_threshold[2] = data;
  endtask

  // presetn alone after exactly N transfers since the previous presetn: the
  // counter cleared by the last one must keep the drop counted after it.
  task automatic presetn_after_transfers(int count);
    logic [31:0] data;
    int result;
    longint planned;
    pulse_reset(3'b010, 120.0);
    repeat (20) @(posedge pclk);
    for (int i = 0; i < count - 1; i++) apb_write(THRESHOLD0 + 12'h4, 32'h1111_0000 + i);
    apb_write(TAG_DROP_COUNT, 32'h0);
    planned = scan_number + 1;
    plan_tag(planned, 20, 2);
    wait (scan_number > planned);
    @(posedge pclk);
    #(real'($urandom_range(3999)) / 100.0);
    fork
      pulse_reset(3'b010, 120.0);
      begin
        logic [31:0] unused;
        #(50.0);
        apb_transfer(1'b1, THRESHOLD0, 32'h0BAD_0BAD, unused, result);
        if (result != APB_ERROR) error("APB write during presetn low did not end with pslverr");
      end
      begin
        #(30.0);
        if (irq !== 1'b0) error("irq high during presetn");
      end
    join
    first_access_after_reset(THRESHOLD0 + 12'h4, shadow_threshold[1],
                             $sformatf("presetn after %0d transfers", count));
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) error("irq not restored after presetn");
    apb_read_settled(TAG_DROP_COUNT, data);
    if (data !== 32'h1) error($sformatf("presetn after %0d transfers: TAG_DROP_COUNT %0d, expected 1", count, data));
    check_register_file($sformatf("presetn after %0d transfers", count));
    apb_write(TAG_DROP_COUNT, 32'h0);
  endtask

  task automatic wait_planned_done(longint planned_scan, string when);
    longint start = cycle;
    wait (scan_number > planned_scan);
    while (capturing_count() > 0) begin
      if (cycle - start > 400000) begin
        error($sformatf("%s: a record is still capturing", when));
        return;
      end
      @(posedge core_clk);
    end
    wait_windows_done(when);
  endtask

  task automatic test_resets();
    longint inhibit_before_resets;
    logic [31:0] data;
    int result;
    int sweep_point = 0;
    longint base;
    longint planned;

    // CORE RESET ALONE IN MID-TRAFFIC
    apb_write(THRESHOLD0 + 12'h8, 32'h1234_5678);
    apb_write(INTERRUPT_MASK, 32'h3);
    apb_write(CONTROL, 32'h37);
    base = scan_number;
    plan_tag(base + 1, 5, 1);
    plan_tag(base + 13, 40, 3);
    fork
      run_scans(2000);
      begin
        while (scan_number < base + 1 + 48 + 2 || windows_outstanding() == 0) @(posedge core_clk);
        apb_write(THRESHOLD0 + 12'h8, 32'hAAAA_0001);
        apb_read(THRESHOLD0, data);
        apb_write(THRESHOLD0 + 12'h8, 32'hAAAA_0002);
        fork
          begin
            logic [31:0] unused;
            apb_transfer(1'b0, THRESHOLD0 + 12'h8, 32'h0, unused, result);
          end
          begin
            #(real'($urandom_range(20000)) / 100.0);
            pulse_reset(3'b001, 120.0);
          end
        join
        first_access_after_reset(IDENTITY, 32'h0A51_0000 | 32'(LANES), "core reset in mid-traffic");
        apb_expect(THRESHOLD0 + 12'h8, 32'hFFFF_FFFF, "THRESHOLD2 after core reset");
        apb_expect(CONTROL, 32'h47, "CONTROL after core reset");
        apb_expect(INTERRUPT_MASK, 32'h0, "INTERRUPT_MASK after core reset");
        apb_read(STATUS, data);
        if (data[0] !== 1'b1) error($sformatf("STATUS %08h: initializer not running after core reset", data));
        write_enable(1'b0, 1'b0, "resets: inhibit_enable written 0 while the initializer runs after core reset");
        write_enable(1'b1, 1'b1, "resets: inhibit_enable written 1 while the initializer runs after core reset");
        apb_read(STATUS, data);
        if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
        expect_inhibit(-1, "");
        plan_tag(scan_number + 1, 10, 0);
        plan_tag(scan_number + 1, 50, 1);
        wait_init_done("core reset in mid-traffic");
        planned = scan_number + 2;
        plan_tag(planned, 33, 2);
        wait_planned_done(planned, "core reset in mid-traffic");
        quiet_check("core reset in mid-traffic");

        // PRESETN ALONE IN MID-TRAFFIC, ODD AND EVEN TRANSFER COUNTS
        // A failing event first, so that stim_inhibit is high across them.
        apb_write(THRESHOLD0, 32'h0);
        planned = scan_number + 1;
        plan_tag(planned, 0, 0);
        wait (scan_number > planned + 48);
        while (stim_inhibit !== 1'b1 && scan_number < planned + 200) @(posedge core_clk);
        inhibit_before_resets = cycle;
        apb_write(INTERRUPT_MASK, 32'h2);
        apb_write(CONTROL, 32'h46);
        presetn_after_transfers(1);
        presetn_after_transfers(3);
        presetn_after_transfers(2);
        apb_write(CONTROL, 32'h47);

        // TRST ALONE IN MID-TRAFFIC
        begin
          logic [3:0] captured;
          logic [63:0] shifted;
          jtag_ir(IR_BYPASS, captured);
          fork
            jtag_dr(64, 64'hDEAD_BEEF_0123_4567, shifted);
            begin
              #(400.0 + real'($urandom_range(2000)));
              pulse_reset(3'b100, 120.0);
              jtag_abort = 1'b1;
            end
          join
          jtag_abort = 1'b0;
          jtag_idle(3);
          jtag_check_idcode("after trst_n");
          jtag_ir(IR_BYPASS, captured);
          jtag_dr(8, 64'hA5, shifted);
          if (shifted[7:0] !== 8'h4A) error($sformatf("BYPASS shifted out %02h, expected 4a", shifted[7:0]));
          jtag_reset_by_tms();
        end
        if (stim_inhibit !== 1'b1 || inhibit_events_between(inhibit_before_resets, cycle) != 0)
          error("resets: stim_inhibit moved across presetn and trst_n alone with a flag set");
        scans_stop = 1'b1;
      end
    join
    scans_stop = 1'b0;
    quiet_check("presetn and trst_n in mid-traffic");

    // BOTH RESETS TOGETHER FROM RANDOM PHASES
    for (int round = 0; round < 4; round++) begin
      base = scan_number;
      plan_tag(base + 1, 8 * round, round);
      fork
        run_scans(2000);
        begin
          while (scan_number < base + 1 + 48 || windows_outstanding() == 0) @(posedge core_clk);
          fork
            begin
              logic [31:0] unused;
              apb_transfer(1'b1, THRESHOLD0, 32'h7777_0000 + round, unused, result);
            end
            begin
              #(real'($urandom_range(5000)) / 100.0);
              core_rst_n = 1'b0;
              #(120.0 + real'($urandom_range(4000)) / 100.0);
              core_rst_n = 1'b1;
            end
            begin
              #(real'($urandom_range(5000)) / 100.0);
              presetn = 1'b0;
              #(120.0 + real'($urandom_range(4000)) / 100.0);
              presetn = 1'b1;
            end
            if (round == 3) begin
              #(real'($urandom_range(5000)) / 100.0);
              trst_n = 1'b0;
              #(120.0);
              trst_n = 1'b1;
            end
          join
          first_access_after_reset(THRESHOLD0, 32'hFFFF_FFFF, "both resets");
          wait_init_done("both resets");
          planned = scan_number + 1;
          plan_tag(planned, 60, 3);
          wait_planned_done(planned, "both resets");
          scans_stop = 1'b1;
        end
      join
      scans_stop = 1'b0;
      quiet_check($sformatf("both resets, round %0d", round));
    end
    if (trst_n) begin
      jtag_idle(3);
      jtag_check_idcode("after all resets");
    end

    // RESET EDGE SWEPT ACROSS AN APB WRITE
    for (int which = 1; which <= 3; which++) begin
      for (real offset = -150.0; offset <= 400.0; offset += ((which == 3) ? 23.0 : 11.0)) begin
        reset_sweep_point(which, offset + real'($urandom_range(99)) / 100.0, sweep_point++);
      end
    end
    note($sformatf("reset sweep: %0d points", sweep_point));
    wait_init_done("after the sweep");
    plan_tag(scan_number + 1, 0, 1);
    run_scans(1 + 48);
    quiet_check("after the sweep");
  endtask

  // TAG STREAM
  // A tag in every cycle while tag_stream is set, for spans in which each one
  // must be dropped. The sample driver is idle meanwhile.
  bit tag_stream = 1'b0;
  int tags_streamed = 0;

  initial begin
    forever begin
      wait (tag_stream);
      while (tag_stream) begin
        @(posedge core_clk);
        tag_valid <= 1'b1;
        tag_pattern <= 2'(tags_streamed);
        tags_streamed++;
      end
      @(posedge core_clk);
      tag_valid <= 1'b0;
    end
  end

  // ACCESS TIMING
  // An APB access reaches the core a fixed number of core_clk edges after one
  // of the pclk edges of its transfer, so a register sample can be put on a
  // chosen core cycle once that edge and count are known. Each candidate pair
  // is kept while it agrees with every observation. Writes of inhibit_enable
  // show their cycle on stim_inhibit, and reads are then fixed against the
  // last busy cycle of an initializer, which stim_inhibit also shows.
  localparam int LAUNCHES = 5;
  localparam int OFFSETS = 48;

  longint core_edge_ps = -1;
  longint core_period_ps = 0;
  longint pclk_edge_ps = -1;
  longint pclk_period_ps = 0;
  bit     write_fit [LAUNCHES][OFFSETS];
  bit     read_fit [LAUNCHES][OFFSETS];
  int     write_samples = 0;

  always @(posedge core_clk) begin
    if (core_edge_ps < 0) core_edge_ps = to_ps($realtime);
    else if (core_period_ps == 0) core_period_ps = to_ps($realtime) - core_edge_ps;
  end

  always @(posedge pclk) begin
    if (pclk_edge_ps < 0) pclk_edge_ps = to_ps($realtime);
    else if (pclk_period_ps == 0) pclk_period_ps = to_ps($realtime) - pclk_edge_ps;
  end

  initial begin
    foreach (write_fit[j, k]) begin
      write_fit[j][k] = 1'b1;
      read_fit[j][k] = 1'b0;
    end
  end

  function automatic longint to_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  // core_clk rising edges up to and including the given time, which is the
  // value of cycle in the core cycle that begins at the next edge
  function automatic longint edges_until(longint at_ps);
    if (at_ps < core_edge_ps) return 0;
    return (at_ps - core_edge_ps) / core_period_ps + 1;
  endfunction

  // A launch within 0.4 ns of a core_clk edge could be taken at either edge.
  function automatic bit clear_of_edges(longint at_ps);
    longint offset = (at_ps - core_edge_ps) % core_period_ps;
    return offset >= 400 && offset <= core_period_ps - 400;
  endfunction

  function automatic longint next_pclk_edge(longint after_ps);
    return pclk_edge_ps + ((after_ps - pclk_edge_ps) / pclk_period_ps + 1) * pclk_period_ps;
  endfunction

  function automatic void write_observed(longint setup_ps, longint landed);
    for (int j = 0; j < LAUNCHES; j++) begin
      longint launch = setup_ps + j * pclk_period_ps;
      if (!clear_of_edges(launch)) continue;
      for (int k = 0; k < OFFSETS; k++)
        if (edges_until(launch) + k != landed) write_fit[j][k] = 1'b0;
    end
    write_samples++;
  endfunction

  function automatic int fit_count(bit read);
    int count = 0;
    foreach (write_fit[j, k]) count += read ? read_fit[j][k] : write_fit[j][k];
    return count;
  endfunction

  // A read samples within a few cycles of where a write to the same pclk
  // edge would land, and the read observations settle the offset.
  function automatic void reads_from_writes();
    foreach (write_fit[j, k]) read_fit[j][k] = 1'b0;
    foreach (write_fit[j, k])
      if (write_fit[j][k])
        for (int shift = -6; shift <= 6; shift++)
          if (k + shift >= 0 && k + shift < OFFSETS) read_fit[j][k + shift] = 1'b1;
  endfunction

  // Predicted sample cycle of a read set up at setup_ps, or -1 where the
  // surviving candidates disagree or a launch is too close to an edge.
  function automatic longint read_sample_cycle(longint setup_ps);
    longint agreed = -1;
    foreach (read_fit[j, k]) begin
      if (!read_fit[j][k]) continue;
      if (!clear_of_edges(setup_ps + j * pclk_period_ps)) return -1;
      if (agreed < 0) agreed = edges_until(setup_ps + j * pclk_period_ps) + k;
      else if (agreed != edges_until(setup_ps + j * pclk_period_ps) + k) return -1;
    end
    return agreed;
  endfunction

  // Earliest setup edge from now whose read samples exactly the target cycle.
  function automatic longint read_edge_for(longint target);
    longint setup = next_pclk_edge(to_ps($realtime) + 25_000);
    while (edges_until(setup) <= target) begin
      if (read_sample_cycle(setup) == target) return setup;
      setup += pclk_period_ps;
    end
    return -1;
  endfunction

  task automatic read_at(longint setup_ps, logic [11:0] address, output logic [31:0] data);
    longint lead = setup_ps - 20_000 - to_ps($realtime);
    if (lead > 0) #(real'(lead) / 1000.0);
    apb_read(address, data);
    if (to_ps(apb_setup_time) != setup_ps)
      error($sformatf("bench: read set up at %0.3f ns, planned %0.3f ns", apb_setup_time, real'(setup_ps) / 1000.0));
  endtask

  // The pclk edge after from_ps whose STATUS read best splits the remaining
  // candidates, for an initializer busy from first_busy to last_busy.
  function automatic int probe_split(longint first_busy, longint last_busy, longint from_ps,
                                     output longint best);
    int best_split = 0;
    longint setup = next_pclk_edge(from_ps);
    best = -1;
    for (int n = 0; n < 100_000; n++) begin
      int busy = 0;
      int idle = 0;
      bit usable = 1'b1;
      longint earliest = -1;
      foreach (read_fit[j, k]) begin
        longint sample;
        if (!read_fit[j][k]) continue;
        if (!clear_of_edges(setup + j * pclk_period_ps)) usable = 1'b0;
        sample = edges_until(setup + j * pclk_period_ps) + k;
        if (earliest < 0 || sample < earliest) earliest = sample;
        if (sample >= first_busy && sample <= last_busy) busy++;
        else idle++;
      end
      if (earliest > last_busy + 4) break;
      if (usable && earliest > first_busy && ((busy < idle) ? busy : idle) > best_split) begin
        best = setup;
        best_split = (busy < idle) ? busy : idle;
      end
      setup += pclk_period_ps;
    end
    return best_split;
  endfunction

  task automatic read_probe(longint first_busy, longint last_busy, longint setup);
    logic [31:0] data;
    read_at(setup, STATUS, data);
    foreach (read_fit[j, k]) begin
      longint sample = edges_until(setup + j * pclk_period_ps) + k;
      if (read_fit[j][k] && ((sample >= first_busy && sample <= last_busy) != (data[0] || data[1])))
        read_fit[j][k] = 1'b0;
    end
  endtask

  // Write inhibit_enable and check that stim_inhibit takes the given value
  // one cycle after the write lands. A change also places the write.
  task automatic write_enable(bit enable, bit expected, string what);
    logic [31:0] value = shadow_control;
    longint start = cycle;
    bit previous = stim_inhibit === 1'b1;
    longint change;
    value[2] = enable;
    expect_inhibit(-1, "");
    apb_write(CONTROL, value);
    wait_cycles(4);
    change = inhibit_next_event(start, expected);
    if (expected == previous) begin
      if (inhibit_events_between(start, cycle) != 0)
        error($sformatf("%s: stim_inhibit moved on an inhibit_enable write that should leave it at %b", what, expected));
    end else if (change < 0 || inhibit_events_between(start, cycle) != 1) begin
      error($sformatf("%s: stim_inhibit did not go to %b once after inhibit_enable was written %b", what,
                      expected, enable));
    end else begin
      write_observed(to_ps(apb_setup_time), change - 1);
    end
    expect_inhibit(expected, what);
  endtask

  task automatic request_bist();
    logic [63:0] shifted;
    jtag_dr(1, 64'h1, shifted);
    bist_active = 1'b1;
  endtask

  task automatic wait_inhibit_rise(longint after, int limit, output longint rise);
    for (int n = 0; n < limit; n++) begin
      rise = inhibit_next_event(after, 1'b1);
      if (rise >= 0) return;
      @(posedge core_clk);
    end
    rise = inhibit_next_event(after, 1'b1);
  endtask

  // TEST: BIST
  longint bist_request_cycle = 0;
  int bist_windows_after_request [LANES];
  bit bist_watch = 1'b0;

  always @(negedge core_clk) begin
    if (bist_watch && core_rst_n && residual_valid && residual_ready && residual_data[27:22] == 6'd0)
      bist_windows_after_request[int'(residual_data[21:16]) % LANES]++;
  end

  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [15:0] status;
    logic [31:0] data;
    longint planned;
    int inhibit_changes_before;
    int tags_during_bist = 0;
    int words_before;
    int words_at_command;

    // BYPASS and an unused code
    jtag_ir(IR_BYPASS, captured);
    jtag_dr(16, 64'h9A5C, shifted);
    if (shifted[15:0] !== 16'h34B8) error($sformatf("BYPASS shifted out %04h, expected 34b8", shifted[15:0]));
    jtag_ir(4'b0110, captured);
    jtag_dr(4, 64'hF, shifted);
    if (shifted[3:0] !== 4'hE) error($sformatf("unused instruction shifted out %01h, expected e", shifted[3:0]));
    jtag_ir(IR_IDCODE, captured);
    jtag_check_idcode("IDCODE instruction");
    jtag_ir(IR_BIST_STATUS, captured);
    bist_status(status);
    if (status !== 16'h0) error($sformatf("BIST_STATUS %04h before any BIST", status));

    // a failing event first, so that flags and the inhibit are set
    apb_write(THRESHOLD0 + 12'h4, 32'h0);
    planned = scan_number + 1;
    plan_tag(planned, 0, 1);
    run_scans(1 + 48);
    wait_windows_done("bist, failing event");
    apb_write(EVENT_STATUS, 32'hF);
    apb_write(WINDOW_COUNT, 0);
    apb_write(FAIL_COUNT, 0);
    if (stim_inhibit !== 1'b1) error("bist: stim_inhibit not set by the failing event");

    // BIST requested while one record captures and the lanes work
    planned = scan_number + 1;
    plan_tag(planned, 16, 0);
    plan_tag(planned + 24, 48, 0);
    jtag_ir(IR_BIST_CTRL, captured);
    run_scans(1 + 48 + 2);
    inhibit_changes_before = inhibit_changes;
    if (windows_outstanding() == 0) error("bist: lanes idle at the request");
    words_before = words_checked;
    jtag_dr(1, 64'h1, shifted);
    bist_request_cycle = cycle;
    bist_watch = 1'b1;
    bist_active = 1'b1;
    for (int channel = 0; channel < channel_count; channel++)
      foreach (channel_queue[channel][i]) begin
        if (!channel_queue[channel][i].optional) required_windows--;
        channel_queue[channel][i].optional = 1'b1;
      end
    for (int i = records.size() - 1; i >= 0; i--) begin
      if (records[i].capturing) begin
        records.delete(i);
        capturing_records--;
      end
    end

    // init command while the lanes drain ahead of BIST
    apb_write(COMMAND, 32'h1);
    words_at_command = words_checked;

    // status while running, a repeated start, samples and tags meanwhile
    jtag_ir(IR_BIST_STATUS, captured);
    bist_status(status);
    if (status[15] !== 1'b1) error($sformatf("BIST_STATUS %04h, busy expected after the request", status));
    apb_read(STATUS, data);
    if (data[1] !== 1'b1) error($sformatf("STATUS %08h, bist_busy expected", data));
    if (data[0] !== 1'b0)
      error($sformatf("STATUS %08h: init_busy set by a command while BIST waited for its quiet point", data));
    wait_cycles(3000);
    run_scans(3);
    repeat (3) begin
      send_tag(2);
      tags_during_bist++;
    end
    jtag_ir(IR_BIST_CTRL, captured);
    jtag_dr(1, 64'h1, shifted);

    // trst_n in the middle of BIST, then IDCODE at once
    #(real'($urandom_range(4000)));
    pulse_reset(3'b100, 120.0);
    jtag_idle(3);
    jtag_check_idcode("trst_n during BIST");
    jtag_ir(IR_BIST_STATUS, captured);
    for (int poll = 0; poll < 400; poll++) begin
      bist_status(status);
      if (!status[15]) break;
      wait_cycles(200);
    end
    note($sformatf("BIST done after %0d cycles, status %04h", cycle - bist_request_cycle, status));
    if (status !== 16'h4000) error($sformatf("BIST_STATUS %04h, expected 4000 (done, no fail)", status));
    wait_init_done("after BIST");
    bist_active = 1'b0;
    bist_watch = 1'b0;
    for (int channel = 0; channel < channel_count; channel++) begin
      while (channel_queue[channel].size() > 0) close_window(channel_queue[channel].pop_front());
      if (current_window[channel] != null) error($sformatf("bist: window of channel %0d cut short", channel));
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        for (int n = 0; n < window_length; n++) template_state[channel][pattern][n] = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) template_unknown[channel][pattern] = 1'b0;
    end
    records.delete();
    for (int lane = 0; lane < LANES; lane++)
      if (bist_windows_after_request[lane] > 4)
        error($sformatf("bist: lane %0d started %0d windows after the request", lane, bist_windows_after_request[lane]));
    note($sformatf("bist: %0d residual words after the request, %0d after the init command", words_checked - words_before,
                   words_checked - words_at_command));
    if (words_checked == words_at_command)
      error("bench: the init command did not meet the lanes draining ahead of BIST");
    if (inhibit_changes != inhibit_changes_before || stim_inhibit !== 1'b1) error("bist: stim_inhibit changed");
    bist_status(status);
    if (status !== 16'h4000) error($sformatf("BIST_STATUS %04h after a repeated start, expected 4000", status));
    apb_expect(FAIL_FLAGS_LOW, 32'hFFFF_FFFF, "FAIL_FLAGS_LOW after BIST");
    apb_expect(FAIL_FLAGS_HIGH, 32'hFFFF_FFFF, "FAIL_FLAGS_HIGH after BIST");
    apb_read(EVENT_STATUS, data);
    if (data[0] !== 1'b0) error($sformatf("EVENT_STATUS %08h: window_fail set during BIST", data));
    if (model_drop_count != tags_during_bist) error("bist: bench did not count the refused tags");
    apb_read(STATUS, data);
    if (data[0] !== 1'b0) error($sformatf("STATUS %08h after BIST: the ignored init command ran", data));
    quiet_check("bist");

    // templates are zero: residual equals the sample
    zero_template_check = 1'b1;
    planned = scan_number + 1;
    plan_tag(planned, 0, 1);
    plan_tag(planned + 2, 0, 0);
    run_scans(3 + 48);
    wait_windows_done("after BIST");
    zero_template_check = 1'b0;
    quiet_check("after BIST");

    bist_without_flags();

    // BIST START IN SCAN MODE AT THE CORE RESET RELEASE
    // Scan mode takes the core reset straight from its port, so a start
    // whose Update-DR follows the release by one tck cycle must be taken.
    // The core then runs on tck, so the core-clock monitors are off.
    jtag_ir(IR_BIST_CTRL, captured);
    @(posedge core_clk);
    checking = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(50.0);
    scan_mode = 1'b1;
    #(150.0);
    jtag_sequence(4, 128'b1001, 128'b1000);    // Select-DR to Exit1-DR, shifting in a one
    core_rst_n = 1'b1;
    jtag_sequence(2, 128'b01, '0);            // Update-DR, then Run-Test/Idle
    jtag_ir(IR_BIST_STATUS, captured);
    bist_status(status);
    if (status[15] !== 1'b1)
      error($sformatf("scan mode: BIST_STATUS %04h, start in the first cycle after the core reset was lost", status));

    core_rst_n = 1'b0;
    #(50.0);
    scan_mode = 1'b0;
    #(150.0);
    checking = 1'b1;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    wait_init_done("after scan mode");
    bist_status(status);
    if (status !== 16'h0) error($sformatf("BIST_STATUS %04h after the core reset, expected 0", status));
  endtask

  // BIST WITH THE INHIBIT ENABLED AND NO FLAG SET
  // The first BIST gives its length and the write timing, and core resets
  // then fix the read timing. The second BIST puts a STATUS read on the first
  // cycle after BIST's busy bit falls, with a tag in every cycle across it.
  task automatic bist_without_flags();
    logic [3:0] captured;
    logic [15:0] status;
    logic [31:0] data;
    longint request;
    longint rise;
    longint fall;
    longint first_end;
    longint bist_cycles = -1;     // from bist_busy rising to the first cycle without it
    int tags_before;

    clear_flags();
    wait_cycles(8);
    if (stim_inhibit !== 1'b0) error("bist: stim_inhibit high with no flag set before BIST");

    // FIRST BIST, INHIBIT_ENABLE WRITTEN WHILE IT RUNS
    jtag_ir(IR_BIST_CTRL, captured);
    request = cycle;
    request_bist();
    wait_inhibit_rise(request, 40, rise);
    if (rise < 0) begin
      error("bist: stim_inhibit did not rise within 40 cycles of the BIST request, inhibit enabled and no flag set");
    end else begin
      expect_inhibit(1, "bist, inhibit enabled and no flag set");
      note($sformatf("bist: stim_inhibit rose %0d cycles after the request scan began", rise - request));
    end
    apb_read(STATUS, data);
    if (data[1:0] !== 2'b10) error($sformatf("STATUS %08h while BIST runs, bist_busy alone expected", data));
    tags_before = tags_streamed;
    tag_stream = 1'b1;
    for (int i = 0; i < 16 && rise >= 0; i++) begin
      wait_cycles($urandom_range(9));
      write_enable(i[0], i[0], $sformatf("bist, inhibit_enable written %b while BIST runs", i[0]));
    end

    // trst_n alone while BIST runs
    pulse_reset(3'b100, 120.0);
    jtag_idle(3);
    jtag_ir(IR_BIST_STATUS, captured);
    for (int poll = 0; poll < 400; poll++) begin
      bist_status(status);
      if (!status[15]) break;
      wait_cycles(200);
    end
    tag_stream = 1'b0;
    apb_read(STATUS, data);
    if (data[1:0] !== 2'b01) error($sformatf("STATUS %08h just after BIST, init_busy alone expected", data));
    write_enable(1'b0, 1'b0, "bist, inhibit_enable written 0 while the initializer runs");
    write_enable(1'b1, 1'b1, "bist, inhibit_enable written 1 while the initializer runs");
    apb_read(STATUS, data);
    if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
    first_end = cycle;
    expect_inhibit(-1, "");
    wait_init_done("bist, inhibit enabled");
    bist_active = 1'b0;
    fall = inhibit_next_event(first_end, 1'b0);
    if (stim_inhibit !== 1'b0 || fall < 0 || fall <= busy_poll_start || inhibit_events_between(first_end, fall) != 1)
      error($sformatf("bist: stim_inhibit %b, fell at cycle %0d, last busy STATUS read from cycle %0d", stim_inhibit,
                      fall, busy_poll_start));
    check_stream_dropped("first BIST", tags_streamed - tags_before);
    if (rise >= 0 && fall >= 0 && reset_init_cycles > 0) begin
      bist_cycles = fall - reset_init_cycles - 1 - (rise - 1);
      note($sformatf("bist: busy for %0d cycles from the start, then the initializer", bist_cycles));
    end
    note($sformatf("bist: %0d inhibit_enable writes placed, %0d write timings left", write_samples, fit_count(1'b0)));
    quiet_check("first BIST without flags");

    // READ TIMING FROM THE END OF THE INITIALIZER AFTER A CORE RESET
    reads_from_writes();
    for (int probe = 0; probe < 6 && fit_count(1'b1) > 1 && reset_init_cycles > 0; probe++)
      core_reset_probe("read timing");
    note($sformatf("bist: %0d read timings left", fit_count(1'b1)));

    // SECOND BIST, READ AND TAGS ON THE GAP CYCLE
    if (bist_cycles < 0 || fit_count(1'b1) == 0) begin
      error("bist: the gap cycle cannot be placed, so its STATUS read did not run");
      return;
    end
    begin
      longint target = -1;
      longint setup = -1;
      bit placed = 1'b0;
      for (int attempt = 0; attempt < 12 && !placed; attempt++) begin
        jtag_ir(IR_BIST_CTRL, captured);
        jtag_idle(1);
        request = cycle;
        request_bist();
        wait_inhibit_rise(request, 40, rise);
        if (rise < 0) begin
          error("bist: stim_inhibit did not rise after the second BIST request");
          return;
        end
        expect_inhibit(1, "bist, every cycle from the start to the end of the initializer");
        target = rise - 1 + bist_cycles;
        setup = read_edge_for(target);
        placed = setup >= 0;

        // core_rst_n alone while BIST runs, then start again with tck held low
        // for as many core cycles as the next read lies beyond the target
        if (!placed) begin
          longint later = next_pclk_edge(to_ps($realtime) + 25_000);
          while (read_sample_cycle(later) < target) later += pclk_period_ps;
          tck_stretch = real'((read_sample_cycle(later) - target) * core_period_ps) / 1000.0;
          expect_inhibit(-1, "");
          core_reset_probe("BIST start without a read on its gap cycle");
          jtag_ir(IR_BIST_STATUS, captured);
          bist_status(status);
          if (status[15] !== 1'b0) error($sformatf("BIST_STATUS %04h after a core reset during BIST, not busy expected", status));
        end
      end
      if (!placed) begin
        error("bench: no BIST start allowed a STATUS read on the gap cycle");
        return;
      end
      tags_before = tags_streamed;
      tag_stream = 1'b1;
      read_at(setup, STATUS, data);
      note($sformatf("bist: STATUS %08h sampled in cycle %0d, the first after BIST's busy bit fell", data, target));
      if (data[1:0] !== 2'b01)
        error($sformatf("gap cycle: STATUS %08h in the first cycle after BIST's busy bit fell, init_busy alone expected",
                        data));
      while (cycle < target + 300) @(posedge core_clk);
      tag_stream = 1'b0;
      while (cycle < target + reset_init_cycles - 20) @(posedge core_clk);
      expect_inhibit(-1, "");
      wait_init_done("second BIST");
      bist_active = 1'b0;
      fall = inhibit_next_event(rise, 1'b0);
      if (fall != target + reset_init_cycles + 1)
        error($sformatf("bench: stim_inhibit fell in cycle %0d, %0d expected from the first BIST, so the read missed the gap cycle",
                        fall, target + reset_init_cycles + 1));
      check_stream_dropped("second BIST", tags_streamed - tags_before);
      quiet_check("second BIST without flags");
    end
  endtask

  // A core reset alone, released at the moment whose initializer end lets a
  // STATUS read split the remaining read timings best.
  task automatic core_reset_probe(string when);
    longint now_ps = to_ps($realtime);
    longint release_ps = now_ps + 120_000;
    longint setup = -1;
    longint first_busy = 0;
    longint last_busy = 0;
    int best_split = 0;
    if (fit_count(1'b1) > 1 && reset_init_cycles > 0) begin
      for (longint delay = 0; delay < pclk_period_ps; delay += 250) begin
        longint pin = now_ps + 120_000 + delay + 200;
        longint rise;
        longint candidate;
        int split;
        if (!clear_of_edges(pin)) continue;
        rise = edges_until(pin) + 3;
        split = probe_split(rise - 1, rise + reset_init_cycles - 2, pin + 8_000_000, candidate);
        if (split > best_split) begin
          best_split = split;
          release_ps = pin - 200;
          setup = candidate;
          first_busy = rise - 1;
          last_busy = rise + reset_init_cycles - 2;
        end
      end
    end
    pulse_reset(3'b001, real'(release_ps - now_ps) / 1000.0);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    if (setup >= 0) begin
      if (reset_span_active && reset_span_start == first_busy + 1) read_probe(first_busy, last_busy, setup);
      else error($sformatf("bench: initializer after the core reset began in cycle %0d, %0d expected",
                           reset_span_start - 1, first_busy));
    end
    wait_init_done(when);
  endtask

  task automatic check_stream_dropped(string when, int presented);
    logic [31:0] data;
    apb_read(TAG_DROP_COUNT, data);
    if (data != presented)
      error($sformatf("%s: TAG_DROP_COUNT %0d after %0d tags, one in every cycle across the end of BIST", when, data,
                      presented));
    apb_read(STATUS, data);
    if (data[11:8] !== 4'd0) error($sformatf("%s: STATUS %08h, a tag was accepted across the end of BIST", when, data));
  endtask

  // TEST: INIT
  task automatic issue_init_command(string when);
    apb_write(COMMAND, 32'h1);
    note($sformatf("init command %s", when));
  endtask

  task automatic test_init();
    longint planned;
    int sweep = 0;
    sample_gap = 6;

    // train pattern 0 so that the templates are not zero
    apb_write(CONTROL, 32'h27);
    planned = scan_number + 1;
    plan_tag(planned, 0, 0);
    run_scans(1 + 48);
    wait_windows_done("init, training");
    apb_write(CONTROL, 32'h37);

    for (int round = 0; round < 6; round++) begin
      tag_record record;
      planned = scan_number + 1;
      plan_tag(planned, 0, round % 2);
      plan_tag(planned + 48, 32, 0);
      fork
        run_scans(1 + 48 + 4);
        begin
          wait (scan_number > planned);
          record = all_tags[all_tags.size() - 1];
          while (record.first_ready < 0 || cycle < record.first_ready + 13 * sweep) @(posedge core_clk);
          issue_init_command($sformatf("%0d cycles after the first ready window", cycle - record.first_ready));
          sweep++;
          wait_init_done("init command");
          check_held_windows();
          wait_cycles(9 * sweep);
          issue_init_command("after the previous init");
          sweep++;
          wait_init_done("init command");
          check_held_windows();
        end
      join
      wait_windows_done("init round");
    end
    // INHIBIT AND TAGS DURING A COMMANDED INITIALIZER
    begin
      logic [31:0] data;
      longint command_start;
      longint rise;
      longint fall;
      int live;
      wait_windows_done("init, before the inhibit case");
      wait_cycles(20);
      if (model_flags != 0 || stim_inhibit !== 1'b0) error("init: a flag is set before the inhibit case");
      apb_read(STATUS, data);
      live = int'(data[11:8]);
      command_start = cycle;
      issue_init_command("with the lanes idle");
      wait_cycles(3);
      rise = inhibit_next_event(command_start, 1'b1);
      if (rise < 0 || stim_inhibit !== 1'b1)
        error("init: stim_inhibit not high once the init command was written");
      expect_inhibit(1, "init: stim_inhibit while the commanded initializer runs");
      apb_read(STATUS, data);
      if (data[0] !== 1'b1) error($sformatf("init: STATUS %08h, init_busy expected after the command", data));
      send_tag(1);
      apb_read(STATUS, data);
      if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended around the tag", data));
      if (int'(data[11:8]) != live + 1)
        error($sformatf("init: STATUS %08h, the tag during the commanded initializer was not accepted", data));
      write_enable(1'b0, 1'b0, "init: inhibit_enable written 0 while the commanded initializer runs");
      write_enable(1'b1, 1'b1, "init: inhibit_enable written 1 while the commanded initializer runs");
      apb_read(STATUS, data);
      if (data[0] !== 1'b1) error($sformatf("bench: STATUS %08h, the initializer ended before the enable writes", data));
      command_start = cycle;
      expect_inhibit(-1, "");
      wait_init_done("init, inhibit case");
      fall = inhibit_next_event(command_start, 1'b0);
      if (stim_inhibit !== 1'b0 || fall <= busy_poll_start || inhibit_events_between(command_start, cycle) != 1)
        error($sformatf("init: stim_inhibit fell in cycle %0d, last busy STATUS read from cycle %0d", fall,
                        busy_poll_start));
    end
    run_scans(48);
    wait_windows_done("init");
    quiet_check("init");
    sample_gap = 8;
  endtask

  task automatic check_held_windows();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_held_after_cut[lane] > 3)
        error($sformatf("lane %0d finished %0d windows with the old template after an init command", lane,
                        lane_held_after_cut[lane]));
    end
  endtask

  // TEST: TAGS
  task automatic test_tags();
    longint base;
    logic [31:0] data;
    int channels [4] = '{0, 16, 32, 48};

    // BURSTS OF FOUR, TWICE IN A ROW, AND A FIFTH CAPTURING TAG
    base = scan_number;
    for (int i = 0; i < 4; i++) plan_tag(base + 1, channels[i], i);
    plan_tag(base + 1, 56, 0);
    for (int i = 0; i < 4; i++) plan_tag(base + 49, channels[i], (i + 1) % 4);
    run_scans(1 + 48 + 48 + 2);
    wait_windows_done("tags, bursts");
    if (model_drop_count != 1) error($sformatf("tags: bench expected one drop, counted %0d", model_drop_count));
    if (all_tags.size() != 8) error($sformatf("tags: %0d tags accepted in two bursts, 8 expected", all_tags.size()));
    quiet_check("tags, bursts");

    // STAGGERED TAGS WITH THE LANES BEHIND
    base = scan_number;
    plan_tag(base + 1, 5, 0);
    plan_tag(base + 13, 20, 1);
    plan_tag(base + 25, 40, 2);
    plan_tag(base + 37, 60, 3);
    plan_tag(base + 49, 10, 1);
    plan_tag(base + 61, 30, 2);
    plan_tag(base + 73, 50, 3);
    plan_tag(base + 85, 62, 0);
    plan_tag(base + 97, 12, 2);
    fork
      run_scans(1 + 96 + 48 + 2);
      begin
        wait (scan_number >= base + 46);
        ready_mode = 2;
        wait (scan_number >= base + 80);
        ready_mode = 0;
        wait (scan_number >= base + 97);
        if (records.size() < 6) error($sformatf("tags: lanes not behind, %0d records live", records.size()));
      end
    join
    wait_windows_done("tags, staggered");
    if (model_drop_count != 0) error("tags: a staggered tag was dropped");
    quiet_check("tags, staggered");

    // ALL EIGHT RECORDS WITH INTERLEAVED AGES
    // Records 0 and 1 are freed and taken again while 2 to 6 wait, so records
    // 1 and 7 end up as the two youngest with ready windows and the
    // per-channel order shows that record 1 goes first. The tag refused with
    // all eight live must leave the ages alone.
    sample_gap = 2;
    ready_mode = 2;
    base = scan_number;
    for (int i = 0; i < 4; i++) plan_tag(base + 1, i, i);
    run_scans(1 + 48 + 1);
    for (int i = 0; i < 3; i++) plan_tag(base + 51, 10 + 20 * i, (i + 1) % 4);
    run_scans(1 + 48 + 1);
    ready_mode = 0;
    begin
      tag_record first = all_tags[all_tags.size() - 7];
      tag_record second = all_tags[all_tags.size() - 6];
      while (first.windows_closed < CHANNELS || second.windows_closed < CHANNELS) @(posedge core_clk);
    end
    wait_cycles(20);
    if (records.size() != 5) error($sformatf("tags: %0d records live before the reuse, 5 expected", records.size()));
    base = scan_number;
    plan_tag(base, 0, 3);
    plan_tag(base, 1, 1);
    plan_tag(base, 2, 2);
    plan_tag(base, 3, 0);
    run_scans(1 + 48 + 1);
    if (model_drop_count != 1) error($sformatf("tags: bench counted %0d drops with all records live, 1 expected", model_drop_count));
    wait_windows_done("tags, interleaved ages");
    quiet_check("tags, interleaved ages");

    // A TAG JUST AFTER THE OLDEST RECORD'S LAST SAMPLE
    // Four records capture 12 scans apart, and each test tag comes d cycles
    // after the last window sample of the oldest one. A spare tag two scans
    // later is dropped while the test tag captures and takes its place if the
    // test tag was refused, so every d starts from four capturing records.
    begin
      int delays [6] = '{1, 2, 3, 4, 5, 7};
      longint first_sample [$];   // first window sample of each capturing record, oldest first
      sample_gap = 10;
      base = scan_number + 1;
      for (int i = 0; i < 4; i++) begin
        plan_tag(base + 12 * i, 5 + 16 * i, i);
        first_sample.push_back((base + 12 * i) * CHANNELS + 5 + 16 * i);
      end
      fork
        run_scans(1 + 36 + 72 + 48 + 12);
        for (int k = 0; k < 6; k++) begin
          longint last;
          longint spare;
          int accepted;
          logic [31:0] status;
          last = first_sample.pop_front() + CHANNELS * WINDOW - 1;
          spare = last + 2 * CHANNELS;
          plan_idle_tag(last / CHANNELS, int'(last % CHANNELS), delays[k], k % PATTERNS);
          plan_idle_tag(spare / CHANNELS, int'(spare % CHANNELS), 3, (k + 1) % PATTERNS);
          wait (scan_number >= last / CHANNELS - 1);
          apb_write(TAG_DROP_COUNT, 0);
          apb_write(EVENT_STATUS, 32'h2);
          if (capturing_count() != 4 || records.size() >= 8)
            error($sformatf("bench: %0d records capturing and %0d live ahead of the tag %0d cycles after the last sample",
                            capturing_count(), records.size(), delays[k]));
          accepted = all_tags.size();
          wait (scan_number > last / CHANNELS);
          wait_cycles(8);
          apb_read(TAG_DROP_COUNT, data);
          apb_read(EVENT_STATUS, status);
          if (all_tags.size() != accepted + 1)
            error($sformatf("bench: the model refused the tag %0d cycles after the last sample", delays[k]));
          if (data != 0 || status[1] !== 1'b0) begin
            error($sformatf("tags: tag %0d cycles after the last sample of the oldest record dropped, TAG_DROP_COUNT %0d, EVENT_STATUS %08h",
                            delays[k], data, status));

            // Take the refused tag out of the model so that the spare replaces it.
            if (all_tags.size() == accepted + 1 && records[records.size() - 1] == all_tags[accepted]) begin
              void'(records.pop_back());
              void'(all_tags.pop_back());
              capturing_records--;
              model_drop_count++;
              model_status[1] = 1'b1;
            end
            first_sample.push_back(spare + 1);
          end else begin
            first_sample.push_back(last + 1);
          end
        end
      join
      wait_windows_done("tags, after the last sample");
      quiet_check("tags, after the last sample");
    end

    // BEYOND THE ENVELOPE: ONE SAMPLE A CYCLE, LANES STALLED
    sample_gap = 1;
    while (write_position[0] != 143) run_scans(1);
    base = scan_number;
    for (int i = 0; i < 4; i++) plan_tag(base, channels[i], (i == 3) ? 0 : i);
    for (int i = 0; i < 4; i++) plan_tag(base + 48, channels[i] + 4, 3);
    plan_tag(base + 97, 60, 1);
    fork
      run_scans(48 + 48 + 1 + 96 + 6);
      begin
        wait (scan_number >= base + 40);
        ready_mode = 2;
        wait (scan_number >= base + 97);
        if (records.size() != 8) error($sformatf("tags: %0d records live before the refused tag, 8 expected", records.size()));
        wait (scan_number >= base + 191);
        overrun_expected = 1'b1;
      end
    join
    wait_cycles(50);
    if (model_drop_count != 1) error($sformatf("tags: bench counted %0d drops beyond the envelope, 1 expected", model_drop_count));
    apb_read(OVERRUN_COUNT, data);
    note($sformatf("OVERRUN_COUNT %0d, bench saw %0d windows overrun", data, model_overruns));
    if (data == 0 || data > model_overruns * 48) error($sformatf("tags: OVERRUN_COUNT %0d after the ring wrapped", data));
    apb_read(EVENT_STATUS, data);
    if (data[2] !== 1'b1 || data[1] !== 1'b1) error($sformatf("tags: EVENT_STATUS %08h, overrun and tag_drop expected", data));
    apb_read(TAG_DROP_COUNT, data);
    if (data != 1) error($sformatf("tags: TAG_DROP_COUNT %0d beyond the envelope, 1 expected", data));
    model_drop_count = 0;
    apb_write(TAG_DROP_COUNT, 0);
    ready_mode = 0;
    wait_windows_done("tags, beyond the envelope");
    quiet_check("tags, beyond the envelope", 1'b0);
    overrun_expected = 1'b0;
    sample_gap = 8;
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    int scans = 120;
    longint base = scan_number;
    bit done = 1'b0;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      apb_write(THRESHOLD0 + 12'(4 * pattern), 32'h0002_0000 + $urandom_range(32'h0030_0000));
    gap_random_max = 20;
    fork
      begin
        run_scans(scans);
        done = 1'b1;
      end
      begin
        while (!done) begin
          int wait_scans = $urandom_range(2, 10);
          longint at = scan_number + 1;
          if (capturing_count() < 4 && records.size() < 8 && at + 1 < base + scans - 48)
            plan_tag(at, $urandom_range(63), $urandom_range(3));
          wait (done || scan_number >= at + wait_scans);
        end
      end
      begin
        while (!done) begin
          ready_mode = $urandom_range(2);
          ready_percent = $urandom_range(5, 95);
          wait_cycles((ready_mode == 2) ? $urandom_range(100, 1500) : $urandom_range(200, 3000));
        end
        ready_mode = 0;
      end
      begin
        while (!done) begin
          logic [31:0] data;
          case ($urandom_range(3))
            0: apb_read(STATUS, data);
            1: apb_expect(CONTROL, shadow_control, "stalls CONTROL");
            2: apb_expect(THRESHOLD0 + 12'h8, shadow_threshold[2], "stalls THRESHOLD2");
            default: apb_expect(IDENTITY, 32'h0A51_0000 | 32'(LANES), "stalls IDENTITY");
          endcase
          wait_cycles($urandom_range(50, 400));
        end
      end
    join
    gap_random_max = 0;
    ready_mode = 0;
    wait_windows_done("stalls");
    note($sformatf("stalls: %0d tags accepted", all_tags.size()));
    if (all_tags.size() < 4) error("stalls: too few tags for the run");
    quiet_check("stalls");
  endtask

  // MAIN
  bit start_test = 1'b0;
  bit test_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_channel[lane] = -1;
      lane_last_done[lane] = 0;
    end
    start_up();
    start_test = 1'b1;
    if (test_name != "workload" && test_name != "arithmetic" && test_name != "order"
        && test_name != "registers" && test_name != "inhibit" && test_name != "resets"
        && test_name != "bist" && test_name != "init" && test_name != "tags" && test_name != "stalls") begin
      error($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    note($sformatf("%0d windows and %0d words checked, %0d failing windows", windows_checked,
                   words_checked, fails_seen));
    if (windows_checked == 0) error("no window was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin wait (start_test); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "arithmetic") begin test_arithmetic(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "order") begin test_order(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "registers") begin test_registers(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "inhibit") begin test_inhibit(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "resets") begin test_resets(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "bist") begin test_bist(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "init") begin test_init(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "tags") begin test_tags(); test_done = 1'b1; end end
  initial begin wait (start_test); if (test_name == "stalls") begin test_stalls(); test_done = 1'b1; end end

endmodule
