// Column fold of the lane states and the schema index mix.
module rhe_column_fold
  import rhe_pkg::*;
#(
  parameter int HASH_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance_next,
  input  logic [31:0] seed,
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
  output logic [63:0] out_value,   // u, plus the rotated start value when a row opens
  output logic out_column,
  output logic out_open,           // a row is open, the record does not start one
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

  // CONTROL
  logic column_end;
  logic row_open;
  logic fold_valid;
  logic mix_valid;

  assign column_end = in_valid && (in_final || !in_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      fold_valid <= 1'b0;
      mix_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      if (column_end) begin
        row_open <= !in_row_end;
      end
      fold_valid <= column_end;
      mix_valid <= fold_valid;
      out_valid <= mix_valid;
    end
  end

  assign busy = row_open || fold_valid || mix_valid || out_valid;

  // FOLD
  // The lane sum is kept in carry-save form up to one final add.
  logic [31:0] folded;
  logic [31:0] total_sum;
  logic [31:0] total_carry;
  logic [31:0] total;

  always_comb begin
    logic [31:0] word;
    logic [31:0] majority;
    folded = '0;
    total_sum = '0;
    total_carry = '0;
    for (int lane = 0; lane < HASH_LANES; lane++) begin
      word = in_state[32*lane +: 32];
      folded = folded ^ ((word << (8 * lane)) | (word >> ((32 - 8 * lane) % 32)));
      if (lane == 0) begin
        total_sum = word;
      end else if (lane == 1) begin
        total_carry = word;
      end else begin
        majority = (total_sum & total_carry) | (total_sum & word) | (total_carry & word);
        total_sum = total_sum ^ total_carry ^ word;
        total_carry = majority << 1;
      end
    end
  end

  assign total = total_sum + total_carry;

  logic fold_clk;
  logic [63:0] value;
  logic [63:0] product;
  logic [5:0] index;
  logic fold_column;
  logic fold_open;
  logic fold_row_end;
  logic fold_row_error;

  rhe_clock_gate u_fold_gate (
    .clk        (clk),
    .enable     ((advance && column_end) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    value <= in_null ? NullToken : {folded, total ^ 32'(in_length)};
    product <= IndexTable[64*in_index +: 64];
    index <= in_index;
    fold_column <= in_column;
    fold_open <= row_open;
    fold_row_end <= in_row_end;
    fold_row_error <= in_row_error;
  end

  // INDEX MIX
  // A row's start value enters as a third addend, already rotated, so
  // the row accumulation needs no select.
  logic mix_clk;
  logic [63:0] turned;
  logic [63:0] lead;
  logic [63:0] mix_sum;
  logic [63:0] mix_carry;
  logic mix_column;
  logic mix_open;
  logic mix_row_end;
  logic mix_row_error;

  always_comb begin
    turned = value;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (index[bit_index]) begin
        turned = (turned << (1 << bit_index)) | (turned >> (64 - (1 << bit_index)));
      end
    end
  end

  assign lead = fold_open ? '0 : {seed[4:0], ~seed, seed[31:5]};

  rhe_clock_gate u_mix_gate (
    .clk        (clk),
    .enable     ((advance && fold_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mix_sum <= turned ^ product ^ lead;
    mix_carry <= ((turned & product) | (turned & lead) | (product & lead)) << 1;
    mix_column <= fold_column;
    mix_open <= fold_open;
    mix_row_end <= fold_row_end;
    mix_row_error <= fold_row_error;
  end

  // ADDEND
  // A record without a key column that starts a row gives the start value.
  logic out_clk;

  rhe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     ((advance && mix_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_value <= mix_column ? mix_sum + mix_carry : {seed, ~seed};
    out_column <= mix_column;
    out_open <= mix_open;
    out_row_end <= mix_row_end;
    out_row_error <= mix_row_error;
  end

endmodule
