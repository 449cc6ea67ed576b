// Final avalanche of the row value, with faulty rows forced to zero.
module rhe_avalanche
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance_next,
  input  logic in_valid,
  input  logic [63:0] in_value,
  input  logic in_error,
  output logic out_valid,
  output logic [63:0] out_hash,    // combinational from the last stage
  output logic out_error,
  output logic busy
);

  // STALL COPY
  // Each module keeps its own copy of the stall flop to bound its fanout.
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // STAGES
  logic [3:0] valid;
  logic [3:0] stage_clk;
  logic [3:0] stage_input_valid;

  assign stage_input_valid = {valid[2:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= stage_input_valid;
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    rhe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance && stage_input_valid[stage]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  assign out_valid = valid[3];
  assign busy = valid != '0;

  // FIRST SHIFT
  // A register ahead of the first multiply keeps the row accumulator's
  // fanout out of the multiply stage.
  logic [63:0] shifted;
  logic [3:0] error;

  always_ff @(posedge stage_clk[0]) begin
    shifted <= in_value ^ (in_value >> 33);
    error[0] <= in_error;
  end

  // FIRST MULTIPLY
  logic [63:0] first_sum;
  logic [63:0] first_carry;
  logic [63:0] first_sum_q;
  logic [63:0] first_carry_q;

  rhe_mul_tree #(.WIDTH(64), .FACTOR(FinalMul1)) u_first (
    .operand(shifted),
    .sum    (first_sum),
    .carry  (first_carry)
  );

  always_ff @(posedge stage_clk[1]) begin
    first_sum_q <= first_sum;
    first_carry_q <= first_carry;
    error[1] <= error[0];
  end

  // FIRST PRODUCT
  logic [63:0] first_product;

  always_ff @(posedge stage_clk[2]) begin
    first_product <= first_sum_q + first_carry_q;
    error[2] <= error[1];
  end

  // SECOND MULTIPLY
  logic [63:0] reshifted;
  logic [63:0] second_sum;
  logic [63:0] second_carry;
  logic [63:0] second_sum_q;
  logic [63:0] second_carry_q;

  assign reshifted = first_product ^ (first_product >> 33);

  rhe_mul_tree #(.WIDTH(64), .FACTOR(FinalMul2)) u_second (
    .operand(reshifted),
    .sum    (second_sum),
    .carry  (second_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    second_sum_q <= second_sum;
    second_carry_q <= second_carry;
    error[3] <= error[2];
  end

  // FINAL SHIFT
  logic [63:0] second_product;

  assign second_product = second_sum_q + second_carry_q;
  assign out_hash = error[3] ? 64'd0 : second_product ^ (second_product >> 33);
  assign out_error = error[3];

endmodule
