// Self-checking top-level bench of the row hash engine.
`timescale 1ns / 1ps

module rhe_tb;

  // LIMITS
  localparam int MaxBeats = 16384;
  localparam int MaxRows = 4096;
  localparam int MaxTickets = 16384;
  localparam int MaxResults = 16384;

  // SETTINGS AND EXPECTATIONS
  localparam int SettingA = 0;
  localparam int SettingB = 1;

  localparam int ExpectA = 0;
  localparam int ExpectB = 1;
  localparam int ExpectEither = 2;

  // REGISTER MAP
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrSeed = 12'h008;
  localparam logic [11:0] AddrTable = 12'h00C;
  localparam logic [11:0] AddrCommit = 12'h010;
  localparam logic [11:0] AddrCatalog0 = 12'h400;
  localparam logic [11:0] AddrCatalog1 = 12'h800;
  localparam logic [31:0] IdValue = 32'h52484501;

  // STATUS BITS
  localparam logic [4:0] CommitBusy = 5'b0_0001;
  localparam logic [4:0] EngineIdle = 5'b0_0010;
  localparam logic [4:0] CommitNeeded = 5'b0_0100;
  localparam logic [4:0] ActiveCopy = 5'b0_1000;
  localparam logic [4:0] CoreInReset = 5'b1_0000;
  localparam logic [4:0] NoBits = 5'b0_0000;
  localparam logic [4:0] AllBits = 5'b1_1111;

  // AHB CODES
  localparam logic [1:0] TransIdle = 2'b00;
  localparam logic [1:0] TransBusy = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [2:0] SizeWord = 3'd2;

  // BOUNDS
  // The COMMIT write waits only for the request to cross into the core and the
  // acknowledge to cross back, two synchronizers, so twelve wait states is ample.
  localparam int CommitWaitLimit = 12;
  // A transfer in the first cycle after ahb_hresetn rises may wait this long.
  localparam int FabricReleaseWaitLimit = 2;
  // A catalog access there waits two cycles of reset release and the
  // seven-cycle settle on top of its 5 to 7 wait states.
  localparam int CatalogReleaseWaitLimit = 13;
  localparam int AhbWaitLimit = 2000;
  // With the result port open, commit_busy of a commit behind one 4 KB row
  // falls well inside 2 us: 256 cycles of hashing, a reload of 64 cycles.
  localparam int CommitBusyLimitCycles = 2000;
  localparam int CommitDoneLimitCycles = 40000;
  // With the core clock slower than the fabric clock, a request caught by the
  // core's synchronizer is taken more than two fabric cycles after a fabric
  // reset that hit the COMMIT has cleared TABLE.
  localparam real SlowCorePeriodNs = 4.0;

  // RATES
  // A rate passes at 98% of the one the hash rules and the ingress bus give. The
  // word_end case has 63 columns of at most 16 bytes a row, so a partition takes
  // 63 cycles a row and the block four rows in that time.
  localparam real RateShare = 0.98;
  localparam real LongFieldBytesPerCycle = 64.0;
  localparam real ShortRowsPerCycle = 1.0;
  localparam int WordEndColumns = 63;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_fabric = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  logic ingress_tvalid = 1'b0;
  logic ingress_tready;
  logic [511:0] ingress_tdata = '0;
  logic [63:0] ingress_tkeep = '0;
  logic ingress_tlast = 1'b0;

  logic result_tvalid;
  logic result_tready = 1'b0;
  logic [255:0] result_tdata;
  logic [31:0] result_tkeep;
  logic [3:0] result_tuser;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TransIdle;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SizeWord;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // A single slave on the bus, so the bus HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rhe_top dut (.*);

  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 1.0;
  real nominal_core_period_ns = 1.0;
  bit bench_failed = 1'b0;

  // REPORTING
  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write to";
    return "read of";
  endfunction

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  string failure_reason = "";

  // The first failure ends the run at the end of its time step
  task automatic fail(input string reason);
    if (!bench_failed) failure_reason = reason;
    bench_failed = 1'b1;
  endtask

  initial begin
    wait (bench_failed);
    $display("BENCH FAIL %s: %s at %s", test_name, failure_reason, now_text());
    $finish;
  end

  // CLOCKS
  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
    nominal_core_period_ns = core_period_ns;
    // Offset so that no core edge meets a fabric edge at the nominal periods
    #0.1;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial forever #1.25 clk_fabric = ~clk_fabric;

  longint fabric_cycle = 0;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // CASE DATA
  logic [639:0] beat_mem [MaxBeats];
  logic [64:0] result_a_mem [MaxRows];
  logic [64:0] result_b_mem [MaxRows];
  logic [31:0] catalog_mem [512];
  logic [31:0] settings_mem [8];
  logic [31:0] row_mem [MaxRows];
  string case_name = "";
  int case_beats = 0;
  int case_rows = 0;
  logic [31:0] seed_of [2];
  logic [31:0] table_of [2];
  int copy_of [2];

  function automatic int row_first(input int row);
    return int'(row_mem[row][15:0]);
  endfunction

  function automatic int row_beats(input int row);
    return int'(row_mem[row][31:16]);
  endfunction

  function automatic int row_bytes(input int row);
    logic [639:0] last_beat;
    last_beat = beat_mem[row_first(row) + row_beats(row) - 1];
    return 64 * (row_beats(row) - 1) + $countones(last_beat[575:512]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "settings.hex"}, settings_mem);
    case_beats = int'(settings_mem[6]);
    case_rows = int'(settings_mem[7]);
    if (case_beats < 1 || case_beats > MaxBeats || case_rows < 1 || case_rows > MaxRows)
      fail($sformatf("case %s: %0d beats and %0d rows do not fit the bench", name, case_beats,
                     case_rows));
    $readmemh({folder, "beats.hex"}, beat_mem, 0, case_beats - 1);
    $readmemh({folder, "rows.hex"}, row_mem, 0, case_rows - 1);
    $readmemh({folder, "results_a.hex"}, result_a_mem, 0, case_rows - 1);
    $readmemh({folder, "results_b.hex"}, result_b_mem, 0, case_rows - 1);
    $readmemh({folder, "catalog.hex"}, catalog_mem);
    for (int setting = 0; setting < 2; setting++) begin
      seed_of[setting] = settings_mem[3 * setting];
      table_of[setting] = settings_mem[3 * setting + 1];
      copy_of[setting] = int'(settings_mem[3 * setting + 2][0]);
    end
    for (int row = 0; row < case_rows; row++)
      if (row_beats(row) < 1 || row_first(row) + row_beats(row) > case_beats)
        fail($sformatf("case %s: row %0d lies outside its beats", name, row));
    case_name = name;
  endtask

  // RESETS
  bit checks_armed = 1'b0;
  int reset_edges = 0;
  int release_edges = 1000;

  // The synchronized reset asserts at once but flops take it at the next edge,
  // so outputs are judged from the second edge of a reset on.
  always @(posedge clk_core) begin
    if (checks_armed) begin
      if (!rst_core_n && reset_edges >= 1) begin
        if (ingress_tready !== 1'b0) fail("ingress_tready is not 0 while the core is in reset");
        if (result_tvalid !== 1'b0) fail("result_tvalid is not 0 while the core is in reset");
      end
      if (rst_core_n && release_edges < 3 && ingress_tready !== 1'b0)
        fail($sformatf("ingress_tready is not 0 in cycle %0d after rst_core_n rose",
                       release_edges + 1));
    end

    if (!rst_core_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000) release_edges = release_edges + 1;
    end
  end

  // PSEUDO-RANDOM STREAMS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // TICKETS
  // Every row offered gets a ticket; the ticket names the case row and the
  // settings its result must match.
  int ticket_row [MaxTickets];
  int ticket_code [MaxTickets];
  int ticket_lead [MaxTickets];
  int ticket_pause [MaxTickets];
  int ticket_count = 0;
  int send_queue [$];
  int expect_queue [$];

  task automatic queue_rows(input int first, input int count, input int code);
    @(negedge clk_core);
    if (first + count > case_rows) fail($sformatf("rows %0d to %0d are not in case %s", first,
                                                  first + count - 1, case_name));
    if (ticket_count + count > MaxTickets) fail("too many rows for the bench");
    for (int row = first; row < first + count; row++) begin
      ticket_row[ticket_count] = row;
      ticket_code[ticket_count] = code;
      ticket_lead[ticket_count] = 0;
      ticket_pause[ticket_count] = 0;
      send_queue.push_back(ticket_count);
      expect_queue.push_back(ticket_count);
      ticket_count = ticket_count + 1;
    end
  endtask

  // INGRESS DRIVER
  int drive_ticket = -1;
  int drive_beat = 0;
  bit driver_hold = 1'b0;
  int gap_percent = 0;
  bit drop_after_last = 1'b0;
  int last_started_ticket = -1;
  int beats_accepted = 0;
  int stall_cycles = 0;
  logic [31:0] gap_random = 32'h1234_5678;
  logic [31:0] commit_random = 32'h2468_ACE1;

  // DMA pause: no beat from beat pause_beat of ticket pause_ticket on while armed
  bit pause_armed = 1'b0;
  int pause_ticket = -1;
  int pause_beat = 0;
  bit dma_paused = 1'b0;

  // Idle cycles owed before a ticket's first beat or before its last beat
  int idle_left = 0;

  task automatic offer_beat();
    logic [639:0] beat;
    beat = beat_mem[row_first(ticket_row[drive_ticket]) + drive_beat];
    ingress_tdata <= beat[511:0];
    ingress_tkeep <= beat[575:512];
    ingress_tlast <= beat[576];
    ingress_tvalid <= 1'b1;
  endtask

  bit driver_saw_reset = 1'b0;

  always @(posedge clk_core) begin
    bit taken;
    bit last_taken;
    stall_cycles = (ingress_tvalid && !ingress_tready) ? stall_cycles + 1 : 0;

    // The first edge after a core reset starts a new row, abandoning the cut one
    if (driver_hold && rst_core_n && driver_saw_reset) begin
      driver_hold = 1'b0;
      drive_ticket = -1;
      idle_left = 0;
      if (send_queue.size() != 0) begin
        drive_ticket = send_queue.pop_front();
        drive_beat = 0;
        offer_beat();
      end else begin
        ingress_tvalid <= 1'b0;
      end
    end else if (!driver_hold) begin
      taken = ingress_tvalid && ingress_tready && rst_core_n;
      last_taken = 1'b0;
      if (taken) begin
        beats_accepted = beats_accepted + 1;
        if (drive_beat == 0) last_started_ticket = drive_ticket;
        if (drive_beat == row_beats(ticket_row[drive_ticket]) - 1) begin
          drive_ticket = -1;
          last_taken = 1'b1;
        end else begin
          drive_beat = drive_beat + 1;
        end
      end
      if (!ingress_tvalid || taken) begin
        gap_random = next_random(gap_random);
        if (drop_after_last && last_taken) begin
          ingress_tvalid <= 1'b0;
        end else begin
          if (drive_ticket < 0 && send_queue.size() != 0) begin
            drive_ticket = send_queue.pop_front();
            drive_beat = 0;
            idle_left = ticket_lead[drive_ticket];
          end else if (taken && drive_ticket >= 0
                       && drive_beat == row_beats(ticket_row[drive_ticket]) - 1) begin
            idle_left = ticket_pause[drive_ticket];
          end
          dma_paused = pause_armed && drive_ticket == pause_ticket && drive_beat == pause_beat;
          if (drive_ticket >= 0 && idle_left > 0) begin
            idle_left = idle_left - 1;
            ingress_tvalid <= 1'b0;
          end else if (drive_ticket >= 0 && !dma_paused
                       && int'(gap_random % 100) >= gap_percent) begin
            offer_beat();
          end else begin
            ingress_tvalid <= 1'b0;
          end
        end
      end
    end
    driver_saw_reset = !rst_core_n;
  end

  function automatic bit sending_done();
    return send_queue.size() == 0 && drive_ticket < 0;
  endfunction

  // RESULT MONITOR
  bit ready_hold_low = 1'b1;
  int ready_low_percent = 0;
  logic [31:0] ready_random = 32'h8765_4321;
  bit switched = 1'b0;
  int b_from_ticket = MaxTickets;
  int result_count = 0;
  longint result_cycle [MaxResults];
  real result_time [MaxResults];
  bit previous_stalled = 1'b0;
  logic [255:0] previous_tdata;
  logic [31:0] previous_tkeep;
  logic [3:0] previous_tuser;

  task automatic check_result(input logic [63:0] hash, input logic error);
    int ticket;
    int row;
    int code;
    bit match_a;
    bit match_b;
    bit want_a;
    bit want_b;
    string expected_text;
    if (expect_queue.size() == 0)
      fail($sformatf("result %016h error %0d arrived with no row outstanding", hash, error));
    ticket = expect_queue.pop_front();
    row = ticket_row[ticket];
    code = ticket_code[ticket];
    match_a = {error, hash} == result_a_mem[row];
    match_b = {error, hash} == result_b_mem[row];
    want_a = code == ExpectA || (code == ExpectEither && !switched && ticket < b_from_ticket);
    want_b = code == ExpectB || code == ExpectEither;
    if (!((want_a && match_a) || (want_b && match_b))) begin
      expected_text = "";
      if (want_a) expected_text = $sformatf("A %016h error %0d", result_a_mem[row][63:0],
                                            result_a_mem[row][64]);
      if (want_a && want_b) expected_text = {expected_text, " or "};
      if (want_b) expected_text = {expected_text, $sformatf("B %016h error %0d",
                                                            result_b_mem[row][63:0],
                                                            result_b_mem[row][64])};
      fail($sformatf("row %0d of %s (result %0d): got hash %016h error %0d, expected %s", row,
                     case_name, result_count, hash, error, expected_text));
    end
    if (code == ExpectEither && !match_a) switched = 1'b1;
    if (result_count < MaxResults) begin
      result_cycle[result_count] = core_cycle;
      result_time[result_count] = $realtime;
    end
    result_count = result_count + 1;
  endtask

  always @(posedge clk_core) begin
    int hashes;
    if (checks_armed && rst_core_n) begin
      if (previous_stalled && (result_tvalid !== 1'b1 || result_tdata !== previous_tdata ||
                               result_tkeep !== previous_tkeep || result_tuser !== previous_tuser))
        fail("result beat changed or was withdrawn before TREADY");
      if (result_tvalid && result_tready) begin
        case (result_tkeep)
          32'h0000_00FF: hashes = 1;
          32'h0000_FFFF: hashes = 2;
          32'h00FF_FFFF: hashes = 3;
          32'hFFFF_FFFF: hashes = 4;
          default: begin
            hashes = 0;
            fail($sformatf("result TKEEP %08h is not a prefix of whole hashes", result_tkeep));
          end
        endcase
        if (hashes < 4 && (result_tuser >> hashes) != 4'd0)
          fail($sformatf("result TUSER %b marks an absent hash (TKEEP %08h)", result_tuser,
                         result_tkeep));
        for (int position = 0; position < hashes; position++)
          check_result(result_tdata[64*position+:64], result_tuser[position]);
      end
      previous_stalled = result_tvalid && !result_tready;
      previous_tdata = result_tdata;
      previous_tkeep = result_tkeep;
      previous_tuser = result_tuser;
    end else begin
      previous_stalled = 1'b0;
    end

    ready_random = next_random(ready_random);
    if (ready_hold_low) result_tready <= 1'b0;
    else result_tready <= int'(ready_random % 100) >= ready_low_percent;
  end

  // RESULT PORT AT REST
  // TKEEP and TUSER are 0 whenever TVALID is low. Dispatch waits from a core
  // reset until the next COMMIT, and otherwise a row is in the engine only
  // while its result is expected; with no row in the engine TDATA must hold.
  bit dispatch_held = 1'b1;
  logic [3:0] reset_history = '0;
  bit previous_at_rest = 1'b0;
  logic [255:0] rest_tdata;

  always @(posedge clk_core) begin
    bit settled;
    bit at_rest;
    if (!rst_core_n) dispatch_held = 1'b1;

    // The synchronized reset releases two cycles after rst_core_n rises and
    // the merge takes it at the next edge, so the port is judged from the
    // fourth cycle on.
    reset_history = {reset_history[2:0], rst_core_n};
    settled = checks_armed && reset_history == 4'b1111;

    // Invalid beat
    if (settled && result_tvalid === 1'b0 && (result_tkeep !== '0 || result_tuser !== '0))
      fail($sformatf("result TKEEP %08h TUSER %b while TVALID is low", result_tkeep,
                     result_tuser));

    // Empty engine
    at_rest = settled && result_tvalid === 1'b0 && (dispatch_held || expect_queue.size() == 0);
    if (at_rest && previous_at_rest && result_tdata !== rest_tdata)
      fail($sformatf("result TDATA changed from %h to %h with no row in the engine", rest_tdata,
                     result_tdata));
    previous_at_rest = at_rest;
    rest_tdata = result_tdata;
  end

  task automatic expect_switch_reset();
    @(negedge clk_core);
    switched = 1'b0;
    b_from_ticket = MaxTickets;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // The new period applies from the next rising edge on.
  task automatic set_core_period(input real period_ns);
    @(negedge clk_core);
    core_period_ns = period_ns;
  endtask

  task automatic wait_results(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (expect_queue.size() != 0 || !sending_done()) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > limit_cycles)
        fail($sformatf("%s: %0d results missing, %0d rows not yet taken, after %0d cycles", what,
                       expect_queue.size(), send_queue.size() + (drive_ticket >= 0),
                       limit_cycles));
    end
  endtask

  task automatic wait_sent(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!sending_done()) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > limit_cycles) fail($sformatf("%s: rows not taken after %0d cycles", what,
                                                limit_cycles));
    end
  endtask

  task automatic wait_result_count(input int count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (result_count < count) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > limit_cycles) fail($sformatf("%s: only %0d of %0d results after %0d cycles",
                                                what, result_count, count, limit_cycles));
    end
  endtask

  task automatic drop_outstanding();
    send_queue.delete();
    expect_queue.delete();
  endtask

  // AHB-LITE MASTER
  // One process drives the bus; the tasks below hand it a request and wait.
  bit request_pending = 1'b0;
  logic [1:0] request_trans;
  bit request_select;
  bit request_write;
  logic [11:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_data;
  bit request_release;
  bit request_checked;
  bit request_expect_error;
  int request_max_waits;
  bit request_compare;
  logic [31:0] request_expected;
  string request_what;
  logic [31:0] reply_data;
  bit reply_error;
  int reply_waits;

  // The master drives and samples on falling edges, half a cycle away from
  // the slave's flops.
  initial forever begin
    bit error_first;
    int guard;
    wait (request_pending);
    @(negedge clk_fabric);
    if (request_release) ahb_hresetn = 1'b1;
    ahb_hsel = request_select;
    ahb_htrans = request_trans;
    ahb_hwrite = request_write;
    ahb_haddr = request_address;
    ahb_hsize = request_size;

    // Address phase
    guard = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge clk_fabric);
      guard = guard + 1;
      if (guard > AhbWaitLimit)
        fail($sformatf("%s: address phase to %03h never taken, HREADY low", request_what,
                       request_address));
    end
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = TransIdle;
    ahb_hwrite = 1'b0;
    ahb_hwdata = request_data;

    // Data phase
    reply_waits = 0;
    error_first = 1'b0;
    forever begin
      if (error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail($sformatf("%s: ERROR response to %03h not held into its second cycle",
                       request_what, request_address));
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hreadyout !== 1'b0 || $isunknown(ahb_hresp))
        fail($sformatf("%s: HREADYOUT or HRESP unknown in the data phase to %03h",
                       request_what, request_address));
      error_first = ahb_hresp;
      reply_waits = reply_waits + 1;
      if (reply_waits > AhbWaitLimit)
        fail($sformatf("%s: transfer to %03h still waiting after %0d fabric cycles",
                       request_what, request_address, AhbWaitLimit));
      @(negedge clk_fabric);
    end
    if ($isunknown(ahb_hresp))
      fail($sformatf("%s: HRESP unknown at the end of the transfer to %03h", request_what,
                     request_address));
    if (ahb_hresp && !error_first)
      fail($sformatf("%s: ERROR response to %03h in a single cycle", request_what,
                     request_address));
    reply_error = ahb_hresp;
    reply_data = ahb_hrdata;

    // Response checks
    if (request_checked) begin
      if (reply_error != request_expect_error)
        fail($sformatf("%s: %s %03h got %s, expected %s", request_what,
                       access_name(request_write), request_address,
                       response_name(reply_error), response_name(request_expect_error)));
      if (!reply_error && reply_waits > request_max_waits)
        fail($sformatf("%s: %s %03h took %0d wait states, at most %0d allowed", request_what,
                       access_name(request_write), request_address, reply_waits,
                       request_max_waits));
      if (!reply_error && !request_write && $isunknown(reply_data))
        fail($sformatf("%s: read of %03h returned %08h", request_what, request_address,
                       reply_data));
      if (request_compare && reply_data !== request_expected)
        fail($sformatf("%s: %03h read %08h, expected %08h", request_what, request_address,
                       reply_data, request_expected));
    end
    @(posedge clk_fabric);
    request_pending = 1'b0;
  end

  task automatic ahb_call(input logic [1:0] trans, input bit select, input bit write,
                          input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, input bit release_fabric_reset,
                          input bit checked, input bit expect_error, input int max_waits,
                          input bit compare, input logic [31:0] expected, input string what);
    request_trans = trans;
    request_select = select;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = data;
    request_release = release_fabric_reset;
    request_checked = checked;
    request_expect_error = expect_error;
    request_max_waits = max_waits;
    request_compare = compare;
    request_expected = expected;
    request_what = what;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic ahb_transfer(input logic [1:0] trans, input bit select, input bit write,
                              input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, input bit release_fabric_reset,
                              output logic [31:0] read_data, output bit error,
                              output int waits);
    ahb_call(trans, select, write, address, size, write_data, release_fabric_reset, 1'b0, 1'b0,
             0, 1'b0, '0, "transfer");
    read_data = reply_data;
    error = reply_error;
    waits = reply_waits;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, input int max_waits, input string what);
    ahb_call(TransNonseq, 1'b1, 1'b1, address, SizeWord, data, 1'b0, 1'b1, expect_error,
             max_waits, 1'b0, '0, what);
  endtask

  task automatic read_word(input logic [11:0] address, input bit expect_error,
                           input int max_waits, input string what, output logic [31:0] data);
    ahb_call(TransNonseq, 1'b1, 1'b0, address, SizeWord, '0, 1'b0, 1'b1, expect_error,
             max_waits, 1'b0, '0, what);
    data = reply_data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input int max_waits, input string what);
    ahb_call(TransNonseq, 1'b1, 1'b0, address, SizeWord, '0, 1'b0, 1'b1, 1'b0, max_waits,
             1'b1, expected, what);
  endtask

  function automatic logic [11:0] catalog_address(input int copy, input int word);
    return (copy == 0 ? AddrCatalog0 : AddrCatalog1) + 12'(4 * word);
  endfunction

  // STATUS AND COMMIT
  int active_copy = 0;
  real commit_done_time = 0.0;

  task automatic read_status(output logic [31:0] status);
    read_word(AddrStatus, 1'b0, 0, "STATUS", status);
    if (status[31:5] != '0) fail($sformatf("STATUS %08h sets bits 31:5", status));
  endtask

  task automatic poll_status(input logic [4:0] mask, input logic [4:0] value,
                             input int limit_cycles, input string what,
                             output logic [31:0] status);
    longint start;
    start = core_cycle;
    forever begin
      read_status(status);
      if ((status[4:0] & mask) == value) break;
      if (core_cycle - start > limit_cycles)
        fail($sformatf("%s: STATUS still %08h after %0d core cycles", what, status,
                       limit_cycles));
    end
  endtask

  task automatic expect_status(input logic [4:0] mask, input logic [4:0] value,
                               input string what);
    logic [31:0] status;
    read_status(status);
    if ((status[4:0] & mask) != value)
      fail($sformatf("%s: STATUS %08h, expected bits %05b under mask %05b", what, status,
                     value, mask));
  endtask

  task automatic write_table(input int setting, input int hw_copy);
    int word;
    for (int entry = 0; entry < 64; entry++) begin
      word = 64 * int'(table_of[setting][1:0]) + entry;
      write_word(catalog_address(hw_copy, word), catalog_mem[256*copy_of[setting]+word], 1'b0,
                 AhbWaitLimit, "catalog load");
    end
  endtask

  task automatic write_settings(input int setting);
    write_word(AddrSeed, seed_of[setting], 1'b0, 0, "SEED");
    write_word(AddrTable, table_of[setting], 1'b0, 0, "TABLE");
  endtask

  task automatic commit_copy(input int copy);
    dispatch_held = 1'b0;
    write_word(AddrCommit, 32'(copy), 1'b0, CommitWaitLimit, "COMMIT");
    commit_done_time = $realtime;
  endtask

  // Rows whose first beat is taken after the COMMIT write has completed can
  // only have started after the core took the request.
  task automatic commit_copy_switching(input int copy);
    commit_copy(copy);
    b_from_ticket = last_started_ticket + 1;
  endtask

  task automatic wait_commit(input int copy, input string what);
    logic [31:0] status;
    poll_status(CommitBusy | CommitNeeded, NoBits, CommitDoneLimitCycles, what, status);
    // STATUS bits from the core lag by up to four fabric cycles
    repeat (5) @(posedge clk_fabric);
    read_status(status);
    if ((status[4:0] & (CommitNeeded | ActiveCopy)) != (copy[0] ? ActiveCopy : NoBits))
      fail($sformatf("%s: STATUS %08h after the commit of copy %0d", what, status, copy));
    active_copy = copy;
  endtask

  // RESET SEQUENCES
  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    driver_hold = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // rst_core_n rises in the address phase, so the slave samples the access at
  // the first fabric edge after the rise.
  task automatic release_core_with_access(input logic [11:0] address, input logic [31:0] data,
                                          input string what);
    fork
      write_word(address, data, 1'b1, 0, what);
      begin
        @(negedge clk_fabric);
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    repeat (8) @(posedge clk_fabric);
    poll_status(CommitBusy | CoreInReset, NoBits, 2000, what, status);
    if ((status[4:0] & CommitNeeded) == NoBits)
      fail($sformatf("%s: STATUS %08h after a core reset, expected commit_needed", what, status));
  endtask

  task automatic assert_fabric_reset(input int cycles);
    @(negedge clk_fabric);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(negedge clk_fabric);
  endtask

  task automatic fabric_release_transfer(input bit write, input logic [11:0] address,
                                         input logic [31:0] data, input string what,
                                         output logic [31:0] read_data);
    bit error;
    int waits;
    ahb_transfer(TransNonseq, 1'b1, write, address, SizeWord, data, 1'b1, read_data, error,
                 waits);
    if (error || waits > FabricReleaseWaitLimit)
      fail($sformatf("%s: transfer in the first cycle after ahb_hresetn rose got %s after %0d wait states",
                     what, response_name(error), waits));
  endtask

  task automatic bring_up(input int setting, input bit both_tables);
    wait_core_cycles(16);
    repeat (4) @(posedge clk_fabric);
    checks_armed = 1'b1;
    ready_hold_low = 1'b0;
    release_core_reset();
    @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    wait_core_ready("bring-up");
    write_table(setting, copy_of[setting]);
    if (both_tables) write_table(1 - setting, copy_of[1-setting]);
    write_settings(setting);
    commit_copy(copy_of[setting]);
    wait_commit(copy_of[setting], "bring-up commit");
  endtask

  task automatic recommit_after_core_reset(input int setting, input bit both_tables);
    write_table(setting, copy_of[setting]);
    if (both_tables) write_table(1 - setting, copy_of[1-setting]);
    write_settings(setting);
    commit_copy(copy_of[setting]);
    wait_commit(copy_of[setting], "commit after core reset");
  endtask

  task automatic wait_engine_idle(input string what);
    logic [31:0] status;
    poll_status(EngineIdle, EngineIdle, 4000, what, status);
  endtask

  // Commits a setting of the loaded case into the standby copy on a busy-free engine
  task automatic commit_into_standby(input int setting, input string what);
    int standby;
    standby = 1 - active_copy;
    write_table(setting, standby);
    write_settings(setting);
    commit_copy(standby);
    wait_commit(standby, what);
  endtask

  // RUN: WORKLOAD
  // A rate is taken between the results that close the first and the seventh
  // eighth of the phase: the rows whose results arrive after the first and up
  // to the second, over the core cycles between the two arrivals.
  task automatic run_workload();
    int first;
    int early;
    int late;
    longint bytes;
    real rate;
    real idle_start;

    // Long fields
    load_case("workload_long");
    bring_up(SettingA, 1'b0);
    first = result_count;
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_beats * 4 + 4000, "long-field phase");
    early = first + case_rows / 8 - 1;
    late = first + case_rows * 7 / 8 - 1;
    bytes = 0;
    for (int result = early + 1; result <= late; result++) bytes += row_bytes(result - first);
    rate = real'(bytes) / real'(result_cycle[late] - result_cycle[early]);
    $display("FIGURE long_field_bytes_per_cycle %0.2f", rate);
    if (rate < RateShare * LongFieldBytesPerCycle)
      fail($sformatf("long fields at %0.2f bytes a cycle, below %0.2f", rate,
                     RateShare * LongFieldBytesPerCycle));
    $display("FIGURE busy_start_ns %0d", $rtoi(result_time[early]));
    $display("FIGURE busy_end_ns %0d", $rtoi(result_time[late]));

    // Short rows
    load_case("workload_short");
    commit_into_standby(SettingA, "short-row commit");
    first = result_count;
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_beats * 8 + 4000, "short-row phase");
    early = first + case_rows / 8 - 1;
    late = first + case_rows * 7 / 8 - 1;
    rate = real'(late - early) / real'(result_cycle[late] - result_cycle[early]);
    $display("FIGURE short_rows_per_cycle %0.3f", rate);
    if (rate < RateShare * ShortRowsPerCycle)
      fail($sformatf("short rows at %0.3f a cycle, below %0.3f", rate,
                     RateShare * ShortRowsPerCycle));

    // Idle window
    wait_engine_idle("idle window");
    wait_core_cycles(100);
    idle_start = $realtime;
    wait_core_cycles($rtoi(2100.0 / core_period_ns) + 1);
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));

    // Length prefixes in the last byte of a word
    // Every row has 31 fields whose prefix starts in byte 15 of a link word and
    // whose data still fits the window, so none of them costs a second cycle.
    load_case("word_end");
    commit_into_standby(SettingA, "word-end commit");
    first = result_count;
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_rows * WordEndColumns * 2 + 4000, "word-end phase");
    early = first + case_rows / 8 - 1;
    late = first + case_rows * 7 / 8 - 1;
    rate = real'(late - early) / real'(result_cycle[late] - result_cycle[early]);
    $display("word-end rows at %0.4f a cycle, %0.1f cycles a row in a partition", rate,
             4.0 / rate);
    if (rate < RateShare * 4.0 / real'(WordEndColumns))
      fail($sformatf("word-end rows at %0.4f a cycle, below %0.4f", rate,
                     RateShare * 4.0 / real'(WordEndColumns)));
  endtask

  // RUN: MIXED
  // Odd seeds use settings A with moderate gaps and back-pressure, even seeds
  // settings B with the result port mostly stalled.
  task automatic run_mixed();
    int setting;
    setting = (seed % 2 == 1) ? SettingA : SettingB;
    gap_percent = (seed % 2 == 1) ? 25 : 10;
    ready_low_percent = (seed % 2 == 1) ? 30 : 75;
    load_case("mixed");
    bring_up(setting, 1'b0);
    queue_rows(0, case_rows, setting == SettingA ? ExpectA : ExpectB);

    // Repeated commits of the active settings at random times under traffic,
    // each meeting another drain length; the first third of the rows runs
    // without them
    wait_result_count(case_rows / 3, case_beats * 20 + 20000, "rows before the repeated commits");
    for (int round = 0; round < 4; round++) begin
      commit_random = next_random(commit_random);
      wait_core_cycles(40 + int'(commit_random % 160));
      if (sending_done())
        fail($sformatf("rows ran out before repeated commit %0d; the run needs more rows", round));
      commit_copy(copy_of[setting]);
      wait_commit(copy_of[setting], $sformatf("repeated commit %0d under traffic", round));
    end
    wait_results(case_beats * 20 + 20000, "mixed rows");
  endtask

  // RUN: MALFORMED
  task automatic run_malformed();
    load_case("malformed");
    gap_percent = 10;
    ready_low_percent = 10;
    bring_up(SettingA, 1'b1);
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_beats * 8 + 8000, "malformed rows, settings A");
    wait_engine_idle("malformed, before commit B");
    write_settings(SettingB);
    commit_copy(copy_of[SettingB]);
    wait_commit(copy_of[SettingB], "malformed, commit B");
    queue_rows(0, case_rows, ExpectB);
    wait_results(case_beats * 8 + 8000, "malformed rows, settings B");

    // Key strings with strip set that run past the row end
    load_case("strip_overrun");
    wait_engine_idle("strip overrun, before commit A");
    commit_into_standby(SettingA, "strip overrun, commit A");
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_beats * 8 + 8000, "strip overrun rows, settings A");
    wait_engine_idle("strip overrun, before commit B");
    commit_into_standby(SettingB, "strip overrun, commit B");
    queue_rows(0, case_rows, ExpectB);
    wait_results(case_beats * 8 + 8000, "strip overrun rows, settings B");
  endtask

  // RUN: LIMITS
  task automatic run_limits();
    load_case("limits");
    bring_up(SettingA, 1'b1);
    queue_rows(0, case_rows, ExpectA);
    wait_results(case_beats * 8 + 8000, "limit rows, settings A");
    wait_engine_idle("limits, before commit B");
    write_settings(SettingB);
    commit_copy(copy_of[SettingB]);
    wait_commit(copy_of[SettingB], "limits, commit B");
    queue_rows(0, case_rows, ExpectB);
    wait_results(case_beats * 8 + 8000, "limit rows, settings B");
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    int cut_row;
    int resend_row;
    int results_before;
    int waited;
    int last_row;
    logic [31:0] unused;

    load_case("mixed");
    bring_up(SettingA, 1'b0);
    cut_row = -1;
    for (int beats = 4; beats >= 3 && cut_row < 0; beats--)
      for (int row = 8; row < case_rows && cut_row < 0; row++) if (row_beats(row) >= beats) cut_row = row;
    if (cut_row < 0) fail("case mixed has no row of three beats or more after row 8");
    last_row = (cut_row + 24 < case_rows) ? cut_row + 24 : case_rows - 1;
    queue_rows(0, cut_row + 4, ExpectA);

    // Cut the row after its first beat has been taken
    waited = 0;
    while (!(drive_ticket >= 0 && ticket_row[drive_ticket] == cut_row && drive_beat == 1)) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > 20000) fail($sformatf("row %0d never reached its second beat", cut_row));
    end
    assert_core_reset();
    resend_row = (expect_queue.size() != 0) ? ticket_row[expect_queue[0]] : cut_row;
    drop_outstanding();
    results_before = result_count;
    queue_rows(resend_row, last_row - resend_row + 1, ExpectA);

    // Inside the reset
    repeat (6) @(posedge clk_fabric);
    expect_status(CoreInReset, CoreInReset, "core reset, STATUS core_in_reset");
    read_expect(AddrSeed, seed_of[SettingA], 0, "SEED during core reset");
    read_word(catalog_address(0, 0), 1'b1, 0, "catalog read during core reset", unused);
    wait_core_cycles(20);
    if (ingress_tvalid !== 1'b1 || beats_accepted == 0)
      fail("the held beat was not offered through the core reset");
    release_core_with_access(catalog_address(copy_of[SettingA], 64 * int'(table_of[SettingA][1:0])),
                             catalog_mem[256*copy_of[SettingA]+64*int'(table_of[SettingA][1:0])],
                             "core reset");

    // Recommit and resend
    wait_core_ready("after core reset");
    if (result_count != results_before) fail("a result left before the commit after core reset");
    write_table(SettingA, copy_of[SettingA]);
    write_settings(SettingA);
    commit_copy(copy_of[SettingA]);
    if (result_count != results_before)
      fail("a result left before the commit after core reset completed");
    wait_commit(copy_of[SettingA], "commit after core reset");
    wait_results(40000, "rows resent after core reset");
  endtask

  // RUN: FABRIC RESET
  task automatic run_fabric_reset();
    int traffic_rows;
    int first;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    int current;
    int next;
    int offset;
    int lost_count;
    int done_count;
    string outcome;
    int reload_copy;
    int spare_table;
    logic [31:0] kept;

    load_case("mixed");
    bring_up(SettingA, 1'b1);

    // Fabric reset in mid-traffic
    traffic_rows = (case_rows < 80) ? case_rows / 2 : 80;
    first = result_count;
    queue_rows(0, traffic_rows, ExpectA);
    wait_result_count(first + 8, 20000, "traffic before fabric reset");
    assert_fabric_reset(4);
    fabric_release_transfer(1'b0, AddrSeed, '0, "SEED read after fabric reset", data);
    if (data !== 32'h0) fail($sformatf("SEED read %08h after a fabric reset, expected 0", data));
    read_expect(AddrTable, 32'h0, 0, "TABLE after fabric reset");
    if (sending_done() && expect_queue.size() == 0)
      fail("traffic ended before the fabric reset was over; the run needs more rows");
    wait_results(40000, "rows through fabric reset");

    // Fabric reset while a commit is open
    expect_switch_reset();
    ready_hold_low = 1'b1;
    // The group's first row meets an idle engine and starts before the COMMIT
    queue_rows(traffic_rows, 1, ExpectA);
    queue_rows(traffic_rows + 1, 11, ExpectEither);
    wait_sent(20000, "rows before the open commit");
    wait_core_cycles(100);
    write_settings(SettingB);
    commit_copy_switching(copy_of[SettingB]);
    expect_status(CommitBusy | EngineIdle, CommitBusy, "commit held open by the result port");
    assert_fabric_reset(4);
    fabric_release_transfer(1'b1, AddrSeed, seed_of[SettingA], "SEED write after fabric reset",
                            data);
    read_expect(AddrSeed, seed_of[SettingA], 0, "SEED after the write");
    read_expect(AddrTable, 32'h0, 0, "TABLE after the second fabric reset");
    repeat (5) @(posedge clk_fabric);
    expect_status(CommitBusy, CommitBusy, "commit open across the fabric reset");
    ready_hold_low = 1'b0;
    wait_commit(copy_of[SettingB], "commit across the fabric reset");
    queue_rows(traffic_rows + 12, 12, ExpectB);
    wait_results(40000, "rows after the commit across the fabric reset");

    // Fabric reset 0 to 5 fabric cycles after the COMMIT address phase, from
    // fabric cycles of both parities, which meet the core clock at two phases.
    // The second sweep runs the core at SlowCorePeriodNs: a commit carried out
    // there must still use the SEED, TABLE and copy of its own write.
    if (copy_of[SettingA] == copy_of[SettingB])
      fail("settings A and B of case mixed share a copy; the sweep cannot tell the outcome");
    current = SettingB;
    for (int sweep = 0; sweep < 2; sweep++) begin
      if (sweep == 1) set_core_period(SlowCorePeriodNs);
      lost_count = 0;
      done_count = 0;
      for (int round = 0; round < 12; round++) begin
        offset = round / 2;
        next = 1 - current;
        write_settings(next);
        @(negedge clk_fabric);
        if (fabric_cycle % 2 != round % 2) @(negedge clk_fabric);
        fork
          ahb_transfer(TransNonseq, 1'b1, 1'b1, AddrCommit, SizeWord, 32'(copy_of[next]), 1'b0,
                       data, error, waits);
          begin
            wait (request_pending);
            @(negedge clk_fabric);
            repeat (offset) @(negedge clk_fabric);
            ahb_hresetn = 1'b0;
            repeat (4) @(negedge clk_fabric);
            ahb_hresetn = 1'b1;
          end
        join
        repeat (8) @(posedge clk_fabric);
        read_expect(AddrSeed, 32'h0, 0, "SEED after the fabric reset in the COMMIT");
        poll_status(CommitBusy, NoBits, CommitDoneLimitCycles,
                    "commit_busy after the fabric reset", status);
        repeat (5) @(posedge clk_fabric);
        read_status(status);
        if ((status[4:0] & CommitNeeded) != NoBits)
          fail("commit_needed set after a fabric reset in the COMMIT");
        // Outcome from the active copy
        if (((status[4:0] & ActiveCopy) != NoBits) == copy_of[next][0]) begin
          current = next;
          done_count = done_count + 1;
        end else begin
          lost_count = lost_count + 1;
        end
        outcome = (current == next) ? "carried out" : "lost";
        $display("fabric reset %0d cycles into the COMMIT, parity %0d, core at %0.1f ns: commit %s",
                 offset, round % 2, core_period_ns, outcome);
        queue_rows(traffic_rows + 24 + 72 * sweep + 6 * round, 6,
                   current == SettingA ? ExpectA : ExpectB);
        wait_results(20000, $sformatf("rows after the fabric reset %0d cycles into the COMMIT",
                                      offset));
      end
      if (lost_count == 0 || done_count == 0)
        fail($sformatf("the reset offsets missed the crossing at %0.1f ns: %0d commits lost, %0d carried out",
                       core_period_ns, lost_count, done_count));
    end
    set_core_period(nominal_core_period_ns);

    // Fabric reset while a catalog read waits for a reload, 0 to 11 fabric
    // cycles into the read, then a write to the other copy as the first
    // transfer after the release. The write must be carried out with its own
    // word and data, and the copy under reload must keep its contents.
    reload_copy = active_copy;
    spare_table = 0;
    while (spare_table == int'(table_of[SettingA][1:0]) || spare_table == int'(table_of[SettingB][1:0]))
      spare_table++;
    read_word(catalog_address(reload_copy, 64 * int'(table_of[current][1:0])), 1'b0, AhbWaitLimit,
              "catalog word before the cut reads", kept);
    for (int round = 0; round < 12; round++) begin
      commit_copy(reload_copy);
      fork
        ahb_transfer(TransNonseq, 1'b1, 1'b0,
                     catalog_address(reload_copy, 64 * int'(table_of[current][1:0])), SizeWord, '0,
                     1'b0, data, error, waits);
        begin
          wait (request_pending);
          @(negedge clk_fabric);
          repeat (round) @(negedge clk_fabric);
          ahb_hresetn = 1'b0;
        end
      join
      repeat (3) @(negedge clk_fabric);
      ahb_call(TransNonseq, 1'b1, 1'b1, catalog_address(1 - reload_copy, 64 * spare_table + round),
               SizeWord, 32'hCA7A_0000 + 32'(round), 1'b1, 1'b1, 1'b0, CatalogReleaseWaitLimit,
               1'b0, '0, "catalog write after a fabric reset in a catalog read");
      read_expect(catalog_address(1 - reload_copy, 64 * spare_table + round),
                  32'hCA7A_0000 + 32'(round), AhbWaitLimit, "catalog word written after the cut read");
      read_expect(catalog_address(reload_copy, 64 * int'(table_of[current][1:0])), kept,
                  AhbWaitLimit, "reloaded copy after the cut read");
    end
    for (int round = 0; round < 12; round++)
      read_expect(catalog_address(1 - reload_copy, 64 * spare_table + round),
                  32'hCA7A_0000 + 32'(round), AhbWaitLimit, "catalog words written after cut reads");
  endtask

  // Every row of the case once, each behind its own DMA idle gap and with a
  // pause before the last beat of a row of two beats or more. Leads of 120
  // cycles and more meet an engine with every partition idle. A case of an odd
  // row count moves each row to the next partition in the next pass.
  task automatic spaced_rows(input int code, input int pass);
    int leads [13] = '{0, 1, 2, 3, 4, 6, 9, 14, 22, 35, 60, 120, 250};
    int pauses [8] = '{1, 2, 3, 5, 8, 13, 30, 70};
    int first_ticket;
    int row;
    first_ticket = ticket_count;
    queue_rows(0, case_rows, code);
    for (int ticket = first_ticket; ticket < ticket_count; ticket++) begin
      row = ticket_row[ticket];
      ticket_lead[ticket] = leads[(row + 5 * pass) % 13];
      ticket_pause[ticket] = pauses[(row + 3 * pass) % 8];
    end
    wait_results(20000, $sformatf("spaced rows of %s, pass %0d", case_name, pass));
  endtask

  // RUN: COMMIT ON AN IDLE ENGINE
  task automatic run_commit_idle();
    load_case("small");
    bring_up(SettingA, 1'b1);
    queue_rows(0, case_rows, ExpectA);
    wait_results(20000, "rows with settings A");
    wait_engine_idle("before commit B");
    write_settings(SettingB);
    commit_copy(copy_of[SettingB]);
    wait_commit(copy_of[SettingB], "commit B");
    queue_rows(0, case_rows, ExpectB);
    wait_results(20000, "rows with settings B");
    wait_engine_idle("before the commit back to A");
    write_settings(SettingA);
    commit_copy(copy_of[SettingA]);
    wait_commit(copy_of[SettingA], "commit back to A");
    queue_rows(0, case_rows, ExpectA);
    wait_results(20000, "rows with settings A again");

    // Spaced rows ending in a fixed or a variable column
    for (int index = 0; index < 2; index++) begin
      load_case(index == 0 ? "last_fixed" : "last_variable");
      for (int setting = SettingA; setting <= SettingB; setting++) begin
        wait_engine_idle($sformatf("before the spaced rows of %s", case_name));
        commit_into_standby(setting, $sformatf("commit of the spaced rows of %s", case_name));
        for (int pass = 0; pass < 2; pass++)
          spaced_rows(setting == SettingA ? ExpectA : ExpectB, pass);
      end
    end

    // Columns and length prefixes at word corners, streamed and then spaced
    load_case("word_corners");
    for (int setting = SettingA; setting <= SettingB; setting++) begin
      wait_engine_idle($sformatf("before the rows of %s", case_name));
      commit_into_standby(setting, $sformatf("commit of the rows of %s", case_name));
      queue_rows(0, case_rows, setting == SettingA ? ExpectA : ExpectB);
      wait_results(20000, $sformatf("streamed rows of %s", case_name));
      spaced_rows(setting == SettingA ? ExpectA : ExpectB, setting);
    end
  endtask

  // RUN: COMMIT BEHIND A LONG ROW
  task automatic run_commit_long();
    int waited;
    longint commit_cycle;
    logic [31:0] status;

    load_case("commit_long");
    bring_up(SettingA, 1'b1);
    write_settings(SettingB);
    expect_switch_reset();
    queue_rows(0, 1, ExpectA);
    queue_rows(1, case_rows - 1, ExpectEither);
    waited = 0;
    while (!(drive_ticket >= 0 && ticket_row[drive_ticket] == 0 && drive_beat >= 8)) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > 20000) fail("the long row did not reach its ninth beat");
    end
    commit_copy_switching(copy_of[SettingB]);
    commit_cycle = core_cycle;
    poll_status(CommitBusy, NoBits, CommitBusyLimitCycles, "commit_busy behind the long row",
                status);
    $display("commit_busy fell %0d core cycles after the COMMIT write", core_cycle - commit_cycle);
    wait_commit(copy_of[SettingB], "commit behind the long row");
    wait_results(40000, "rows around the commit");
    if (!switched) fail("no row after the commit used settings B");
  endtask

  // A long row cut by DMA pauses behind three older rows held in the buffer.
  // Each 60-cycle pause lets the row's link send every beat written. TREADY
  // rises in pause release_pause, or after the last pause when it equals pauses.
  task automatic paused_row_round(input int pause_row, input int first_beat, input int step,
                                  input int pauses, input int release_pause);
    int waited;
    ready_hold_low = 1'b1;
    pause_ticket = ticket_count + pause_row;
    queue_rows(0, pause_row + 2, ExpectA);
    for (int pause = 0; pause < pauses; pause++) begin
      pause_beat = first_beat + step * pause;
      pause_armed = 1'b1;
      waited = 0;
      while (!(dma_paused && !ingress_tvalid)) begin
        @(negedge clk_core);
        waited = waited + 1;
        if (waited > 4000)
          fail($sformatf("the DMA never reached beat %0d of row %0d", pause_beat, pause_row));
      end
      if (pause == release_pause) ready_hold_low = 1'b0;
      wait_core_cycles(60);
      pause_armed = 1'b0;
      wait_core_cycles(1);
    end
    wait_core_cycles(40);
    ready_hold_low = 1'b0;
    wait_results(40000, $sformatf("rows around the pauses from beat %0d of row %0d", first_beat,
                                  pause_row));
    wait_engine_idle("after the paused row");
  endtask

  // Waits with the result port held until ingress has stalled for 64 cycles
  task automatic wait_ingress_stall();
    int waited;
    waited = 0;
    while (stall_cycles < 64) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (sending_done()) fail("every row was taken with the result port held; the buffer never filled");
      if (waited > 20000) fail("ingress never stalled with the result port held");
    end
  endtask

  // Lets a few results out at a time so that the buffer refills behind them
  task automatic release_results_in_bursts();
    for (int round = 0; round < 8; round++) begin
      ready_hold_low = 1'b0;
      wait_core_cycles(4);
      ready_hold_low = 1'b1;
      wait_core_cycles(60);
    end
    ready_hold_low = 1'b0;
  endtask

  // RUN: TLAST INTO A FULL BUFFER
  task automatic run_tlast_full();
    load_case("workload_short");
    bring_up(SettingA, 1'b0);
    ready_hold_low = 1'b1;
    queue_rows(0, case_rows, ExpectA);
    wait_ingress_stall();
    drop_after_last = 1'b1;
    wait_core_cycles(50);
    release_results_in_bursts();
    wait_results(20000, "rows behind the full buffer");
    drop_after_last = 1'b0;

    // Paused long rows into a nearly full buffer
    load_case("workload_long");
    wait_engine_idle("before the paused rows");
    commit_into_standby(SettingA, "commit of the long rows");
    paused_row_round(15, 1, 2, 22, 22);
    paused_row_round(16, 1, 2, 8, 4);

    // Single-word rows behind the held result port
    // Each partition's staging buffer fills with rows of one cycle each, so
    // every burst meets results that a partition finished a cycle apart.
    load_case("single_word");
    wait_engine_idle("before the single-word rows");
    commit_into_standby(SettingA, "commit of the single-word rows");
    ready_hold_low = 1'b1;
    queue_rows(0, case_rows, ExpectA);
    wait_ingress_stall();
    release_results_in_bursts();
    wait_results(20000, "single-word rows behind the held result port");
  endtask

  // RUN: CATALOG AND REGISTER ACCESSES
  task automatic run_catalog();
    int spare_table;
    int spare_words [3];
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    int waits;

    load_case("small");
    wait_core_cycles(16);
    checks_armed = 1'b1;
    ready_hold_low = 1'b0;
    release_core_reset();
    @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    wait_core_ready("catalog bring-up");
    expect_status(ActiveCopy, NoBits, "active copy after reset");

    // Registers
    read_expect(AddrId, IdValue, 0, "ID");
    write_word(AddrId, 32'hFFFF_FFFF, 1'b0, 0, "ID write");
    read_expect(AddrId, IdValue, 0, "ID after write");
    write_word(AddrStatus, 32'hFFFF_FFFF, 1'b0, 0, "STATUS write");
    expect_status(AllBits, EngineIdle | CommitNeeded, "STATUS after write");
    read_expect(AddrSeed, 32'h0, 0, "SEED reset value");
    read_expect(AddrTable, 32'h0, 0, "TABLE reset value");
    write_word(AddrTable, 32'hFFFF_FFFF, 1'b0, 0, "TABLE write");
    read_expect(AddrTable, 32'h3, 0, "TABLE keeps bits 1:0");
    write_word(AddrTable, 32'h0000_0006, 1'b0, 0, "TABLE write");
    read_expect(AddrTable, 32'h2, 0, "TABLE keeps bits 1:0");
    write_word(AddrSeed, 32'hA5C3_0F96, 1'b0, 0, "SEED write");
    read_expect(AddrSeed, 32'hA5C3_0F96, 0, "SEED read back");
    read_expect(AddrCommit, 32'h0, AhbWaitLimit, "COMMIT read");

    // Refused transfers
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(TransNonseq, 1'b1, 1'b1, AddrSeed, 3'(size), 32'h1111_1111, 1'b0, unused,
                   error, waits);
      if (!error) fail($sformatf("SEED write with HSIZE %0d got OKAY", size));
      ahb_transfer(TransNonseq, 1'b1, 1'b0, AddrId, 3'(size), '0, 1'b0, unused, error, waits);
      if (!error) fail($sformatf("ID read with HSIZE %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_word(AddrSeed + 12'(offset), 32'h2222_2222, 1'b1, 0, "unaligned SEED write");
      read_word(AddrTable + 12'(offset), 1'b1, 0, "unaligned TABLE read", unused);
    end
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unmapped;
      unmapped = (index == 0) ? 12'h014 : (index == 1) ? 12'h018 : (index == 2) ? 12'h100 :
                 (index == 3) ? 12'h3FC : (index == 4) ? 12'hC00 : 12'hFFC;
      write_word(unmapped, 32'h3333_3333, 1'b1, 0, "unmapped write");
      read_word(unmapped, 1'b1, 0, "unmapped read", unused);
    end
    read_expect(AddrSeed, 32'hA5C3_0F96, 0, "SEED after refused writes");
    read_expect(AddrTable, 32'h2, 0, "TABLE after refused writes");

    // Idle, busy and unselected transfers
    ahb_transfer(TransIdle, 1'b1, 1'b1, AddrSeed, SizeWord, 32'h4444_4444, 1'b0, unused, error,
                 waits);
    if (error || waits != 0) fail("IDLE transfer did not get a zero-wait OKAY");
    ahb_transfer(TransBusy, 1'b1, 1'b1, AddrSeed, SizeWord, 32'h5555_5555, 1'b0, unused, error,
                 waits);
    if (error || waits != 0) fail("BUSY transfer did not get a zero-wait OKAY");
    ahb_transfer(TransNonseq, 1'b0, 1'b1, AddrSeed, SizeWord, 32'h6666_6666, 1'b0, unused, error,
                 waits);
    read_expect(AddrSeed, 32'hA5C3_0F96, 0, "SEED after idle, busy and unselected writes");

    // Both copies writable while commit_needed
    spare_table = 0;
    while (spare_table == int'(table_of[SettingA][1:0]) || spare_table == int'(table_of[SettingB][1:0]))
      spare_table++;
    spare_words[0] = 64 * spare_table;
    spare_words[1] = 64 * spare_table + 17;
    spare_words[2] = 64 * spare_table + 63;
    for (int index = 0; index < 3; index++) begin
      write_word(catalog_address(0, spare_words[index]), 32'hF00D_0000 + 32'(index), 1'b0,
                 AhbWaitLimit, "copy 0 write while commit needed");
      write_word(catalog_address(1, spare_words[index]), 32'h0BAD_1000 + 32'(index), 1'b0,
                 AhbWaitLimit, "copy 1 write while commit needed");
    end
    for (int index = 0; index < 3; index++) begin
      read_expect(catalog_address(0, spare_words[index]), 32'hF00D_0000 + 32'(index),
                  AhbWaitLimit, "copy 0 read back");
      read_expect(catalog_address(1, spare_words[index]), 32'h0BAD_1000 + 32'(index),
                  AhbWaitLimit, "copy 1 read back");
    end
    write_word(catalog_address(1, spare_words[1]), 32'hFFFF_FFFF, 1'b0, AhbWaitLimit,
               "copy 1 write of all ones");
    read_expect(catalog_address(1, spare_words[1]), 32'hFFFF_FFFF, AhbWaitLimit,
                "copy 1 keeps bits 31:28");

    // Commit copy 0
    write_table(SettingA, 0);
    write_table(SettingB, 1);
    write_settings(SettingA);
    commit_copy(0);
    wait_commit(0, "commit of copy 0");
    write_word(catalog_address(0, spare_words[0]), 32'h1234_5678, 1'b1, 0, "write to active copy 0");
    read_expect(catalog_address(0, spare_words[0]), 32'hF00D_0000, AhbWaitLimit,
                "active copy 0 after a refused write");
    write_word(catalog_address(1, spare_words[0]), 32'h8765_4321, 1'b0, AhbWaitLimit,
               "write to standby copy 1");
    read_expect(catalog_address(1, spare_words[0]), 32'h8765_4321, AhbWaitLimit,
                "standby copy 1 read back");
    queue_rows(0, case_rows / 2, ExpectA);
    wait_results(20000, "rows on copy 0");

    // A commit held open by the result port
    expect_switch_reset();
    ready_hold_low = 1'b1;
    // The group's first row meets an idle engine and starts before the COMMIT
    queue_rows(case_rows / 2, 1, ExpectA);
    queue_rows(case_rows / 2 + 1, case_rows - case_rows / 2 - 1, ExpectEither);
    wait_sent(20000, "rows before the open commit");
    wait_core_cycles(100);
    write_settings(SettingB);
    commit_copy_switching(1);
    expect_status(CommitBusy | EngineIdle, CommitBusy, "commit held open by the result port");
    write_word(AddrCommit, 32'h0, 1'b1, 0, "COMMIT while commit_busy");
    write_word(catalog_address(1, spare_words[2]), 32'h5A5A_5A5A, 1'b1, 0,
               "write to the copy of the open commit");
    write_word(catalog_address(0, spare_words[2]), 32'h5A5A_5A5A, 1'b1, 0,
               "write to active copy 0 during the open commit");
    read_expect(catalog_address(0, spare_words[2]), 32'hF00D_0002, AhbWaitLimit,
                "copy 0 read during the open commit");
    write_settings(SettingA);
    read_expect(AddrSeed, seed_of[SettingA], 0, "SEED written during the open commit");
    expect_status(CommitBusy, CommitBusy, "commit still open after the refused COMMIT");
    ready_hold_low = 1'b0;
    wait_commit(1, "commit of copy 1");
    queue_rows(0, case_rows, ExpectB);
    wait_results(20000, "rows on copy 1");
    read_expect(catalog_address(1, spare_words[2]), 32'h0BAD_1002, AhbWaitLimit,
                "copy 1 after the refused write");

    // Copy 0 is now the standby copy
    write_word(catalog_address(0, spare_words[2]), 32'hC0DE_0002, 1'b0, AhbWaitLimit,
               "write to standby copy 0");
    read_expect(catalog_address(0, spare_words[2]), 32'hC0DE_0002, AhbWaitLimit,
                "standby copy 0 read back");
    write_word(catalog_address(1, spare_words[2]), 32'h1234_5678, 1'b1, 0, "write to active copy 1");
    commit_copy(0);
    wait_commit(0, "commit back to copy 0 with registers written while busy");
    queue_rows(0, case_rows, ExpectA);
    wait_results(20000, "rows back on copy 0");
  endtask

  // RUN: COMMIT AND CORE RESET
  task automatic run_commit_reset();
    logic [31:0] unused;

    load_case("small");
    bring_up(SettingA, 1'b1);
    queue_rows(0, case_rows / 2, ExpectA);
    wait_results(20000, "rows before the staged settings");

    // Staged settings survive a core reset
    write_settings(SettingB);
    assert_core_reset();
    drop_outstanding();
    repeat (6) @(posedge clk_fabric);
    expect_status(CoreInReset, CoreInReset, "STATUS core_in_reset");
    read_expect(AddrSeed, seed_of[SettingB], 0, "staged SEED during core reset");
    read_expect(AddrTable, table_of[SettingB] & 32'h3, 0, "staged TABLE during core reset");
    wait_core_cycles(10);
    release_core_with_access(AddrCommit, 32'(copy_of[SettingB]), "COMMIT after core reset");
    wait_core_ready("after the first core reset");
    expect_status(ActiveCopy, NoBits, "active copy after core reset");
    write_table(SettingA, copy_of[SettingA]);
    write_table(SettingB, copy_of[SettingB]);
    commit_copy(copy_of[SettingB]);
    wait_commit(copy_of[SettingB], "commit of the staged settings");
    queue_rows(0, case_rows, ExpectB);
    wait_results(20000, "rows with the staged settings");

    // Core reset inside an open commit
    ready_hold_low = 1'b1;
    queue_rows(0, case_rows / 2, ExpectB);
    wait_sent(20000, "rows before the open commit");
    wait_core_cycles(100);
    write_settings(SettingA);
    commit_copy(copy_of[SettingA]);
    expect_status(CommitBusy, CommitBusy, "commit held open by the result port");
    assert_core_reset();
    drop_outstanding();
    ready_hold_low = 1'b0;
    wait_core_cycles(40);
    release_core_reset();
    wait_core_ready("after the core reset inside the commit");
    read_word(catalog_address(0, 0), 1'b0, AhbWaitLimit, "catalog read after core reset", unused);
    recommit_after_core_reset(SettingA, 1'b0);
    queue_rows(0, case_rows, ExpectA);
    wait_results(20000, "rows after the repeated commit");
  endtask

  // MAIN
  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gap_random = next_random(32'h1234_5678 ^ 32'(seed));
    ready_random = next_random(32'h8765_4321 ^ (32'(seed) << 16));
    commit_random = next_random(32'h2468_ACE1 ^ (32'(seed) << 8));
    watchdog_cycles = (test_name == "workload") ? 60000 : 50000;
    fork
      begin
        wait (core_cycle >= longint'(watchdog_cycles));
        fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "malformed": run_malformed();
      "limits": run_limits();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "commit_idle": run_commit_idle();
      "commit_long": run_commit_long();
      "tlast_full": run_tlast_full();
      "catalog": run_catalog();
      "commit_reset": run_commit_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last expected result
    wait_core_cycles(64);
    if (expect_queue.size() != 0) fail("results outstanding at the end of the run");
    $display("FIGURE cycles %0d", core_cycle);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
