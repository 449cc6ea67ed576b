// Jeddahite-RHE row hash engine top level.
module rhe_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [511:0] ingress_tdata,
  input  logic [63:0]  ingress_tkeep,
  input  logic         ingress_tlast,

  output logic         result_tvalid,
  input  logic         result_tready,
  output logic [255:0] result_tdata,
  output logic [31:0]  result_tkeep,
  output logic [3:0]   result_tuser,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  // CORE READY
  logic [2:0] ready_count;
  logic       core_ready;
  logic       engine_idle;

  // CLOCK GATES
  logic control_clk;
  logic control_enable;
  logic merge_clk;
  logic merge_enable;
  logic commit_clock_enable;
  logic catalog_clock_enable;
  logic merge_clock_enable;

  // INGRESS AND LINKS
  logic           dispatch_enable;
  logic           row_started;
  logic           ingress_empty;
  logic [3:0]     link_valid;
  logic [3:0]     link_ready;
  logic [4*128-1:0] link_data;
  logic [3:0]     link_last;
  logic [4*5-1:0] link_bytes;
  logic [3:0]     link_error;
  logic [3:0]     dispatch_wake;
  logic [3:0]     partition_wake;

  // RESULTS
  logic [3:0]     hash_valid;
  logic [3:0]     hash_ready;
  logic [4*64-1:0] hash_data;
  logic [3:0]     hash_error;
  logic [2:0]     hashes_sent;

  // RELOAD
  logic        in_flight_zero;
  logic        active_copy;
  logic        commit_needed;
  logic        commit_open;
  logic        commit_copy;
  logic        reload_read;
  logic [7:0]  reload_address;
  logic [27:0] reload_descriptor;
  logic        reload_wake;
  logic        desc_write;
  logic [5:0]  desc_addr;
  logic [27:0] desc_data;
  logic        cfg_seed_load;
  logic [31:0] cfg_seed;

  // COMMIT HANDSHAKE
  logic        commit_request;
  logic        commit_request_core;
  logic        commit_acknowledge;
  logic        commit_acknowledge_fabric;
  logic [31:0] held_seed;
  logic [1:0]  held_table;
  logic        held_copy;

  // CATALOG HANDSHAKE
  logic        catalog_request;
  logic        catalog_request_core;
  logic        catalog_acknowledge;
  logic        catalog_acknowledge_fabric;
  logic        catalog_error;
  logic [31:0] catalog_read_data;
  logic        catalog_held_write;
  logic        catalog_held_copy;
  logic [7:0]  catalog_held_word;
  logic [31:0] catalog_held_data;

  // STATUS CROSSING
  logic core_ready_fabric;
  logic engine_idle_fabric;
  logic commit_needed_fabric;
  logic active_copy_fabric;

  // RESET SYNCHRONIZERS
  rhe_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  rhe_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (ahb_hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // CORE READY INDICATOR
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 3'd1;
      core_ready <= ready_count == 3'd7;
    end
  end

  // Registered so that only a flop drives the status synchronizer.
  always_ff @(posedge clk_core) begin
    engine_idle <= ingress_empty & in_flight_zero;
  end

  // CLOCK GATES
  assign control_enable = commit_clock_enable | catalog_clock_enable | ~core_reset_n;
  assign merge_enable = merge_clock_enable | ~core_reset_n;

  rhe_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rhe_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // INGRESS
  rhe_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .ingress_tvalid  (ingress_tvalid),
    .ingress_tready  (ingress_tready),
    .ingress_tdata   (ingress_tdata),
    .ingress_tkeep   (ingress_tkeep),
    .ingress_tlast   (ingress_tlast),
    .dispatch_enable (dispatch_enable),
    .row_started     (row_started),
    .ingress_empty   (ingress_empty),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .link_data       (link_data),
    .link_last       (link_last),
    .link_bytes      (link_bytes),
    .link_error      (link_error),
    .wake            (dispatch_wake)
  );

  // PARTITIONS
  assign partition_wake = dispatch_wake | {4{reload_wake}};

  rhe_partition u_partition0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .link_valid    (link_valid[0]),
    .link_ready    (link_ready[0]),
    .link_data     (link_data[127:0]),
    .link_last     (link_last[0]),
    .link_bytes    (link_bytes[4:0]),
    .link_error    (link_error[0]),
    .hash_valid    (hash_valid[0]),
    .hash_ready    (hash_ready[0]),
    .hash_data     (hash_data[63:0]),
    .hash_error    (hash_error[0]),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .cfg_seed_load (cfg_seed_load),
    .cfg_seed      (cfg_seed),
    .wake          (partition_wake[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rhe_partition u_partition1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .link_valid    (link_valid[1]),
    .link_ready    (link_ready[1]),
    .link_data     (link_data[255:128]),
    .link_last     (link_last[1]),
    .link_bytes    (link_bytes[9:5]),
    .link_error    (link_error[1]),
    .hash_valid    (hash_valid[1]),
    .hash_ready    (hash_ready[1]),
    .hash_data     (hash_data[127:64]),
    .hash_error    (hash_error[1]),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .cfg_seed_load (cfg_seed_load),
    .cfg_seed      (cfg_seed),
    .wake          (partition_wake[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rhe_partition u_partition2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .link_valid    (link_valid[2]),
    .link_ready    (link_ready[2]),
    .link_data     (link_data[383:256]),
    .link_last     (link_last[2]),
    .link_bytes    (link_bytes[14:10]),
    .link_error    (link_error[2]),
    .hash_valid    (hash_valid[2]),
    .hash_ready    (hash_ready[2]),
    .hash_data     (hash_data[191:128]),
    .hash_error    (hash_error[2]),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .cfg_seed_load (cfg_seed_load),
    .cfg_seed      (cfg_seed),
    .wake          (partition_wake[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rhe_partition u_partition3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .link_valid    (link_valid[3]),
    .link_ready    (link_ready[3]),
    .link_data     (link_data[511:384]),
    .link_last     (link_last[3]),
    .link_bytes    (link_bytes[19:15]),
    .link_error    (link_error[3]),
    .hash_valid    (hash_valid[3]),
    .hash_ready    (hash_ready[3]),
    .hash_data     (hash_data[255:192]),
    .hash_error    (hash_error[3]),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .cfg_seed_load (cfg_seed_load),
    .cfg_seed      (cfg_seed),
    .wake          (partition_wake[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Top chains are stitched after synthesis.
  assign scan_out[20:16] = '0;

  // MERGE
  rhe_merge u_merge (
    .clk           (merge_clk),
    .rst_n         (core_reset_n),
    .hash_valid    (hash_valid),
    .hash_ready    (hash_ready),
    .hash_data     (hash_data),
    .hash_error    (hash_error),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tkeep  (result_tkeep),
    .result_tuser  (result_tuser),
    .hashes_sent   (hashes_sent),
    .clock_enable  (merge_clock_enable)
  );

  // COMMIT AND CATALOG
  rhe_commit u_commit (
    .clk                (control_clk),
    .rst_n              (core_reset_n),
    .commit_request     (commit_request_core),
    .commit_acknowledge (commit_acknowledge),
    .held_seed          (held_seed),
    .held_table         (held_table),
    .held_copy          (held_copy),
    .row_started        (row_started),
    .hashes_sent        (hashes_sent),
    .dispatch_enable    (dispatch_enable),
    .in_flight_zero     (in_flight_zero),
    .active_copy        (active_copy),
    .commit_needed      (commit_needed),
    .commit_open        (commit_open),
    .commit_copy        (commit_copy),
    .reload_read        (reload_read),
    .reload_address     (reload_address),
    .reload_descriptor  (reload_descriptor),
    .reload_wake        (reload_wake),
    .desc_write         (desc_write),
    .desc_addr          (desc_addr),
    .desc_data          (desc_data),
    .cfg_seed_load      (cfg_seed_load),
    .cfg_seed           (cfg_seed),
    .clock_enable       (commit_clock_enable)
  );

  rhe_catalog u_catalog (
    .clk                 (control_clk),
    .rst_n               (core_reset_n),
    .catalog_request     (catalog_request_core),
    .catalog_acknowledge (catalog_acknowledge),
    .catalog_error       (catalog_error),
    .catalog_read_data   (catalog_read_data),
    .held_write          (catalog_held_write),
    .held_copy           (catalog_held_copy),
    .held_word           (catalog_held_word),
    .held_data           (catalog_held_data),
    .active_copy         (active_copy),
    .commit_needed       (commit_needed),
    .commit_open         (commit_open),
    .commit_copy         (commit_copy),
    .reload_read         (reload_read),
    .reload_address      (reload_address),
    .reload_descriptor   (reload_descriptor),
    .clock_enable        (catalog_clock_enable)
  );

  // CROSSINGS
  rhe_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk_core),
    .data_in  ({commit_request, catalog_request}),
    .data_out ({commit_request_core, catalog_request_core})
  );

  rhe_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk      (clk_fabric),
    .data_in  ({commit_acknowledge, catalog_acknowledge}),
    .data_out ({commit_acknowledge_fabric, catalog_acknowledge_fabric})
  );

  rhe_sync #(.WIDTH(4)) u_status_sync (
    .clk      (clk_fabric),
    .data_in  ({core_ready, engine_idle, commit_needed, active_copy}),
    .data_out ({core_ready_fabric, engine_idle_fabric, commit_needed_fabric, active_copy_fabric})
  );

  // AHB-LITE SLAVE
  rhe_ahb_slave u_ahb_slave (
    .clk                 (clk_fabric),
    .rst_n               (fabric_reset_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .core_ready          (core_ready_fabric),
    .engine_idle         (engine_idle_fabric),
    .commit_needed       (commit_needed_fabric),
    .active_copy         (active_copy_fabric),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge_fabric),
    .held_seed           (held_seed),
    .held_table          (held_table),
    .held_copy           (held_copy),
    .catalog_request     (catalog_request),
    .catalog_acknowledge (catalog_acknowledge_fabric),
    .catalog_error       (catalog_error),
    .catalog_read_data   (catalog_read_data),
    .catalog_held_write  (catalog_held_write),
    .catalog_held_copy   (catalog_held_copy),
    .catalog_held_word   (catalog_held_word),
    .catalog_held_data   (catalog_held_data)
  );

endmodule
