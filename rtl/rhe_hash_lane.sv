// One 32-bit hash lane, from the first mix multiply to the lane state.
module rhe_hash_lane
  import rhe_pkg::*;
#(
  parameter logic [31:0] LANE_INIT = LaneInit0
) (
  input  logic [3:0] stage_clk,   // mix one, rotate, mix two, key
  input  logic state_clk,
  input  logic [31:0] word,
  input  logic [31:0] seed,
  input  logic start,             // the record at the second mix opens a column
  output logic [31:0] state
);

  // FIRST MIX
  logic [31:0] mix1_sum;
  logic [31:0] mix1_carry;
  logic [31:0] mix1_sum_q;
  logic [31:0] mix1_carry_q;

  rhe_mul_tree #(.WIDTH(32), .FACTOR(Mix1)) u_mix1 (
    .operand(word),
    .sum    (mix1_sum),
    .carry  (mix1_carry)
  );

  always_ff @(posedge stage_clk[0]) begin
    mix1_sum_q <= mix1_sum;
    mix1_carry_q <= mix1_carry;
  end

  // ROTATE
  logic [31:0] product;
  logic [31:0] rotated;

  assign product = mix1_sum_q + mix1_carry_q;

  always_ff @(posedge stage_clk[1]) begin
    rotated <= {product[16:0], product[31:17]};
  end

  // SECOND MIX
  logic [31:0] mix2_sum;
  logic [31:0] mix2_carry;
  logic [31:0] mix2_sum_q;
  logic [31:0] mix2_carry_q;
  logic start_q;

  rhe_mul_tree #(.WIDTH(32), .FACTOR(Mix2)) u_mix2 (
    .operand(rotated),
    .sum    (mix2_sum),
    .carry  (mix2_carry)
  );

  always_ff @(posedge stage_clk[2]) begin
    mix2_sum_q <= mix2_sum;
    mix2_carry_q <= mix2_carry;
    start_q <= start;
  end

  // KEY
  // A column start folds the start value into the key and masks the
  // state, so the loop has no select.
  logic [31:0] opening;
  logic [31:0] key;
  logic open;

  assign opening = start_q ? seed ^ LANE_INIT : '0;

  always_ff @(posedge stage_clk[3]) begin
    key <= (mix2_sum_q + mix2_carry_q) ^ opening;
    open <= !start_q;
  end

  // LANE UPDATE
  logic [31:0] mixed;
  logic [31:0] spun;
  logic [31:0] spun4;
  logic [31:0] partial;
  logic [31:0] carries;

  assign mixed = (state & {32{open}}) ^ key;
  assign spun = {mixed[18:0], mixed[31:19]};
  assign spun4 = {spun[29:0], 2'b00};

  // h * 5 + LaneAdd in carry-save form
  assign partial = spun ^ spun4 ^ LaneAdd;
  assign carries = ((spun & spun4) | (spun & LaneAdd) | (spun4 & LaneAdd)) << 1;

  always_ff @(posedge state_clk) begin
    state <= partial + carries;
  end

endmodule
