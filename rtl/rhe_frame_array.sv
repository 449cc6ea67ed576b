// Frame entries that chain each row's beats in the ingress buffer.
module rhe_frame_array (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [6:0] write_address,
  input  logic write_last,
  input  logic [6:0] write_link,        // next beat, or row error and top byte of a last beat
  input  logic open_valid,              // a row is being received
  input  logic [6:0] open_address,      // its latest beat, whose successor is not yet known
  input  logic [6:0] read_address,
  output logic read_known,
  output logic read_last,
  output logic [6:0] read_link
);

  logic [127:0] write_select;
  logic [127:0] read_select;
  logic [127:0] last;
  logic [6:0] link [128];
  logic read_last_entry;
  logic open_hit;

  // ENTRY WRITE
  // Each entry has its own clock gate in place of a hold multiplexer on every bit.
  // Entries have no reset, and the entry of the open row's latest beat is overridden on read.
  assign write_select = write_valid ? (128'd1 << write_address) : 128'd0;

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic entry_last;
    logic [6:0] entry_link;

    assign entry_enable = write_select[entry] | ~rst_n;

    rhe_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_last <= write_last;
      entry_link <= write_link;
    end

    assign last[entry] = entry_last;
    assign link[entry] = entry_link;
  end

  // ENTRY READ
  // A decoded select and an OR tree map smaller than a 128 to 1 multiplexer.
  assign read_select = 128'd1 << read_address;

  always_comb begin
    read_last_entry = 1'b0;
    read_link = '0;
    for (int entry = 0; entry < 128; entry++) begin
      read_last_entry = read_last_entry | (read_select[entry] & last[entry]);
      read_link = read_link | ({7{read_select[entry]}} & link[entry]);
    end
  end

  // The open entry is stale, whatever its last flag holds
  assign open_hit = open_valid & (read_address == open_address);
  assign read_known = ~open_hit;
  assign read_last = read_last_entry & ~open_hit;

endmodule
