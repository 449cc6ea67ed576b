// Ingress register slice with a skid slot, the TKEEP check and the row beat count.
module rhe_ingress_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ingress_tvalid,
  output logic ingress_tready,
  input  logic [511:0] ingress_tdata,
  input  logic [63:0] ingress_tkeep,
  input  logic ingress_tlast,
  output logic beat_valid,
  input  logic beat_take,
  output logic [511:0] beat_data,
  output logic beat_first,
  output logic beat_last,
  output logic [5:0] beat_top_byte,     // index of the last valid byte
  output logic beat_error,              // row error up to and including this beat
  output logic slice_empty
);

  logic tready_q;
  logic accept;
  logic [1:0] slot_valid;
  logic [1:0] slot_valid_next;
  logic write_slot;
  logic head_slot;
  logic control_enable;
  logic control_clk;

  logic [511:0] slot_data [2];
  logic [63:0] slot_keep [2];
  logic [1:0] slot_last;

  logic row_first;
  logic [10:0] row_beats;               // beats already written, saturating at 1,024
  logic row_error;

  logic [63:0] head_keep;
  logic [63:0] keep_top;
  logic keep_full;
  logic keep_contiguous;
  logic row_over;
  logic row_at_limit;

  // HANDSHAKE
  assign ingress_tready = tready_q & rst_n;
  assign accept = ingress_tvalid & ingress_tready;
  assign slice_empty = ~|slot_valid;

  always_comb begin
    slot_valid_next = slot_valid;
    if (beat_take)
      slot_valid_next[head_slot] = 1'b0;
    if (accept)
      slot_valid_next[write_slot] = 1'b1;
  end

  // TREADY stays on the free clock so that it rises after reset with no beat offered.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= ~&slot_valid_next;
  end

  // SLICE CONTROL
  assign control_enable = ingress_tvalid | ~slice_empty | ~rst_n;

  rhe_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      head_slot <= head_slot ^ beat_take;
    end
  end

  // BEAT SLOTS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic load_enable;
    logic load_clk;
    logic [511:0] data;
    logic [63:0] keep;
    logic last;

    assign load_enable = (accept & (write_slot == 1'(slot))) | ~rst_n;

    rhe_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (load_enable),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk) begin
      data <= ingress_tdata;
      keep <= ingress_tkeep;
      last <= ingress_tlast;
    end

    assign slot_data[slot] = data;
    assign slot_keep[slot] = keep;
    assign slot_last[slot] = last;
  end

  // HEAD BEAT
  assign beat_valid = slot_valid[head_slot];
  assign beat_data = slot_data[head_slot];
  assign head_keep = slot_keep[head_slot];
  assign beat_last = slot_last[head_slot];
  assign beat_first = row_first;

  // TKEEP CHECK
  assign keep_full = &head_keep;
  assign keep_contiguous = head_keep[0] & ~|(head_keep[63:1] & ~head_keep[62:0]);
  assign keep_top = head_keep & ~{1'b0, head_keep[63:1]};

  // A broken pattern may give several top bits, and the ORed index is then any byte count.
  always_comb begin
    beat_top_byte = '0;
    for (int index = 0; index < 64; index++) begin
      if (keep_top[index])
        beat_top_byte = beat_top_byte | 6'(index);
    end
  end

  // ROW LENGTH AND ERROR
  assign row_over = row_beats[10];
  assign row_at_limit = (row_beats == 11'd1023);
  assign beat_error = row_error | row_over | (beat_last ? (~keep_contiguous | (row_at_limit & keep_full)) : ~keep_full);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      row_first <= 1'b1;
      row_beats <= '0;
      row_error <= 1'b0;
    end else if (beat_take) begin
      row_first <= beat_last;
      row_beats <= beat_last ? 11'd0 : row_beats + {10'd0, ~row_over};
      row_error <= ~beat_last & beat_error;
    end
  end

endmodule
