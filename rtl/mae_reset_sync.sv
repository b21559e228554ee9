// Reset synchronizer: asserts at once, releases after STAGES clock edges.
module mae_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Held inactive in test mode so that scan shift never resets the flops it loads.
  assign reset_out_n = stage[STAGES-1] | test_mode;

endmodule
