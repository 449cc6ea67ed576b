// Reset synchronizer with asynchronous assertion and two-cycle release.
module rhe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_first_q;
  logic reset_second_q;

  // Assert without a clock; this is the only asynchronous clear in the design.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_first_q <= 1'b0;
      reset_second_q <= 1'b0;
    end else begin
      reset_first_q <= 1'b1;
      reset_second_q <= reset_first_q;
    end
  end

  // Test bypass
  assign rst_out_n = test_mode ? rst_in_n : reset_second_q;

endmodule
