// AHB-Lite register slave and the fabric side of the commit and catalog handshakes.
module rhe_ahb_slave
  import rhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        core_ready,           // synchronized
  input  logic        engine_idle,          // synchronized
  input  logic        commit_needed,        // synchronized
  input  logic        active_copy,          // synchronized

  output logic        commit_request,
  input  logic        commit_acknowledge,   // synchronized
  output logic [31:0] held_seed,
  output logic [1:0]  held_table,
  output logic        held_copy,

  output logic        catalog_request,
  input  logic        catalog_acknowledge,  // synchronized
  input  logic        catalog_error,        // held by the core
  input  logic [31:0] catalog_read_data,    // held by the core
  output logic        catalog_held_write,
  output logic        catalog_held_copy,
  output logic [7:0]  catalog_held_word,
  output logic [31:0] catalog_held_data
);

  typedef enum logic [2:0] {
    TargetNone,
    TargetError,
    TargetId,
    TargetStatus,
    TargetSeed,
    TargetTable,
    TargetCommit,
    TargetCatalog
  } target_t;

  typedef enum logic [2:0] {
    StateIdle,
    StateError,
    StateCatalogLoad,
    StateCatalogWait,
    StateCommitLoad,
    StateCommitWait
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  logic        live_transfer;
  target_t     live_target;
  target_t     phase_target;
  logic        phase_write;
  logic        phase_copy;
  logic [7:0]  phase_word;
  logic        hold_recent;
  logic        hold_older;
  logic        deferred;
  target_t     access_target;
  logic        access_write;

  logic [31:0] seed;
  logic [1:0]  table_select;
  logic        register_write;
  logic        seed_write;
  logic        table_write;
  logic [31:0] read_value;

  logic [2:0]  settle_count;
  logic        settled;
  logic        commit_busy;
  logic        catalog_load;
  logic        commit_load;

  // ADDRESS DECODE
  assign live_transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    live_target = TargetError;
    if (!live_transfer) begin
      live_target = TargetNone;
    end else if (ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00) begin
      case (ahb_haddr[11:10])
        2'b00: begin
          case (ahb_haddr[9:2])
            8'd0: live_target = TargetId;
            8'd1: live_target = TargetStatus;
            8'd2: live_target = TargetSeed;
            8'd3: live_target = TargetTable;
            8'd4: live_target = TargetCommit;
            default: live_target = TargetError;
          endcase
        end
        2'b01, 2'b10: live_target = TargetCatalog;
        default: live_target = TargetError;
      endcase
    end
  end

  // ADDRESS PHASE CAPTURE
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_target <= live_target;
      phase_write <= ahb_hwrite;
      phase_copy <= ahb_haddr[11];
      phase_word <= ahb_haddr[9:2];
    end
  end

  // A transfer sampled in the last two reset cycles is replayed from the
  // captured phase once the reset releases. Each flag's reset value comes from
  // the bus or the other flag, never from itself, so both power up clean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_recent <= live_transfer;
      hold_older <= hold_recent;
    end else begin
      hold_recent <= 1'b0;
      hold_older <= 1'b0;
    end
  end

  assign deferred = hold_recent | hold_older;

  always_comb begin
    if (deferred) begin
      access_target = phase_target;
      access_write = phase_write;
    end else begin
      access_target = live_target;
      access_write = ahb_hwrite;
    end
  end

  // SETTING REGISTERS
  assign register_write = ahb_hready & hreadyout_q & phase_write;
  assign seed_write = register_write & (phase_target == TargetSeed);
  assign table_write = register_write & (phase_target == TargetTable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= '0;
      table_select <= '0;
    end else begin
      if (seed_write) begin
        seed <= ahb_hwdata;
      end
      if (table_write) begin
        table_select <= ahb_hwdata[1:0];
      end
    end
  end

  // READ DATA
  assign commit_busy = commit_request | commit_acknowledge;

  always_comb begin
    case (access_target)
      TargetId: read_value = IdValue;
      TargetStatus: read_value = {27'd0, ~core_ready, active_copy, commit_needed, engine_idle, commit_busy};
      TargetSeed: read_value = seed_write ? ahb_hwdata : seed;
      TargetTable: read_value = {30'd0, table_write ? ahb_hwdata[1:0] : table_select};
      default: read_value = '0;
    endcase
  end

  // HANDSHAKE SETTLE
  // After a fabric reset the core may still take a request that was in the
  // synchronizer, so no holding register loads until its acknowledge has had
  // time to come back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;

  // HOLDING REGISTERS
  // The load enables come from flops alone. The synchronized reset asserts
  // between edges, so in an enable it could load part of a value with the
  // request that carries it.
  assign catalog_load = (state == StateCatalogLoad) & settled & core_ready & ~catalog_acknowledge;
  assign commit_load = (state == StateCommitLoad) & settled & core_ready & ~commit_busy;

  always_ff @(posedge clk) begin
    if (catalog_load) begin
      catalog_held_write <= phase_write;
      catalog_held_copy <= phase_copy;
      catalog_held_word <= phase_word;
      catalog_held_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_load) begin
      held_seed <= seed;
      held_table <= table_select;
      held_copy <= ahb_hwdata[0];
    end
  end

  // TRANSFER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      hreadyout_q <= ~(live_transfer | hold_recent);
      hresp_q <= 1'b0;
      commit_request <= 1'b0;
      catalog_request <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          case (access_target)
            TargetError: begin
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
              state <= StateError;
            end
            TargetCommit: begin
              if (access_write) begin
                hreadyout_q <= 1'b0;
                state <= StateCommitLoad;
              end
            end
            TargetCatalog: begin
              hreadyout_q <= 1'b0;
              state <= StateCatalogLoad;
            end
            default: begin
            end
          endcase
        end

        StateError: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
          state <= StateIdle;
        end

        StateCatalogLoad: begin
          if (!core_ready) begin
            hresp_q <= 1'b1;
            state <= StateError;
          end else if (catalog_load) begin
            catalog_request <= 1'b1;
            state <= StateCatalogWait;
          end
        end

        StateCatalogWait: begin
          if (catalog_acknowledge && catalog_error) begin
            catalog_request <= 1'b0;
            hresp_q <= 1'b1;
            state <= StateError;
          end else if (catalog_acknowledge) begin
            catalog_request <= 1'b0;
            hreadyout_q <= 1'b1;
            state <= StateIdle;
          end else if (!core_ready) begin
            catalog_request <= 1'b0;
            hresp_q <= 1'b1;
            state <= StateError;
          end
        end

        StateCommitLoad: begin
          if (settled && (!core_ready || commit_busy)) begin
            hresp_q <= 1'b1;
            state <= StateError;
          end else if (commit_load) begin
            commit_request <= 1'b1;
            state <= StateCommitWait;
          end
        end

        StateCommitWait: begin
          if (commit_acknowledge) begin
            commit_request <= 1'b0;
            hreadyout_q <= 1'b1;
            state <= StateIdle;
          end else if (!core_ready) begin
            commit_request <= 1'b0;
            hresp_q <= 1'b1;
            state <= StateError;
          end
        end

        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == StateIdle) begin
      hrdata_q <= read_value;
    end else if (state == StateCatalogWait && catalog_acknowledge) begin
      hrdata_q <= catalog_read_data;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
