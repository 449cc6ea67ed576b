// Row dispatch in ingress order to four links on a rotating bank schedule.
module rhe_dispatcher (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dispatch_enable,
  input  logic row_valid,
  input  logic [6:0] row_address,
  output logic row_pop,
  output logic [6:0] lookup_address,
  input  logic frame_known,
  input  logic frame_last,
  input  logic [6:0] frame_link,
  output logic [3:0] read_enable,
  output logic [27:0] read_address,     // bank b in bits 7b+6:7b
  input  logic [511:0] read_data,
  output logic release_valid,
  output logic [6:0] release_address,
  output logic [3:0] link_valid,
  input  logic [3:0] link_ready,
  output logic [4*128-1:0] link_data,
  output logic [3:0] link_last,
  output logic [4*5-1:0] link_bytes,
  output logic [3:0] link_error,
  output logic [3:0] wake,
  output logic links_idle
);

  logic control_enable;
  logic control_clk;
  logic [1:0] phase;                    // link j reads bank phase + j
  logic [1:0] next_link;                // link of the oldest row not yet started
  logic [1:0] lookup_link;
  logic [3:0] link_pending;
  logic [3:0] link_active;
  logic [3:0] link_read_enable;
  logic [6:0] link_read_address [4];
  logic [6:0] link_lookup_next [4];
  logic [3:0] link_release;
  logic [6:0] link_release_address [4];

  // CLOCK GATE
  assign control_enable = row_valid | (|link_active) | release_valid | ~rst_n;

  rhe_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // ROW START
  assign row_pop = row_valid & dispatch_enable & ~link_pending[next_link];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      next_link <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
      next_link <= next_link + {1'b0, row_pop};
    end
  end

  // LINKS
  for (genvar link = 0; link < 4; link++) begin : g_link
    rhe_link_port u_link_port (
      .clk            (clk),
      .control_clk    (control_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .slot_bank      (phase + 2'(link)),
      .row_take       (row_pop && next_link == 2'(link)),
      .row_address    (row_address),
      .row_pending    (link_pending[link]),
      .read_enable    (link_read_enable[link]),
      .read_address   (link_read_address[link]),
      .lookup_next    (link_lookup_next[link]),
      .lookup_address (lookup_address),
      .frame_known    (frame_known),
      .frame_last     (frame_last),
      .frame_link     (frame_link),
      .bank_data      (read_data),
      .release_valid  (link_release[link]),
      .release_address(link_release_address[link]),
      .link_valid     (link_valid[link]),
      .link_ready     (link_ready[link]),
      .link_data      (link_data[128*link +: 128]),
      .link_last      (link_last[link]),
      .link_bytes     (link_bytes[5*link +: 5]),
      .link_error     (link_error[link]),
      .wake           (wake[link]),
      .active         (link_active[link])
    );
  end

  // FRAME LOOKUP
  // The one lookup port serves the link in its bank 0 slot, from an address
  // registered in that link's bank 3 slot.
  assign lookup_link = 2'd0 - phase;

  always_ff @(posedge control_clk) begin
    lookup_address <= link_lookup_next[2'd3 - phase];
  end

  // BANK READ PORTS
  // Bank 0 is read at the lookup address, the only address a link enters a beat at.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      read_enable[bank] = link_read_enable[2'(bank) - phase];
    read_address[6:0] = lookup_address;
    for (int bank = 1; bank < 4; bank++)
      read_address[7*bank +: 7] = link_read_address[2'(bank) - phase];
  end

  // RELEASE
  // Only the link in its bank 0 slot may release.
  always_ff @(posedge control_clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= |link_release;
  end

  always_ff @(posedge control_clk) begin
    release_address <= link_release_address[lookup_link];
  end

  assign links_idle = ~|link_active;

endmodule
