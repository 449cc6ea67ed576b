// Row accumulation of the mixed column values.
module rhe_row_combine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic [31:0] seed,
  input  logic in_valid,
  input  logic [63:0] in_value,
  input  logic in_column,
  input  logic in_row_end,
  input  logic in_row_error,
  output logic out_valid,          // the accumulator holds a finished row
  output logic [63:0] out_value,
  output logic out_error,
  output logic busy
);

  logic row_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid && in_row_end;
      if (in_valid) begin
        row_open <= !in_row_end;
      end
    end
  end

  assign busy = row_open || out_valid;

  // ACCUMULATOR
  logic row_clk;
  logic [63:0] base;
  logic [63:0] turned;

  assign base = row_open ? out_value : {seed, ~seed};
  assign turned = {base[36:0], base[63:37]};

  rhe_clock_gate u_row_gate (
    .clk        (clk),
    .enable     ((advance && in_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    out_value <= in_column ? turned + in_value : base;
    out_error <= in_row_error;
  end

endmodule
