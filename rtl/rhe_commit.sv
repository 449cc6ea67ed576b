// Core side of the commit handshake, with the drain and the partition reload.
module rhe_commit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit_request,       // synchronized
  output logic        commit_acknowledge,
  input  logic [31:0] held_seed,
  input  logic [1:0]  held_table,
  input  logic        held_copy,

  input  logic        row_started,
  input  logic [2:0]  hashes_sent,
  output logic        dispatch_enable,
  output logic        in_flight_zero,

  output logic        active_copy,
  output logic        commit_needed,
  output logic        commit_open,
  output logic        commit_copy,
  output logic        reload_read,
  output logic [7:0]  reload_address,
  input  logic [27:0] reload_descriptor,

  output logic        reload_wake,
  output logic        desc_write,
  output logic [5:0]  desc_addr,
  output logic [27:0] desc_data,
  output logic        cfg_seed_load,
  output logic [31:0] cfg_seed,

  output logic        clock_enable
);

  // Rows inside the block are bounded by the partitions' staging words and
  // pipelines, a few hundred at most, so ten bits leave margin.
  localparam int InFlightBits = 10;

  typedef enum logic [2:0] {
    StateIdle,
    StateDrain,
    StateWakeFirst,
    StateWakeSecond,
    StateReload,
    StateFlush,
    StateRelease
  } state_t;

  state_t                  state;
  logic                    request_seen;
  logic                    take;
  logic [1:0]              commit_table;
  logic [5:0]              reload_index;
  logic                    read_pending;
  logic [5:0]              read_index;
  logic [InFlightBits-1:0] in_flight;

  // REQUEST EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= commit_request;
    end
  end

  assign take = commit_request & ~request_seen & ~commit_acknowledge;

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_seed <= held_seed;
      commit_table <= held_table;
      commit_copy <= held_copy;
    end
  end

  // ROWS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + InFlightBits'(row_started) - InFlightBits'(hashes_sent);
    end
  end

  assign in_flight_zero = in_flight == '0;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      commit_acknowledge <= 1'b0;
      dispatch_enable <= 1'b0;
      reload_wake <= 1'b0;
      active_copy <= 1'b0;
      commit_needed <= 1'b1;
      cfg_seed_load <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (take) begin
            commit_acknowledge <= 1'b1;
            dispatch_enable <= 1'b0;
            state <= StateDrain;
          end
        end

        // A row may still start in the cycle of the take, and it is counted
        // one cycle later, so the started flag is checked as well.
        StateDrain: begin
          if (in_flight_zero && !row_started) begin
            reload_wake <= 1'b1;
            state <= StateWakeFirst;
          end
        end

        StateWakeFirst: begin
          state <= StateWakeSecond;
        end

        StateWakeSecond: begin
          active_copy <= commit_copy;
          state <= StateReload;
        end

        StateReload: begin
          if (reload_index == 6'd63) begin
            state <= StateFlush;
          end
        end

        StateFlush: begin
          if (cfg_seed_load) begin
            cfg_seed_load <= 1'b0;
            reload_wake <= 1'b0;
            commit_needed <= 1'b0;
            dispatch_enable <= 1'b1;
            state <= StateRelease;
          end else if (!read_pending) begin
            cfg_seed_load <= 1'b1;
          end
        end

        StateRelease: begin
          if (!commit_request) begin
            commit_acknowledge <= 1'b0;
            state <= StateIdle;
          end
        end

        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  assign commit_open = (state != StateIdle) & (state != StateRelease);

  // DESCRIPTOR READ
  assign reload_read = state == StateReload;
  assign reload_address = {commit_table, reload_index};

  always_ff @(posedge clk) begin
    if (state == StateWakeSecond) begin
      reload_index <= '0;
    end else if (reload_read) begin
      reload_index <= reload_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reload_read) begin
      read_index <= reload_index;
    end
  end

  // DESCRIPTOR WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      desc_write <= 1'b0;
    end else begin
      read_pending <= reload_read;
      desc_write <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      desc_addr <= read_index;
      desc_data <= reload_descriptor;
    end
  end

  assign clock_enable = (state != StateIdle) | (commit_request ^ request_seen) | row_started | (|hashes_sent);

endmodule
