// Head beats of the rows not yet started, in ingress order.
module rhe_row_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [6:0] push_address,
  input  logic pop,
  output logic head_valid,
  output logic [6:0] head_address,
  output logic full
);

  localparam int Depth = 16;

  logic [6:0] entry [Depth];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // STORAGE
  for (genvar index = 0; index < Depth; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [6:0] entry_address;

    assign entry_enable = (push & (write_pointer == 4'(index))) | ~rst_n;

    rhe_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= push_address;
    end

    assign entry[index] = entry_address;
  end

  assign head_valid = |count;
  assign head_address = entry[read_pointer];
  assign full = count[4];

endmodule
