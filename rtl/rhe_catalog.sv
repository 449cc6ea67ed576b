// Two catalog copies and the core side of the catalog handshake.
module rhe_catalog (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        catalog_request,      // synchronized
  output logic        catalog_acknowledge,
  output logic        catalog_error,
  output logic [31:0] catalog_read_data,
  input  logic        held_write,
  input  logic        held_copy,
  input  logic [7:0]  held_word,
  input  logic [31:0] held_data,

  input  logic        active_copy,
  input  logic        commit_needed,
  input  logic        commit_open,
  input  logic        commit_copy,
  input  logic        reload_read,
  input  logic [7:0]  reload_address,
  output logic [27:0] reload_descriptor,

  output logic        clock_enable
);

  typedef enum logic [1:0] {
    StateIdle,
    StateAccess,
    StateRead,
    StateDone
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        take;
  logic        access_write;
  logic        access_copy;
  logic [7:0]  access_word;
  logic [31:0] access_data;
  logic        write_refused;
  logic        access_free;
  logic [1:0]  reload_use;
  logic [1:0]  access_use;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [31:0] sram_read_data [2];

  // REQUEST EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= catalog_request;
    end
  end

  // HELD ACCESS
  // The request's values are copied when it is taken, so the access never
  // reads the fabric's holding registers while it waits for the reload.
  assign take = (state == StateIdle) & catalog_request & ~request_seen;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= held_write;
      access_copy <= held_copy;
      access_word <= held_word;
      access_data <= held_data;
    end
  end

  // ACCESS CHECK
  assign write_refused = access_write & ((commit_open & (access_copy == commit_copy)) | (~commit_needed & (access_copy == active_copy)));
  assign access_free = ~reload_use[access_copy];

  // SRAM ARBITER
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      reload_use[copy] = reload_read & (commit_copy == 1'(copy));
      access_use[copy] = (state == StateAccess) & ~write_refused & ~reload_use[copy] & (access_copy == 1'(copy));
      sram_enable[copy] = reload_use[copy] | access_use[copy];
      sram_write[copy] = access_use[copy] & access_write;
      sram_address[copy] = reload_use[copy] ? reload_address : access_word;
    end
  end

  rhe_sram_256x32_1p u_copy0 (
    .clk          (clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (access_data),
    .read_data    (sram_read_data[0])
  );

  rhe_sram_256x32_1p u_copy1 (
    .clk          (clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (access_data),
    .read_data    (sram_read_data[1])
  );

  assign reload_descriptor = sram_read_data[commit_copy][27:0];

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      catalog_acknowledge <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (take) begin
            state <= StateAccess;
          end
        end

        StateAccess: begin
          if (write_refused) begin
            catalog_acknowledge <= 1'b1;
            state <= StateDone;
          end else if (access_free && held_write) begin
            catalog_acknowledge <= 1'b1;
            state <= StateDone;
          end else if (access_free) begin
            state <= StateRead;
          end else if (!catalog_request) begin
            // Withdrawn by a fabric reset: give up before the fabric can
            // load a new access
            state <= StateIdle;
          end
        end

        StateRead: begin
          catalog_acknowledge <= 1'b1;
          state <= StateDone;
        end

        StateDone: begin
          if (!catalog_request) begin
            catalog_acknowledge <= 1'b0;
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // The error flag and the read data have no reset, so a core reset that
  // clears the acknowledge while the fabric samples it cannot change them.
  always_ff @(posedge clk) begin
    if (state == StateAccess) begin
      catalog_error <= write_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateRead) begin
      catalog_read_data <= sram_read_data[access_copy];
    end
  end

  // The fabric must not load its holding registers again under an access.
  // The check starts at the first reset, as flops power up at random.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed && state != StateIdle) begin
      assert ({held_write, held_copy, held_word, held_data} == {access_write, access_copy, access_word, access_data});
    end
  end

  assign clock_enable = (state != StateIdle) | (catalog_request ^ request_seen);

endmodule
