// Row accumulation of the mixed column values.
module rhe_row_combine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance_next,
  input  logic in_valid,
  input  logic [63:0] in_value,    // u, plus the rotated start value when a row opens
  input  logic in_column,
  input  logic in_open,            // the record continues an open row
  input  logic in_row_end,
  input  logic in_row_error,
  output logic out_valid,          // the accumulator holds a finished row
  output logic [63:0] out_value,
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

  // CONTROL
  logic take;

  assign take = advance && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid && in_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_error <= in_row_error;
    end
  end

  assign busy = out_valid;

  // ACCUMULATOR
  // A record without a key column in an open row leaves the value as it is.
  logic row_clk;
  logic [63:0] kept;

  assign kept = out_value & {64{in_open}};   // cleared when a row opens

  rhe_clock_gate u_row_gate (
    .clk        (clk),
    .enable     ((take && (in_column || !in_open)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    out_value <= {kept[36:0], kept[63:37]} + in_value;
  end

endmodule
