// One hashing partition behind its own root clock gate.
module rhe_partition #(
  parameter  int HASH_LANES = 4,
  localparam int Chunk = 4 * HASH_LANES,
  localparam int CountBits = $clog2(Chunk + 1)
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [127:0] link_data,
  input  logic         link_last,
  input  logic [4:0]   link_bytes,
  input  logic         link_error,

  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [63:0]  hash_data,
  output logic         hash_error,

  input  logic         desc_write,
  input  logic [5:0]   desc_addr,
  input  logic [27:0]  desc_data,
  input  logic         cfg_seed_load,
  input  logic [31:0]  cfg_seed,
  input  logic         wake,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET AND CLOCK
  logic                 reset_first_q;
  logic                 reset_second_q;
  logic                 reset_next_n;
  logic                 rst_n;
  logic                 clock_enable_next;
  logic                 clock_enable_q;
  logic                 clk;

  // STAGING TO ALIGNER
  logic [1:0]           word_valid;
  logic [1:0][127:0]    word_data;
  logic [1:0]           word_last;
  logic [1:0]           word_error;
  logic [1:0]           word_pop;

  // DESCRIPTORS TO ALIGNER
  logic                 desc_valid;
  logic [5:0]           desc_index;
  logic [2:0]           desc_kind;
  logic                 desc_ascii;
  logic                 desc_latin1;
  logic                 desc_strip;
  logic                 desc_key;
  logic                 desc_last;
  logic [13:0]          desc_width;
  logic                 desc_variable;
  logic                 desc_error;
  logic                 desc_single;
  logic [CountBits-1:0] desc_step;
  logic [Chunk-1:0]     desc_fill;
  logic                 desc_pop;
  logic                 desc_restart;

  // CHUNK STREAM
  logic                 chunk_valid;
  logic                 chunk_ready;
  logic [8*Chunk-1:0]   chunk_data;
  logic [CountBits-1:0] chunk_count;
  logic                 chunk_column;
  logic                 chunk_first;
  logic                 chunk_final;
  logic                 chunk_null;
  logic [2:0]           chunk_kind;
  logic                 chunk_ascii;
  logic                 chunk_latin1;
  logic                 chunk_strip;
  logic [5:0]           chunk_index;
  logic                 chunk_row_end;
  logic                 chunk_row_error;

  // BUSY
  logic                 staging_busy;
  logic                 store_busy;
  logic                 aligner_busy;
  logic                 hash_busy;

  // RESET RETIMING
  always_ff @(posedge clk_core) begin
    reset_first_q <= rst_core_n;
    reset_second_q <= reset_first_q;
  end

  assign rst_n = test_mode ? rst_core_n : reset_second_q;
  assign reset_next_n = test_mode ? rst_core_n : reset_first_q;

  // ROOT CLOCK GATE
  // The enable flop looks one reset stage ahead, so the gate is already open in the
  // first cycle of reset. An offered link word opens it too, since link_ready is low
  // while the gate is closed.
  assign clock_enable_next = wake | link_valid | staging_busy | store_busy | aligner_busy
                             | hash_busy | hash_valid | !reset_next_n;

  always_ff @(posedge clk_core) begin
    clock_enable_q <= clock_enable_next;
  end

  rhe_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // FRONT END
  rhe_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .clock_enable_next (clock_enable_next),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .link_data         (link_data),
    .link_last         (link_last),
    .link_bytes        (link_bytes),
    .link_error        (link_error),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_last         (word_last),
    .word_error        (word_error),
    .word_pop          (word_pop),
    .busy              (staging_busy)
  );

  rhe_descriptor_store #(
    .HASH_LANES (HASH_LANES)
  ) u_descriptor_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .head_pop      (desc_pop),
    .head_restart  (desc_restart),
    .head_valid    (desc_valid),
    .head_index    (desc_index),
    .head_kind     (desc_kind),
    .head_ascii    (desc_ascii),
    .head_latin1   (desc_latin1),
    .head_strip    (desc_strip),
    .head_key      (desc_key),
    .head_last     (desc_last),
    .head_width    (desc_width),
    .head_variable (desc_variable),
    .head_error    (desc_error),
    .head_single   (desc_single),
    .head_step     (desc_step),
    .head_fill     (desc_fill),
    .busy          (store_busy)
  );

  rhe_aligner #(
    .HASH_LANES (HASH_LANES)
  ) u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_error      (word_error),
    .word_pop        (word_pop),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_kind       (desc_kind),
    .desc_ascii      (desc_ascii),
    .desc_latin1     (desc_latin1),
    .desc_strip      (desc_strip),
    .desc_key        (desc_key),
    .desc_last       (desc_last),
    .desc_width      (desc_width),
    .desc_variable   (desc_variable),
    .desc_error      (desc_error),
    .desc_single     (desc_single),
    .desc_step       (desc_step),
    .desc_fill       (desc_fill),
    .desc_pop        (desc_pop),
    .desc_restart    (desc_restart),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_data      (chunk_data),
    .chunk_count     (chunk_count),
    .chunk_column    (chunk_column),
    .chunk_first     (chunk_first),
    .chunk_final     (chunk_final),
    .chunk_null      (chunk_null),
    .chunk_kind      (chunk_kind),
    .chunk_ascii     (chunk_ascii),
    .chunk_latin1    (chunk_latin1),
    .chunk_strip     (chunk_strip),
    .chunk_index     (chunk_index),
    .chunk_row_end   (chunk_row_end),
    .chunk_row_error (chunk_row_error),
    .busy            (aligner_busy)
  );

  // BACK END
  rhe_hash_unit #(
    .HASH_LANES (HASH_LANES)
  ) u_hash_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_seed_load   (cfg_seed_load),
    .cfg_seed        (cfg_seed),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_data      (chunk_data),
    .chunk_count     (chunk_count),
    .chunk_column    (chunk_column),
    .chunk_first     (chunk_first),
    .chunk_final     (chunk_final),
    .chunk_null      (chunk_null),
    .chunk_kind      (chunk_kind),
    .chunk_ascii     (chunk_ascii),
    .chunk_latin1    (chunk_latin1),
    .chunk_strip     (chunk_strip),
    .chunk_index     (chunk_index),
    .chunk_row_end   (chunk_row_end),
    .chunk_row_error (chunk_row_error),
    .hash_valid      (hash_valid),
    .hash_ready      (hash_ready),
    .hash_data       (hash_data),
    .hash_error      (hash_error),
    .busy            (hash_busy)
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule
