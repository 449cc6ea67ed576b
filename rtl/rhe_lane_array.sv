// Hash lanes of a partition with their record pipeline and length count.
module rhe_lane_array
  import rhe_pkg::*;
#(
  parameter int HASH_LANES = 4,
  parameter int COUNT_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance_next,
  input  logic [31:0] seed,
  input  logic in_valid,
  input  logic [32*HASH_LANES-1:0] in_data,
  input  logic [COUNT_BITS-1:0] in_length,
  input  logic in_first,
  input  logic in_final,
  input  logic in_null,
  input  logic in_column,
  input  logic [5:0] in_index,
  input  logic in_row_end,
  input  logic in_row_error,
  output logic out_valid,
  output logic [32*HASH_LANES-1:0] out_state,
  output logic [15:0] out_length,  // normalized length n of the column so far
  output logic out_final,
  output logic out_null,
  output logic out_column,
  output logic [5:0] out_index,
  output logic out_row_end,
  output logic out_row_error,
  output logic busy
);

  localparam logic [4*32-1:0] LaneInits = {LaneInit3, LaneInit2, LaneInit1, LaneInit0};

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

  // RECORD PIPELINE
  logic [4:0] valid;
  logic [4:0] stage_clk;
  logic [3:0] first;
  logic [3:0] final_chunk;
  logic [3:0] null_column;
  logic [3:0] column;
  logic [3:0][COUNT_BITS-1:0] length;
  logic [3:0][5:0] index;
  logic [3:0] row_end;
  logic [3:0] row_error;
  logic [4:0] stage_input_valid;

  assign stage_input_valid = {valid[3:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= stage_input_valid;
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    rhe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance && stage_input_valid[stage]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    first[0] <= in_first;
    final_chunk[0] <= in_final;
    null_column[0] <= in_null;
    column[0] <= in_column;
    length[0] <= in_length;
    index[0] <= in_index;
    row_end[0] <= in_row_end;
    row_error[0] <= in_row_error;
  end

  for (genvar stage = 1; stage < 4; stage++) begin : g_stage
    always_ff @(posedge stage_clk[stage]) begin
      first[stage] <= first[stage-1];
      final_chunk[stage] <= final_chunk[stage-1];
      null_column[stage] <= null_column[stage-1];
      column[stage] <= column[stage-1];
      length[stage] <= length[stage-1];
      index[stage] <= index[stage-1];
      row_end[stage] <= row_end[stage-1];
      row_error[stage] <= row_error[stage-1];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    out_final <= final_chunk[3];
    out_null <= null_column[3];
    out_column <= column[3];
    out_index <= index[3];
    out_row_end <= row_end[3];
    out_row_error <= row_error[3];
  end

  assign out_valid = valid[4];
  assign busy = valid != '0;

  // LANE STATE
  logic state_clk;
  logic hashed;

  assign hashed = valid[3] && column[3] && !null_column[3];

  rhe_clock_gate u_state_gate (
    .clk        (clk),
    .enable     ((advance && hashed) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  for (genvar lane = 0; lane < HASH_LANES; lane++) begin : g_lane
    rhe_hash_lane #(.LANE_INIT(LaneInits[32*lane +: 32])) u_lane (
      .stage_clk(stage_clk[3:0]),
      .state_clk(state_clk),
      .word     (in_data[32*lane +: 32]),
      .seed     (seed),
      .start    (first[1]),
      .state    (out_state[32*lane +: 32])
    );
  end

  // NORMALIZED LENGTH
  always_ff @(posedge state_clk) begin
    out_length <= (first[3] ? 16'd0 : out_length) + 16'(length[3]);
  end

endmodule
