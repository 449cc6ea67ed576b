// Buffers the row words of the link in SRAM and reads them ahead for the aligner.
module rhe_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable_next,   // root gate stays open next cycle

  input  logic             link_valid,
  output logic             link_ready,
  input  logic [127:0]     link_data,
  input  logic             link_last,
  input  logic [4:0]       link_bytes,
  input  logic             link_error,

  output logic [1:0]       word_valid,
  output logic [1:0][127:0] word_data,
  output logic [1:0]       word_last,
  output logic [1:0]       word_error,          // link error or length mismatch of a last word
  input  logic [1:0]       word_pop,

  output logic             busy
);

  // INPUT STAGE
  logic         link_ready_q;
  logic         input_valid_q;
  logic [127:0] input_data_q;
  logic         input_last_q;
  logic [3:0]   input_bytes_q;   // 16 is kept as 0
  logic         input_error_q;
  logic         accept;

  // BUFFER
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   occupancy_q;     // words taken from the link and not yet read
  logic [6:0]   stored_q;        // words written and not yet read
  logic [63:0]  stored_last_q;
  logic [3:0]   stored_bytes_q [64];
  logic [63:0]  stored_error_q;
  logic         read_issue;

  // READ STAGE
  logic         read_pending_q;
  logic         read_last_q;
  logic [3:0]   read_bytes_q;
  logic         read_error_q;
  logic [127:0] read_data;

  // ROW FRAMING CHECK
  logic         row_first_q;
  logic [15:0]  row_length_q;
  logic [12:0]  row_index_q;     // index of the next word, held at 4096
  logic [15:0]  length_field;
  logic [11:0]  final_index;     // last word by the length field
  logic         single_fit;
  logic         later_fit;
  logic         length_mismatch;

  // PREFETCH QUEUE
  logic [127:0] queue_data_q [4];
  logic [3:0]   queue_last_q;
  logic [3:0]   queue_error_q;
  logic [1:0]   queue_head_q;
  logic [1:0]   queue_tail_q;
  logic [2:0]   queue_fill_q;
  logic [1:0]   queue_second;

  // LINK INPUT
  assign link_ready = link_ready_q;
  assign accept = link_valid & link_ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data_q <= link_data;
      input_last_q <= link_last;
      input_bytes_q <= link_bytes[3:0];
      input_error_q <= link_error;
    end
  end

  // Ready assumes one more word next cycle, so it never looks at this cycle's handshake.
  // It also drops before the root gate closes, so no word is offered to a stopped clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready_q <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      link_ready_q <= clock_enable_next & (occupancy_q < 7'd63);
      input_valid_q <= accept;
    end
  end

  // SRAM WRITE
  rhe_sram_64x64_2p u_sram_low (
    .clk           (clk),
    .write_enable  (input_valid_q),
    .write_address (write_pointer_q),
    .write_data    (input_data_q[63:0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (read_data[63:0])
  );

  rhe_sram_64x64_2p u_sram_high (
    .clk           (clk),
    .write_enable  (input_valid_q),
    .write_address (write_pointer_q),
    .write_data    (input_data_q[127:64]),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (read_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      stored_last_q[write_pointer_q] <= input_last_q;
      stored_bytes_q[write_pointer_q] <= input_bytes_q;
      stored_error_q[write_pointer_q] <= input_error_q;
    end
  end

  // SRAM READ
  assign read_issue = (stored_q != 7'd0) & ({1'b0, queue_fill_q} + {3'd0, read_pending_q} < 4'd4);

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_last_q <= stored_last_q[read_pointer_q];
      read_bytes_q <= stored_bytes_q[read_pointer_q];
      read_error_q <= stored_error_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      occupancy_q <= '0;
      stored_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(input_valid_q);
      read_pointer_q <= read_pointer_q + 6'(read_issue);
      occupancy_q <= occupancy_q + 7'(accept) - 7'(read_issue);
      stored_q <= stored_q + 7'(input_valid_q) - 7'(read_issue);
      read_pending_q <= read_issue;
    end
  end

  // ROW FRAMING CHECK
  // The bus length of a row must equal its length field, so the last word must sit at
  // word (length - 1) / 16 and carry length mod 16 bytes. The field is only captured from
  // the SRAM, and the subtraction works on the captured copy.
  assign length_field = read_data[15:0];
  assign single_fit = (length_field[15:5] == 11'd0)
                      & (length_field[4] ? (length_field[3:0] == 4'd0) : (length_field[3:0] != 4'd0))
                      & (read_bytes_q == length_field[3:0]);
  assign final_index = 12'((row_length_q - 16'd1) >> 4);
  assign later_fit = (row_index_q == {1'b0, final_index}) & (read_bytes_q == row_length_q[3:0]);
  assign length_mismatch = row_first_q ? !single_fit : !later_fit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_first_q <= 1'b1;
    end else if (read_pending_q) begin
      row_first_q <= read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      if (row_first_q) begin
        row_length_q <= length_field;
        row_index_q <= 13'd1;
      end else begin
        row_index_q <= row_index_q + 13'(!row_index_q[12]);
      end
    end
  end

  // PREFETCH QUEUE
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      queue_data_q[queue_tail_q] <= read_data;
      queue_last_q[queue_tail_q] <= read_last_q;
      queue_error_q[queue_tail_q] <= read_last_q & (read_error_q | length_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_fill_q <= '0;
    end else begin
      queue_head_q <= queue_head_q + word_pop;
      queue_tail_q <= queue_tail_q + 2'(read_pending_q);
      queue_fill_q <= queue_fill_q + 3'(read_pending_q) - 3'(word_pop);
    end
  end

  assign queue_second = queue_head_q + 2'd1;

  assign word_valid = {queue_fill_q >= 3'd2, queue_fill_q != 3'd0};
  assign word_data[0] = queue_data_q[queue_head_q];
  assign word_data[1] = queue_data_q[queue_second];
  assign word_last = {queue_last_q[queue_second], queue_last_q[queue_head_q]};
  assign word_error = {queue_error_q[queue_second], queue_error_q[queue_head_q]};

  assign busy = (occupancy_q != 7'd0) | (queue_fill_q != 3'd0) | read_pending_q;

endmodule
