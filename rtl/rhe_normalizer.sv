// Case fold and numeric canonical form of one chunk.
module rhe_normalizer
  import rhe_pkg::*;
#(
  parameter int CHUNK_BYTES = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic [8*CHUNK_BYTES-1:0] raw,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [2:0] kind,
  input  logic ascii,
  input  logic latin1,
  input  logic strip,
  output logic [8*CHUNK_BYTES-1:0] data,
  output logic [COUNT_BITS-1:0] length,
  output logic strip_enable
);

  logic text;
  logic numeric;
  logic fold_ascii;
  logic fold_latin1;

  assign text = kind == KindChar || kind == KindVarchar;
  assign numeric = kind == KindInt || kind == KindUint || kind == KindFloat;
  assign fold_ascii = text && ascii;
  assign fold_latin1 = text && latin1;
  assign strip_enable = text && strip;
  assign length = numeric ? COUNT_BITS'(8) : count;

  // CASE FOLD
  logic [8*CHUNK_BYTES-1:0] folded;

  for (genvar position = 0; position < CHUNK_BYTES; position++) begin : g_fold
    logic [7:0] value;
    logic upper;
    assign value = raw[8*position +: 8];
    assign upper = (fold_ascii && value >= 8'h41 && value <= 8'h5A)
                || (fold_latin1 && value >= 8'hC0 && value <= 8'hDE && value != 8'hD7);
    assign folded[8*position +: 8] = value | {2'b00, upper, 5'b00000};
  end

  // SIGN EXTENSION
  logic [63:0] word;
  logic sign;
  logic [63:0] extended;

  assign word = raw[63:0];
  assign sign = count == COUNT_BITS'(1) ? word[7]
              : count == COUNT_BITS'(2) ? word[15]
              : count == COUNT_BITS'(4) ? word[31]
              : word[63];

  for (genvar position = 0; position < 8; position++) begin : g_extend
    assign extended[8*position +: 8] = word[8*position +: 8]
                                     | {8{sign && COUNT_BITS'(position) >= count}};
  end

  // FLOAT CANONICAL FORM
  logic single_nan;
  logic single_zero;
  logic double_nan;
  logic double_zero;
  logic [63:0] canonical;

  assign single_nan = word[30:23] == 8'hFF && word[22:0] != '0;
  assign single_zero = word[30:0] == '0;
  assign double_nan = word[62:52] == 11'h7FF && word[51:0] != '0;
  assign double_zero = word[62:0] == '0;

  always_comb begin
    canonical = word;
    if (count == COUNT_BITS'(8)) begin
      if (double_nan) begin
        canonical = 64'h7FF8000000000000;
      end else if (double_zero) begin
        canonical = '0;
      end
    end else begin
      if (single_nan) begin
        canonical = 64'h000000007FC00000;
      end else if (single_zero) begin
        canonical = '0;
      end
    end
  end

  // SELECT BY KIND
  always_comb begin
    data = folded;
    if (kind == KindInt) begin
      data[63:0] = extended;
    end else if (kind == KindFloat) begin
      data[63:0] = canonical;
    end
  end

endmodule
