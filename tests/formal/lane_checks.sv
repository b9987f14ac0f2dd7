// Write-back stall properties of one lane when its template requests are granted at once.

module lane_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       template_request,
  input logic       template_grant,
  input logic       step_idle,
  input logic       step_align,
  input logic [5:0] issue_index,
  input logic [5:1] align_valid,
  input logic       write_pending,
  input logic       write_full,
  input logic       write_blocked
);

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // START IN RESET
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // GRANTED AT ONCE
  always_comb begin
    if (template_request) begin
      assume (template_grant);
    end
  end

  // NO WRITE-BACK STALL
  always_ff @(posedge clk) begin
    if (started) begin
      assert (!write_full);
      assert (!write_blocked);
      assert (!(step_align && (issue_index == 6'd48) && (align_valid[4:1] == '0) && write_pending));
      if (step_idle) begin
        assert (!template_request);
        assert (!write_pending);
      end
    end
  end

  // ALIGN PASS REACHED
  always_ff @(posedge clk) begin
    if (started) begin
      cover (step_align && write_pending);
      cover (step_align && (issue_index == 6'd48) && (align_valid[4:1] == '0));
    end
  end

endmodule

bind lane lane_checks u_checks (
  .clk              (lane_clk),
  .rst_n            (rst_n),
  .template_request (template_request),
  .template_grant   (template_grant),
  .step_idle        (step == IDLE),
  .step_align       (step == ALIGN),
  .issue_index      (issue_index),
  .align_valid      (align_valid),
  .write_pending    (write_pending),
  .write_full       (write_full),
  .write_blocked    (write_blocked)
);
