// Memory BIST sequencer that runs March C- on the banks in pairs after a quiet point.

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL FROM THE TAP
  input  logic        start_toggle,
  output logic        busy,             // registered, also read by the TAP
  output logic        done,             // registered, also read by the TAP

  // QUIET POINT
  input  logic        lanes_idle,
  input  logic        init_busy,
  output logic        refuse_tags,
  output logic        discard,
  output logic        pause,
  output logic        sample_block,
  output logic        memory_hold,
  output logic        init_start,

  // BIST PORTS, to every bank
  output logic        bist_enable,      // registered, it selects the macros' BIST port
  output logic [13:0] bank_select,      // T0 to T7, then C0 to C5
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_QUIET,
    BIST_BLOCK,       // samples stop, records already discarded
    BIST_GUARD_IN,    // A_MEN low before A_BIST_EN rises
    BIST_ENABLE_IN,   // A_BIST_MEN low after A_BIST_EN rises
    BIST_RUN,
    BIST_GUARD_OUT,   // A_BIST_MEN low before A_BIST_EN falls
    BIST_DISABLE      // A_MEN low after A_BIST_EN falls
  } bist_state_t;

  bist_state_t state;

  // START
  logic start_sync;
  logic start_seen;
  logic start;

  synchronizer u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_toggle),
    .data_out (start_sync)
  );

  assign start = (start_sync != start_seen) && (state == BIST_IDLE);

  // MARCH C-
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] pair;
  logic [2:0] element;
  logic [8:0] step;
  logic       second;
  logic       two_operations;
  logic       last_operation;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign last_operation = (!two_operations || second) && (&step);

  always_comb begin
    bist_write = 1'b0;
    bist_data = 1'b0;
    case (element)
      3'd0: bist_write = 1'b1;
      3'd1: begin
        bist_write = second;
        bist_data = second;
      end
      3'd2: begin
        bist_write = second;
        bist_data = !second;
      end
      3'd3: begin
        bist_write = second;
        bist_data = second;
      end
      3'd4: begin
        bist_write = second;
        bist_data = !second;
      end
      default: ;
    endcase
  end

  assign bist_read = !bist_write;
  assign bist_address = ((element == 3'd3) || (element == 3'd4)) ? ~step : step;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      start_seen <= 1'b0;
      pair <= '0;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      discard <= 1'b0;
      bist_clear <= 1'b0;
      init_start <= 1'b0;
    end else begin
      start_seen <= start_sync;
      discard <= start;
      bist_clear <= start;
      init_start <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_QUIET;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        BIST_QUIET: begin
          if (lanes_idle && !init_busy) begin
            state <= BIST_BLOCK;
          end
        end
        BIST_BLOCK: begin
          state <= BIST_GUARD_IN;
        end
        BIST_GUARD_IN: begin
          state <= BIST_ENABLE_IN;
          bist_enable <= 1'b1;
        end
        BIST_ENABLE_IN: begin
          state <= BIST_RUN;
          pair <= '0;
          element <= '0;
          step <= '0;
          second <= 1'b0;
        end
        BIST_RUN: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + 9'd1;
          end
          if (last_operation) begin
            if (element == 3'd5) begin
              element <= '0;
              if (pair == 3'd6) begin
                state <= BIST_GUARD_OUT;
              end else begin
                pair <= pair + 3'd1;
              end
            end else begin
              element <= element + 3'd1;
            end
          end
        end
        BIST_GUARD_OUT: begin
          // The initializer leaves its idle state at the edge where busy
          // falls, so that a busy bit is set in every cycle between the two.
          state <= BIST_DISABLE;
          bist_enable <= 1'b0;
          init_start <= 1'b1;
        end
        BIST_DISABLE: begin
          // The last read is compared in its bank in this cycle.
          state <= BIST_IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // CONTROLS
  assign refuse_tags = (state != BIST_IDLE);
  assign pause = (state != BIST_IDLE);
  assign sample_block = (state != BIST_IDLE) && (state != BIST_QUIET);
  assign memory_hold = sample_block && (state != BIST_BLOCK);
  assign bist_memory_enable = (state == BIST_RUN);

  always_comb begin
    bank_select = '0;
    bank_select[{pair, 1'b0}] = 1'b1;
    bank_select[{pair, 1'b1}] = 1'b1;
  end

endmodule
