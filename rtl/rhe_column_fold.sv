// Column fold of the lane states and the schema index mix.
module rhe_column_fold
  import rhe_pkg::*;
#(
  parameter int HASH_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [32*HASH_LANES-1:0] in_state,
  input  logic [15:0] in_length,
  input  logic in_final,
  input  logic in_null,
  input  logic in_column,
  input  logic [5:0] in_index,
  input  logic in_row_end,
  input  logic in_row_error,
  output logic out_valid,
  output logic [63:0] out_value,   // u of the column
  output logic out_column,
  output logic out_row_end,
  output logic out_row_error,
  output logic busy
);

  function automatic logic [63:0] index_product(int index);
    return 64'(index + 1) * ColumnMul;
  endfunction

  function automatic logic [64*64-1:0] index_table();
    logic [64*64-1:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[64*index +: 64] = index_product(index);
    end
    return entries;
  endfunction

  localparam logic [64*64-1:0] IndexTable = index_table();

  logic fold_valid;
  logic column_end;

  assign column_end = in_valid && (in_final || !in_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      fold_valid <= column_end;
      out_valid <= fold_valid;
    end
  end

  assign busy = fold_valid || out_valid;

  // FOLD
  logic [31:0] folded;
  logic [31:0] total;

  always_comb begin
    folded = '0;
    total = '0;
    for (int lane = 0; lane < HASH_LANES; lane++) begin
      folded = folded ^ ((in_state[32*lane +: 32] << (8 * lane))
                      | (in_state[32*lane +: 32] >> ((32 - 8 * lane) % 32)));
      total = total + in_state[32*lane +: 32];
    end
  end

  logic fold_clk;
  logic [63:0] value;
  logic [63:0] product;
  logic [2:0] index;
  logic column;
  logic row_end;
  logic row_error;

  rhe_clock_gate u_fold_gate (
    .clk        (clk),
    .enable     ((advance && column_end) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  // The rotation by the index is split over both stages, whole bytes here
  // and the remaining bits ahead of the add, to keep each stage short.
  logic [63:0] folded_value;
  logic [63:0] byte_turned;

  assign folded_value = in_null ? NullToken : {folded, total ^ 32'(in_length)};

  always_comb begin
    byte_turned = folded_value;
    for (int bit_index = 3; bit_index < 6; bit_index++) begin
      if (in_index[bit_index]) begin
        byte_turned = (byte_turned << (1 << bit_index)) | (byte_turned >> (64 - (1 << bit_index)));
      end
    end
  end

  always_ff @(posedge fold_clk) begin
    value <= byte_turned;
    product <= IndexTable[64*in_index +: 64];
    index <= in_index[2:0];
    column <= in_column;
    row_end <= in_row_end;
    row_error <= in_row_error;
  end

  // INDEX MIX
  logic mix_clk;
  logic [63:0] turned;

  always_comb begin
    turned = value;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (index[bit_index]) begin
        turned = (turned << (1 << bit_index)) | (turned >> (64 - (1 << bit_index)));
      end
    end
  end

  rhe_clock_gate u_mix_gate (
    .clk        (clk),
    .enable     ((advance && fold_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    out_value <= turned + product;
    out_column <= column;
    out_row_end <= row_end;
    out_row_error <= row_error;
  end

endmodule
