// Carry-save product of a word and a constant, modulo two to the width.
module rhe_mul_tree #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] FACTOR = '1
) (
  input  logic [WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // CANONICAL SIGNED DIGITS
  function automatic logic [2*WIDTH-1:0] signed_digits(logic [WIDTH-1:0] factor);
    logic [WIDTH:0] rest;
    logic [WIDTH-1:0] plus;
    logic [WIDTH-1:0] minus;
    rest = {1'b0, factor};
    plus = '0;
    minus = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (rest[0]) begin
        if (rest[1] && position < WIDTH - 1) begin
          minus[position] = 1'b1;
          rest = rest + 1'b1;
        end else begin
          plus[position] = 1'b1;
          rest = rest - 1'b1;
        end
      end
      rest = rest >> 1;
    end
    return {minus, plus};
  endfunction

  localparam logic [2*WIDTH-1:0] DigitMasks = signed_digits(FACTOR);
  localparam logic [WIDTH-1:0] Plus = DigitMasks[WIDTH-1:0];
  localparam logic [WIDTH-1:0] Minus = DigitMasks[2*WIDTH-1:WIDTH];

  function automatic int digit_count();
    int count;
    count = 0;
    for (int position = 0; position < WIDTH; position++) begin
      count += int'(Plus[position]) + int'(Minus[position]);
    end
    return count;
  endfunction

  function automatic int digit_position(int digit);
    int seen;
    seen = 0;
    for (int position = 0; position < WIDTH; position++) begin
      if (Plus[position] || Minus[position]) begin
        if (seen == digit) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // A negative digit adds the inverted operand and leaves a one at its
  // position, so all of those ones gather into one constant term.
  localparam int DigitCount = digit_count();
  localparam bit HasMinus = Minus != '0;
  localparam int Terms = DigitCount + int'(HasMinus);

  function automatic int rows_at(int level);
    int rows;
    rows = Terms;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int Levels = level_count();

  // PARTIAL PRODUCTS
  for (genvar level = 0; level <= Levels; level++) begin : g_level
    localparam int Rows = rows_at(level);
    logic [WIDTH-1:0] row [Rows];

    if (level == 0) begin : g_terms
      for (genvar digit = 0; digit < DigitCount; digit++) begin : g_digit
        localparam int Shift = digit_position(digit);
        if (Minus[Shift]) begin : g_minus
          assign row[digit] = (~operand) << Shift;
        end else begin : g_plus
          assign row[digit] = operand << Shift;
        end
      end
      if (HasMinus) begin : g_correction
        assign row[DigitCount] = Minus;
      end
    end else begin : g_reduce
      localparam int Above = rows_at(level - 1);
      for (genvar group = 0; group < Above / 3; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar rest = 0; rest < Above % 3; rest++) begin : g_pass
        assign row[2*(Above/3)+rest] = g_level[level-1].row[3*(Above/3)+rest];
      end
    end
  end

  // CARRY-SAVE RESULT
  assign sum = g_level[Levels].row[0];

  if (rows_at(Levels) == 2) begin : g_two_rows
    assign carry = g_level[Levels].row[1];
  end else begin : g_one_row
    assign carry = '0;
  end

endmodule
