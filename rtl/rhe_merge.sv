// Collects partition hashes in row order and packs them onto the result stream.
module rhe_merge (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     hash_valid,
  output logic [3:0]     hash_ready,
  input  logic [4*64-1:0] hash_data,
  input  logic [3:0]     hash_error,

  output logic           result_tvalid,
  input  logic           result_tready,
  output logic [255:0]   result_tdata,
  output logic [31:0]    result_tkeep,
  output logic [3:0]     result_tuser,

  output logic [2:0]     hashes_sent,   // hashes accepted at the result port last cycle
  output logic           clock_enable
);

  // INPUT SLOTS
  logic [3:0]  slot_valid;
  logic [3:0]  slot_free;           // inverted copy of slot_valid for the wide loads
  logic [63:0] slot_hash [4];
  logic [3:0]  slot_error;

  // PACKING
  logic [3:0]  oldest;              // one-hot, partition holding the oldest result
  logic [3:0]  lane_select [4];     // one-hot slot feeding each lane
  logic [3:0]  lane_slot_valid;
  logic [3:0]  lane_present;
  logic [63:0] lane_hash [4];
  logic [3:0]  lane_error;
  logic [3:0]  slot_run;            // slots that the next beat would take
  logic [3:0]  oldest_after;
  logic        slice_ready;
  logic        beat_load;

  // OUTPUT SLICE
  logic        out_valid;
  logic [3:0]  out_present;
  logic [3:0]  out_error;
  logic [63:0] out_hash [4];
  logic [2:0]  out_count;
  logic        beat_sent;

  // SLOT FILL
  // An empty slot samples its partition every cycle, so hash_valid only has
  // to reach the valid flops. The ready port and the sixty-five data enables
  // of each slot hang on slot_free, which keeps them off the run logic.
  assign hash_ready = slot_free;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_free[slot]) begin
        slot_hash[slot] <= hash_data[64*slot +: 64];
        slot_error[slot] <= hash_error[slot];
      end
    end
  end

  // IN-ORDER RUN
  // Lane k takes the slot k places after the oldest, so each lane select is
  // the pointer rotated by k and no decoder sits in front of the wide muxes.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_select[lane][slot] = oldest[(slot - lane) & 3];
      end
      lane_slot_valid[lane] = |(lane_select[lane] & slot_valid);
      lane_error[lane] = |(lane_select[lane] & slot_error);
    end
  end

  assign lane_present = {&lane_slot_valid[3:0], &lane_slot_valid[2:0], &lane_slot_valid[1:0], lane_slot_valid[0]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_hash[lane] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        lane_hash[lane] = lane_hash[lane] | ({64{lane_select[lane][slot]}} & slot_hash[slot]);
      end
    end
  end

  always_comb begin
    slot_run = '0;
    for (int lane = 0; lane < 4; lane++) begin
      slot_run = slot_run | ({4{lane_present[lane]}} & lane_select[lane]);
    end
  end

  // Four hashes bring the pointer back to where it was.
  always_comb begin
    if (lane_present[3]) begin
      oldest_after = lane_select[0];
    end else if (lane_present[2]) begin
      oldest_after = lane_select[3];
    end else if (lane_present[1]) begin
      oldest_after = lane_select[2];
    end else begin
      oldest_after = lane_select[1];
    end
  end

  // LATE READY
  // The run and the pointer are worked out without result_tready, which
  // only makes the final choice, so the port sees one select into flops.
  assign slice_ready = ~out_valid | result_tready;
  assign beat_load = lane_present[0] & slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_free <= '1;
    end else if (slice_ready) begin
      slot_valid <= (slot_valid & ~slot_run) | (hash_valid & ~slot_valid);
      slot_free <= ~((slot_valid & ~slot_run) | (hash_valid & ~slot_valid));
    end else begin
      slot_valid <= slot_valid | hash_valid;
      slot_free <= ~(slot_valid | hash_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 4'b0001;
    end else if (beat_load) begin
      oldest <= oldest_after;
    end
  end

  // RESULT REGISTER
  // The slice loads whenever it can, present or not, so the wide enable does
  // not wait for the run. Validity alone follows the run.
  always_ff @(posedge clk) begin
    if (slice_ready) begin
      out_present <= lane_present;
      out_error <= lane_present & lane_error;
      for (int lane = 0; lane < 4; lane++) begin
        out_hash[lane] <= lane_hash[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (beat_load) begin
      out_valid <= 1'b1;
    end else if (result_tready) begin
      out_valid <= 1'b0;
    end
  end

  // The slice flop may hold an old value in the first reset cycle, so the
  // synchronized reset also gates the port directly.
  assign result_tvalid = out_valid & rst_n;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result_tdata[64*lane +: 64] = out_hash[lane];
      result_tkeep[8*lane +: 8] = {8{out_present[lane]}};
    end
  end

  assign result_tuser = out_error;

  // SENT COUNT
  assign out_count = 3'(out_present[0]) + 3'(out_present[1]) + 3'(out_present[2]) + 3'(out_present[3]);
  assign beat_sent = result_tvalid & result_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashes_sent <= '0;
    end else begin
      hashes_sent <= beat_sent ? out_count : 3'd0;
    end
  end

  assign clock_enable = (|hash_valid) | (|slot_valid) | out_valid | (|hashes_sent);

endmodule
