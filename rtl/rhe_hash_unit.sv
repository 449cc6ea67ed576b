// Row hash unit of a partition, from chunk records to row hashes.
module rhe_hash_unit #(parameter int HASH_LANES = 4) (
  input  logic clk,            // the partition's gated clock
  input  logic rst_n,          // the partition's retimed reset, synchronous, active low
  input  logic scan_en,
  input  logic cfg_seed_load,  // load the seed (only while the unit is empty)
  input  logic [31:0] cfg_seed,
  input  logic chunk_valid,
  output logic chunk_ready,
  input  logic [8*4*HASH_LANES-1:0] chunk_data,
  input  logic [$clog2(4*HASH_LANES+1)-1:0] chunk_count,
  input  logic chunk_column,
  input  logic chunk_first,
  input  logic chunk_final,
  input  logic chunk_null,
  input  logic [2:0] chunk_kind,
  input  logic chunk_ascii,
  input  logic chunk_latin1,
  input  logic chunk_strip,
  input  logic [5:0] chunk_index,
  input  logic chunk_row_end,
  input  logic chunk_row_error,
  output logic hash_valid,
  input  logic hash_ready,
  output logic [63:0] hash_data,
  output logic hash_error,
  output logic busy);          // 1 while any record or result is inside the unit

  localparam int ChunkBytes = 4 * HASH_LANES;
  localparam int CountBits = $clog2(ChunkBytes + 1);

  // SEED
  logic seed_clk;
  logic [31:0] seed;

  rhe_clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (cfg_seed_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (cfg_seed_load) begin
      seed <= cfg_seed;
    end
  end

  // NORMALIZER
  logic [8*ChunkBytes-1:0] normal_data;
  logic [CountBits-1:0] normal_length;
  logic normal_strip;

  rhe_normalizer #(.CHUNK_BYTES(ChunkBytes), .COUNT_BITS(CountBits)) u_normalizer (
    .raw         (chunk_data),
    .count       (chunk_count),
    .kind        (chunk_kind),
    .ascii       (chunk_ascii),
    .latin1      (chunk_latin1),
    .strip       (chunk_strip),
    .data        (normal_data),
    .length      (normal_length),
    .strip_enable(normal_strip)
  );

  // INPUT REGISTER
  logic advance;
  logic take;
  logic replay_next;
  logic push;
  logic head_valid;
  logic head_valid_next;
  logic advance_next;
  logic head_clk;
  logic [8*ChunkBytes-1:0] head_data;
  logic [CountBits-1:0] head_length;
  logic head_first;
  logic head_final;
  logic head_null;
  logic head_column;
  logic head_strip;
  logic [5:0] head_index;
  logic head_row_end;
  logic head_row_error;

  assign push = chunk_valid && chunk_ready;
  assign head_valid_next = push || (head_valid && !take);

  // The ready flop looks one cycle ahead, so it falls exactly when the
  // record in the input register cannot move on in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      chunk_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      chunk_ready <= !(head_valid_next && (!advance_next || replay_next));
    end
  end

  rhe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (push || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= normal_data;
    head_length <= normal_length;
    head_first <= chunk_first;
    head_final <= chunk_final;
    head_null <= chunk_null;
    head_column <= chunk_column;
    head_strip <= normal_strip && chunk_column && !chunk_null;
    head_index <= chunk_index;
    head_row_end <= chunk_row_end;
    head_row_error <= chunk_row_error;
  end

  // SPACE STRIP
  logic strip_valid;
  logic [8*ChunkBytes-1:0] strip_data;
  logic [CountBits-1:0] strip_length;
  logic strip_first;
  logic strip_final;
  logic strip_null;
  logic strip_column;
  logic [5:0] strip_index;
  logic strip_row_end;
  logic strip_row_error;
  logic strip_busy;

  rhe_space_strip #(.CHUNK_BYTES(ChunkBytes), .COUNT_BITS(CountBits)) u_space_strip (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .in_valid     (head_valid),
    .take         (take),
    .replay_next  (replay_next),
    .in_data      (head_data),
    .in_length    (head_length),
    .in_first     (head_first),
    .in_final     (head_final),
    .in_null      (head_null),
    .in_column    (head_column),
    .in_strip     (head_strip),
    .in_index     (head_index),
    .in_row_end   (head_row_end),
    .in_row_error (head_row_error),
    .out_valid    (strip_valid),
    .out_data     (strip_data),
    .out_length   (strip_length),
    .out_first    (strip_first),
    .out_final    (strip_final),
    .out_null     (strip_null),
    .out_column   (strip_column),
    .out_index    (strip_index),
    .out_row_end  (strip_row_end),
    .out_row_error(strip_row_error),
    .busy         (strip_busy)
  );

  // LANES
  logic lane_valid;
  logic [32*HASH_LANES-1:0] lane_state;
  logic [15:0] lane_length;
  logic lane_final;
  logic lane_null;
  logic lane_column;
  logic [5:0] lane_index;
  logic lane_row_end;
  logic lane_row_error;
  logic lane_busy;

  rhe_lane_array #(.HASH_LANES(HASH_LANES), .COUNT_BITS(CountBits)) u_lane_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .seed         (seed),
    .in_valid     (strip_valid),
    .in_data      (strip_data),
    .in_length    (strip_length),
    .in_first     (strip_first),
    .in_final     (strip_final),
    .in_null      (strip_null),
    .in_column    (strip_column),
    .in_index     (strip_index),
    .in_row_end   (strip_row_end),
    .in_row_error (strip_row_error),
    .out_valid    (lane_valid),
    .out_state    (lane_state),
    .out_length   (lane_length),
    .out_final    (lane_final),
    .out_null     (lane_null),
    .out_column   (lane_column),
    .out_index    (lane_index),
    .out_row_end  (lane_row_end),
    .out_row_error(lane_row_error),
    .busy         (lane_busy)
  );

  // COLUMN FOLD
  logic column_valid;
  logic [63:0] column_value;
  logic column_present;
  logic column_open;
  logic column_row_end;
  logic column_row_error;
  logic column_busy;

  rhe_column_fold #(.HASH_LANES(HASH_LANES)) u_column_fold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .seed         (seed),
    .in_valid     (lane_valid),
    .in_state     (lane_state),
    .in_length    (lane_length),
    .in_final     (lane_final),
    .in_null      (lane_null),
    .in_column    (lane_column),
    .in_index     (lane_index),
    .in_row_end   (lane_row_end),
    .in_row_error (lane_row_error),
    .out_valid    (column_valid),
    .out_value    (column_value),
    .out_column   (column_present),
    .out_open     (column_open),
    .out_row_end  (column_row_end),
    .out_row_error(column_row_error),
    .busy         (column_busy)
  );

  // ROW COMBINE
  logic row_valid;
  logic [63:0] row_value;
  logic row_error;
  logic row_busy;

  rhe_row_combine u_row_combine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance_next(advance_next),
    .in_valid    (column_valid),
    .in_value    (column_value),
    .in_column   (column_present),
    .in_open     (column_open),
    .in_row_end  (column_row_end),
    .in_row_error(column_row_error),
    .out_valid   (row_valid),
    .out_value   (row_value),
    .out_error   (row_error),
    .busy        (row_busy)
  );

  // AVALANCHE
  logic final_valid;
  logic [63:0] final_hash;
  logic final_error;
  logic avalanche_busy;

  rhe_avalanche u_avalanche (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance_next(advance_next),
    .in_valid    (row_valid),
    .in_value    (row_value),
    .in_error    (row_error),
    .out_valid   (final_valid),
    .out_hash    (final_hash),
    .out_error   (final_error),
    .busy        (avalanche_busy)
  );

  // RESULT BUFFER
  // Two entries let the whole pipeline stall on a flop: the spare entry
  // catches the result that arrives in the cycle hash_ready is seen low.
  logic deliver;
  logic drain;
  logic spare_valid;
  logic spare_valid_next;
  logic load_result;
  logic load_spare;
  logic result_clk;
  logic spare_clk;
  logic [63:0] spare_data;
  logic spare_error;

  assign advance = !spare_valid;
  assign deliver = advance && final_valid;
  assign drain = hash_valid && hash_ready;
  assign load_result = !hash_valid || hash_ready;
  assign load_spare = deliver && hash_valid && !hash_ready;
  assign spare_valid_next = load_spare || (spare_valid && !drain);
  assign advance_next = !spare_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (load_result) begin
        hash_valid <= spare_valid || deliver;
      end
    end
  end

  rhe_clock_gate u_result_gate (
    .clk        (clk),
    .enable     ((load_result && (spare_valid || deliver)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hash_data <= spare_valid ? spare_data : final_hash;
    hash_error <= spare_valid ? spare_error : final_error;
  end

  rhe_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= final_hash;
    spare_error <= final_error;
  end

  assign busy = head_valid || strip_busy || lane_busy || column_busy || row_busy
             || avalanche_busy || hash_valid || spare_valid;

endmodule
