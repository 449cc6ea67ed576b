// Free map of the 128 buffer beats with a registered next allocation.
module rhe_free_list (
  input  logic clk,
  input  logic rst_n,
  input  logic allocate,
  output logic allocate_valid,
  output logic [6:0] allocate_address,
  input  logic release_valid,
  input  logic [6:0] release_address,
  output logic all_free
);

  logic [127:0] free_map;               // the standing candidate is already cleared
  logic [127:0] free_map_next;
  logic [127:0] chosen;
  logic [127:0] reserved;
  logic [127:0] released;
  logic [7:0] used;                     // beats allocated and not yet released
  logic [7:0] used_next;

  logic [15:0] group_any;
  logic [7:0] group_lowest [16];
  logic [2:0] group_first [16];
  logic [15:0] group_select;
  logic [3:0] first_group;
  logic [2:0] first_bit;
  logic candidate_renew;

  // SEARCH
  // The lowest free beat is found as a one-hot first, so no decoder sits in the candidate loop.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[8*group +: 8];
      group_first[group] = 3'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_lowest[group][bit_index] = free_map[8*group + bit_index];
        for (int lower = 0; lower < 8; lower++) begin
          if (lower < bit_index)
            group_lowest[group][bit_index] = group_lowest[group][bit_index] & ~free_map[8*group + lower];
        end
        if (group_lowest[group][bit_index])
          group_first[group] = group_first[group] | 3'(bit_index);
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    first_bit = 3'd0;
    for (int group = 0; group < 16; group++) begin
      group_select[group] = group_any[group];
      for (int lower = 0; lower < 16; lower++) begin
        if (lower < group)
          group_select[group] = group_select[group] & ~group_any[lower];
      end
      if (group_select[group]) begin
        first_group = first_group | 4'(group);
        first_bit = first_bit | group_first[group];
      end
      chosen[8*group +: 8] = {8{group_select[group]}} & group_lowest[group];
    end
  end

  // CANDIDATE
  assign candidate_renew = allocate | ~allocate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
      allocate_address <= 7'd0;
    end else if (candidate_renew) begin
      allocate_valid <= |group_any;
      allocate_address <= {first_group, first_bit};
    end
  end

  // MAP UPDATE
  assign reserved = candidate_renew ? chosen : 128'd0;
  assign released = release_valid ? (128'd1 << release_address) : 128'd0;
  assign free_map_next = (free_map & ~reserved) | released;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_map <= '1;
    else
      free_map <= free_map_next;
  end

  // ALL FREE
  // Registered from the next count, so it is exact in every cycle and reaches the port from a flop.
  assign used_next = used + {7'd0, allocate} - {7'd0, release_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 8'd0;
      all_free <= 1'b1;
    end else begin
      used <= used_next;
      all_free <= (used_next == 8'd0);
    end
  end

endmodule
