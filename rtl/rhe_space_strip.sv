// Trailing-space strip over a held chunk, with replay of space chunks.
module rhe_space_strip #(
  parameter int CHUNK_BYTES = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance_next,
  input  logic in_valid,
  output logic take,
  output logic replay_next,
  input  logic [8*CHUNK_BYTES-1:0] in_data,
  input  logic [COUNT_BITS-1:0] in_length,
  input  logic in_first,
  input  logic in_final,
  input  logic in_null,
  input  logic in_column,
  input  logic in_strip,
  input  logic [5:0] in_index,
  input  logic in_row_end,
  input  logic in_row_error,
  output logic out_valid,
  output logic [8*CHUNK_BYTES-1:0] out_data,
  output logic [COUNT_BITS-1:0] out_length,
  output logic out_first,
  output logic out_final,
  output logic out_null,
  output logic out_column,
  output logic [5:0] out_index,
  output logic out_row_end,
  output logic out_row_error,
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

  // A column holds at most 65,523 bytes, so this many bits count every
  // all-space chunk after the first without wrapping.
  localparam int RunBits = $clog2(65536 / CHUNK_BYTES);
  localparam logic [8*CHUNK_BYTES-1:0] Spaces = {CHUNK_BYTES{8'h20}};

  // HOLD REGISTER
  logic hold_valid;
  logic hold_pending;    // goes out next cycle whatever arrives
  logic hold_trim;
  logic [8*CHUNK_BYTES-1:0] hold_data;
  logic [COUNT_BITS-1:0] hold_length;
  logic hold_first;
  logic hold_final;
  logic hold_null;
  logic hold_column;
  logic [5:0] hold_index;
  logic hold_row_end;
  logic hold_row_error;

  logic replay;
  logic [RunBits-1:0] run;

  // INCOMING CHUNK
  logic in_blank;        // every byte below the length is a space

  always_comb begin
    in_blank = 1'b1;
    for (int position = 0; position < CHUNK_BYTES; position++) begin
      if (in_data[8*position +: 8] != 8'h20 && COUNT_BITS'(position) < in_length) begin
        in_blank = 1'b0;
      end
    end
  end

  // DECISION
  logic held;
  logic pending;
  logic column_end;
  logic count_blank;
  logic close_blank;
  logic release_held;
  logic emit;
  logic load_hold;
  logic clear_hold;
  logic start_replay;

  assign held = hold_valid && !hold_pending;
  assign pending = hold_valid && hold_pending;
  assign take = in_valid && advance && !replay;

  // The record that ends a faulty row carries no bytes and is not final, as
  // its column never ended. It must close the column, or the row end and its
  // error are counted as a space chunk and lost.
  assign column_end = in_final || in_row_end;

  assign count_blank = held && take && in_blank && !column_end;
  assign close_blank = held && take && in_blank && column_end;
  assign release_held = held && take && !in_blank;
  assign emit = replay || pending || close_blank || release_held;
  assign load_hold = take && !(held && in_blank);
  assign clear_hold = close_blank || (pending && !replay && !take);
  assign start_replay = release_held && run != '0;

  // TRIM
  logic [CHUNK_BYTES-1:0] tail;   // this byte and all above it are spaces or padding
  logic [8*CHUNK_BYTES-1:0] trimmed_data;
  logic [COUNT_BITS-1:0] trimmed_length;

  always_comb begin
    logic above;
    above = 1'b1;
    for (int position = CHUNK_BYTES - 1; position >= 0; position--) begin
      tail[position] = above
                    && (hold_data[8*position +: 8] == 8'h20 || COUNT_BITS'(position) >= hold_length);
      above = tail[position];
    end
  end

  always_comb begin
    trimmed_length = '0;
    for (int position = 0; position < CHUNK_BYTES; position++) begin
      trimmed_data[8*position +: 8] = tail[position] ? 8'h00 : hold_data[8*position +: 8];
      if (position == CHUNK_BYTES - 1) begin
        if (!tail[position]) begin
          trimmed_length = trimmed_length | COUNT_BITS'(position + 1);
        end
      end else if (!tail[position] && tail[position+1]) begin
        trimmed_length = trimmed_length | COUNT_BITS'(position + 1);
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      replay <= 1'b0;
      run <= '0;
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
      if (load_hold) begin
        hold_valid <= 1'b1;
      end else if (clear_hold) begin
        hold_valid <= 1'b0;
      end
      if (replay) begin
        run <= run - 1'b1;
        replay <= run != RunBits'(1);
      end else if (count_blank) begin
        run <= run + 1'b1;
      end else if (close_blank) begin
        run <= '0;
      end else if (start_replay) begin
        replay <= 1'b1;
      end
    end
  end

  assign replay_next = advance ? (replay ? run != RunBits'(1) : start_replay) : replay;

  // HOLD DATA
  logic hold_clk;

  rhe_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     ((advance && load_hold) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_pending <= !in_strip || column_end;
    hold_trim <= in_strip && column_end;
    hold_data <= in_data;
    hold_length <= in_length;
    hold_first <= in_first;
    hold_final <= in_final;
    hold_null <= in_null;
    hold_column <= in_column;
    hold_index <= in_index;
    hold_row_end <= in_row_end;
    hold_row_error <= in_row_error;
  end

  // OUTPUT DATA
  logic out_clk;
  logic trim;

  assign trim = pending ? hold_trim : close_blank;

  rhe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     ((advance && emit) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_index <= hold_index;
    out_null <= hold_null && !replay;
    out_column <= hold_column || replay;
    if (replay) begin
      out_data <= Spaces;
      out_length <= COUNT_BITS'(CHUNK_BYTES);
      out_first <= 1'b0;
      out_final <= 1'b0;
      out_row_end <= 1'b0;
      out_row_error <= 1'b0;
    end else begin
      out_data <= trim ? trimmed_data : hold_data;
      out_length <= trim ? trimmed_length : hold_length;
      out_first <= hold_first;
      out_final <= hold_final || close_blank;
      out_row_end <= close_blank ? in_row_end : hold_row_end;
      out_row_error <= close_blank ? in_row_error : hold_row_error;
    end
  end

  assign busy = hold_valid || replay || out_valid;

endmodule
