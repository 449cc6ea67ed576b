// Ingress path from the row stream through the beat buffer to the four partition links.
module rhe_ingress (
  input  logic clk,                 // clk_core
  input  logic rst_n,               // synchronized core reset, active low, synchronous use
  input  logic scan_en,
  input  logic ingress_tvalid,
  output logic ingress_tready,
  input  logic [511:0] ingress_tdata,
  input  logic [63:0] ingress_tkeep,
  input  logic ingress_tlast,
  input  logic dispatch_enable,     // 0: start no new row
  output logic row_started,         // a row was started on a link in this cycle
  output logic ingress_empty,       // no beat in the slice or the buffer and every link idle
  output logic [3:0] link_valid,
  input  logic [3:0] link_ready,
  output logic [4*128-1:0] link_data,   // link j in bits 128j+127:128j
  output logic [3:0] link_last,
  output logic [4*5-1:0] link_bytes,    // link j in bits 5j+4:5j
  output logic [3:0] link_error,
  output logic [3:0] wake);         // per partition, from the dispatcher

  logic beat_valid;
  logic beat_write;
  logic [511:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic [5:0] beat_top_byte;
  logic beat_error;
  logic slice_empty;

  logic allocate_valid;
  logic [6:0] allocate_address;
  logic all_free;
  logic release_valid;
  logic [6:0] release_address;

  logic [6:0] row_tail;             // latest beat written of the current row
  logic tail_pending;               // last beat written in the previous cycle
  logic [6:0] tail_info;
  logic frame_write;
  logic queue_full;
  logic row_valid;
  logic [6:0] row_address;
  logic row_pop;

  logic [6:0] lookup_address;
  logic frame_known;
  logic frame_last;
  logic [6:0] frame_link;

  logic [3:0] read_enable;
  logic [27:0] read_address;
  logic [511:0] read_data;
  logic links_idle;

  // INGRESS SLICE
  rhe_ingress_slice u_slice (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ingress_tvalid     (ingress_tvalid),
    .ingress_tready     (ingress_tready),
    .ingress_tdata      (ingress_tdata),
    .ingress_tkeep      (ingress_tkeep),
    .ingress_tlast      (ingress_tlast),
    .beat_valid         (beat_valid),
    .beat_take          (beat_write),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_top_byte      (beat_top_byte),
    .beat_error         (beat_error),
    .slice_empty        (slice_empty)
  );

  // BEAT WRITE
  // A new row waits in the slice while the row queue is full, and its later beats never do.
  assign beat_write = beat_valid & allocate_valid & ~(beat_first & queue_full);

  always_ff @(posedge clk) begin
    if (beat_write)
      row_tail <= allocate_address;
    tail_info <= {beat_error, beat_top_byte};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_pending <= 1'b0;
    else
      tail_pending <= beat_write & beat_last;
  end

  // FRAME WRITE
  // A beat written links its predecessor, and a last beat writes its own entry a cycle later.
  // The two never meet, since the beat after a last beat starts a row.
  assign frame_write = tail_pending | (beat_write & ~beat_first);

  rhe_free_list u_free_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (beat_write),
    .allocate_valid  (allocate_valid),
    .allocate_address(allocate_address),
    .release_valid   (release_valid),
    .release_address (release_address),
    .all_free        (all_free)
  );

  rhe_ingress_buffer u_buffer (
    .clk          (clk),
    .write_enable (beat_write),
    .write_address(allocate_address),
    .write_data   (beat_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  rhe_frame_array u_frame_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (frame_write),
    .write_address(row_tail),
    .write_last   (tail_pending),
    .write_link   (tail_pending ? tail_info : allocate_address),
    .open_valid   (~beat_first),
    .open_address (row_tail),
    .read_address (lookup_address),
    .read_known   (frame_known),
    .read_last    (frame_last),
    .read_link    (frame_link)
  );

  rhe_row_queue u_row_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (beat_write & beat_first),
    .push_address(allocate_address),
    .pop         (row_pop),
    .head_valid  (row_valid),
    .head_address(row_address),
    .full        (queue_full)
  );

  // DISPATCH
  rhe_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dispatch_enable(dispatch_enable),
    .row_valid      (row_valid),
    .row_address    (row_address),
    .row_pop        (row_pop),
    .lookup_address (lookup_address),
    .frame_known    (frame_known),
    .frame_last     (frame_last),
    .frame_link     (frame_link),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_address(release_address),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .link_last      (link_last),
    .link_bytes     (link_bytes),
    .link_error     (link_error),
    .wake           (wake),
    .links_idle     (links_idle)
  );

  assign row_started = row_pop;
  assign ingress_empty = slice_empty & all_free & links_idle;

endmodule
