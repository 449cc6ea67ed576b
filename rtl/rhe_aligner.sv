// Walks each row's columns over a two-word window and emits the chunk stream.
module rhe_aligner
  import rhe_pkg::*;
#(
  parameter  int HASH_LANES = 4,
  localparam int Chunk = 4 * HASH_LANES,
  localparam int CountBits = $clog2(Chunk + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           word_valid,
  input  logic [1:0][127:0]    word_data,
  input  logic [1:0]           word_last,
  input  logic [1:0]           word_error,
  output logic [1:0]           word_pop,

  input  logic                 desc_valid,
  input  logic [5:0]           desc_index,
  input  logic [2:0]           desc_kind,
  input  logic                 desc_ascii,
  input  logic                 desc_latin1,
  input  logic                 desc_strip,
  input  logic                 desc_key,
  input  logic                 desc_last,
  input  logic [13:0]          desc_width,
  input  logic                 desc_variable,
  input  logic                 desc_error,
  input  logic                 desc_single,
  input  logic [CountBits-1:0] desc_step,
  input  logic [Chunk-1:0]     desc_fill,      // bit k set when the step has more than k bytes
  output logic                 desc_pop,
  output logic                 desc_restart,

  output logic                 chunk_valid,
  input  logic                 chunk_ready,
  output logic [8*Chunk-1:0]   chunk_data,
  output logic [CountBits-1:0] chunk_count,
  output logic                 chunk_column,
  output logic                 chunk_first,
  output logic                 chunk_final,
  output logic                 chunk_null,
  output logic [2:0]           chunk_kind,
  output logic                 chunk_ascii,
  output logic                 chunk_latin1,
  output logic                 chunk_strip,
  output logic [5:0]           chunk_index,
  output logic                 chunk_row_end,
  output logic                 chunk_row_error,

  output logic                 busy
);

  // From this pointer on, the window holds less than a chunk behind a length field.
  localparam int ShortPointer = 31 - Chunk;

  typedef enum logic [1:0] {
    StateIdle,
    StateRow,
    StateDrain
  } state_e;

  typedef struct packed {
    logic       overrun;
    logic       done;
    logic       at_end;
    logic       stay;     // window keeps its first word
    logic       pass_one; // window moves by one word, by two if neither is set
  } decision_t;

  typedef struct packed {
    logic       gone;     // anything taken at all
    logic [1:0] words;    // whole words passed
    logic       low_end;  // ends on the end of the first word
    logic       past_low; // ends past the first word
    logic       high_end; // ends on the end of the second word
  } reach_t;

  function automatic reach_t reach_of(logic [5:0] reach);
    reach_of.gone = reach != 6'd0;
    reach_of.words = reach[5:4];
    reach_of.low_end = reach == 6'd16;
    reach_of.past_low = reach > 6'd16;
    reach_of.high_end = reach == 6'd32;
  endfunction

  // Outcome of one step, from where it ends in the window.
  function automatic decision_t decide(reach_t reach, logic final_chunk, logic last_column,
                                       logic at_end, logic [1:0] last);
    decision_t decision;
    logic      end_low;
    logic      end_high;
    end_low = last[0] & reach.low_end;
    end_high = last[1] & reach.high_end;
    decision.overrun = at_end ? reach.gone : (last[0] & reach.past_low);
    decision.done = decision.overrun | (final_chunk & last_column);
    decision.at_end = !decision.done & (at_end | end_low | end_high);
    if (decision.done) begin
      decision.stay = 1'b0;
      decision.pass_one = last[0];
    end else if (end_low) begin
      decision.stay = 1'b1;
      decision.pass_one = 1'b0;
    end else if (end_high) begin
      decision.stay = 1'b0;
      decision.pass_one = 1'b1;
    end else begin
      decision.stay = reach.words == 2'd0;
      decision.pass_one = reach.words == 2'd1;
    end
    return decision;
  endfunction

  // WINDOW
  state_e               state_q;
  state_e               state_d;
  logic [1:0][127:0]    window_q;
  logic [1:0][127:0]    window_d;
  logic [1:0]           window_valid_q;
  logic [1:0]           window_valid_d;
  logic [1:0]           window_last_q;
  logic [1:0]           window_last_d;
  logic [1:0]           window_error_q;
  logic [1:0]           window_error_d;
  logic [255:0]         window_bytes;
  logic [1:0][15:0]     window_nonzero_q;  // byte is not 0
  logic [1:0][15:0]     window_nonzero_d;
  logic [1:0][15:0]     window_big_q;      // byte is above a chunk
  logic [1:0][15:0]     window_big_d;
  logic [31:0]          byte_nonzero;
  logic [31:0]          byte_big;
  logic [1:0][15:0]     word_nonzero;
  logic [1:0][15:0]     word_big;
  reach_t [15:0]        window_reach_q;    // where a length at each spot would end
  reach_t [15:0]        window_reach_d;
  reach_t [15:0]        upper_reach;
  reach_t [15:0]        word_reach;
  logic                 window_stay;
  logic                 window_pass_one;
  logic                 keep_low;       // first word stays
  logic                 lift_high;      // second word moves down
  logic                 keep_high;      // second word stays
  logic                 lift_word;      // first queue word moves to the second slot

  // ROW
  logic [15:0]          row_length_q;
  logic [63:0]          row_nulls_q;
  logic                 row_first_q;
  logic                 row_start;
  logic                 header_load;

  // POINTER LOOP
  logic [3:0]           pointer_q;
  logic [15:0]          pointer_hot_q;   // same pointer, one-hot
  logic [15:0]          pointer_hot_d;
  logic                 at_end_q;        // pointer on the end of the row's last word
  logic [15:0]          spot_length [16];
  logic [5:0]           spot_reach [16];
  logic [CountBits-1:0] spot_count [16];
  logic [15:0]          spot_final;
  logic [15:0]          spot_extra;
  decision_t            spot_decision [16];
  decision_t            variable_decision;
  decision_t            run_decision;
  decision_t            decision;
  logic                 run_final;
  logic [15:0]          length;
  logic [3:0]           variable_pointer;
  logic [CountBits-1:0] variable_count;
  logic                 variable_final;
  logic                 variable_extra;
  logic                 variable_start;
  logic                 extra_cycle;
  logic [CountBits-1:0] run_step;
  logic [Chunk-1:0]     run_fill;
  logic [3:0]           run_pointer;
  reach_t               run_end;
  logic [CountBits-1:0] data_count;
  logic [4:0]           advance;
  logic [3:0]           next_pointer;
  logic                 column_final;
  logic                 column_last;
  logic                 overrun;
  logic                 row_done;
  logic                 drain_next;
  logic                 row_step;
  logic                 drain_step;
  logic                 drain_done;
  logic                 stage_ready;

  // COLUMN
  logic                 column_active_q;
  logic                 first_pending_q;
  logic [15:0]          remaining_q;
  logic [15:0]          remaining_d;
  logic                 remaining_fits_q;
  logic                 remaining_fits_d;
  logic [CountBits-1:0] remaining_step_q;
  logic [Chunk-1:0]     remaining_fill_q;
  logic [Chunk-1:0]     remaining_fill_d;
  logic [15:0]          remaining_base;
  logic [15:0]          remaining_taken;
  logic                 column_last_q;
  logic                 column_send_q;
  logic                 column_null_q;
  logic [5:0]           column_index_q;
  logic [2:0]           column_kind_q;
  logic                 column_ascii_q;
  logic                 column_latin1_q;
  logic                 column_strip_q;
  logic                 column_send;
  logic                 column_null;
  logic [4:0]           data_offset;
  logic [8*Chunk-1:0]   data_extract;

  // RECORD STAGE
  logic                 record_valid_q;
  logic                 record_column_q;
  logic                 record_first_q;
  logic                 record_final_q;
  logic                 record_null_q;
  logic [2:0]           record_kind_q;
  logic                 record_ascii_q;
  logic                 record_latin1_q;
  logic                 record_strip_q;
  logic [5:0]           record_index_q;
  logic [CountBits-1:0] record_count_q;
  logic [8*Chunk-1:0]   record_data_q;
  logic [4:0]           record_advance_q;
  logic                 record_row_start_q;
  logic                 record_row_done_q;
  logic                 record_overrun_q;
  logic                 record_desc_error_q;
  logic                 record_end_error_q;
  logic [15:0]          record_length_rest_q;
  logic                 record_length_short_q;

  // ROW CHECK
  logic                 out_ready;
  logic [15:0]          row_remaining_q;
  logic                 row_fault_q;
  logic [15:0]          length_base;
  logic                 length_past;
  logic                 length_exact;
  logic                 row_fault;
  logic                 send_column;
  logic [CountBits-1:0] send_count;
  logic [8*Chunk-1:0]   send_data;

  // LENGTH FIELD
  // Every pointer position is decoded at once from the window bytes, and the one-hot
  // pointer then picks one result, which keeps the byte select out of the adder chain.
  assign window_bytes = {window_q[1], window_q[0]};
  assign byte_nonzero = window_nonzero_q;
  assign byte_big = window_big_q;

  always_comb begin
    for (int spot = 0; spot < 16; spot++) begin
      logic [7:0] low;
      logic       over;
      low = window_bytes[8*spot +: 8];
      over = byte_big[spot] | byte_nonzero[spot + 1];
      spot_length[spot] = window_bytes[8*spot +: 16];
      spot_extra[spot] = (spot >= ShortPointer) & (byte_nonzero[spot + 1] | (low > 8'(30 - spot)));
      spot_final[spot] = !over & !spot_extra[spot];
      if (spot_extra[spot]) begin
        spot_reach[spot] = 6'(spot + 2);
        spot_count[spot] = '0;
      end else if (over) begin
        spot_reach[spot] = 6'(spot + 2 + Chunk);
        spot_count[spot] = CountBits'(Chunk);
      end else begin
        spot_reach[spot] = 6'(spot + 2) + 6'(low[CountBits-1:0]);
        spot_count[spot] = low[CountBits-1:0];
      end
      if (spot_extra[spot]) begin
        spot_decision[spot] = decide(reach_of(6'(spot + 2)), 1'b0, desc_last, at_end_q, window_last_q);
      end else if (over) begin
        spot_decision[spot] = decide(reach_of(6'(spot + 2 + Chunk)), 1'b0, desc_last, at_end_q, window_last_q);
      end else begin
        spot_decision[spot] = decide(window_reach_q[spot], 1'b1, desc_last, at_end_q, window_last_q);
      end
    end
  end

  always_comb begin
    length = '0;
    variable_pointer = '0;
    variable_count = '0;
    variable_final = 1'b0;
    variable_extra = 1'b0;
    variable_decision = '0;
    for (int spot = 0; spot < 16; spot++) begin
      length |= {16{pointer_hot_q[spot]}} & spot_length[spot];
      variable_pointer |= {4{pointer_hot_q[spot]}} & spot_reach[spot][3:0];
      variable_count |= {CountBits{pointer_hot_q[spot]}} & spot_count[spot];
      variable_final |= pointer_hot_q[spot] & spot_final[spot];
      variable_extra |= pointer_hot_q[spot] & spot_extra[spot];
      variable_decision |= {$bits(decision_t){pointer_hot_q[spot]}} & spot_decision[spot];
    end
  end

  // FIXED AND CONTINUED COLUMNS
  assign run_step = column_active_q ? remaining_step_q : desc_step;
  assign run_pointer = pointer_q + run_step[3:0];
  assign run_final = column_active_q ? remaining_fits_q : desc_single;
  assign column_last = column_active_q ? column_last_q : desc_last;
  assign run_fill = column_active_q ? remaining_fill_q : desc_fill;

  // A step ends on the end of the first word when it equals 16 less the pointer. With the
  // step as a fill mask and the pointer one-hot, each test is one AND-OR level.
  always_comb begin
    run_end = '0;
    run_end.gone = run_fill[0];
    for (int spot = 0; spot < 16; spot++) begin
      if (16 - spot < Chunk) begin
        run_end.past_low |= pointer_hot_q[spot] & run_fill[16 - spot];
      end
      if (15 - spot < Chunk) begin
        run_end.words[0] |= pointer_hot_q[spot] & run_fill[15 - spot];
        if (16 - spot < Chunk) begin
          run_end.low_end |= pointer_hot_q[spot] & run_fill[15 - spot] & !run_fill[16 - spot];
        end else begin
          run_end.low_end |= pointer_hot_q[spot] & run_fill[15 - spot];
        end
      end
    end
  end

  assign run_decision = decide(run_end, run_final, column_last, at_end_q, window_last_q);

  // ADVANCE
  // Bytes past the row's last word are never taken. A column that would reach them ends
  // the row at once, and a column ending exactly on that word's end keeps the word.
  assign variable_start = !column_active_q & desc_variable;
  assign extra_cycle = variable_start & variable_extra;
  assign decision = variable_start ? variable_decision : run_decision;
  assign next_pointer = variable_start ? variable_pointer : run_pointer;
  assign data_count = variable_start ? variable_count : run_step;
  assign column_final = variable_start ? variable_final : run_final;
  assign advance = 5'(data_count) + (variable_start ? 5'd2 : 5'd0);
  assign overrun = decision.overrun;
  assign row_done = decision.done;
  assign drain_next = !window_last_q[0] & !window_last_q[1];

  // STEP
  assign out_ready = !chunk_valid | chunk_ready;
  assign stage_ready = !record_valid_q | out_ready;
  assign row_step = (state_q == StateRow) & stage_ready & (column_active_q | desc_valid)
                    & window_valid_q[0] & (window_valid_q[1] | window_last_q[0]);
  assign drain_step = (state_q == StateDrain) & window_valid_q[0];
  assign drain_done = window_last_q[0] | (window_valid_q[1] & window_last_q[1]);

  always_comb begin
    if (row_step) begin
      window_stay = decision.stay;
      window_pass_one = decision.pass_one;
    end else if (drain_step) begin
      window_stay = 1'b0;
      window_pass_one = window_last_q[0] | !window_valid_q[1];
    end else begin
      window_stay = 1'b1;
      window_pass_one = 1'b0;
    end
  end

  assign desc_pop = row_step & !column_active_q;
  assign desc_restart = row_step & overrun;

  // WINDOW REFILL
  assign keep_low = window_stay & window_valid_q[0];
  assign lift_high = window_pass_one & window_valid_q[1];
  assign keep_high = window_stay & window_valid_q[1];
  assign lift_word = (keep_low & !window_valid_q[1]) | lift_high;

  for (genvar word = 0; word < 2; word++) begin : g_word_flags
    for (genvar position = 0; position < 16; position++) begin : g_position
      assign word_nonzero[word][position] = word_data[word][8*position +: 8] != 8'd0;
      assign word_big[word][position] = word_data[word][8*position +: 8] > 8'(Chunk);
    end
  end

  for (genvar spot = 0; spot < 16; spot++) begin : g_reach
    assign upper_reach[spot] = reach_of(6'(spot + 2) + 6'(window_q[1][8*spot +: CountBits]));
    assign word_reach[spot] = reach_of(6'(spot + 2) + 6'(word_data[0][8*spot +: CountBits]));
  end

  always_comb begin
    window_d = window_q;
    window_valid_d = window_valid_q;
    window_last_d = window_last_q;
    window_error_d = window_error_q;
    window_nonzero_d = window_nonzero_q;
    window_big_d = window_big_q;
    window_reach_d = window_reach_q;
    if (lift_high) begin
      window_d[0] = window_q[1];
      window_last_d[0] = window_last_q[1];
      window_error_d[0] = window_error_q[1];
      window_nonzero_d[0] = window_nonzero_q[1];
      window_big_d[0] = window_big_q[1];
      window_reach_d = upper_reach;
    end else if (!keep_low) begin
      window_d[0] = word_data[0];
      window_valid_d[0] = word_valid[0];
      window_last_d[0] = word_last[0];
      window_error_d[0] = word_error[0];
      window_nonzero_d[0] = word_nonzero[0];
      window_big_d[0] = word_big[0];
      window_reach_d = word_reach;
    end
    if (lift_word) begin
      window_d[1] = word_data[0];
      window_valid_d[1] = word_valid[0];
      window_last_d[1] = word_last[0];
      window_error_d[1] = word_error[0];
      window_nonzero_d[1] = word_nonzero[0];
      window_big_d[1] = word_big[0];
    end else if (!keep_high) begin
      window_d[1] = word_data[1];
      window_valid_d[1] = word_valid[1];
      window_last_d[1] = word_last[1];
      window_error_d[1] = word_error[1];
      window_nonzero_d[1] = word_nonzero[1];
      window_big_d[1] = word_big[1];
    end
    if (keep_high) begin
      word_pop = 2'd0;
    end else if (keep_low || lift_high) begin
      word_pop = {1'b0, word_valid[0]};
    end else begin
      word_pop = 2'(word_valid[0]) + 2'(word_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window_d;
    window_nonzero_q <= window_nonzero_d;
    window_big_q <= window_big_d;
    window_reach_q <= window_reach_d;
    window_last_q <= window_last_d;
    window_error_q <= window_error_d;
  end

  // ROW SEQUENCE
  always_comb begin
    state_d = state_q;
    row_start = 1'b0;
    case (state_q)
      StateIdle: begin
        if (window_valid_d[0]) begin
          state_d = StateRow;
          row_start = 1'b1;
        end
      end
      StateRow: begin
        if (row_step && row_done) begin
          if (drain_next) begin
            state_d = StateDrain;
          end else if (window_valid_d[0]) begin
            row_start = 1'b1;
          end else begin
            state_d = StateIdle;
          end
        end
      end
      StateDrain: begin
        if (drain_step && drain_done) begin
          if (window_valid_d[0]) begin
            state_d = StateRow;
            row_start = 1'b1;
          end else begin
            state_d = StateIdle;
          end
        end
      end
      default: begin
        state_d = StateIdle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= StateIdle;
      window_valid_q <= '0;
    end else begin
      state_q <= state_d;
      window_valid_q <= window_valid_d;
    end
  end

  // Header capture
  // A finished row takes the next word as its header even before that word is valid, and
  // the idle or drain exit takes it again once it is, which keeps word validity off the
  // header and pointer enables.
  assign header_load = (row_step & row_done) | ((state_q != StateRow) & row_start);

  always_ff @(posedge clk) begin
    if (header_load) begin
      row_length_q <= window_d[0][15:0];
      row_nulls_q <= window_d[0][79:16];
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 4'(HeaderBytes);
      pointer_hot_q <= 16'(1 << HeaderBytes);
      at_end_q <= 1'b0;
      column_active_q <= 1'b0;
      first_pending_q <= 1'b0;
      row_first_q <= 1'b0;
    end else if (header_load) begin
      pointer_q <= 4'(HeaderBytes);
      pointer_hot_q <= 16'(1 << HeaderBytes);
      at_end_q <= 1'b0;
      column_active_q <= 1'b0;
      first_pending_q <= 1'b0;
      row_first_q <= 1'b1;
    end else if (row_step) begin
      pointer_q <= next_pointer;
      pointer_hot_q <= pointer_hot_d;
      at_end_q <= decision.at_end;
      column_active_q <= !column_final & !overrun;
      first_pending_q <= extra_cycle;
      row_first_q <= 1'b0;
    end
  end

  assign pointer_hot_d = 16'(1) << next_pointer;

  // COLUMN
  // The next step size is compared on the value before the subtraction, so the length
  // field does not pass through the subtractor first.
  always_comb begin
    if (column_active_q) begin
      remaining_base = remaining_q;
    end else if (desc_variable) begin
      remaining_base = length;
    end else begin
      remaining_base = 16'(desc_width);
    end
    remaining_taken = extra_cycle ? 16'd0 : 16'(Chunk);
    remaining_d = remaining_base - remaining_taken;
    remaining_fits_d = remaining_base <= remaining_taken + 16'(Chunk);
    for (int position = 0; position < Chunk; position++) begin
      remaining_fill_d[position] = remaining_base > remaining_taken + 16'(position);
    end
  end

  always_ff @(posedge clk) begin
    if (row_step) begin
      remaining_q <= remaining_d;
      remaining_fits_q <= remaining_fits_d;
      remaining_step_q <= remaining_fits_d ? remaining_d[CountBits-1:0] : CountBits'(Chunk);
      remaining_fill_q <= remaining_fill_d;
      if (!column_active_q) begin
        column_last_q <= desc_last;
        column_send_q <= desc_key & !desc_error;
        column_null_q <= row_nulls_q[desc_index];
        column_index_q <= desc_index;
        column_kind_q <= desc_kind;
        column_ascii_q <= desc_ascii;
        column_latin1_q <= desc_latin1;
        column_strip_q <= desc_strip;
      end
    end
  end

  assign column_send = column_active_q ? column_send_q : (desc_key & !desc_error);
  assign column_null = column_active_q ? column_null_q : row_nulls_q[desc_index];

  // Extract
  assign data_offset = {1'b0, pointer_q} + (variable_start ? 5'd2 : 5'd0);
  assign data_extract = (8*Chunk)'(window_bytes >> {data_offset, 3'd0});

  // RECORD STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (stage_ready) begin
      record_valid_q <= row_step;
    end
  end

  always_ff @(posedge clk) begin
    if (row_step) begin
      record_column_q <= column_send & !extra_cycle & (!column_null | column_final);
      record_first_q <= column_null | !column_active_q | first_pending_q;
      record_final_q <= column_final;
      record_null_q <= column_null;
      record_count_q <= column_null ? '0 : data_count;
      record_data_q <= data_extract;
      record_advance_q <= advance;
      record_row_start_q <= row_first_q;
      record_row_done_q <= row_done;
      record_overrun_q <= overrun;
      record_desc_error_q <= !column_active_q & desc_error;
      record_end_error_q <= window_last_q[0] ? window_error_q[0] : (!window_last_q[1] | window_error_q[1]);
      record_index_q <= column_active_q ? column_index_q : desc_index;
      record_kind_q <= column_active_q ? column_kind_q : desc_kind;
      record_ascii_q <= column_active_q ? column_ascii_q : desc_ascii;
      record_latin1_q <= column_active_q ? column_latin1_q : desc_latin1;
      record_strip_q <= column_active_q ? column_strip_q : desc_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (row_step && row_first_q) begin
      record_length_rest_q <= row_length_q - 16'(HeaderBytes);
      record_length_short_q <= row_length_q < 16'(HeaderBytes);
    end
  end

  // ROW CHECK
  assign length_base = record_row_start_q ? record_length_rest_q : row_remaining_q;
  assign length_past = 16'(record_advance_q) > length_base;
  assign length_exact = 16'(record_advance_q) == length_base;
  assign row_fault = (record_row_start_q ? record_length_short_q : row_fault_q)
                     | length_past | record_overrun_q | record_desc_error_q
                     | (record_row_done_q & (!length_exact | record_end_error_q));

  // A faulty row ends on a record of its own, so its last column stays incomplete.
  assign send_column = record_column_q & !(record_row_done_q & row_fault);
  assign send_count = send_column ? record_count_q : '0;

  always_comb begin
    for (int position = 0; position < Chunk; position++) begin
      send_data[8*position +: 8] = (CountBits'(position) < send_count) ? record_data_q[8*position +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      row_fault_q <= 1'b0;
    end else if (out_ready) begin
      chunk_valid <= record_valid_q & (record_column_q | record_row_done_q);
      if (record_valid_q) begin
        row_fault_q <= row_fault & !record_row_done_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready && record_valid_q) begin
      row_remaining_q <= length_base - 16'(record_advance_q);
      chunk_data <= send_data;
      chunk_count <= send_count;
      chunk_column <= send_column;
      chunk_first <= record_first_q;
      chunk_final <= record_final_q;
      chunk_null <= record_null_q & send_column;
      chunk_kind <= record_kind_q;
      chunk_ascii <= record_ascii_q;
      chunk_latin1 <= record_latin1_q;
      chunk_strip <= record_strip_q;
      chunk_index <= record_index_q;
      chunk_row_end <= record_row_done_q;
      chunk_row_error <= record_row_done_q & row_fault;
    end
  end

  assign busy = (state_q != StateIdle) | window_valid_q[0] | record_valid_q | chunk_valid;

endmodule
