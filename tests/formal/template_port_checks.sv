// Write-back properties of the lane template port when its requests are granted at once.

module template_port_checks (
  input logic clk,
  input logic rst_n,
  input logic template_request,
  input logic template_write,
  input logic template_grant,
  input logic update_valid,
  input logic write_pending,
  input logic write_full
);

  logic [1:0] started;
  logic       update_one;
  logic       update_two;

  initial started = '0;

  always_ff @(posedge clk) begin
    started <= {started[0], 1'b1};
    update_one <= update_valid;
    update_two <= update_one;
  end

  // START IN RESET
  always_comb begin
    if (started == 2'b00) begin
      assume (!rst_n);
    end
  end

  // GRANTED AT ONCE
  // At one lane only the template initializer goes ahead of the lane, and it
  // writes while every lane is idle.
  always_comb begin
    if (template_request) begin
      assume (template_grant);
    end
  end

  // WRITE-BACK NEVER WAITS
  always_ff @(posedge clk) begin
    if (started[1]) begin
      assert (!write_full);
      if (write_pending) begin
        assert (update_one || update_two);
      end
    end
  end

  // WRITE-BACK REACHED
  always_ff @(posedge clk) begin
    if (started[1]) begin
      cover (write_pending && template_request && template_write && template_grant);
      cover (write_pending && template_request && !template_write && update_valid);
    end
  end

endmodule

bind lane_template_port template_port_checks u_checks (.*);
