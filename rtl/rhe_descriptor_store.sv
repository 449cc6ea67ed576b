// Holds the active table and prefetches its descriptors in row-layout order.
module rhe_descriptor_store
  import rhe_pkg::*;
#(
  parameter  int HASH_LANES = 4,
  localparam int Chunk = 4 * HASH_LANES,
  localparam int CountBits = $clog2(Chunk + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 desc_write,
  input  logic [5:0]           desc_addr,
  input  logic [DescBits-1:0]  desc_data,

  input  logic                 head_pop,
  input  logic                 head_restart,     // drop the queue and read again from entry 0
  output logic                 head_valid,
  output logic [5:0]           head_index,
  output logic [2:0]           head_kind,
  output logic                 head_ascii,
  output logic                 head_latin1,
  output logic                 head_strip,
  output logic                 head_key,
  output logic                 head_last,        // last column of the table, entry 63 included
  output logic [13:0]          head_width,
  output logic                 head_variable,
  output logic                 head_error,
  output logic                 head_single,      // fixed column that fits one chunk
  output logic [CountBits-1:0] head_step,        // bytes of a fixed column's first chunk
  output logic [Chunk-1:0]     head_fill,        // bit k set when that chunk has more than k bytes

  output logic                 busy
);

  localparam int Depth = 3;
  localparam int EntryBits = DescBits + 3 + CountBits + Chunk;

  // WRITE STAGE
  logic                 write_pending_q;
  logic [5:0]           write_address_q;
  logic [DescBits-1:0]  write_data_q;
  logic [63:0]          table_last_q;

  // READ SEQUENCE
  logic [5:0]           read_address_q;
  logic                 read_pending_q;
  logic                 read_last_q;
  logic                 read_issue;
  logic                 address_last;
  logic [DescBits-1:0]  read_data;
  logic [DescBits-1:0]  read_descriptor;

  // DECODE
  logic [2:0]           read_kind;
  logic [13:0]          read_width;
  logic                 width_integer;
  logic                 width_float;
  logic                 read_variable;
  logic                 read_error;
  logic                 read_single;
  logic [CountBits-1:0] read_step;
  logic [Chunk-1:0]     read_fill;
  logic [EntryBits-1:0] read_entry;

  // QUEUE
  logic [EntryBits-1:0] queue_q [Depth];
  logic [1:0]           fill_q;
  logic [1:0]           fill_kept;
  logic                 flush;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= desc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      write_address_q <= desc_addr;
      write_data_q <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending_q) begin
      table_last_q[write_address_q] <= write_data_q[DescLastBit];
    end
  end

  // SRAM
  // The wrap back to entry 0 comes from flops copied at write time, so the next row's
  // first descriptor is read right behind the last one.
  assign address_last = table_last_q[read_address_q] | (read_address_q == 6'd63);
  assign read_issue = !write_pending_q & ({1'b0, fill_q} + {2'b00, read_pending_q} < 3'(Depth));

  rhe_sram_64x28_1p u_sram (
    .clk          (clk),
    .enable       (write_pending_q | read_issue),
    .write_enable (write_pending_q),
    .address      (write_pending_q ? write_address_q : read_address_q),
    .write_data   (write_data_q),
    .read_data    (read_data)
  );

  assign flush = head_restart | write_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_q <= '0;
      read_pending_q <= 1'b0;
    end else if (flush) begin
      read_address_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_address_q <= address_last ? 6'd0 : read_address_q + 6'd1;
      end
      read_pending_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_last_q <= address_last;
    end
  end

  // DECODE
  assign read_kind = read_data[DescKindLsb +: 3];
  assign read_width = read_data[DescWidthLsb +: 14];
  assign width_integer = (read_width == 14'd1) | (read_width == 14'd2) | (read_width == 14'd4) | (read_width == 14'd8);
  assign width_float = (read_width == 14'd4) | (read_width == 14'd8);
  assign read_variable = (read_kind == KindVarchar) | (read_kind == KindVarbinary);
  assign read_single = read_width <= 14'(Chunk);
  assign read_step = read_single ? read_width[CountBits-1:0] : CountBits'(Chunk);

  always_comb begin
    for (int position = 0; position < Chunk; position++) begin
      read_fill[position] = read_step > CountBits'(position);
    end
  end

  always_comb begin
    case (read_kind)
      KindInt, KindUint: read_error = !width_integer;
      KindFloat:         read_error = !width_float;
      KindReserved:      read_error = 1'b1;
      default:           read_error = 1'b0;
    endcase
  end

  // The stored last flag is replaced by the table end, which also covers entry 63.
  always_comb begin
    read_descriptor = read_data;
    read_descriptor[DescLastBit] = read_last_q;
  end

  assign read_entry = {read_fill, read_step, read_single, read_error, read_variable, read_descriptor};

  // QUEUE
  assign fill_kept = fill_q - 2'(head_pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Depth; slot++) begin
      if (read_pending_q && fill_kept == 2'(slot)) begin
        queue_q[slot] <= read_entry;
      end else if (head_pop && slot < Depth - 1) begin
        queue_q[slot] <= queue_q[slot+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_q <= '0;
    end else begin
      fill_q <= fill_kept + 2'(read_pending_q);
    end
  end

  assign head_valid = fill_q != 2'd0;
  assign head_index = queue_q[0][DescIndexLsb +: 6];
  assign head_kind = queue_q[0][DescKindLsb +: 3];
  assign head_ascii = queue_q[0][DescAsciiBit];
  assign head_latin1 = queue_q[0][DescLatin1Bit];
  assign head_strip = queue_q[0][DescStripBit];
  assign head_key = queue_q[0][DescKeyBit];
  assign head_last = queue_q[0][DescLastBit];
  assign head_width = queue_q[0][DescWidthLsb +: 14];
  assign {head_fill, head_step, head_single, head_error, head_variable} = queue_q[0][DescBits +: 3 + CountBits + Chunk];

  assign busy = write_pending_q;

endmodule
