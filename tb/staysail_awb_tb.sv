// Self-checking top-level testbench of staysail_awb, one case per +test.
module staysail_awb_tb;
  import awb_reference_pkg::*;

  // CLOCKS AND RESETS

  real core_period = 1.111;
  localparam real HOST_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  wire  core_side_reset_n = core_rst_n & host_rst_n;

  // DESIGN PORTS

  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data = '0;
  wire          desc_tag_valid;
  wire  [17:0]  desc_tag;
  logic         resp_valid = 1'b0;
  wire          resp_ready;
  logic [127:0] resp_data = '0;
  wire          host_wr_valid;
  logic         host_wr_ready = 1'b0;
  wire  [41:0]  host_wr_addr;
  wire  [511:0] host_wr_data;
  wire  [63:0]  host_wr_strb;
  wire          host_wr_kind;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_at_speed = 1'b0;
  logic         scan_trigger = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // OPEN_LINES of the design, which the reserve close and the slot cases follow
  localparam int LINE_SLOTS = 28;
  localparam int HALF_SLOTS = LINE_SLOTS / 2;
  localparam int KEPT_OPEN = HALF_SLOTS - 1;     // most OPEN lines that no reserve close cuts

  // A single slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  staysail_awb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .desc_tag_valid (desc_tag_valid),
    .desc_tag       (desc_tag),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_strb   (host_wr_strb),
    .host_wr_kind   (host_wr_kind),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_at_speed  (scan_at_speed),
    .scan_trigger   (scan_trigger),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    #0.173;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin : host_clock
    #0.611;
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2);
    end
  end

  initial begin : fab_clock
    #1.290;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  initial begin : scan_clock
    #3.700;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // REFERENCE MODEL AND VERDICT

  awb_reference model = new();
  string        test_name = "workload";
  bit           run_ended = 0;
  realtime      watchdog_ns = 30000.0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic bit chance(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  task automatic end_run();
    if (run_ended) return;
    run_ended = 1;
    $display("responses %0d, dropped %0d, errors %0d, result writes %0d with %0d results, completion writes %0d with %0d records",
             model.responses, model.drops, model.live_errors, model.result_writes, model.result_words,
             model.record_writes, model.record_count);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
    $finish;
  endtask

  initial begin : error_stop
    forever begin
      #50;
      if (model.errors > 0) begin
        #200;
        end_run();
      end
    end
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
    end_run();
  end

  // RESET TRACKING

  bit rules_on = 0;                        // the initial reset has acted
  bit outputs_judged = 0;                  // the initial reset has ended
  int core_reset_edges = 0;                // core edges since the core side last entered reset
  int host_reset_edges = 0;
  int host_hard_edges = 0;                 // host edges since host_rst_n last fell
  int hold_state = 0;                      // core-only reset: 0 unknown, 1 a write is held, 2 no write may be valid, 3 a new one was seen
  bit old_work_ended = 0;                  // no write of the work lost in the last reset may follow

  initial forever begin
    @(negedge core_side_reset_n);
    core_reset_edges = 0;
    host_reset_edges = 0;
    hold_state = 0;
    old_work_ended = 0;
  end

  initial forever begin
    @(negedge host_rst_n);
    host_hard_edges = 0;
  end

  // REGISTER MAP

  localparam bit [11:0] CTRL_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] LINE_TIMEOUT_ADDRESS = 12'h008;
  localparam bit [11:0] RETIRE_WAIT_ADDRESS = 12'h00C;
  localparam bit [11:0] RUN_HOLD_ADDRESS = 12'h010;
  localparam bit [11:0] DROP_COUNT_ADDRESS = 12'h014;
  localparam bit [11:0] ERROR_COUNT_ADDRESS = 12'h018;
  localparam int BASE_LO_OFFSET = 0;
  localparam int BASE_HI_OFFSET = 4;
  localparam int SIZE_OFFSET = 8;
  localparam int CONS_OFFSET = 12;
  localparam int PROD_OFFSET = 16;

  function automatic bit [11:0] ring_register(int ring, int offset);
    return 12'h040 + 12'(32 * ring + offset);
  endfunction

  // SEND ENGINE

  typedef struct {
    bit [1:0]   ring;
    bit [47:0]  address;
    bit [127:0] data;
  } descriptor_t;

  descriptor_t descriptor_queue [$];
  descriptor_t descriptor_current;
  bit          descriptor_presented = 0;
  int          descriptor_gap_permille = 0;
  int          descriptors_taken = 0;
  bit          enable_known = 0;           // CTRL.ENABLE as software last set it
  int          enable_changing = 0;        // CTRL writes in flight

  function automatic void add_descriptor(bit [1:0] ring, bit [47:0] address);
    descriptor_t descriptor;
    descriptor.ring = ring;
    descriptor.address = {address[47:3], 3'b000};
    descriptor.data = {$urandom, $urandom, $urandom, $urandom};
    descriptor.data[47:3] = address[47:3];
    descriptor.data[49:48] = ring;
    descriptor_queue.push_back(descriptor);
  endfunction

  // TRANSPORT

  typedef struct {
    bit [1:0]  ring;
    bit [15:0] seq;
  } issued_t;

  typedef struct {
    bit [127:0] data;
    longint     not_before;
    int         distance;                  // exact distance behind its original, 0 if free
    longint     original;
  } injected_t;

  typedef struct {
    bit [1:0]  ring;
    bit [15:0] seq;
    int        distance;
  } watch_t;

  issued_t   issued [$];                   // tags seen, no response sent yet
  injected_t injected [$];
  watch_t    duplicate_watch [$];
  issued_t   answered_recent [$];
  bit        transport_on = 0;
  int        response_window = 1;
  int        response_backlog = 0;        // operations left unanswered in the pool
  int        response_gap_permille = 0;
  int        error_permille = 0;
  int        duplicate_permille = 0;
  int        spurious_permille = 0;
  int        late_permille = 0;
  bit        ring_held [4] = '{0, 0, 0, 0};
  bit        response_presented = 0;
  bit [127:0] response_current = '0;
  int        response_distance = 0;
  longint    response_original = 0;
  bit [31:0] result_serial = 0;
  int        responses_taken = 0;
  int        responses_refused = 0;       // cycles with resp_valid high and resp_ready low
  int        exact_duplicates_taken = 0;

  localparam int OLD_RESPONSES = 4;       // responses of a reset block still sent after the reset

  function automatic bit [63:0] new_result();
    result_serial++;
    return {result_serial, $urandom};
  endfunction

  function automatic bit [127:0] make_response(bit [1:0] ring, bit [15:0] seq, bit error, bit [63:0] result);
    bit [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[63:0] = result;
    data[79:64] = seq;
    data[81:80] = ring;
    data[82] = error;
    return data;
  endfunction

  function automatic void inject(bit [127:0] data, longint not_before, int distance, longint original);
    injected_t entry;
    entry.data = data;
    entry.not_before = not_before;
    entry.distance = distance;
    entry.original = original;
    injected.push_back(entry);
  endfunction

  function automatic bit transport_idle();
    return issued.size() == 0 && injected.size() == 0 && !response_presented;
  endfunction

  // MEASUREMENT

  bit     measure_responses = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_count = 0;
  int     measure_starved = 0;
  bit     measure_lines = 0;
  longint lines_first = -1;
  longint lines_last = -1;
  longint lines_count = 0;

  function automatic void measure_reset();
    measure_first = -1;
    measure_last = -1;
    measure_count = 0;
    measure_starved = 0;
  endfunction

  // CORE DOMAIN

  longint core_cycle = 0;
  longint descriptor_edge = -1;            // core edges of the last descriptor transfer, tag and response transfer
  longint tag_edge = -1;
  longint response_edge = -1;

  function automatic void tag_arrived(bit [17:0] tag);
    awb_operation operation;
    issued_t entry;
    operation = model.tag_seen(tag);
    if (operation != null) begin
      entry.ring = operation.ring;
      entry.seq = operation.seq;
      issued.push_back(entry);
    end
  endfunction

  function automatic void response_arrived(bit [127:0] data, int distance, longint original, longint taken_edge, bit lost);
    bit [1:0] ring;
    bit [15:0] seq;
    bit [127:0] copy;
    response_class_t outcome;
    issued_t entry;
    ring = data[81:80];
    seq = data[79:64];
    outcome = model.response_taken(ring, seq, data[82], data[63:0], lost);
    responses_taken++;
    if (measure_responses) begin
      if (measure_first < 0) measure_first = taken_edge;
      measure_last = taken_edge;
      measure_count++;
    end
    if (distance > 0) begin
      exact_duplicates_taken++;
      if (taken_edge - original != distance) begin
        fail($sformatf("duplicate meant %0d cycles behind its original was taken %0d behind", distance, taken_edge - original));
      end
    end
    if (outcome == RESPONSE_RESULT || outcome == RESPONSE_ERROR) begin
      for (int index = 0; index < duplicate_watch.size(); index++) begin
        if (duplicate_watch[index].ring == ring && duplicate_watch[index].seq == seq) begin
          copy = make_response(ring, seq, data[82], new_result());
          inject(copy, taken_edge + duplicate_watch[index].distance, duplicate_watch[index].distance, taken_edge);
          duplicate_watch.delete(index);
          break;
        end
      end
      if (chance(duplicate_permille)) begin
        copy = make_response(ring, seq, chance(100), new_result());
        inject(copy, taken_edge + $urandom_range(20, 1), 0, 0);
      end
      entry.ring = ring;
      entry.seq = seq;
      answered_recent.push_back(entry);
      if (answered_recent.size() > 64) void'(answered_recent.pop_front());
    end
  endfunction

  // A response for a sequence that is taken but not yet tagged is judged one sample later, after the tag of the
  // next edge, because its window is the one in the cycle after the edge that took it.
  bit         early_waiting = 0;
  bit [127:0] early_response;
  longint     early_edge;

  function automatic bit awaits_tag(bit [127:0] data);
    foreach (model.untagged[index]) begin
      if (!model.untagged[index].lost && model.untagged[index].ring == data[81:80] && model.untagged[index].seq == data[79:64]) return 1;
    end
    return 0;
  endfunction

  function automatic void plan_descriptor();
    if (descriptor_presented || descriptor_queue.size() == 0) return;
    if (chance(descriptor_gap_permille)) return;
    descriptor_current = descriptor_queue.pop_front();
    descriptor_presented = 1;
  endfunction

  function automatic void plan_response();
    longint coming;
    int eligible [$];
    int pick;
    bit [1:0] ring;
    bit [15:0] seq;
    issued_t entry;
    if (response_presented) return;
    coming = core_cycle + 2;
    for (int index = 0; index < injected.size(); index++) begin
      if (injected[index].not_before <= coming) begin
        response_current = injected[index].data;
        response_distance = injected[index].distance;
        response_original = injected[index].original;
        response_presented = 1;
        injected.delete(index);
        return;
      end
    end
    if (!transport_on || chance(response_gap_permille)) return;
    if (enable_known && chance(spurious_permille)) begin
      ring = 2'($urandom_range(3, 0));
      seq = model.tail[ring] + 16'd20000 + 16'($urandom_range(500, 0));
      response_current = make_response(ring, seq, chance(200), new_result());
      response_presented = 1;
      return;
    end
    if (enable_known && answered_recent.size() > 0 && chance(late_permille)) begin
      entry = answered_recent[$urandom_range(answered_recent.size() - 1, 0)];
      response_current = make_response(entry.ring, entry.seq, 1'b0, new_result());
      response_presented = 1;
      return;
    end
    if (issued.size() <= response_backlog) return;
    for (int index = 0; index < issued.size() && eligible.size() < response_window; index++) begin
      if (!ring_held[issued[index].ring]) eligible.push_back(index);
    end
    if (eligible.size() == 0) return;
    pick = eligible[$urandom_range(eligible.size() - 1, 0)];
    entry = issued[pick];
    issued.delete(pick);
    response_current = make_response(entry.ring, entry.seq, chance(error_permille), new_result());
    response_presented = 1;
  endfunction

  function automatic void core_sample();
    bit desc_fire;
    bit resp_fire;
    bit lost;
    int edges;
    edges = core_reset_edges;
    lost = edges <= 1;
    if (outputs_judged && $isunknown({desc_ready, resp_ready, desc_tag_valid})) begin
      fail("desc_ready, resp_ready or desc_tag_valid is unknown");
    end
    if (rules_on && edges >= 1 && (!core_side_reset_n || edges <= 3)) begin
      if (desc_ready) fail("desc_ready is high while the core domain is in reset");
      if (resp_ready) fail("resp_ready is high while the core domain is in reset");
    end
    if (outputs_judged && edges >= 2 && !enable_known && enable_changing == 0 && desc_ready) begin
      fail("desc_ready is high while CTRL.ENABLE is 0");
    end
    desc_fire = desc_valid && desc_ready;
    resp_fire = resp_valid && resp_ready;
    if (outputs_judged && desc_tag_valid) begin
      tag_arrived(desc_tag);
      tag_edge = core_cycle;
    end
    if (early_waiting) begin
      early_waiting = 0;
      response_arrived(early_response, 0, 0, early_edge, 1'b0);
    end
    if (desc_fire) begin
      model.descriptor_taken(descriptor_current.ring, descriptor_current.address, lost);
      descriptor_presented = 0;
      descriptors_taken++;
      descriptor_edge = core_cycle + 1;
    end
    if (resp_valid && !resp_ready && core_side_reset_n) responses_refused++;
    if (resp_fire) begin
      response_edge = core_cycle + 1;
      if (!lost && awaits_tag(response_current)) begin
        early_waiting = 1;
        early_response = response_current;
        early_edge = core_cycle + 1;
      end else begin
        response_arrived(response_current, response_distance, response_original, core_cycle + 1, lost);
      end
      response_presented = 0;
      response_distance = 0;
    end else if (measure_responses && measure_first >= 0 && !resp_valid) measure_starved++;
    plan_descriptor();
    plan_response();
  endfunction

  function automatic void core_drive();
    desc_valid = descriptor_presented;
    if (descriptor_presented) desc_data = descriptor_current.data;
    resp_valid = response_presented;
    if (response_presented) resp_data = response_current;
  endfunction

  // While a scan case drives the ports itself, the send engine, transport and host are idle.
  bit pins_direct = 0;

  initial begin : core_domain
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_reset_edges < 1000000) core_reset_edges++;
      #(core_period * 0.45);
      if (!pins_direct) core_drive();
      #(core_period * 0.45);
      if (!pins_direct) core_sample();
    end
  end

  // HOST DOMAIN AND HOST MEMORY

  bit [63:0]  host_memory [bit [44:0]];
  longint     host_cycle = 0;
  int         host_ready_permille = 1000;
  bit         host_stalled = 0;
  bit         host_ready_next = 1'b0;
  bit         host_checks_on = 0;
  bit         previous_valid = 0;
  bit         previous_fire = 0;
  bit [41:0]  previous_address = '0;
  bit [511:0] previous_data = '0;
  bit [63:0]  previous_strobes = '0;
  bit         previous_kind = 0;
  int         host_writes [2] = '{0, 0};
  int         host_write_allowance = 0;   // when above 0, the host stalls after this many more writes
  int         held_writes = 0;            // writes accepted while held through a core reset
  int         line_writes [bit [41:0]];   // result line writes per line address
  bit [7:0]   line_words [bit [41:0]];    // words carried by the latest write of each line
  bit [41:0]  written_lines [$];          // result line addresses in the order written

  function automatic bit payload_changed();
    if (host_wr_addr != previous_address || host_wr_strb != previous_strobes || host_wr_kind != previous_kind) return 1;
    for (int index = 0; index < 64; index++) begin
      if (host_wr_strb[index] && host_wr_data[8 * index +: 8] != previous_data[8 * index +: 8]) return 1;
    end
    return 0;
  endfunction

  function automatic void apply_write();
    bit [44:0] key;
    bit [63:0] word;
    for (int index = 0; index < 8; index++) begin
      if (host_wr_strb[8 * index +: 8] == 8'h00) continue;
      key = {host_wr_addr, 3'(index)};
      word = host_memory.exists(key) ? host_memory[key] : 64'h0;
      for (int lane = 0; lane < 8; lane++) begin
        if (host_wr_strb[8 * index + lane]) word[8 * lane +: 8] = host_wr_data[64 * index + 8 * lane +: 8];
      end
      host_memory[key] = word;
    end
  endfunction

  function automatic void host_sample();
    bit fire;
    bit hard_window;
    bit core_window;
    bit [7:0] words;
    fire = host_checks_on && host_wr_valid && host_wr_ready;
    hard_window = host_hard_edges >= 1 && (!host_rst_n || host_hard_edges <= 3);
    core_window = host_reset_edges >= 1 && (!core_side_reset_n || host_reset_edges <= 3);
    if (host_checks_on) begin
      if ($isunknown(host_wr_valid)) fail("host_wr_valid is unknown");
      if (host_wr_valid && $isunknown({host_wr_kind, host_wr_addr, host_wr_strb})) fail("host write with unknown kind, address or strobes");
      if (previous_valid && !previous_fire && !hard_window) begin
        if (!host_wr_valid) fail("host_wr_valid withdrawn before the write was accepted");
        else if (payload_changed()) fail("host write payload changed before the write was accepted");
      end
    end
    if (rules_on && hard_window) begin
      old_work_ended = 1;
      if (host_wr_valid) fail("host_wr_valid is high while host_rst_n resets the host domain");
    end

    // Only a write presented before the first host edge of the reset, and not accepted at that edge, may
    // be valid in the reset.
    if (rules_on && core_window && !hard_window) begin
      if (hold_state == 0) hold_state = previous_valid && !previous_fire ? 1 : 2;
      if (hold_state == 2) old_work_ended = 1;
      if (hold_state == 2 && host_wr_valid) begin
        fail("a new host write appeared while the host domain is in reset");
        hold_state = 3;
      end
    end

    if (fire) begin
      if (old_work_ended && model.era_pending) fail("host write accepted between a reset and the first new descriptor, other than a write held through the reset");
      if (hold_state == 1) begin
        hold_state = 2;
        old_work_ended = 1;
        held_writes++;
      end
      model.host_write(host_wr_addr, host_wr_data, host_wr_strb, host_wr_kind);
      apply_write();
      if (!host_wr_kind) begin
        line_writes[host_wr_addr] = line_writes.exists(host_wr_addr) ? line_writes[host_wr_addr] + 1 : 1;
        for (int word = 0; word < 8; word++) words[word] = host_wr_strb[8 * word +: 8] != 8'h00;
        line_words[host_wr_addr] = words;
        written_lines.push_back(host_wr_addr);
        if (written_lines.size() > 256) void'(written_lines.pop_front());
      end
      host_writes[host_wr_kind]++;
      if (host_write_allowance > 0) begin
        host_write_allowance--;
        if (host_write_allowance == 0) host_stalled = 1;
      end
      if (measure_lines && !host_wr_kind) begin
        if (lines_first < 0) lines_first = host_cycle + 1;
        lines_last = host_cycle + 1;
        lines_count++;
      end
    end
    previous_valid = host_wr_valid;
    previous_fire = fire;
    previous_address = host_wr_addr;
    previous_data = host_wr_data;
    previous_strobes = host_wr_strb;
    previous_kind = host_wr_kind;
    host_ready_next = host_checks_on && !host_stalled && chance(host_ready_permille);
  endfunction

  initial begin : host_domain
    forever begin
      @(posedge host_clk);
      host_cycle++;
      if (host_reset_edges < 1000000) host_reset_edges++;
      if (host_hard_edges < 1000000) host_hard_edges++;
      #(HOST_PERIOD * 0.45);
      if (!pins_direct) host_wr_ready = host_ready_next;
      #(HOST_PERIOD * 0.45);
      if (!pins_direct) host_sample();
    end
  end

  // AHB-LITE MASTER

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;

  bit   ahb_busy = 0;
  bit   ahb_data_phase = 0;
  bit   ahb_checks_on = 0;
  int   ahb_last_waits = 0;
  int   fab_quiet = 0;                     // fab cycles since fab_rst_n was last low
  bit   register_errors_allowed = 1;
  event ahb_address_done;
  bit   ahb_idle_deferred = 0;
  string ahb_idle_fault = "";

  // While the scan case looks for stitched chains, the first fault is kept, and reported only if the
  // design turns out to have none, because a chain through the slave scrambles it in shift.
  function automatic void ahb_idle_failed(string text);
    if (!ahb_idle_deferred) fail(text);
    else if (ahb_idle_fault == "") ahb_idle_fault = $sformatf("%s (at %0.3f ns, during the scan chain search)", text, $realtime);
  endfunction

  initial begin : fab_monitor
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) fab_quiet = 0;
      else if (fab_quiet < 1000000) fab_quiet++;
      #(FAB_PERIOD * 0.8);
      // A reset that fell since the edge has not reached the slave yet.
      if (!fab_rst_n) fab_quiet = 0;
      if (ahb_checks_on && fab_quiet >= 4 && !ahb_data_phase) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) ahb_idle_failed("HREADYOUT or HRESP is unknown");
        else if (!ahb_hreadyout || ahb_hresp) ahb_idle_failed("AHB slave is not OKAY and ready with no transfer in its data phase");
      end
    end
  end

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_data_phase = 0;
  endfunction

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                              output bit [31:0] rdata, output int outcome);
    int waits;
    bit error_seen;
    rdata = 0;
    outcome = AHB_ABANDONED;

    // address phase
    @(posedge fab_clk);
    while (!fab_rst_n) @(posedge fab_clk);
    #(FAB_PERIOD * 0.5);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      #(FAB_PERIOD * 0.4);
      if (!fab_rst_n) begin
        ahb_idle();
        return;
      end
      if (ahb_hready) break;
      @(posedge fab_clk);
      #(FAB_PERIOD * 0.5);
    end
    @(posedge fab_clk);
    ->ahb_address_done;

    // data phase
    #(FAB_PERIOD * 0.5);
    ahb_idle();
    ahb_hwdata = write ? wdata : $urandom;
    ahb_data_phase = 1;
    waits = 0;
    error_seen = 0;
    forever begin
      #(FAB_PERIOD * 0.4);
      if (!fab_rst_n) begin
        ahb_idle();
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("HREADYOUT or HRESP is unknown in a data phase");
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_seen) fail($sformatf("ERROR response to %03h without its first cycle", address));
        if (!ahb_hresp && error_seen) fail($sformatf("ERROR response to %03h ended as OKAY", address));
        rdata = ahb_hrdata;
        outcome = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        break;
      end
      if (error_seen) fail($sformatf("ERROR response to %03h kept HREADYOUT low for a second cycle", address));
      if (ahb_hresp) error_seen = 1;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %03h still waiting after 400 cycles", address));
        ahb_idle();
        return;
      end
      @(posedge fab_clk);
      #(FAB_PERIOD * 0.5);
    end
    ahb_data_phase = 0;
    ahb_last_waits = waits;
  endtask

  task automatic ahb_lock();
    while (ahb_busy) @(posedge fab_clk);
    ahb_busy = 1;
  endtask

  function automatic void ahb_unlock();
    ahb_busy = 0;
  endfunction

  // SOFTWARE

  bit [47:0] queue_base [4];
  bit [3:0]  queue_size [4] = '{4'd7, 4'd7, 4'd7, 4'd7};
  bit [7:0]  line_timeout_setting = 8'd64;
  bit [7:0]  retire_wait_setting = 8'd32;
  bit [7:0]  run_hold_setting = 8'd64;
  bit        consumer_on = 0;
  bit        consumer_busy = 0;
  bit [15:0] consumer_index [4] = '{0, 0, 0, 0};
  bit [15:0] consumer_written [4] = '{0, 0, 0, 0};
  int        consumer_wait [4] = '{0, 0, 0, 0};
  bit        consumer_hold [4] = '{0, 0, 0, 0};
  int        consumer_batch = 16;

  function automatic void register_issued(bit [11:0] address, bit [31:0] data);
    if (address == CTRL_ADDRESS) enable_changing++;
    if (address >= 12'h040 && address < 12'h0C0 && address[4:0] == 5'(CONS_OFFSET)) begin
      model.cons_issued((address - 12'h040) >> 5, data[15:0]);
    end
  endfunction

  function automatic void register_completed(bit [11:0] address, bit [31:0] data, int outcome);
    if (address == CTRL_ADDRESS) begin
      enable_changing--;
      if (outcome == AHB_OKAY) enable_known = data[0];
    end
    if (outcome == AHB_OKAY) model.register_written(address, data);
  endfunction

  // REGISTER AGENT
  // Every AHB transfer runs in this one process, and callers post a request and wait for it. This keeps a
  // single copy of the transfer code in the built bench, which otherwise grows with every register access.
  localparam int REQUEST_RAW = 0;          // one transfer for a caller that holds the bus
  localparam int REQUEST_ACCESS = 1;       // one transfer, with the register mirror updated
  localparam int REQUEST_RETRY = 2;        // a 32-bit access, repeated while ERROR is allowed

  int        request_kind = REQUEST_RAW;
  bit        request_write = 0;
  bit [11:0] request_address = '0;
  bit [31:0] request_wdata = '0;
  bit [2:0]  request_size = 3'd2;
  bit [31:0] request_rdata = '0;
  int        request_outcome = 0;
  int        requests_posted = 0;
  int        requests_done = 0;
  event      request_posted;
  event      request_finished;

  initial begin : register_agent
    bit mirrored;
    forever begin
      while (requests_done == requests_posted) @(request_posted);
      mirrored = request_kind != REQUEST_RAW && request_write && request_size == 3'd2;
      for (int attempt = 1; ; attempt++) begin
        if (mirrored) register_issued(request_address, request_wdata);
        ahb_transfer(request_write, request_address, request_size, request_wdata, request_rdata, request_outcome);
        if (mirrored) register_completed(request_address, request_wdata, request_outcome);
        if (request_kind != REQUEST_RETRY || request_outcome == AHB_OKAY) break;
        if (!register_errors_allowed || attempt == 100) begin
          fail($sformatf("register %s %03h ended with ERROR%s", request_write ? "write to" : "read of", request_address,
                         attempt == 100 ? " 100 times" : ""));
          break;
        end
        repeat (4) @(posedge fab_clk);
      end
      requests_done++;
      ->request_finished;
    end
  end

  task automatic agent_request(input int kind, input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               input bit [2:0] size, output bit [31:0] rdata, output int outcome);
    if (kind != REQUEST_RAW) ahb_lock();
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    requests_posted++;
    ->request_posted;
    while (requests_done != requests_posted) @(request_finished);
    rdata = request_rdata;
    outcome = request_outcome;
    if (kind != REQUEST_RAW) ahb_unlock();
  endtask

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                            output bit [31:0] rdata, output int outcome);
    agent_request(REQUEST_ACCESS, write, address, wdata, size, rdata, outcome);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    int outcome;
    agent_request(REQUEST_RETRY, 1'b1, address, data, 3'd2, rdata, outcome);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    int outcome;
    agent_request(REQUEST_RETRY, 1'b0, address, 32'h0, 3'd2, data, outcome);
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  function automatic void consume_records(int ring);
    bit [15:0] index;
    bit [47:0] address;
    bit [63:0] record;
    for (int count = 0; count < 64; count++) begin
      index = consumer_index[ring];
      address = queue_base[ring] + 48'(8 * (index & ((17'd1 << queue_size[ring]) - 1)));
      if (!host_memory.exists(address[47:3])) return;
      record = host_memory[address[47:3]];
      if (record[63] != !index[queue_size[ring]]) return;
      if (record[15:0] != index || record[17:16] != ring[1:0]) begin
        fail($sformatf("software found record %016h at ring %0d index %0d", record, ring, index));
      end
      consumer_index[ring]++;
    end
  endfunction

  initial begin : software
    bit [31:0] rdata;
    int outcome;
    bit [15:0] value;
    forever begin
      @(posedge fab_clk);
      if (!consumer_on) begin
        consumer_busy = 0;
        continue;
      end
      consumer_busy = 1;
      for (int ring = 0; ring < 4; ring++) consume_records(ring);
      for (int ring = 0; ring < 4; ring++) begin
        if (!consumer_on) break;
        if (consumer_hold[ring] || consumer_index[ring] == consumer_written[ring]) begin
          consumer_wait[ring] = 0;
          continue;
        end
        consumer_wait[ring]++;
        if (16'(consumer_index[ring] - consumer_written[ring]) >= consumer_batch || consumer_wait[ring] >= 12) begin
          value = consumer_index[ring];
          reg_access(1'b1, ring_register(ring, CONS_OFFSET), {16'h0, value}, 3'd2, rdata, outcome);
          if (outcome == AHB_OKAY) consumer_written[ring] = value;
          else if (outcome == AHB_ERROR && !register_errors_allowed) fail("RING_CONS write ended with ERROR");
          consumer_wait[ring] = 0;
        end
      end
    end
  end

  task automatic consumer_stop();
    consumer_on = 0;
    while (consumer_busy) @(posedge fab_clk);
  endtask

  task automatic program_rings();
    bit [47:0] address;
    for (int ring = 0; ring < 4; ring++) begin
      reg_write(ring_register(ring, BASE_LO_OFFSET), queue_base[ring][31:0]);
      reg_write(ring_register(ring, BASE_HI_OFFSET), {16'h0, queue_base[ring][47:32]});
      reg_write(ring_register(ring, SIZE_OFFSET), {28'h0, queue_size[ring]});
      reg_write(ring_register(ring, CONS_OFFSET), 32'h0);
      for (int index = 0; index < (1 << queue_size[ring]); index++) begin
        address = queue_base[ring] + 48'(8 * index);
        host_memory.delete(address[47:3]);
      end
      consumer_index[ring] = 0;
      consumer_written[ring] = 0;
      consumer_wait[ring] = 0;
    end
    if (line_timeout_setting != 8'd64) reg_write(LINE_TIMEOUT_ADDRESS, {24'h0, line_timeout_setting});
    if (retire_wait_setting != 8'd32) reg_write(RETIRE_WAIT_ADDRESS, {24'h0, retire_wait_setting});
    if (run_hold_setting != 8'd64) reg_write(RUN_HOLD_ADDRESS, {24'h0, run_hold_setting});
  endtask

  task automatic set_intervals(bit [7:0] line_timeout, bit [7:0] retire_wait, bit [7:0] run_hold);
    line_timeout_setting = line_timeout;
    retire_wait_setting = retire_wait;
    run_hold_setting = run_hold;
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_write(LINE_TIMEOUT_ADDRESS, {24'h0, line_timeout});
    reg_write(RETIRE_WAIT_ADDRESS, {24'h0, retire_wait});
    reg_write(RUN_HOLD_ADDRESS, {24'h0, run_hold});
    reg_write(CTRL_ADDRESS, 32'h1);
  endtask

  // TRAFFIC

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_MERGING = 1;
  localparam int TRAFFIC_SCATTERED = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_REUSE = 4;

  int        traffic_mode = TRAFFIC_NONE;
  int        traffic_budget = -1;
  bit        traffic_rings [4] = '{1, 1, 1, 1};
  bit [47:0] merge_address [4];
  bit [47:0] scatter_address [4];
  bit [47:0] recent_address [$];
  int        merge_groups [4] = '{0, 0, 0, 0};

  function automatic bit [47:0] next_merge(int ring);
    bit [47:0] address;
    address = merge_address[ring];
    merge_address[ring] += 48'd8;
    return address;
  endfunction

  function automatic bit [47:0] next_scatter(int ring);
    bit [47:0] address;
    address = scatter_address[ring] + 48'(8 * $urandom_range(7, 0));
    scatter_address[ring] += 48'd64;
    return address;
  endfunction

  // Scattered results sit in their own address range, so the bench can tell them apart.
  function automatic bit is_scattered(bit [47:0] address);
    return address[36];
  endfunction

  function automatic void traffic_descriptor(int ring, bit [47:0] address);
    if (traffic_budget == 0) return;
    if (traffic_budget > 0) traffic_budget--;
    add_descriptor(2'(ring), address);
    recent_address.push_back(address);
    if (recent_address.size() > 16) void'(recent_address.pop_front());
  endfunction

  function automatic void generate_traffic();
    int ring;
    int count;
    ring = $urandom_range(3, 0);
    if (!traffic_rings[ring]) return;
    case (traffic_mode)
      // A ring reuses its 128 tags every 16 groups. One word is skipped there, so each tag meets
      // every word position of a line over eight passes.
      TRAFFIC_MERGING: begin
        if (merge_groups[ring] % 16 == 15) void'(next_merge(ring));
        merge_groups[ring]++;
        for (int word = 0; word < 8; word++) traffic_descriptor(ring, next_merge(ring));
      end
      TRAFFIC_SCATTERED: traffic_descriptor(ring, next_scatter(ring));
      TRAFFIC_MIXED: begin
        if (chance(500)) begin
          count = $urandom_range(8, 1);
          for (int word = 0; word < count; word++) traffic_descriptor(ring, next_merge(ring));
        end else begin
          traffic_descriptor(ring, next_scatter(ring));
        end
      end
      TRAFFIC_REUSE: begin
        if (recent_address.size() > 0 && chance(300)) traffic_descriptor(ring, recent_address[$urandom_range(recent_address.size() - 1, 0)]);
        else traffic_descriptor(ring, next_merge(ring));
      end
      default: ;
    endcase
  endfunction

  initial begin : traffic_generator
    for (int ring = 0; ring < 4; ring++) begin
      merge_address[ring] = 48'h3a20_0000_0000 + (48'(ring) << 28);
      scatter_address[ring] = 48'h3a30_0000_0000 + (48'(ring) << 28);
      queue_base[ring] = 48'h5c3a_0000_0000 + (48'(ring) << 18);
    end
    forever begin
      @(posedge core_clk);
      if (traffic_mode != TRAFFIC_NONE && traffic_budget != 0 && descriptor_queue.size() < 16) generate_traffic();
    end
  end

  // DIRECTED STEPS

  task automatic run_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit [47:0] fresh_line(int ring);
    bit [47:0] address;
    merge_address[ring] = {merge_address[ring][47:6] + 42'd1, 6'b0};
    address = merge_address[ring];
    merge_address[ring] += 48'd64;
    return address;
  endfunction

  task automatic wait_tag(bit [1:0] ring, bit [15:0] seq);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      if (model.find(ring, seq) != null) return;
      @(posedge core_clk);
    end
    fail($sformatf("ring %0d sequence %0d never got its tag", ring, seq));
  endtask

  function automatic void respond(bit [1:0] ring, bit [15:0] seq, bit error, int delay = 0);
    for (int index = 0; index < issued.size(); index++) begin
      if (issued[index].ring == ring && issued[index].seq == seq) begin
        issued.delete(index);
        break;
      end
    end
    inject(make_response(ring, seq, error, new_result()), delay > 0 ? core_cycle + delay : 0, 0, 0);
  endfunction

  task automatic wait_answered(bit [1:0] ring, bit [15:0] seq);
    awb_operation operation;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      operation = model.find(ring, seq);
      if (operation != null && operation.answered) return;
      @(posedge core_clk);
    end
    fail($sformatf("ring %0d sequence %0d response never taken", ring, seq));
  endtask

  task automatic wait_record(bit [1:0] ring, bit [15:0] seq, int cycles);
    awb_operation operation;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      operation = model.find(ring, seq);
      if (operation != null && operation.record_written) return;
      @(posedge core_clk);
    end
    fail($sformatf("ring %0d sequence %0d record not written within %0d core cycles", ring, seq, cycles));
  endtask

  task automatic wait_injected();
    for (int cycle = 0; cycle < 3000; cycle++) begin
      if (injected.size() == 0 && !response_presented) return;
      @(posedge core_clk);
    end
    fail("directed responses were never taken");
  endtask

  function automatic real core_cycles_between(realtime from, realtime to);
    return (to - from) / core_period;
  endfunction

  // Sequence that the next descriptor of a ring will get, counting those still queued.
  function automatic bit [15:0] issue(bit [1:0] ring, bit [47:0] address);
    bit [15:0] seq;
    seq = model.tail[ring];
    foreach (descriptor_queue[index]) if (descriptor_queue[index].ring == ring) seq++;
    if (descriptor_presented && descriptor_current.ring == ring) seq++;
    add_descriptor(ring, address);
    return seq;
  endfunction

  task automatic wait_all_tagged();
    for (int cycle = 0; cycle < 3000; cycle++) begin
      if (descriptor_queue.size() == 0 && !descriptor_presented && model.untagged.size() == 0) return;
      @(posedge core_clk);
    end
    fail("queued descriptors never got their tags");
  endtask

  task automatic wait_written(bit [1:0] ring, bit [15:0] seq, int cycles);
    awb_operation operation;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      operation = model.find(ring, seq);
      if (operation != null && operation.result_written) return;
      @(posedge core_clk);
    end
    fail($sformatf("ring %0d sequence %0d result not written within %0d core cycles", ring, seq, cycles));
  endtask

  task automatic flush_lines();
    reg_write(CTRL_ADDRESS, 32'h3);
  endtask

  function automatic int writes_of(bit [41:0] line);
    return line_writes.exists(line) ? line_writes[line] : 0;
  endfunction

  // START, RESETS AND RECOVERY

  task automatic bring_up();
    bit [31:0] data;
    #20;
    rules_on = 1;
    #20;
    @(posedge fab_clk);
    #(FAB_PERIOD * 0.35);
    fab_rst_n = 1'b1;
    @(posedge host_clk);
    #(HOST_PERIOD * 0.3);
    host_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1'b1;
    host_ready_next = 1'b1;
    repeat (8) @(posedge fab_clk);
    outputs_judged = 1;
    host_checks_on = 1;
    ahb_checks_on = 1;
    register_errors_allowed = 1;
    reg_check(STATUS_ADDRESS, 32'h2);
    register_errors_allowed = 0;
  endtask

  task automatic start_block(bit [3:0] size0, bit [3:0] size1, bit [3:0] size2, bit [3:0] size3);
    bring_up();
    queue_size[0] = size0;
    queue_size[1] = size1;
    queue_size[2] = size2;
    queue_size[3] = size3;
    program_rings();
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
  endtask

  // The transport ends the operations of a reset block after a few more responses, which the block must drop.
  function automatic void reset_happened();
    model.reset_asserted();
    enable_known = 0;
    register_errors_allowed = 1;
    answered_recent.delete();
    duplicate_watch.delete();
    injected.delete();
    while (issued.size() > OLD_RESPONSES) void'(issued.pop_back());
  endfunction

  task automatic assert_reset(int which);
    case (which)
      0: begin
        @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b0;
      end
      1: begin
        @(posedge host_clk);
        #(HOST_PERIOD * 0.41);
        host_rst_n = 1'b0;
      end
      default: begin
        @(posedge fab_clk);
        #(FAB_PERIOD * 0.33);
        fab_rst_n = 1'b0;
      end
    endcase
    if (which != 2) reset_happened();
  endtask

  task automatic release_reset(int which);
    case (which)
      0: begin
        @(posedge core_clk);
        #(core_period * 0.55);
        core_rst_n = 1'b1;
      end
      1: begin
        @(posedge host_clk);
        #(HOST_PERIOD * 0.55);
        host_rst_n = 1'b1;
      end
      default: begin
        @(posedge fab_clk);
        #(FAB_PERIOD * 0.55);
        fab_rst_n = 1'b1;
      end
    endcase
  endtask

  // An access during a core or host reset must end with ERROR at once. The first one after the pin rises may
  // end either way, but an OKAY read must carry the reset value.
  task automatic reset_in_traffic(int which, realtime length);
    realtime start;
    bit [31:0] data;
    int outcome;
    host_ready_permille = 1000;
    assert_reset(which);
    start = $realtime;
    consumer_on = 0;
    ahb_lock();
    #(8 * FAB_PERIOD);
    agent_request(REQUEST_RAW, 1'b0, STATUS_ADDRESS, 32'h0, 3'd2, data, outcome);
    if (outcome != AHB_ERROR) fail("an AHB access during a core or host reset did not end with ERROR");
    else if (ahb_last_waits > 2) fail($sformatf("an AHB access during a reset waited %0d cycles", ahb_last_waits));
    if ($realtime < start + length) #(start + length - $realtime);
    release_reset(which);
    agent_request(REQUEST_RAW, 1'b0, LINE_TIMEOUT_ADDRESS, 32'h0, 3'd2, data, outcome);
    if (outcome == AHB_OKAY && data != 32'd64) fail($sformatf("LINE_TIMEOUT reads %08h right after a reset, expected 64", data));
    ahb_unlock();
  endtask

  task automatic recover_after_reset();
    int backlog;
    backlog = response_backlog;
    response_backlog = 0;
    for (int cycle = 0; cycle < 3000 && !transport_idle(); cycle++) @(posedge core_clk);
    if (!transport_idle()) fail("the transport could not end its old operations after a reset");
    register_errors_allowed = 1;
    reg_check(STATUS_ADDRESS, 32'h2);
    reg_check(DROP_COUNT_ADDRESS, {16'h0, model.drop_count});
    reg_check(ERROR_COUNT_ADDRESS, 32'h0);
    consumer_stop();
    program_rings();
    register_errors_allowed = 0;
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
    response_backlog = backlog;
  endtask

  // DRAIN AND FINAL CHECKS

  task automatic drain(int cycles);
    bit done;
    bit transport_was_on;
    transport_was_on = transport_on;
    for (int cycle = 0; cycle < 20000 && traffic_mode != TRAFFIC_NONE && traffic_budget > 0; cycle++) @(posedge core_clk);
    if (traffic_mode != TRAFFIC_NONE && traffic_budget > 0) fail($sformatf("traffic still had %0d descriptors to send", traffic_budget));
    traffic_mode = TRAFFIC_NONE;
    traffic_budget = -1;
    response_backlog = 0;
    spurious_permille = 0;
    late_permille = 0;
    duplicate_permille = 0;
    descriptor_gap_permille = 0;
    response_gap_permille = 0;
    transport_on = 1;
    for (int ring = 0; ring < 4; ring++) ring_held[ring] = 0;
    done = 0;
    for (int cycle = 0; cycle < cycles && !done; cycle++) begin
      @(posedge core_clk);
      done = descriptor_queue.size() == 0 && !descriptor_presented && transport_idle() && model.unfinished() == 0;
    end
    if (!done) begin
      fail($sformatf("not drained after %0d core cycles: %0d operations unfinished, %0d descriptors and %0d responses waiting",
                     cycles, model.unfinished(), descriptor_queue.size(), issued.size()));
      return;
    end
    for (int ring = 0; ring < 4; ring++) consumer_hold[ring] = 0;
    done = 0;
    for (int cycle = 0; cycle < 4000 && !done; cycle++) begin
      @(posedge core_clk);
      done = 1;
      for (int ring = 0; ring < 4; ring++) begin
        if (consumer_index[ring] != model.next_record[ring] || consumer_written[ring] != consumer_index[ring]) done = 0;
      end
    end
    if (!done) fail("software did not catch up with the completion queues");
    run_core(20);
    transport_on = transport_was_on;
  endtask

  task automatic final_checks();
    bit [44:0] key;
    reg_check(STATUS_ADDRESS, 32'h2);
    reg_check(DROP_COUNT_ADDRESS, {16'h0, model.drop_count});
    reg_check(ERROR_COUNT_ADDRESS, {16'h0, model.error_count});
    for (int ring = 0; ring < 4; ring++) begin
      reg_check(ring_register(ring, PROD_OFFSET), {16'h0, model.next_record[ring]});
      reg_check(ring_register(ring, CONS_OFFSET), {16'h0, model.ring_cons[ring]});
    end
    foreach (model.final_value[key]) begin
      if (!host_memory.exists(key)) fail($sformatf("host memory at %012h was never written", {key, 3'b0}));
      else if (host_memory[key] != model.final_value[key]) begin
        fail($sformatf("host memory at %012h holds %016h, expected %016h", {key, 3'b0}, host_memory[key], model.final_value[key]));
      end
    end
    model.final_check();
    if (host_wr_valid) fail("a host write is still waiting at the end");
  endtask

  task automatic finish_test(int cycles);
    drain(cycles);
    final_checks();
    end_run();
  endtask

  // WORKLOAD

  task automatic test_workload();
    longint figure;
    watchdog_ns = 20000.0;
    start_block(4'd7, 4'd8, 4'd8, 4'd8);
    traffic_mode = TRAFFIC_MERGING;
    response_window = 12;
    for (int cycle = 0; cycle < 2000 && issued.size() < 160; cycle++) @(posedge core_clk);
    transport_on = 1;
    run_core(600);
    measure_reset();
    measure_responses = 1;
    for (int cycle = 0; cycle < 8000 && measure_last - measure_first < 4000; cycle++) @(posedge core_clk);
    measure_responses = 0;
    if (measure_last - measure_first < 4000) begin
      fail($sformatf("response window spans only %0d core cycles", measure_last - measure_first));
      figure = 0;
    end else begin
      figure = 1000 * measure_count / (measure_last - measure_first);
    end
    $display("FIGURE resp_per_kcycle %0d", figure);
    $display("line writes per result %0.3f (%0d line writes for %0d results)",
             real'(model.result_writes) / real'(model.result_words), model.result_writes, model.result_words);
    if (measure_starved > 0) fail($sformatf("the bench held resp_valid low for %0d cycles of the window", measure_starved));
    if (figure < 1000) fail($sformatf("%0d responses per 1000 core cycles, below 1000", figure));
    finish_test(4000);
  endtask

  // SCATTERED RESULTS

  // The figure counts the intervals between result line writes, over at least 5,500 host cycles. The two
  // clocks come back into phase every 1,000 core cycles, and the window spans that beat several times, so a
  // write missed at the beat lowers the figure.
  task automatic test_scatter();
    longint figure;
    real exact;
    watchdog_ns = 30000.0;
    start_block(4'd8, 4'd8, 4'd8, 4'd8);
    traffic_mode = TRAFFIC_SCATTERED;
    response_window = 4;
    for (int cycle = 0; cycle < 2000 && issued.size() < 64; cycle++) @(posedge core_clk);
    transport_on = 1;
    repeat (500) @(posedge host_clk);
    lines_first = -1;
    lines_last = -1;
    lines_count = 0;
    measure_lines = 1;
    for (int cycle = 0; cycle < 12000 && lines_last - lines_first < 5500; cycle++) @(posedge host_clk);
    measure_lines = 0;
    if (lines_last - lines_first < 5500) begin
      fail($sformatf("line write window spans only %0d host cycles", lines_last - lines_first));
      figure = 0;
      exact = 0.0;
    end else begin
      figure = 1000 * (lines_count - 1) / (lines_last - lines_first);
      exact = 1000.0 * real'(lines_count - 1) / real'(lines_last - lines_first);
    end
    $display("FIGURE scatter_writes_per_khost %0d", figure);
    $display("result line writes per 1000 host cycles %0.3f (%0d writes, first to last over %0d host cycles)",
             exact, lines_count, lines_last - lines_first);
    $display("completion writes %0d for %0d records, resp_ready low for %0d offered responses", model.record_writes, model.record_count, responses_refused);
    if (responses_refused == 0) fail("resp_ready never held back scattered responses, so slot flow control was not exercised");

    // In-order results, one per line and far apart within each ring, with many tags of every ring allocated.
    // A tag marked written by the drain of another line would let its record leave before its own line.
    drain(4000);
    set_intervals(8'd8, 8'd255, 8'd1);
    response_window = 1;
    response_gap_permille = 800;
    response_backlog = 240;
    traffic_mode = TRAFFIC_SCATTERED;
    traffic_budget = 2048;
    transport_on = 1;
    drain(4000);
    final_checks();

    // The figure is judged last, because a failure ends the run and would cut the in-order case short.
    if (figure < 500) fail($sformatf("%0d result line writes per 1000 host cycles, below 500", figure));
    end_run();
  endtask

  // CLOCK CONTROLLERS IN SCAN

  typedef struct packed {
    bit        desc_ready;
    bit        desc_tag_valid;
    bit [17:0] desc_tag;
    bit        resp_ready;
    bit        host_wr_valid;
    bit [41:0] host_wr_addr;
    bit        host_wr_kind;
  } port_view_t;

  function automatic port_view_t port_view();
    port_view_t view;
    view.desc_ready = desc_ready;
    view.desc_tag_valid = desc_tag_valid;
    view.desc_tag = desc_tag;
    view.resp_ready = resp_ready;
    view.host_wr_valid = host_wr_valid;
    view.host_wr_addr = host_wr_addr;
    view.host_wr_kind = host_wr_kind;
    return view;
  endfunction

  // The static test pins change only while all four clocks are low, so no clock output gets a runt pulse.
  task automatic wait_clocks_low();
    forever begin
      #0.01;
      if (!core_clk && !host_clk && !fab_clk && !scan_clk) return;
    end
  endtask

  task automatic expect_quiet(realtime length, string text);
    port_view_t start;
    realtime finish;
    start = port_view();
    finish = $realtime + length;
    while ($realtime < finish) begin
      #0.2;
      if (port_view() != start) begin
        fail($sformatf("ports moved %s with no clock pulse due", text));
        return;
      end
    end
  endtask

  // Line writes waiting in the host writer, in the order they will leave.
  bit [41:0] scan_lines [$];

  function automatic int line_position(bit [41:0] line);
    foreach (scan_lines[index]) if (scan_lines[index] == line) return index;
    return -1;
  endfunction

  // SCAN CHAINS
  // In RTL scan_out is tied low and scan_en only selects the clocks. A netlist with stitched chains
  // shifts every scan flop from scan_in to scan_out instead, which replaces the functional state.
  localparam int SCAN_CHAINS = 16;
  localparam int CHAIN_LIMIT = 1100;       // 1,000 flops planned, 10% over allowed by the floorplan check
  localparam int FLUSH_EDGES = CHAIN_LIMIT + 20;

  bit chains_stitched = 0;

  // Edges after which each scan_out bit first left its value from before the flush, or 0 if it never did.
  task automatic scan_flush(input bit value, input int edges, input bit stop_when_all_moved,
                            output int moved [SCAN_CHAINS], output bit [SCAN_CHAINS-1:0] moved_back);
    bit [SCAN_CHAINS-1:0] start;
    bit [SCAN_CHAINS-1:0] seen;
    @(negedge scan_clk);
    #1.0;
    scan_in = {SCAN_CHAINS{value}};
    start = scan_out;
    seen = '0;
    moved_back = '0;
    foreach (moved[chain]) moved[chain] = 0;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge scan_clk);
      #1.0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!seen[chain] && scan_out[chain] != start[chain]) begin
          seen[chain] = 1'b1;
          moved[chain] = edge_count;
        end else if (seen[chain] && scan_out[chain] == start[chain]) begin
          moved_back[chain] = 1'b1;
        end
      end
      if (stop_when_all_moved && &seen) return;
    end
  endtask

  // A flush of zeros longer than any chain, then ones: in RTL scan_out never moves. On a stitched netlist
  // every chain must pass both values end to end, and its length in edges must be the same both times.
  task automatic find_chains();
    int ones_moved [SCAN_CHAINS];
    int zeros_moved [SCAN_CHAINS];
    bit [SCAN_CHAINS-1:0] ones_back;
    bit [SCAN_CHAINS-1:0] zeros_back;
    int shortest;
    int longest;
    string lengths;

    ahb_idle_fault = "";
    ahb_idle_deferred = 1;
    scan_flush(1'b0, FLUSH_EDGES, 1'b0, zeros_moved, zeros_back);
    scan_flush(1'b1, FLUSH_EDGES, 1'b1, ones_moved, ones_back);
    chains_stitched = 0;
    foreach (ones_moved[chain]) if (ones_moved[chain] != 0) chains_stitched = 1;
    ahb_idle_deferred = 0;
    if (!chains_stitched) begin
      if (ahb_idle_fault != "") fail(ahb_idle_fault);
      return;
    end

    // the slave stays scrambled until the full reset at the end of the scan case
    ahb_checks_on = 0;
    scan_flush(1'b0, FLUSH_EDGES, 1'b1, zeros_moved, zeros_back);
    shortest = FLUSH_EDGES;
    longest = 0;
    lengths = "";
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (ones_moved[chain] == 0) begin
        fail($sformatf("scan_out[%0d] did not move within %0d scan_clk edges of a flush of ones", chain, FLUSH_EDGES));
      end else if (zeros_moved[chain] == 0) begin
        fail($sformatf("scan_out[%0d] did not move within %0d scan_clk edges of a flush of zeros", chain, FLUSH_EDGES));
      end else if (ones_moved[chain] != zeros_moved[chain]) begin
        fail($sformatf("scan chain %0d measured %0d edges long with ones and %0d with zeros", chain, ones_moved[chain], zeros_moved[chain]));
      end else if (ones_moved[chain] > CHAIN_LIMIT) begin
        fail($sformatf("scan chain %0d is %0d flops long, over the limit of %0d", chain, ones_moved[chain], CHAIN_LIMIT));
      end
      if (ones_back[chain] || zeros_back[chain]) fail($sformatf("scan_out[%0d] moved back during a constant flush", chain));
      shortest = ones_moved[chain] < shortest ? ones_moved[chain] : shortest;
      longest = ones_moved[chain] > longest ? ones_moved[chain] : longest;
      lengths = {lengths, $sformatf(" %0d", ones_moved[chain])};
    end
    $display("scan chains stitched, %0d to %0d flops, in edges per chain:%s", shortest, longest, lengths);
    $display("scan case on stitched chains: tag and line write counts per shift edge and per capture trigger, the AHB idle check and the scan_out low check are skipped, because shifting replaces the functional state; a full reset follows");
  endtask

  // Core and host progress seen at the ports: tags allocated and line writes accepted so far. With
  // host_wr_ready held high, a line write leaves every second host cycle.
  int scan_tags = 0;
  int scan_writes = 0;
  bit [15:0] scan_first_tag;

  function automatic void scan_progress(output int tags, output int writes);
    tags = desc_tag_valid ? int'(16'(desc_tag[15:0] - scan_first_tag)) + 1 : scan_tags;
    writes = line_position(host_wr_addr) + (host_wr_valid ? 0 : 1);
  endfunction

  // One trigger must give each fast domain exactly two functional pulses and nothing after them, which is
  // two tags in the core and one line write on the host channel.
  task automatic capture_trigger(string text);
    int tags;
    int writes;
    @(negedge scan_clk);
    #1.0;
    scan_trigger = 1'b1;
    #10.0;
    scan_trigger = 1'b0;
    scan_progress(tags, writes);
    if (!chains_stitched) begin
      if (tags - scan_tags != 2) fail($sformatf("%s: %0d core tags allocated by one capture trigger, 2 expected", text, tags - scan_tags));
      if (writes - scan_writes != 1) fail($sformatf("%s: %0d line writes accepted for one capture trigger, 1 expected", text, writes - scan_writes));
    end
    scan_tags = tags;
    scan_writes = writes;
    expect_quiet(14.0, "after a capture trigger");
  endtask

  // In shift, every register takes each scan_clk edge.
  task automatic shift_edges(int edges, string text);
    int tags;
    int writes;
    int writes_before;
    writes_before = scan_writes;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(posedge scan_clk);
      #1.0;
      scan_progress(tags, writes);
      if (!chains_stitched && tags - scan_tags != 1) fail($sformatf("%s: %0d core tags allocated by one scan_clk edge, 1 expected", text, tags - scan_tags));
      scan_tags = tags;
      scan_writes = writes;
    end
    if (!chains_stitched && scan_writes - writes_before != edges / 2) begin
      fail($sformatf("%s: %0d line writes accepted over %0d scan_clk edges, %0d expected", text, scan_writes - writes_before, edges, edges / 2));
    end
  endtask

  task automatic scan_clock_case();
    bit [15:0] seq [24];
    bit [47:0] address;
    bit [127:0] data;

    // line writes held by a stalled host behind an unanswered ring 0 head, so no completion joins them
    void'(issue(2'd0, fresh_line(0)));
    for (int index = 0; index < 24; index++) begin
      address = fresh_line(0);
      scan_lines.push_back(address[47:6]);
      seq[index] = issue(2'd0, address + 48'(8 * (index % 8)));
    end
    wait_all_tagged();
    host_stalled = 1;
    for (int index = 0; index < 24; index++) respond(2'd0, seq[index], 1'b0);
    wait_injected();
    run_core(10);
    flush_lines();
    run_core(80);
    if (!host_wr_valid || host_wr_addr != scan_lines[0]) fail("the first held line write is not on the host channel before the scan case");
    consumer_stop();
    ahb_lock();
    pins_direct = 1;
    host_wr_ready = 1'b0;
    address = fresh_line(1);
    data = {$urandom, $urandom, $urandom, $urandom};
    data[49:48] = 2'd1;
    data[47:3] = address[47:3];

    // shift with the data ports idle, looking for stitched chains
    wait_clocks_low();
    test_mode = 1'b1;
    scan_at_speed = 1'b1;
    scan_en = 1'b1;
    find_chains();

    // at-speed mode, shifting first: each scan_clk edge clocks both domains
    @(negedge scan_clk);
    #1.0;
    desc_data = data;
    desc_valid = 1'b1;
    host_wr_ready = 1'b1;
    scan_first_tag = model.tail[1];
    scan_tags = 0;
    scan_writes = 0;
    @(posedge scan_clk);
    @(posedge scan_clk);
    #1.0;
    scan_progress(scan_tags, scan_writes);
    shift_edges(4, "shift in at-speed mode");

    // capture: no pulse until the trigger, then two per trigger in each domain
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    expect_quiet(30.0, "after scan_en fell");
    for (int trigger = 0; trigger < 6; trigger++) capture_trigger("at-speed capture");

    // a second shift and capture, which must again start quiet
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b1;
    shift_edges(2, "second shift");
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    expect_quiet(30.0, "after scan_en fell a second time");
    for (int trigger = 0; trigger < 3; trigger++) capture_trigger("second capture");

    // stuck-at mode captures on scan_clk too
    @(negedge scan_clk);
    #1.0;
    scan_at_speed = 1'b0;
    shift_edges(4, "shift mode");
    @(negedge scan_clk);
    #1.0;
    scan_at_speed = 1'b1;
    expect_quiet(30.0, "entering capture from shift mode");
    capture_trigger("capture after shift mode");
    if (!chains_stitched && scan_out != 16'h0) fail("scan_out is not low in RTL");

    // back to functional mode through a host reset, since the bench did not follow the scan traffic
    desc_valid = 1'b0;
    host_wr_ready = 1'b0;
    wait_clocks_low();
    test_mode = 1'b0;
    scan_at_speed = 1'b0;
    scan_en = 1'b0;
    ahb_unlock();
    host_stalled = 0;
    assert_reset(1);

    // Stitched chains also shifted through the AHB slave, which only fab_rst_n clears, so every reset is
    // taken.
    if (chains_stitched) begin
      assert_reset(0);
      assert_reset(2);
      ahb_checks_on = 1;
    end
    run_core(10);
    previous_valid = 0;
    pins_direct = 0;
    run_core(20);
    if (chains_stitched) begin
      release_reset(2);
      release_reset(0);
    end
    release_reset(1);
    transport_on = 1;
    recover_after_reset();
    transport_on = 0;
  endtask

  // RESETS

  // STATUS.HELD_WRITE is bit 2 of STATUS.
  localparam bit [31:0] HELD_WRITE = 32'h4;

  // Record line of an error answer at ring 0's head, held by the host through a core reset. It follows a
  // core reset, so the operation is ring 0 sequence 0.
  task automatic hold_record_over_reset();
    add_descriptor(2'd0, fresh_line(0));
    wait_tag(2'd0, 16'd0);
    host_stalled = 1;
    respond(2'd0, 16'd0, 1'b1);
    for (int cycle = 0; cycle < 2000 && !(host_wr_valid && host_wr_kind); cycle++) @(posedge host_clk);
    if (!(host_wr_valid && host_wr_kind)) fail("no completion write appeared while host_wr_ready was held low");
    repeat (5) @(posedge host_clk);
    assert_reset(0);
    consumer_stop();
    repeat (20) @(posedge host_clk);
    release_reset(0);
  endtask

  // The host takes the held write. HELD_WRITE must fall within four core cycles of the accepting edge.
  task automatic accept_held_write(string text);
    int held_before;
    realtime accepted;
    bit [31:0] status;
    held_before = held_writes;
    host_stalled = 0;
    for (int cycle = 0; cycle < 100 && held_writes == held_before; cycle++) @(posedge host_clk);
    if (held_writes != held_before + 1) fail($sformatf("%s: the completion write held through the core reset was not accepted", text));
    accepted = $realtime;
    #(4.0 * core_period + 0.1);
    reg_read(STATUS_ADDRESS, status);
    if (status & HELD_WRITE) fail($sformatf("%s: STATUS reads %08h, HELD_WRITE still set more than four core cycles after the held write was accepted", text, status));
  endtask

  // An error answer at ring 0's head has its record line held by the host through a core reset. HELD_WRITE
  // reads 1 until the host takes the write. Software that clears ring 0 and sets CTRL.ENABLE before that
  // finds the record of an operation that the reset lost. Software that waits for HELD_WRITE to read 0 and
  // only then clears ring 0 finds it empty.
  task automatic held_record_case();
    bit [47:0] address;
    bit [63:0] record;
    bit [31:0] status;

    // a plain core reset first, so that ring 0 starts again at record 0
    transport_on = 0;
    error_permille = 0;
    assert_reset(0);
    run_core(10);
    release_reset(0);
    recover_after_reset();

    // clearing while the write waits
    hold_record_over_reset();
    reg_check(STATUS_ADDRESS, 32'h2 | HELD_WRITE);
    program_rings();
    reg_write(CTRL_ADDRESS, 32'h1);
    register_errors_allowed = 0;
    if (!(host_wr_valid && host_wr_kind)) fail("the completion write held through the core reset was withdrawn");
    reg_check(STATUS_ADDRESS, 32'h2 | HELD_WRITE);
    accept_held_write("ring 0 cleared early");
    reg_check(ring_register(0, PROD_OFFSET), {16'h0, model.next_record[0]});
    address = queue_base[0];
    record = host_memory.exists(address[47:3]) ? host_memory[address[47:3]] : 64'h0;
    consume_records(0);
    if (consumer_index[0] != 16'd1) begin
      fail($sformatf("software that cleared ring 0 before the held completion write was accepted found no record at index 0 (%016h)", record));
    end else begin
      $display("software that cleared ring 0 before the held completion write was accepted took record %016h, of an operation lost in the reset", record);
    end
    reg_write(CTRL_ADDRESS, 32'h0);
    program_rings();
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
    drain(2000);

    // clearing once HELD_WRITE reads 0
    hold_record_over_reset();
    for (int poll = 0; poll < 3; poll++) begin
      reg_check(STATUS_ADDRESS, 32'h2 | HELD_WRITE);
      repeat (20) @(posedge core_clk);
    end
    if (!(host_wr_valid && host_wr_kind)) fail("the completion write held through the core reset was withdrawn");
    accept_held_write("ring 0 cleared after HELD_WRITE");
    reg_read(STATUS_ADDRESS, status);
    if (status & HELD_WRITE) fail("software found HELD_WRITE still set after the held completion write was accepted");
    program_rings();
    consume_records(0);
    if (consumer_index[0] != 16'd0) fail("software that cleared ring 0 once HELD_WRITE read 0 found a record in it");
    register_errors_allowed = 0;
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
  endtask

  // A result line in slot 0, the only slot in use, is held by the host through a core reset. After the reset
  // the first new line also opens in slot 0. The held write is accepted while that line is still open, and
  // must not mark the new operation written, so its record may not leave before its own line write.
  task automatic held_line_case();
    bit [47:0] address;
    bit [41:0] held_line;
    bit [15:0] seq;
    bit [7:0] intervals [3];
    awb_operation operation;
    int held_before;
    drain(2000);
    run_core(20);

    // lone result line closed by FLUSH and held
    address = fresh_line(0);
    held_line = address[47:6];
    seq = issue(2'd0, address);
    wait_all_tagged();
    host_stalled = 1;
    respond(2'd0, seq, 1'b0);
    wait_answered(2'd0, seq);
    run_core(10);
    flush_lines();
    for (int cycle = 0; cycle < 2000 && !(host_wr_valid && host_wr_addr == held_line); cycle++) @(posedge host_clk);
    if (!(host_wr_valid && !host_wr_kind && host_wr_addr == held_line)) fail("held line case: the result line was not presented to the stalled host");
    held_before = held_writes;
    assert_reset(0);
    consumer_stop();
    repeat (20) @(posedge host_clk);
    release_reset(0);

    // new lines open in slot 0 and up, and stay open while the host takes the held write
    intervals = '{line_timeout_setting, retire_wait_setting, run_hold_setting};
    line_timeout_setting = 8'd255;
    retire_wait_setting = 8'd255;
    program_rings();
    reg_write(CTRL_ADDRESS, 32'h1);
    register_errors_allowed = 0;
    consumer_on = 1;
    for (int ring = 0; ring < 4; ring++) begin
      add_descriptor(2'(ring), fresh_line(ring));
      wait_tag(2'(ring), 16'd0);
      respond(2'(ring), 16'd0, 1'b0);
      wait_answered(2'(ring), 16'd0);
    end
    run_core(10);
    if (!(host_wr_valid && host_wr_addr == held_line)) fail("held line case: the result line held through the core reset was withdrawn");
    host_stalled = 0;
    for (int cycle = 0; cycle < 100 && held_writes == held_before; cycle++) @(posedge host_clk);
    if (held_writes != held_before + 1) fail("held line case: the result line held through the core reset was not accepted");
    run_core(150);
    for (int ring = 0; ring < 4; ring++) begin
      operation = model.find(2'(ring), 16'd0);
      if (operation == null) fail($sformatf("held line case: ring %0d sequence 0 is unknown", ring));
      else if (operation.result_written || operation.record_written) begin
        fail($sformatf("held line case: ring %0d sequence 0, in a line opened after the reset, was %s before FLUSH", ring,
                       operation.record_written ? "completed" : "written"));
      end
    end

    // FLUSH writes the new lines, and only then their records
    flush_lines();
    for (int ring = 0; ring < 4; ring++) wait_record(2'(ring), 16'd0, 600);
    line_timeout_setting = intervals[0];
    retire_wait_setting = intervals[1];
    run_hold_setting = intervals[2];
    set_intervals(intervals[0], intervals[1], intervals[2]);
  endtask

  // Descriptors and responses are offered at every core edge, and the reset falls between edges E0 and E1,
  // with both ports ready after E0. Each port may take one transfer at E1, and none after it while the core
  // domain is in reset. A length below one core period is a pulse that ends before E1.
  task automatic reset_at_ready_ports(int which, realtime length);
    string name;
    bit ready;
    int backlog;
    longint first_edge;
    name = which == 0 ? "core_rst_n" : "host_rst_n";
    if (length < core_period) name = {name, " pulse"};
    backlog = response_backlog;
    host_ready_permille = 1000;

    // tagged operations waiting, so that a response is offered at every edge
    transport_on = 0;
    for (int cycle = 0; cycle < 2000 && issued.size() < 48; cycle++) @(posedge core_clk);
    response_backlog = 0;
    transport_on = 1;

    // an edge after which both ports are ready with a transfer offered
    ready = 0;
    for (int cycle = 0; cycle < 400 && !ready; cycle++) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      ready = desc_valid && desc_ready && resp_valid && resp_ready;
    end
    if (!ready) fail($sformatf("%s at ready ports: no core edge with both ports ready and offered a transfer", name));

    // reset between E0 and E1
    #(core_period * 0.1);
    if (which == 0) core_rst_n = 1'b0;
    else host_rst_n = 1'b0;
    reset_happened();
    consumer_on = 0;
    first_edge = core_cycle + 1;
    if (length < core_period) begin
      #(length);
      core_rst_n = 1'b1;
      host_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
      #(core_period * 0.95);
    end else begin
      #(length);
    end
    if (descriptor_edge > first_edge) begin
      fail($sformatf("%s at ready ports: a descriptor was taken at core edge %0d of the reset", name, descriptor_edge - first_edge + 1));
    end
    if (response_edge > first_edge) begin
      fail($sformatf("%s at ready ports: a response was taken at core edge %0d of the reset", name, response_edge - first_edge + 1));
    end
    if (length >= core_period) release_reset(which);
    recover_after_reset();
    response_backlog = backlog;
  endtask

  // Line writes queue behind a stalled host, and core_rst_n falls between host edges H0 and H1, with
  // host_wr_ready high for H1 alone. The presented write is taken at H1. The queued lines are lost, so no
  // other write may follow, in the reset or after it.
  task automatic accepted_at_reset_edge();
    bit [15:0] seq [6];
    int writes_before;
    bit transport_was_on;
    drain(2000);
    transport_was_on = transport_on;
    transport_on = 0;
    host_ready_permille = 1000;
    host_stalled = 1;
    for (int line = 0; line < 6; line++) seq[line] = issue(2'(line % 4), fresh_line(line % 4));
    wait_all_tagged();
    for (int line = 0; line < 6; line++) respond(2'(line % 4), seq[line], 1'b0);
    wait_injected();
    run_core(10);
    flush_lines();
    for (int cycle = 0; cycle < 2000 && !host_wr_valid; cycle++) @(posedge host_clk);
    if (!host_wr_valid) fail("no line write appeared while host_wr_ready was held low");
    repeat (40) @(posedge host_clk);

    // host_wr_ready high at H1 alone, core reset between H0 and H1
    @(posedge host_clk);
    #(HOST_PERIOD * 0.2);
    host_stalled = 0;
    @(posedge host_clk);
    #(HOST_PERIOD * 0.2);
    host_stalled = 1;
    writes_before = host_writes[0] + host_writes[1];
    core_rst_n = 1'b0;
    reset_happened();
    consumer_on = 0;
    @(posedge host_clk);
    #(HOST_PERIOD * 0.1);
    if (host_writes[0] + host_writes[1] != writes_before + 1) fail("the write presented at the first host edge of a core reset was not accepted there");

    // the host stays ready from the end of the reset
    repeat (30) @(posedge host_clk);
    release_reset(0);
    host_stalled = 0;
    repeat (400) @(posedge host_clk);
    if (host_writes[0] + host_writes[1] != writes_before + 1) begin
      fail($sformatf("%0d host writes accepted after the one taken at the first host edge of a core reset, expected none",
                     host_writes[0] + host_writes[1] - writes_before - 1));
    end
    transport_on = transport_was_on;
    recover_after_reset();
  endtask

  task automatic test_core_reset();
    int held_before;
    watchdog_ns = 25000.0;
    start_block(4'd7, 4'd8, 4'd7, 4'd8);
    held_line_case();
    traffic_mode = TRAFFIC_MIXED;
    response_window = 16;
    error_permille = 20;
    response_backlog = 12;
    host_ready_permille = 800;
    transport_on = 1;
    run_core(700);

    // core reset alone in mid-traffic
    reset_in_traffic(0, 40.0);
    recover_after_reset();
    host_ready_permille = 800;
    run_core(600);

    // core reset with both core ports busy
    reset_at_ready_ports(0, 40.0);
    host_ready_permille = 800;
    run_core(600);

    // core reset while a host write waits for host_wr_ready
    host_stalled = 1;
    for (int cycle = 0; cycle < 2000 && !host_wr_valid; cycle++) @(posedge host_clk);
    if (!host_wr_valid) fail("no host write appeared while host_wr_ready was held low");
    repeat (5) @(posedge host_clk);
    held_before = held_writes;
    assert_reset(0);
    consumer_on = 0;
    repeat (40) @(posedge host_clk);
    if (!host_wr_valid) fail("the host write presented before the core reset was withdrawn");
    host_stalled = 0;
    repeat (20) @(posedge host_clk);
    if (held_writes != held_before + 1) fail($sformatf("%0d held host writes accepted during the core reset, expected 1", held_writes - held_before));
    release_reset(0);
    recover_after_reset();
    host_ready_permille = 900;
    run_core(500);
    drain(4000);
    accepted_at_reset_edge();
    held_record_case();
    finish_test(4000);
  endtask

  task automatic test_host_reset();
    watchdog_ns = 60000.0;
    start_block(4'd8, 4'd7, 4'd8, 4'd7);
    scan_clock_case();
    traffic_mode = TRAFFIC_MIXED;
    response_window = 16;
    error_permille = 20;
    response_backlog = 12;
    host_ready_permille = 850;
    transport_on = 1;
    run_core(700);

    // host reset alone in mid-traffic
    reset_in_traffic(1, 40.0);
    recover_after_reset();
    host_ready_permille = 850;
    run_core(600);

    // host reset with both core ports busy
    reset_at_ready_ports(1, 40.0);
    host_ready_permille = 850;
    run_core(600);

    // host reset while a host write waits, which drops the write
    host_stalled = 1;
    for (int cycle = 0; cycle < 2000 && !host_wr_valid; cycle++) @(posedge host_clk);
    if (!host_wr_valid) fail("no host write appeared while host_wr_ready was held low");
    repeat (5) @(posedge host_clk);
    assert_reset(1);
    consumer_on = 0;
    repeat (20) @(posedge host_clk);
    host_stalled = 0;
    repeat (10) @(posedge host_clk);
    release_reset(1);
    recover_after_reset();
    run_core(500);
    finish_test(4000);
  endtask

  task automatic test_fab_reset();
    bit [31:0] data;
    int outcome;
    int responses_before;
    int writes_before;
    watchdog_ns = 20000.0;
    bring_up();
    line_timeout_setting = 8'h48;
    queue_size[0] = 4'd8;
    queue_size[1] = 4'd8;
    queue_size[2] = 4'd8;
    queue_size[3] = 4'd8;
    program_rings();
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
    traffic_mode = TRAFFIC_MIXED;
    response_window = 16;
    error_permille = 30;
    response_backlog = 12;
    duplicate_permille = 30;
    host_ready_permille = 900;
    transport_on = 1;
    run_core(700);

    // fab reset during a data phase, with the data path running on
    ahb_lock();
    fork
      agent_request(REQUEST_RAW, 1'b0, LINE_TIMEOUT_ADDRESS, 32'h0, 3'd2, data, outcome);
      begin
        @(ahb_address_done);
        #1.9;
        fab_rst_n = 1'b0;
      end
    join
    if (outcome != AHB_ABANDONED) fail("the access hit by fab_rst_n completed");
    responses_before = responses_taken;
    writes_before = host_writes[0] + host_writes[1];
    #25;
    if (responses_taken == responses_before) fail("no response was taken during the fab reset");
    if (host_writes[0] + host_writes[1] == writes_before) fail("no host write was accepted during the fab reset");

    // first access after the fab reset: a write clearing ERROR_COUNT, with no error response in flight
    error_permille = 0;
    duplicate_permille = 0;
    run_core(20);
    release_reset(2);
    agent_request(REQUEST_RAW, 1'b1, ERROR_COUNT_ADDRESS, 32'h0, 3'd2, data, outcome);
    if (outcome == AHB_OKAY) model.register_written(ERROR_COUNT_ADDRESS, 32'h0);
    ahb_unlock();
    if (outcome == AHB_ABANDONED) fail("the first access after the fab reset did not complete");
    reg_check(ERROR_COUNT_ADDRESS, {16'h0, model.error_count});
    reg_check(LINE_TIMEOUT_ADDRESS, 32'h48);
    error_permille = 30;
    duplicate_permille = 30;
    reg_check(CTRL_ADDRESS, 32'h1);
    run_core(600);
    finish_test(4000);
  endtask

  // A 1 ns reset lands in the data phase of a register write. The write must end with ERROR and must not be
  // carried out once the core is out of reset, so the register keeps its reset value.
  task automatic short_reset_during_write(int which, bit [11:0] address, bit [31:0] reset_value);
    bit [31:0] data;
    int outcome;
    ahb_lock();
    fork
      agent_request(REQUEST_RAW, 1'b1, address, 32'h99, 3'd2, data, outcome);
      begin
        @(ahb_address_done);
        #0.4;
        if (which == 0) core_rst_n = 1'b0;
        else host_rst_n = 1'b0;
        reset_happened();
        #1.0;
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
      end
    join
    ahb_unlock();
    consumer_on = 0;
    if (outcome != AHB_ERROR) fail($sformatf("a register write that met a 1 ns %s reset did not end with ERROR", which == 0 ? "core" : "host"));
    reg_check(address, reset_value);
    reg_check(STATUS_ADDRESS, 32'h2);
    recover_after_reset();
  endtask

  task automatic test_short_reset();
    watchdog_ns = 20000.0;
    start_block(4'd7, 4'd7, 4'd8, 4'd8);
    traffic_mode = TRAFFIC_MIXED;
    response_window = 16;
    host_ready_permille = 900;
    response_backlog = 12;
    transport_on = 1;
    run_core(500);
    short_reset_during_write(0, LINE_TIMEOUT_ADDRESS, 32'd64);
    run_core(500);
    short_reset_during_write(1, RETIRE_WAIT_ADDRESS, 32'd32);
    run_core(500);

    // pulses that fall and rise between two core edges, with both core ports busy
    reset_at_ready_ports(0, 0.6 * core_period);
    host_ready_permille = 900;
    run_core(500);
    reset_at_ready_ports(1, 0.6 * core_period);
    host_ready_permille = 900;
    run_core(500);
    finish_test(4000);
  endtask

  // ERROR RESPONSES

  task automatic test_errors();
    bit [47:0] line;
    int writes_before;
    watchdog_ns = 20000.0;
    start_block(4'd7, 4'd7, 4'd7, 4'd7);
    transport_on = 0;

    // error at a ring head with nothing behind it, then the ring goes on
    add_descriptor(2'd0, fresh_line(0));
    wait_tag(2'd0, 16'd0);
    respond(2'd0, 16'd0, 1'b1);
    wait_record(2'd0, 16'd0, 400);
    for (int seq = 1; seq <= 12; seq++) add_descriptor(2'd0, next_merge(0));
    wait_tag(2'd0, 16'd12);
    for (int seq = 12; seq >= 1; seq--) respond(2'd0, 16'(seq), 1'b0);
    wait_record(2'd0, 16'd12, 600);

    // error in the middle of a run of one line
    line = fresh_line(1);
    for (int word = 0; word < 8; word++) add_descriptor(2'd1, line + 48'(8 * word));
    wait_tag(2'd1, 16'd7);
    for (int seq = 0; seq < 8; seq++) respond(2'd1, 16'(seq), seq == 3);
    wait_record(2'd1, 16'd7, 600);

    // error at the head while later results wait
    line = fresh_line(2);
    for (int word = 0; word < 10; word++) add_descriptor(2'd2, line + 48'(8 * word));
    wait_tag(2'd2, 16'd9);
    for (int seq = 1; seq < 10; seq++) respond(2'd2, 16'(seq), 1'b0);
    wait_answered(2'd2, 16'd9);
    run_core(20);
    respond(2'd2, 16'd0, 1'b1);
    wait_record(2'd2, 16'd9, 600);

    // a copy of an error response is a drop, not an error
    add_descriptor(2'd3, fresh_line(3));
    wait_tag(2'd3, 16'd0);
    respond(2'd3, 16'd0, 1'b1);
    wait_answered(2'd3, 16'd0);
    inject(make_response(2'd3, 16'd0, 1'b1, new_result()), 0, 0, 0);
    wait_record(2'd3, 16'd0, 400);
    wait_injected();
    run_core(20);
    reg_check(ERROR_COUNT_ADDRESS, {16'h0, model.error_count});
    reg_check(DROP_COUNT_ADDRESS, {16'h0, model.drop_count});

    // every tag of every ring answered with an error, then reused for a result
    response_window = 8;
    for (int pass = 0; pass < 2; pass++) begin
      error_permille = pass == 0 ? 1000 : 0;
      for (int ring = 0; ring < 4; ring++) begin
        for (int count = 0; count < 128; count++) add_descriptor(2'(ring), next_merge(ring));
      end
      drain(4000);
    end
    transport_on = 0;

    // Every tag of 64 per ring answered with an error while the host takes no write. Error records need no
    // line, so the retire unit has at least 32 runs (eight record lines per ring) ready while the host writer
    // can hold only two and the completion queue sixteen. When the host goes on, every record must still be
    // written once and in sequence order.
    writes_before = host_writes[1];
    host_stalled = 1;
    error_permille = 1000;
    for (int ring = 0; ring < 4; ring++) begin
      for (int count = 0; count < 64; count++) add_descriptor(2'(ring), next_merge(ring));
    end
    wait_all_tagged();
    transport_on = 1;
    for (int cycle = 0; cycle < 3000 && !transport_idle(); cycle++) @(posedge core_clk);
    if (!transport_idle()) fail("the 256 error responses were not all taken while the host stalled");
    run_core(400);
    if (host_writes[1] != writes_before) fail("a completion write was accepted while host_wr_ready was held low");
    host_stalled = 0;
    error_permille = 0;
    drain(4000);
    transport_on = 0;

    // random traffic with errors
    error_permille = 150;
    descriptor_gap_permille = 200;
    response_gap_permille = 100;
    response_window = 16;
    traffic_mode = TRAFFIC_MIXED;
    traffic_budget = 1500;
    transport_on = 1;
    host_ready_permille = 900;
    drain(5000);
    final_checks();
    reg_write(ERROR_COUNT_ADDRESS, 32'h1234);
    reg_check(ERROR_COUNT_ADDRESS, 32'h0);
    end_run();
  endtask

  // DUPLICATE, SPURIOUS AND LATE RESPONSES

  // A sequence enters the window at the core edge at which the allocator takes its descriptor, the edge after
  // which desc_tag_valid is high with that sequence. A response taken at that edge is live and is merged, and
  // the operation's own response after the tag is then a duplicate. A response taken one edge earlier is
  // outside the window, so it is dropped and counted, and the later one is live.
  task automatic allocating_edge_case(bit [1:0] ring, bit early);
    bit [15:0] seq;
    bit [47:0] address;
    bit [63:0] result;
    bit [63:0] second;
    bit [63:0] written;
    bit [15:0] drops_before;
    bit [31:0] count;
    longint descriptor_due;
    longint response_due;
    string text;

    wait_injected();
    run_core(4);
    @(posedge core_clk);
    #(core_period * 0.2);
    drops_before = model.drop_count;
    descriptor_due = core_cycle + 2;
    response_due = early ? descriptor_due : descriptor_due + 1;
    address = fresh_line(ring) + 48'd8;
    seq = issue(ring, address);
    result = new_result();
    inject(make_response(ring, seq, 1'b0, result), response_due, 0, 0);
    wait_tag(ring, seq);
    wait_injected();
    if (early) text = $sformatf("ring %0d sequence %0d, response taken one edge before the allocator took its descriptor", ring, seq);
    else text = $sformatf("ring %0d sequence %0d, response taken at the edge at which the allocator took its descriptor", ring, seq);
    if (descriptor_edge != descriptor_due || response_edge != response_due || tag_edge != response_edge + (early ? 1 : 0)) begin
      fail($sformatf("%s: descriptor port, allocation (desc_tag_valid) and response at core edges %0d, %0d and %0d, not as planned",
                     text, descriptor_edge, tag_edge, response_edge));
    end

    // the operation's own response after its tag
    for (int index = 0; index < issued.size(); index++) begin
      if (issued[index].ring == ring && issued[index].seq == seq) begin
        issued.delete(index);
        break;
      end
    end
    second = new_result();
    inject(make_response(ring, seq, 1'b0, second), 0, 0, 0);
    wait_injected();
    wait_written(ring, seq, 600);
    written = host_memory.exists(address[47:3]) ? host_memory[address[47:3]] : 64'h0;
    if (!early && written != result) fail($sformatf("%s: it was not live, host memory holds %016h instead of its result %016h", text, written, result));
    if (early && written != second) fail($sformatf("%s: host memory holds %016h instead of the result %016h of the live response after the tag", text, written, second));
    if (model.drop_count != drops_before + 16'd1) fail($sformatf("%s: %0d responses dropped, 1 expected", text, model.drop_count - drops_before));
    reg_read(DROP_COUNT_ADDRESS, count);
    if (count != {16'h0, model.drop_count}) fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", text, count, model.drop_count));
  endtask

  task automatic test_duplicates();
    int distances [3] = '{1, 2, 10};
    watch_t watch;
    int expected;
    watchdog_ns = 20000.0;
    start_block(4'd7, 4'd7, 4'd7, 4'd7);
    transport_on = 0;

    // copies one, two and ten cycles behind the original
    expected = 0;
    for (int index = 0; index < 3; index++) begin
      add_descriptor(2'd0, next_merge(0));
      wait_tag(2'd0, 16'(index));
      watch.ring = 2'd0;
      watch.seq = 16'(index);
      watch.distance = distances[index];
      duplicate_watch.push_back(watch);
      respond(2'd0, 16'(index), 1'b0);
      wait_answered(2'd0, 16'(index));
      wait_injected();
      expected++;
      if (exact_duplicates_taken != expected) fail($sformatf("the copy %0d cycles behind was not sent", distances[index]));
    end

    // spurious responses: a sequence far beyond the tail, and a ring with nothing issued
    inject(make_response(2'd1, model.tail[1] + 16'd20000, 1'b0, new_result()), 0, 0, 0);
    inject(make_response(2'd3, 16'd5, 1'b0, new_result()), 0, 0, 0);
    wait_injected();

    // a response at the edge at which the allocator takes the descriptor, and one edge earlier
    allocating_edge_case(2'd1, 1'b0);
    allocating_edge_case(2'd1, 1'b1);

    // late copy after the tag was reissued to sequence + 128
    for (int seq = 0; seq < 140; seq++) add_descriptor(2'd2, next_merge(2));
    wait_tag(2'd2, 16'd127);
    for (int seq = 0; seq < 20; seq++) respond(2'd2, 16'(seq), 1'b0);
    wait_record(2'd2, 16'd19, 1000);
    wait_tag(2'd2, 16'd133);
    inject(make_response(2'd2, 16'd5, 1'b0, new_result()), 0, 0, 0);
    wait_injected();
    respond(2'd2, 16'd133, 1'b0);
    wait_answered(2'd2, 16'd133);
    run_core(20);
    reg_check(DROP_COUNT_ADDRESS, {16'h0, model.drop_count});

    // random copies at any distance, with spurious and late responses
    response_window = 12;
    response_gap_permille = 100;
    duplicate_permille = 100;
    spurious_permille = 10;
    late_permille = 10;
    traffic_mode = TRAFFIC_MIXED;
    traffic_budget = 1200;
    transport_on = 1;
    host_ready_permille = 900;
    finish_test(5000);
  endtask

  // ONE RESULT ADDRESS, SEVERAL OPERATIONS

  // In each aligned group of eight sequences of a ring, one operation is answered alone on its own line and
  // the other seven follow on a second line. The next group's lone operation writes one of those seven words
  // again, which closes the second line at once. When it drains, the lone line is still open, so a tag that
  // the drain of a neighbour marks written would let the group's records leave before the lone line. Over
  // eight passes every tag is alone once, and the word that the seven leave empty moves each time.
  task automatic drain_decoder_sweep();
    bit [47:0] address [4][128];
    bit [47:0] base;
    bit [15:0] first [4];
    bit [15:0] seq;
    int lone [16];
    int empty;
    int duplicate;
    int mate;
    int words [$];
    set_intervals(8'd64, 8'd255, 8'd64);

    // error answers bring every ring to a sequence that starts a group
    for (int ring = 0; ring < 4; ring++) begin
      while (model.tail[ring][2:0] != 3'd0) begin
        seq = issue(2'(ring), fresh_line(ring));
        wait_all_tagged();
        respond(2'(ring), seq, 1'b1);
      end
    end
    drain(1000);

    for (int pass = 0; pass < 8; pass++) begin
      for (int ring = 0; ring < 4; ring++) begin
        first[ring] = model.tail[ring];
        base = fresh_line(ring) + 48'(8 * pass);
        for (int group = 0; group < 16; group++) begin
          lone[group] = (group + pass) % 8;
          empty = (group + 3 * pass + ring) % 8;
          words.delete();
          for (int word = 0; word < 8; word++) if (word != empty) words.push_back(word);
          address[ring][8 * group + lone[group]] = base;
          base = fresh_line(ring);
          mate = 0;
          for (int position = 0; position < 8; position++) begin
            if (position == lone[group]) continue;
            address[ring][8 * group + position] = base + 48'(8 * words[(mate + group + pass) % 7]);
            mate++;
          end
          duplicate = words[pass % 7];
          base = base + 48'(8 * duplicate);
        end
        for (int index = 0; index < 128; index++) void'(issue(2'(ring), address[ring][index]));
      end
      wait_all_tagged();
      for (int ring = 0; ring < 4; ring++) respond(2'(ring), first[ring] + 16'(lone[0]), 1'b0);
      for (int group = 0; group < 16; group++) begin
        for (int ring = 0; ring < 4; ring++) begin
          for (int position = 0; position < 8; position++) begin
            if (position != lone[group]) respond(2'(ring), first[ring] + 16'(8 * group + position), 1'b0);
          end
          if (group < 15) respond(2'(ring), first[ring] + 16'(8 * group + 8 + lone[group + 1]), 1'b0);
        end
      end
      drain(3000);
    end
  endtask

  task automatic test_same_address();
    bit [47:0] address;
    watchdog_ns = 30000.0;
    start_block(4'd7, 4'd7, 4'd7, 4'd7);
    transport_on = 0;

    // two operations of one ring, answered in reverse order
    address = fresh_line(0) + 48'd24;
    add_descriptor(2'd0, address);
    add_descriptor(2'd0, address);
    wait_tag(2'd0, 16'd1);
    respond(2'd0, 16'd1, 1'b0);
    wait_answered(2'd0, 16'd1);
    respond(2'd0, 16'd0, 1'b0);
    wait_record(2'd0, 16'd1, 800);

    // two rings, one address, back to back
    address = fresh_line(1) + 48'd56;
    add_descriptor(2'd1, address);
    add_descriptor(2'd2, address);
    wait_tag(2'd2, 16'd0);
    respond(2'd1, 16'd0, 1'b0);
    respond(2'd2, 16'd0, 1'b0);
    wait_record(2'd1, 16'd0, 800);
    wait_record(2'd2, 16'd0, 800);

    // three operations on one word among neighbours of its line
    address = fresh_line(3);
    add_descriptor(2'd3, address + 48'd8);
    add_descriptor(2'd3, address + 48'd16);
    add_descriptor(2'd3, address + 48'd16);
    add_descriptor(2'd3, address + 48'd24);
    add_descriptor(2'd3, address + 48'd16);
    wait_tag(2'd3, 16'd4);
    for (int seq = 0; seq < 5; seq++) respond(2'd3, 16'(seq), 1'b0);
    wait_record(2'd3, 16'd4, 800);

    // an error first, then a result, on one address
    address = fresh_line(0) + 48'd40;
    add_descriptor(2'd0, address);
    add_descriptor(2'd0, address);
    wait_tag(2'd0, 16'd3);
    respond(2'd0, 16'd2, 1'b1);
    respond(2'd0, 16'd3, 1'b0);
    wait_record(2'd0, 16'd3, 800);

    drain_decoder_sweep();

    // random reuse of recent addresses
    response_window = 16;
    descriptor_gap_permille = 300;
    response_gap_permille = 150;
    traffic_mode = TRAFFIC_REUSE;
    traffic_budget = 1500;
    transport_on = 1;
    host_ready_permille = 900;
    finish_test(5000);
  endtask

  // FULL RING AND FULL COMPLETION QUEUE

  task automatic test_ring_full();
    int taken;
    watchdog_ns = 25000.0;
    start_block(4'd7, 4'd7, 4'd7, 4'd7);
    response_window = 1;
    transport_on = 1;
    ring_held[0] = 1;

    // ring 0 full: the 129th descriptor and the ones behind it wait
    for (int seq = 0; seq < 129; seq++) add_descriptor(2'd0, next_merge(0));
    add_descriptor(2'd1, next_merge(1));
    for (int index = 0; index < 3; index++) add_descriptor(2'd2, next_merge(2));
    wait_tag(2'd0, 16'd127);
    run_core(300);
    if (model.find(2'd0, 16'd128) != null) fail("ring 0 allocated a 129th outstanding operation");
    if (model.find(2'd1, 16'd0) != null) fail("a descriptor behind the waiting one was allocated");
    taken = descriptors_taken;
    if (taken > 131) fail($sformatf("%0d descriptors taken while ring 0 was full, at most 131 expected", taken));
    if (desc_ready) fail("desc_ready still high while the allocator waits on a full ring");
    ring_held[0] = 0;
    wait_tag(2'd0, 16'd128);
    wait_tag(2'd1, 16'd0);
    wait_tag(2'd2, 16'd2);
    drain(3000);

    // ring 1 queue of 128 records full, then its wrap with the phase flipped
    consumer_hold[1] = 1;
    response_window = 8;
    for (int seq = 0; seq < 200; seq++) add_descriptor(2'd1, next_merge(1));
    for (int cycle = 0; cycle < 3000 && model.next_record[1] < 16'd129; cycle++) @(posedge core_clk);
    if (model.next_record[1] != 16'd129) fail($sformatf("ring 1 queue holds %0d records, expected 129 before it fills", model.next_record[1]));
    run_core(400);
    if (model.next_record[1] != 16'd129) fail("ring 1 records went on while its queue was full");
    reg_check(ring_register(1, PROD_OFFSET), 32'd129);
    consumer_hold[1] = 0;
    for (int seq = 0; seq < 100; seq++) add_descriptor(2'd1, next_merge(1));
    wait_record(2'd1, 16'd299, 4000);
    finish_test(3000);
  endtask

  // LONG HOST STALL AND RECOVERY

  function automatic int scattered_waiting();
    awb_operation operation;
    int count;
    count = 0;
    foreach (issued[index]) begin
      operation = model.find(issued[index].ring, issued[index].seq);
      if (operation != null && is_scattered(operation.address)) count++;
    end
    return count;
  endfunction

  task automatic test_host_stall();
    int responses_before;
    longint figure;
    watchdog_ns = 25000.0;
    start_block(4'd8, 4'd8, 4'd8, 4'd8);
    traffic_mode = TRAFFIC_SCATTERED;
    response_window = 4;
    for (int cycle = 0; cycle < 2000 && issued.size() < 48; cycle++) @(posedge core_clk);
    transport_on = 1;
    run_core(400);

    // every line slot fills while host_wr_ready is low
    host_stalled = 1;
    traffic_mode = TRAFFIC_MERGING;
    repeat (500) @(posedge host_clk);
    responses_before = responses_taken;
    if (!host_wr_valid) fail("no host write waits during the stall");
    repeat (1000) @(posedge host_clk);
    if (responses_taken != responses_before) fail($sformatf("%0d responses taken with every line slot waiting for the host", responses_taken - responses_before));
    host_stalled = 0;

    // after recovery, mergeable traffic runs at full rate again
    for (int cycle = 0; cycle < 5000 && scattered_waiting() > 0; cycle++) @(posedge core_clk);
    run_core(300);
    measure_reset();
    measure_responses = 1;
    for (int cycle = 0; cycle < 4000 && measure_last - measure_first < 1500; cycle++) @(posedge core_clk);
    measure_responses = 0;
    figure = measure_last > measure_first ? 1000 * measure_count / (measure_last - measure_first) : 0;
    $display("responses per 1000 core cycles after the stall %0d", figure);
    if (measure_starved > 0) fail($sformatf("the bench held resp_valid low for %0d cycles of the window", measure_starved));
    if (figure < 1000) fail($sformatf("only %0d responses per 1000 core cycles after the host stall", figure));
    finish_test(5000);
  endtask

  // LINE CLOSING CAUSES

  // An unanswered operation at every ring head keeps completions and retire requests away from the lines
  // of a case, so that only the cause under test closes them.
  bit [15:0] blocker_seq [4];

  task automatic hold_ring_heads();
    for (int ring = 0; ring < 4; ring++) blocker_seq[ring] = issue(2'(ring), fresh_line(ring));
    wait_all_tagged();
  endtask

  task automatic release_ring_heads();
    for (int ring = 0; ring < 4; ring++) respond(2'(ring), blocker_seq[ring], 1'b0);
    wait_injected();
    flush_lines();
    drain(3000);
  endtask

  // One lone line, then KEPT_OPEN lines with three results each, spread over the line timeout of 255. The
  // last of them makes HALF_SLOTS lines open, which closes the lone line early and leaves the others open
  // until the timeout. With fillers closed by FLUSH and held by a stalled host, the lines go into the upper
  // slots.
  task automatic timeout_pass(bit fillers);
    bit [1:0]  ring [KEPT_OPEN];
    bit [15:0] seq [KEPT_OPEN][3];
    bit [41:0] line [KEPT_OPEN];
    bit [15:0] filler [HALF_SLOTS];
    bit [15:0] lone_seq;
    bit [41:0] lone_line;
    bit [47:0] address;
    awb_operation first;
    awb_operation last;
    awb_operation lone;
    real age;
    hold_ring_heads();
    if (fillers) begin
      for (int index = 0; index < HALF_SLOTS; index++) filler[index] = issue(2'(index % 4), fresh_line(index % 4));
    end
    address = fresh_line(3);
    lone_line = address[47:6];
    lone_seq = issue(2'd3, address);
    for (int index = 0; index < KEPT_OPEN; index++) begin
      ring[index] = 2'(index % 4);
      address = fresh_line(index % 4);
      line[index] = address[47:6];
      for (int word = 0; word < 3; word++) seq[index][word] = issue(ring[index], address + 48'(24 * word));
    end
    wait_all_tagged();
    if (fillers) begin
      host_stalled = 1;
      for (int index = 0; index < HALF_SLOTS; index++) respond(2'(index % 4), filler[index], 1'b0);
      wait_injected();
      run_core(8);
      flush_lines();
    end
    respond(2'd3, lone_seq, 1'b0);
    for (int index = 0; index < KEPT_OPEN; index++) respond(ring[index], seq[index][0], 1'b0);
    run_core(40);
    host_stalled = 0;
    wait_injected();
    for (int word = 1; word < 3; word++) begin
      run_core(30);
      for (int index = 0; index < KEPT_OPEN; index++) respond(ring[index], seq[index][word], 1'b0);
      wait_injected();
    end
    for (int index = 0; index < KEPT_OPEN; index++) wait_written(ring[index], seq[index][2], 600);

    // lone line closed early
    lone = model.find(2'd3, lone_seq);
    if (lone != null && lone.result_written) begin
      age = core_cycles_between(lone.taken_time, lone.result_time);
      if (age > 100.0) begin
        fail($sformatf("line %011h, the first of HALF_SLOTS open lines, written %0.0f core cycles after its result, not closed early",
                       lone_line, age));
      end
    end else begin
      fail($sformatf("line %011h, the first of HALF_SLOTS open lines, not written", lone_line));
    end

    // the rest merged until the timeout
    for (int index = 0; index < KEPT_OPEN; index++) begin
      first = model.find(ring[index], seq[index][0]);
      last = model.find(ring[index], seq[index][2]);
      if (first == null || last == null || !first.result_written) continue;
      if (core_cycles_between(first.taken_time, last.taken_time) > 200.0) begin
        fail($sformatf("line %011h: its results were spread over %0.0f core cycles, more than the case allows",
                       line[index], core_cycles_between(first.taken_time, last.taken_time)));
      end
      if (writes_of(line[index]) != 1) begin
        fail($sformatf("line %011h with three results inside LINE_TIMEOUT 255 went out in %0d writes", line[index], writes_of(line[index])));
      end
      age = core_cycles_between(first.taken_time, first.result_time);
      if (age < 255.0) fail($sformatf("line %011h written %0.0f core cycles after its first result, before LINE_TIMEOUT 255", line[index], age));
      else if (age > 315.0) fail($sformatf("line %011h written %0.0f core cycles after its first result with LINE_TIMEOUT 255", line[index], age));
    end
    release_ring_heads();
  endtask

  // Case line k has one descriptor per word from word 0, on consecutive sequences of ring k mod 4. A line
  // of eight can be answered one short and completed later, so that it closes at a chosen time.
  bit [1:0]  case_ring [48];
  bit [15:0] case_seq [48];
  bit [41:0] case_line [48];

  task automatic case_lines(int first, int count, int words);
    bit [47:0] address;
    for (int index = first; index < first + count; index++) begin
      case_ring[index] = 2'(index % 4);
      address = fresh_line(index % 4);
      case_line[index] = address[47:6];
      case_seq[index] = issue(case_ring[index], address);
      for (int word = 1; word < words; word++) void'(issue(case_ring[index], address + 48'(8 * word)));
    end
  endtask

  function automatic void case_respond(int index, int from, int to);
    for (int word = from; word < to; word++) respond(case_ring[index], case_seq[index] + 16'(word), 1'b0);
  endfunction

  // Lines written since written_lines was cleared, from case lines first to last, must be exactly these.
  function automatic void expect_written(int first, int last, int order [$], string text);
    bit [41:0] seen [$];
    string list;
    foreach (written_lines[position]) begin
      for (int index = first; index <= last; index++) if (written_lines[position] == case_line[index]) seen.push_back(written_lines[position]);
    end
    list = "";
    foreach (seen[position]) list = {list, $sformatf(" %011h", seen[position])};
    if (seen.size() != order.size()) begin
      fail($sformatf("%s: %0d reserve closes expected, lines written:%s", text, order.size(), list));
      return;
    end
    foreach (order[position]) begin
      if (seen[position] != case_line[order[position]]) begin
        fail($sformatf("%s: line %011h expected as close %0d, lines written:%s", text, case_line[order[position]], position, list));
        return;
      end
    end
  endfunction

  // The lower slots are freed under two older lines in slots KEPT_OPEN-2 and KEPT_OPEN-1, so the line
  // opened first sits above younger lines when HALF_SLOTS lines are open.
  task automatic reserve_close_low();
    awb_operation newest;
    awb_operation oldest;
    hold_ring_heads();
    case_lines(0, KEPT_OPEN - 2, 8);
    case_lines(KEPT_OPEN - 2, 2, 1);
    case_lines(KEPT_OPEN, KEPT_OPEN + 2, 1);
    wait_all_tagged();
    for (int index = 0; index < KEPT_OPEN - 2; index++) case_respond(index, 0, 7);
    case_respond(KEPT_OPEN - 2, 0, 1);
    case_respond(KEPT_OPEN - 1, 0, 1);
    wait_injected();
    run_core(10);
    for (int index = 0; index < KEPT_OPEN - 2; index++) case_respond(index, 7, 8);
    wait_written(case_ring[KEPT_OPEN - 3], case_seq[KEPT_OPEN - 3] + 16'd7, 400);
    run_core(40);
    written_lines.delete();
    for (int index = KEPT_OPEN; index < 2 * KEPT_OPEN - 1; index++) case_respond(index, 0, 1);
    wait_answered(case_ring[2 * KEPT_OPEN - 2], case_seq[2 * KEPT_OPEN - 2]);
    wait_written(case_ring[KEPT_OPEN - 2], case_seq[KEPT_OPEN - 2], 80);
    newest = model.find(case_ring[2 * KEPT_OPEN - 2], case_seq[2 * KEPT_OPEN - 2]);
    oldest = model.find(case_ring[KEPT_OPEN - 2], case_seq[KEPT_OPEN - 2]);
    if (newest != null && oldest != null && oldest.result_written && core_cycles_between(newest.taken_time, oldest.result_time) > 60.0) begin
      fail("the oldest line was written more than 60 core cycles after HALF_SLOTS lines were open");
    end
    for (int index = 2 * KEPT_OPEN - 1; index < 2 * KEPT_OPEN + 2; index++) begin
      case_respond(index, 0, 1);
      wait_written(case_ring[index - KEPT_OPEN], case_seq[index - KEPT_OPEN], 80);
    end
    run_core(40);
    expect_written(KEPT_OPEN - 2, 2 * KEPT_OPEN + 1, '{KEPT_OPEN - 2, KEPT_OPEN - 1, KEPT_OPEN, KEPT_OPEN + 1},
                   "reserve close with the oldest line above younger ones");
    release_ring_heads();
  endtask

  // The oldest line sits in slot KEPT_OPEN-1 with the four slots under it free and the rest below closed and
  // held, so that new lines reach far above it before HALF_SLOTS lines are open.
  task automatic reserve_close_high();
    realtime released;
    awb_operation oldest;
    hold_ring_heads();
    case_lines(0, KEPT_OPEN - 1, 8);
    case_lines(KEPT_OPEN - 1, 1, 1);
    case_lines(KEPT_OPEN, KEPT_OPEN + 1, 1);
    wait_all_tagged();
    for (int index = 0; index < KEPT_OPEN - 1; index++) case_respond(index, 0, 7);
    case_respond(KEPT_OPEN - 1, 0, 1);
    wait_injected();
    run_core(10);
    for (int index = KEPT_OPEN - 5; index < KEPT_OPEN - 1; index++) case_respond(index, 7, 8);
    wait_written(case_ring[KEPT_OPEN - 2], case_seq[KEPT_OPEN - 2] + 16'd7, 400);
    run_core(40);
    host_stalled = 1;
    for (int index = 0; index < KEPT_OPEN - 5; index++) case_respond(index, 7, 8);
    wait_injected();
    run_core(10);
    written_lines.delete();
    for (int index = KEPT_OPEN; index < 2 * KEPT_OPEN; index++) case_respond(index, 0, 1);
    wait_injected();
    run_core(30);
    host_stalled = 0;
    released = $realtime;
    wait_written(case_ring[KEPT_OPEN - 1], case_seq[KEPT_OPEN - 1], 100);
    oldest = model.find(case_ring[KEPT_OPEN - 1], case_seq[KEPT_OPEN - 1]);
    if (oldest != null && oldest.result_written && core_cycles_between(released, oldest.result_time) > 60.0) begin
      fail("the oldest line was written more than 60 core cycles after the host went on");
    end
    case_respond(2 * KEPT_OPEN, 0, 1);
    wait_written(case_ring[KEPT_OPEN], case_seq[KEPT_OPEN], 80);
    run_core(40);
    expect_written(KEPT_OPEN - 1, 2 * KEPT_OPEN, '{KEPT_OPEN - 1, KEPT_OPEN}, "reserve close with the oldest line below new ones");
    release_ring_heads();
  endtask

  // The oldest line sits in slot LINE_SLOTS-5 when the line that makes HALF_SLOTS open takes the top slot.
  // Results for one address close a line and open the next one, and FLUSH closes the last, so closed lines
  // held by the stalled host fill every slot under the oldest line. The lowest of them drain, and new lines
  // fill those slots and the four above. resp_ready keeps a slot in reserve during a burst, so the last two
  // lines come after a pause, when two back to back responses may take the last two slots.
  task automatic reserve_close_top();
    realtime released;
    awb_operation oldest;
    bit [47:0] address;
    int chain;
    int drained;
    chain = LINE_SLOTS - 5;
    drained = KEPT_OPEN - 4;
    hold_ring_heads();
    case_lines(0, 1, 1);
    address = {case_line[0], 6'h0};
    for (int index = 1; index < chain; index++) void'(issue(case_ring[0], address));
    case_lines(1, KEPT_OPEN + 2, 1);
    wait_all_tagged();

    // closed lines under the oldest one
    host_stalled = 1;
    case_respond(0, 0, chain);
    wait_injected();
    run_core(10);
    flush_lines();
    case_respond(1, 0, 1);
    wait_injected();
    run_core(20);
    host_write_allowance = drained;
    host_stalled = 0;
    for (int cycle = 0; cycle < 200 && !host_stalled; cycle++) @(posedge core_clk);
    run_core(30);
    if (!host_stalled) fail("the host did not stop after the lowest lines drained");

    // new lines until HALF_SLOTS are open
    written_lines.delete();
    for (int index = 2; index < KEPT_OPEN; index++) case_respond(index, 0, 1);
    wait_injected();
    run_core(10);
    case_respond(KEPT_OPEN, 0, 1);
    case_respond(KEPT_OPEN + 1, 0, 1);
    wait_injected();
    run_core(30);
    host_stalled = 0;
    released = $realtime;
    wait_written(case_ring[1], case_seq[1], 150);
    oldest = model.find(case_ring[1], case_seq[1]);
    if (oldest != null && oldest.result_written && core_cycles_between(released, oldest.result_time) > 80.0) begin
      fail("the oldest line was written more than 80 core cycles after the host went on");
    end
    case_respond(KEPT_OPEN + 2, 0, 1);
    wait_written(case_ring[2], case_seq[2], 80);
    run_core(40);
    expect_written(1, KEPT_OPEN + 2, '{1, 2}, "reserve close with a new line in the top slot");
    release_ring_heads();
  endtask

  // Slots 0 to 13 hold closed lines behind a stalled host, the one in slot 5 first in the line queue, when the
  // oldest line opens in slot 14. Slot 5 then drains and takes a younger line, and new lines above slot 14
  // make HALF_SLOTS open, so the oldest line sits above the second oldest.
  task automatic reserve_close_above();
    hold_ring_heads();
    case_lines(0, 5, 1);
    case_lines(5, 1, 8);
    case_lines(6, 23, 1);
    wait_all_tagged();

    // closed lines in slots 0 to 13, slot 5 first
    host_stalled = 1;
    for (int index = 0; index < 5; index++) case_respond(index, 0, 1);
    case_respond(5, 0, 8);
    for (int index = 6; index < 14; index++) case_respond(index, 0, 1);
    wait_injected();
    run_core(10);
    flush_lines();
    run_core(20);

    // oldest line in slot 14
    case_respond(14, 0, 1);
    wait_injected();
    run_core(10);

    // slot 5 drains and takes a younger line
    written_lines.delete();
    host_write_allowance = 1;
    host_stalled = 0;
    for (int cycle = 0; cycle < 200 && !host_stalled; cycle++) @(posedge core_clk);
    if (!host_stalled) fail("the host did not stop after the first closed line");
    expect_written(0, 13, '{5}, "line queue order under the oldest line");
    run_core(30);
    case_respond(15, 0, 1);
    wait_injected();
    run_core(10);

    // new lines until HALF_SLOTS are open
    for (int index = 16; index < 28; index++) case_respond(index, 0, 1);
    wait_injected();
    run_core(30);
    host_stalled = 0;
    wait_written(case_ring[14], case_seq[14], 150);
    case_respond(28, 0, 1);
    wait_written(case_ring[15], case_seq[15], 80);
    run_core(40);
    expect_written(14, 28, '{14, 15}, "reserve close with the oldest line above the second oldest");
    release_ring_heads();
  endtask

  // Each line gets six results, a pause that differs from line to line, and then its last two results on
  // consecutive edges, the second filling it. The fill closes the line at the lookup, so with the host channel
  // idle the line queue entry crosses to the host right behind the last merge write.
  task automatic fill_close_pass();
    bit [1:0]  ring [8];
    bit [15:0] first [8];
    bit [41:0] line [8];
    int        last_word [8];
    bit [47:0] address;
    bit [44:0] key;
    awb_operation operation;
    awb_operation previous;
    awb_operation filler;
    realtime opened;
    real latest;
    hold_ring_heads();
    for (int index = 0; index < 8; index++) begin
      ring[index] = 2'(index % 4);
      address = fresh_line(index % 4);
      line[index] = address[47:6];
      last_word[index] = (5 * index + 7) % 8;
      first[index] = issue(ring[index], address);
      for (int word = 1; word < 8; word++) void'(issue(ring[index], address + 48'(8 * word)));
    end
    wait_all_tagged();

    latest = 0.0;
    for (int index = 0; index < 8; index++) begin
      for (int word = 0; word < 8; word++) begin
        if (word != last_word[index] && word != (last_word[index] + 3) % 8) respond(ring[index], first[index] + 16'(word), 1'b0);
      end
      wait_injected();
      run_core(2 + index);
      respond(ring[index], first[index] + 16'((last_word[index] + 3) % 8), 1'b0);
      respond(ring[index], first[index] + 16'(last_word[index]), 1'b0);
      wait_injected();
      wait_written(ring[index], first[index] + 16'(last_word[index]), 200);
      previous = model.find(ring[index], first[index] + 16'((last_word[index] + 3) % 8));
      filler = model.find(ring[index], first[index] + 16'(last_word[index]));
      if (previous == null || filler == null || !filler.result_written) continue;
      if (core_cycles_between(previous.taken_time, filler.taken_time) > 1.5) begin
        fail($sformatf("fill close case: the last two results of line %011h were taken %0.1f core cycles apart, not on consecutive edges",
                       line[index], core_cycles_between(previous.taken_time, filler.taken_time)));
      end
      if (writes_of(line[index]) != 1) fail($sformatf("line %011h filled by results on consecutive edges went out in %0d writes", line[index], writes_of(line[index])));
      opened = filler.taken_time;
      for (int word = 0; word < 8; word++) begin
        operation = model.find(ring[index], first[index] + 16'(word));
        key = {line[index], 3'(word)};
        if (operation == null) continue;
        if (operation.taken_time < opened) opened = operation.taken_time;
        if (!host_memory.exists(key) || host_memory[key] != operation.result) begin
          fail($sformatf("line %011h word %0d holds %016h on the host after its fill, expected %016h", line[index], word,
                         host_memory.exists(key) ? host_memory[key] : 64'h0, operation.result));
        end
      end
      if (core_cycles_between(opened, filler.result_time) >= 255.0) begin
        fail($sformatf("line %011h was written %0.0f core cycles after its first result, at LINE_TIMEOUT 255 and not at its fill",
                       line[index], core_cycles_between(opened, filler.result_time)));
      end
      if (core_cycles_between(filler.taken_time, filler.result_time) > latest) latest = core_cycles_between(filler.taken_time, filler.result_time);
    end
    $display("fill close: filled lines written at most %0.0f core cycles after their last result", latest);
    release_ring_heads();
  endtask

  // Each ring head line gets three more results within RETIRE_WAIT, so it must leave in one write, and the
  // retire request may not come before the head result has waited RETIRE_WAIT cycles.
  task automatic retire_wait_bound(bit [7:0] wait_cycles);
    bit [15:0] head [4];
    bit [41:0] line [4];
    bit [47:0] address;
    awb_operation first;
    real age;
    for (int ring = 0; ring < 4; ring++) begin
      address = fresh_line(ring);
      line[ring] = address[47:6];
      head[ring] = issue(2'(ring), address);
      for (int word = 1; word < 4; word++) void'(issue(2'(ring), address + 48'(16 * word)));
    end
    wait_all_tagged();
    for (int ring = 0; ring < 4; ring++) begin
      for (int word = 0; word < 4; word++) respond(2'(ring), head[ring] + 16'(word), 1'b0, 1 + 4 * ring + (wait_cycles / 4) * word);
    end
    for (int ring = 0; ring < 4; ring++) wait_written(2'(ring), head[ring] + 16'd3, 800);
    for (int ring = 0; ring < 4; ring++) begin
      first = model.find(2'(ring), head[ring]);
      if (first == null || !first.result_written) continue;
      if (writes_of(line[ring]) != 1) begin
        fail($sformatf("ring %0d head line with four results inside RETIRE_WAIT %0d went out in %0d writes", ring, wait_cycles, writes_of(line[ring])));
      end
      age = core_cycles_between(first.taken_time, first.result_time);
      if (age < real'(wait_cycles)) begin
        fail($sformatf("ring %0d head line written %0.0f core cycles after the head result, before RETIRE_WAIT %0d", ring, age, wait_cycles));
      end else if (age > real'(wait_cycles) + 60.0) begin
        fail($sformatf("ring %0d head line written %0.0f core cycles after the head result with RETIRE_WAIT %0d", ring, age, wait_cycles));
      end
    end
  endtask

  // A run of one record waits while the next sequence of its ring is answered and unwritten. Its line is
  // filled by seven results of the next ring, and the next sequence was answered before that.
  task automatic run_hold_bound(bit [7:0] hold_cycles);
    bit [1:0]  helper;
    bit [15:0] run_seq;
    bit [15:0] next_seq;
    bit [15:0] step;
    bit [47:0] address;
    awb_operation run;
    awb_operation next;
    real held;
    for (int ring = 0; ring < 4; ring++) begin
      helper = 2'(ring + 1);
      if (model.tail[ring][2:0] == 3'd7) begin
        step = issue(2'(ring), fresh_line(ring));
        wait_all_tagged();
        respond(2'(ring), step, 1'b0);
        wait_answered(2'(ring), step);
        flush_lines();
        wait_record(2'(ring), step, 400);
      end
      address = fresh_line(ring);
      run_seq = issue(2'(ring), address);
      next_seq = issue(2'(ring), fresh_line(ring));
      for (int word = 1; word < 8; word++) void'(issue(helper, address + 48'(8 * word)));
      wait_all_tagged();
      respond(2'(ring), next_seq, 1'b0);
      wait_answered(2'(ring), next_seq);
      respond(2'(ring), run_seq, 1'b0);
      for (int word = 1; word < 8; word++) respond(helper, model.tail[helper] - 16'(8 - word), 1'b0);
      wait_record(2'(ring), run_seq, 600);
      run = model.find(2'(ring), run_seq);
      next = model.find(2'(ring), next_seq);
      if (run != null && next != null && run.record_written) begin
        if (next.result_written && next.result_time <= run.record_time) fail("run hold case: the next line was written during the hold");
        held = core_cycles_between(run.result_time, run.record_time);
        if (held < real'(hold_cycles)) begin
          fail($sformatf("ring %0d record %0d released %0.0f core cycles after its line, before RUN_HOLD %0d, with the next sequence answered and unwritten",
                         ring, run_seq, held, hold_cycles));
        end else if (held > real'(hold_cycles) + 60.0) begin
          fail($sformatf("ring %0d record %0d released %0.0f core cycles after its line with RUN_HOLD %0d", ring, run_seq, held, hold_cycles));
        end
      end
      flush_lines();
      wait_record(2'(ring), next_seq, 600);
    end
  endtask

  // Two consecutive sequences of a ring in separate lines, both answered. The host is stalled while both
  // lines close, so that they leave back to back, the older first. The second line is then written inside
  // the hold of the first record, and both records must leave in one completion write.
  task automatic run_hold_join(bit [7:0] hold_cycles);
    bit [15:0] run_seq;
    bit [15:0] next_seq;
    bit [15:0] step;
    awb_operation run;
    awb_operation next;
    real gap;
    for (int ring = 0; ring < 4; ring++) begin
      if (model.tail[ring][2:0] == 3'd7) begin
        step = issue(2'(ring), fresh_line(ring));
        wait_all_tagged();
        respond(2'(ring), step, 1'b0);
        wait_answered(2'(ring), step);
        flush_lines();
        wait_record(2'(ring), step, 400);
      end

      // both lines closed behind a stalled host
      run_seq = issue(2'(ring), fresh_line(ring));
      next_seq = issue(2'(ring), fresh_line(ring));
      wait_all_tagged();
      host_stalled = 1;
      respond(2'(ring), run_seq, 1'b0);
      wait_answered(2'(ring), run_seq);
      flush_lines();
      respond(2'(ring), next_seq, 1'b0);
      wait_answered(2'(ring), next_seq);
      flush_lines();
      run_core(20);
      host_stalled = 0;
      wait_record(2'(ring), next_seq, 600);

      // one completion write for both
      run = model.find(2'(ring), run_seq);
      next = model.find(2'(ring), next_seq);
      if (run == null || next == null || !run.record_written || !next.record_written) begin
        fail($sformatf("run hold join case: ring %0d records of sequences %0d and %0d not both written", ring, run_seq, next_seq));
        continue;
      end
      gap = core_cycles_between(run.result_time, next.result_time);
      if (gap <= 0.0 || gap >= real'(hold_cycles)) begin
        fail($sformatf("run hold join case: ring %0d line of sequence %0d written %0.1f core cycles after that of %0d, not inside RUN_HOLD %0d",
                       ring, next_seq, gap, run_seq, hold_cycles));
      end else if (run.record_time != next.record_time) begin
        fail($sformatf("ring %0d record %0d released alone although the line of sequence %0d was written %0.1f core cycles after its own, inside RUN_HOLD %0d",
                       ring, run_seq, next_seq, gap, hold_cycles));
      end
    end
  endtask

  // RETIRE REQUEST AFTER A DRAIN

  // The ring 0 head line is closed by its own retire request and held by the host, while the retire unit
  // asks for it again every four cycles with RETIRE_WAIT 3. The host then takes it, and first results of
  // rings 1 to 3, one per core edge, open new lines around the edge at which its slot drains, so one of them
  // reopens that slot. Only FLUSH may close these lines. Each pass moves the host release by one core cycle
  // against the requests.
  localparam int RACE_LINES = 10;
  localparam int RACE_LEAD = 2;

  task automatic retire_race_case();
    bit [15:0] blocker [4];
    bit [15:0] head;
    bit [47:0] address;
    bit [41:0] head_line;
    bit [1:0]  ring [RACE_LINES];
    bit [15:0] first [RACE_LINES];
    bit [41:0] line [RACE_LINES];
    set_intervals(8'd255, 8'd3, 8'd64);
    for (int other = 1; other < 4; other++) blocker[other] = issue(2'(other), fresh_line(other));

    for (int pass = 0; pass < 8; pass++) begin
      // ring 0 head alone, and two-word lines of rings 1 to 3
      address = fresh_line(0);
      head_line = address[47:6];
      head = issue(2'd0, address);
      for (int index = 0; index < RACE_LINES; index++) begin
        ring[index] = 2'(1 + index % 3);
        address = fresh_line(ring[index]);
        line[index] = address[47:6];
        first[index] = issue(ring[index], address);
        void'(issue(ring[index], address + 48'd8));
      end
      wait_all_tagged();

      // head line closed by its retire request and held
      host_stalled = 1;
      respond(2'd0, head, 1'b0);
      for (int cycle = 0; cycle < 300 && !(host_wr_valid && host_wr_addr == head_line); cycle++) @(posedge core_clk);
      if (!(host_wr_valid && host_wr_addr == head_line)) fail("retire race case: the ring 0 head line was not presented to the stalled host");
      run_core(20 + pass);

      // host takes it while new lines open on consecutive edges
      host_stalled = 0;
      for (int index = 0; index < RACE_LINES; index++) respond(ring[index], first[index], 1'b0, RACE_LEAD + index);
      wait_injected();
      run_core(30);
      for (int index = 0; index < RACE_LINES; index++) respond(ring[index], first[index] + 16'd1, 1'b0);
      wait_injected();
      run_core(10);
      flush_lines();
      for (int index = 0; index < RACE_LINES; index++) wait_written(ring[index], first[index] + 16'd1, 300);
      wait_record(2'd0, head, 400);
      for (int index = 0; index < RACE_LINES; index++) begin
        if (writes_of(line[index]) != 1) begin
          fail($sformatf("retire race pass %0d: line %011h, opened while the ring 0 head line drained, went out in %0d writes with only FLUSH to close it",
                         pass, line[index], writes_of(line[index])));
        end
      end
    end

    for (int other = 1; other < 4; other++) respond(2'(other), blocker[other], 1'b0);
    wait_injected();
    flush_lines();
    drain(3000);
  endtask

  // RETIRE REQUEST FOR A LATE HEAD

  // Each pass answers a ring 0 head that has waited longer than RETIRE_WAIT 3, with two more results of its
  // line on the next two edges. Two-word lines of rings 1 to 3, whose heads are held unanswered, are open in
  // the lowest slots at that time, and only FLUSH may close them. Every head tag last held a result in slot
  // 0, so a retire request that uses the tag's slot before the new one is stored closes the first of those
  // lines. Requests go to the rings in turn, so each pass moves the head response by one core cycle.
  localparam int WAIT_LINES = 4;
  localparam int WAIT_PASSES = 8;
  localparam int WAIT_GROUPS = 3;

  // What is wrong with a line that must leave in exactly one write, or an empty string.
  function automatic string line_fault(bit [41:0] line, bit [7:0] words, bit [1:0] ring, bit [15:0] first);
    awb_operation operation;
    bit [44:0] key;
    if (writes_of(line) != 1) return $sformatf("went out in %0d writes", writes_of(line));
    if (line_words[line] != words) return $sformatf("went out with words %08b, not %08b", line_words[line], words);
    for (int word = 0; word < 8; word++) begin
      if (!words[word]) continue;
      operation = model.find(ring, first + 16'(word));
      key = {line, 3'(word)};
      if (operation == null || !host_memory.exists(key) || host_memory[key] != operation.result) begin
        return $sformatf("does not hold the result of ring %0d sequence %0d in word %0d", ring, first + 16'(word), word);
      end
    end
    return "";
  endfunction

  task automatic head_wait_case();
    bit [15:0] blocker [4];
    bit [15:0] first_used;
    bit [15:0] seq;
    bit [15:0] head;
    bit [47:0] address;
    bit [41:0] head_line;
    bit [1:0]  ring [WAIT_LINES];
    bit [15:0] first [WAIT_LINES];
    bit [41:0] line [WAIT_LINES];
    longint    target;
    string     fault;

    // Full ring 0 lines, each opened while every slot is FREE, so each goes to slot 0.
    set_intervals(8'd255, 8'd255, 8'd64);
    for (int group = 0; group < WAIT_GROUPS; group++) begin
      address = fresh_line(0);
      for (int word = 0; word < 8; word++) begin
        seq = issue(2'd0, address + 48'(8 * word));
        if (group == 0 && word == 0) first_used = seq;
      end
      wait_all_tagged();
      for (int word = 0; word < 8; word++) respond(2'd0, seq - 16'(7 - word), 1'b0);
      wait_record(2'd0, seq, 400);
      fault = line_fault(address[47:6], 8'hff, 2'd0, seq - 16'd7);
      if (fault != "") fail($sformatf("head wait setup %0d: full line %011h %s", group, address[47:6], fault));
      run_core(40);
    end

    // ring 0 back to the same tags, on error answers, which use no slot
    for (bit [15:0] next = seq + 16'd1; next != first_used + 16'd128; next++) void'(issue(2'd0, fresh_line(0)));
    wait_all_tagged();
    for (bit [15:0] next = seq + 16'd1; next != first_used + 16'd128; next++) respond(2'd0, next, 1'b1);
    wait_record(2'd0, first_used + 16'd127, 1000);
    run_core(40);

    set_intervals(8'd255, 8'd3, 8'd64);
    for (int other = 1; other < 4; other++) blocker[other] = issue(2'(other), fresh_line(other));
    for (int pass = 0; pass < WAIT_PASSES; pass++) begin
      address = fresh_line(0);
      head_line = address[47:6];
      head = issue(2'd0, address);
      if (head != first_used + 16'(128 + 3 * pass)) fail($sformatf("head wait pass %0d: ring 0 head is sequence %0d", pass, head));
      void'(issue(2'd0, address + 48'd8));
      void'(issue(2'd0, address + 48'd16));
      for (int index = 0; index < WAIT_LINES; index++) begin
        ring[index] = 2'(1 + index % 3);
        address = fresh_line(ring[index]);
        line[index] = address[47:6];
        first[index] = issue(ring[index], address);
        void'(issue(ring[index], address + 48'd8));
      end
      wait_all_tagged();

      // held lines open first, in the lowest slots
      for (int index = 0; index < WAIT_LINES; index++) respond(ring[index], first[index], 1'b0);
      wait_injected();
      run_core(10);

      // late head and its line on consecutive edges
      @(posedge core_clk);
      #(core_period * 0.2);
      target = core_cycle - core_cycle % 4 + 8 + pass;
      for (int word = 0; word < 3; word++) respond(2'd0, head + 16'(word), 1'b0, int'(target - core_cycle) + word);
      wait_injected();
      wait_record(2'd0, head + 16'd2, 400);

      // second words in order, then FLUSH
      for (int index = 0; index < WAIT_LINES; index++) respond(ring[index], first[index] + 16'd1, 1'b0);
      wait_injected();
      run_core(10);
      flush_lines();
      for (int index = 0; index < WAIT_LINES; index++) wait_written(ring[index], first[index] + 16'd1, 300);

      fault = line_fault(head_line, 8'h07, 2'd0, head);
      if (fault != "") fail($sformatf("head wait pass %0d: ring 0 head line %011h, answered on three consecutive edges, %s", pass, head_line, fault));
      for (int index = 0; index < WAIT_LINES; index++) begin
        fault = line_fault(line[index], 8'h03, ring[index], first[index]);
        if (fault != "") fail($sformatf("head wait pass %0d: line %011h of ring %0d, which only FLUSH may close, %s", pass, line[index], ring[index], fault));
      end
      run_core(40);
    end

    for (int other = 1; other < 4; other++) respond(2'(other), blocker[other], 1'b0);
    wait_injected();
    flush_lines();
    drain(3000);
  endtask

  // REGISTERS

  task automatic check_all_registers();
    bit [11:0] address;
    for (int index = 0; index < 7; index++) begin
      address = 12'(4 * index);
      if (address != STATUS_ADDRESS) reg_check(address, model.register_value(address));
    end
    for (int ring = 0; ring < 4; ring++) begin
      for (int offset = 0; offset <= PROD_OFFSET; offset += 4) begin
        address = ring_register(ring, offset);
        reg_check(address, model.register_value(address));
      end
    end
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int outcome;
    bit [11:0] unlisted [9] = '{12'h01C, 12'h020, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h0C0, 12'h100, 12'hFFC};
    awb_operation operation;
    bit [47:0] line;
    realtime flush_done;
    watchdog_ns = 30000.0;
    bring_up();

    // reset values
    reg_read(STATUS_ADDRESS, data);
    if (data & HELD_WRITE) fail($sformatf("STATUS reads %08h after a plain reset, with HELD_WRITE set", data));
    reg_check(STATUS_ADDRESS, 32'h2);
    check_all_registers();
    foreach (unlisted[index]) reg_check(unlisted[index], 32'h0);

    // write and read back every register, reserved bits reading 0
    reg_write(CTRL_ADDRESS, 32'hffff_fffe);
    reg_check(CTRL_ADDRESS, 32'h0);
    reg_write(LINE_TIMEOUT_ADDRESS, 32'hffff_ff5a);
    reg_write(RETIRE_WAIT_ADDRESS, 32'hffff_ffa5);
    reg_write(RUN_HOLD_ADDRESS, 32'hffff_ff3c);
    reg_write(STATUS_ADDRESS, 32'hffff_ffff);
    reg_write(DROP_COUNT_ADDRESS, 32'hffff_ffff);
    reg_write(ERROR_COUNT_ADDRESS, 32'hffff_ffff);
    for (int ring = 0; ring < 4; ring++) begin
      reg_write(ring_register(ring, BASE_LO_OFFSET), 32'hffff_ffff ^ (32'h1 << (12 + ring)));
      reg_write(ring_register(ring, BASE_HI_OFFSET), 32'hffff_0000 | (32'ha5a0 + ring));
      reg_write(ring_register(ring, SIZE_OFFSET), 32'hffff_fff0 | (4'd8 + ring));
      reg_write(ring_register(ring, CONS_OFFSET), 32'hffff_8000 | (32'h1234 + ring));
      reg_write(ring_register(ring, PROD_OFFSET), 32'hffff_ffff);
    end
    check_all_registers();
    reg_check(STATUS_ADDRESS, 32'h2);

    // unlisted addresses ignore writes
    foreach (unlisted[index]) reg_write(unlisted[index], 32'hffff_ffff);
    foreach (unlisted[index]) reg_check(unlisted[index], 32'h0);
    check_all_registers();

    // accesses other than 32 bits end with ERROR and change nothing
    reg_access(1'b1, LINE_TIMEOUT_ADDRESS, 32'h0000_0011, 3'd0, data, outcome);
    if (outcome != AHB_ERROR) fail("a byte write did not end with ERROR");
    reg_access(1'b1, LINE_TIMEOUT_ADDRESS, 32'h0000_0022, 3'd1, data, outcome);
    if (outcome != AHB_ERROR) fail("a halfword write did not end with ERROR");
    reg_access(1'b0, CTRL_ADDRESS, 32'h0, 3'd0, data, outcome);
    if (outcome != AHB_ERROR) fail("a byte read did not end with ERROR");
    reg_access(1'b0, RUN_HOLD_ADDRESS, 32'h0, 3'd1, data, outcome);
    if (outcome != AHB_ERROR) fail("a halfword read did not end with ERROR");
    check_all_registers();

    // ring head on a half-full line retires after RETIRE_WAIT, long before LINE_TIMEOUT
    queue_size = '{4'd7, 4'd7, 4'd7, 4'd7};
    line_timeout_setting = 8'd255;
    retire_wait_setting = 8'd16;
    run_hold_setting = 8'd64;
    program_rings();
    consumer_on = 1;
    reg_write(CTRL_ADDRESS, 32'h1);
    check_all_registers();
    line = fresh_line(0);
    for (int word = 0; word < 4; word++) add_descriptor(2'd0, line + 48'(8 * word));
    wait_tag(2'd0, 16'd3);
    reg_check(STATUS_ADDRESS, 32'h0);
    for (int seq = 0; seq < 4; seq++) respond(2'd0, 16'(seq), 1'b0);
    wait_record(2'd0, 16'd3, 600);
    operation = model.find(2'd0, 16'd3);
    if (operation != null) $display("RETIRE_WAIT 16: half-full line retired %0.0f core cycles after its last response",
                                    core_cycles_between(operation.taken_time, operation.record_time));
    if (operation != null && core_cycles_between(operation.taken_time, operation.record_time) > 140.0) begin
      fail($sformatf("record of a half-full line came %0.0f core cycles after its response with RETIRE_WAIT 16",
                     core_cycles_between(operation.taken_time, operation.record_time)));
    end
    operation = model.find(2'd0, 16'd0);
    if (operation != null && operation.result_written && core_cycles_between(operation.taken_time, operation.result_time) < 16.0) begin
      fail($sformatf("a half-full head line was written %0.0f core cycles after the head result, before RETIRE_WAIT 16",
                     core_cycles_between(operation.taken_time, operation.result_time)));
    end
    drain(1000);

    // a lone result behind an unanswered ring head leaves after LINE_TIMEOUT
    set_intervals(8'd20, 8'd255, 8'd64);
    add_descriptor(2'd1, fresh_line(1));
    add_descriptor(2'd1, fresh_line(1) + 48'd16);
    wait_tag(2'd1, 16'd1);
    respond(2'd1, 16'd1, 1'b0);
    wait_answered(2'd1, 16'd1);
    run_core(120);
    operation = model.find(2'd1, 16'd1);
    if (operation != null) begin
      $display("LINE_TIMEOUT 20: lone result written %0.0f core cycles after its response",
               operation.result_written ? core_cycles_between(operation.taken_time, operation.result_time) : -1.0);
      if (!operation.result_written || core_cycles_between(operation.taken_time, operation.result_time) > 80.0) begin
        fail("a lone result was not written within 80 core cycles of its response with LINE_TIMEOUT 20");
      end else if (core_cycles_between(operation.taken_time, operation.result_time) < 20.0) begin
        fail("a lone result was written before LINE_TIMEOUT 20");
      end
    end
    respond(2'd1, 16'd0, 1'b0);
    drain(1000);

    // a short run is held for RUN_HOLD at most while the next result waits
    set_intervals(8'd255, 8'd255, 8'd10);
    line = fresh_line(3);
    for (int word = 0; word < 5; word++) add_descriptor(2'd3, line + 48'(8 * word));
    add_descriptor(2'd3, fresh_line(3));
    for (int word = 5; word < 8; word++) add_descriptor(2'd2, line + 48'(8 * word));
    wait_tag(2'd2, 16'd2);
    for (int seq = 0; seq < 5; seq++) respond(2'd3, 16'(seq), 1'b0);
    for (int seq = 0; seq < 3; seq++) respond(2'd2, 16'(seq), 1'b0);
    respond(2'd3, 16'd5, 1'b0);
    wait_record(2'd3, 16'd4, 600);
    operation = model.find(2'd3, 16'd4);
    if (operation != null) $display("RUN_HOLD 10: records 0 to 4 written %0.0f core cycles after their line, sequence 5 %s",
                                    core_cycles_between(operation.result_time, operation.record_time),
                                    model.find(2'd3, 16'd5).result_written ? "written" : "still open");
    if (operation != null && core_cycles_between(operation.result_time, operation.record_time) > 90.0) begin
      fail($sformatf("a short run was held %0.0f core cycles after its line with RUN_HOLD 10",
                     core_cycles_between(operation.result_time, operation.record_time)));
    end
    if (operation != null && model.find(2'd3, 16'd5).taken_time < operation.result_time && !model.find(2'd3, 16'd5).result_written &&
        core_cycles_between(operation.result_time, operation.record_time) < 10.0) begin
      fail($sformatf("a short run was released %0.0f core cycles after its line, before RUN_HOLD 10, with the next result waiting",
                     core_cycles_between(operation.result_time, operation.record_time)));
    end

    // FLUSH closes every open line at once
    for (int index = 0; index < 3; index++) add_descriptor(2'd0, fresh_line(0) + 48'(8 * index));
    wait_tag(2'd0, 16'd6);
    for (int seq = 4; seq < 7; seq++) respond(2'd0, 16'(seq), 1'b0);
    wait_answered(2'd0, 16'd6);
    run_core(40);
    reg_write(CTRL_ADDRESS, 32'h3);
    flush_done = $realtime;
    reg_check(CTRL_ADDRESS, 32'h1);
    run_core(80);
    for (int seq = 4; seq < 7; seq++) begin
      operation = model.find(2'd0, 16'(seq));
      if (operation == null || !operation.result_written || core_cycles_between(flush_done, operation.result_time) > 60.0) begin
        fail($sformatf("ring 0 sequence %0d was not written within 60 core cycles of FLUSH", seq));
      end
    end
    operation = model.find(2'd3, 16'd5);
    if (operation == null || !operation.result_written || core_cycles_between(flush_done, operation.result_time) > 60.0) begin
      fail("ring 3 sequence 5 was not written within 60 core cycles of FLUSH");
    end
    drain(1000);

    // Line splitting is not defined, so this only reports how long the head line of a ring that sat idle
    // stays open before the retire unit asks for it.
    set_intervals(8'd255, 8'd100, 8'd64);
    line = fresh_line(3);
    for (int word = 0; word < 4; word++) add_descriptor(2'd3, line + 48'(8 * word));
    wait_tag(2'd3, 16'd9);
    respond(2'd3, 16'd6, 1'b0);
    wait_answered(2'd3, 16'd6);
    run_core(170);
    operation = model.find(2'd3, 16'd6);
    if (operation != null) begin
      if (!operation.result_written) begin
        fail("the head line of an idle ring was still open 170 core cycles after its result with RETIRE_WAIT 100");
      end else begin
        $display("RETIRE_WAIT 100: head line of an idle ring written %0.0f core cycles after its first result",
                 core_cycles_between(operation.taken_time, operation.result_time));
        if (core_cycles_between(operation.taken_time, operation.result_time) < 100.0) begin
          fail($sformatf("the head line of an idle ring was written %0.0f core cycles after its result, before RETIRE_WAIT 100",
                         core_cycles_between(operation.taken_time, operation.result_time)));
        end
      end
    end
    for (int seq = 7; seq < 10; seq++) respond(2'd3, 16'(seq), 1'b0);
    drain(1000);


    // counters count, and any write clears them
    inject(make_response(2'd1, 16'd9000, 1'b0, new_result()), 0, 0, 0);
    add_descriptor(2'd1, fresh_line(1));
    wait_tag(2'd1, 16'd2);
    respond(2'd1, 16'd2, 1'b1);
    drain(1000);
    reg_check(DROP_COUNT_ADDRESS, {16'h0, model.drop_count});
    reg_check(ERROR_COUNT_ADDRESS, {16'h0, model.error_count});
    if (model.drop_count == 0 || model.error_count == 0) fail("the counter case made no drop or no error");
    reg_write(DROP_COUNT_ADDRESS, 32'h0);
    reg_write(ERROR_COUNT_ADDRESS, 32'h5a5a);
    reg_check(DROP_COUNT_ADDRESS, 32'h0);
    reg_check(ERROR_COUNT_ADDRESS, 32'h0);

    // close causes, each alone, against their time limits
    set_intervals(8'd255, 8'd255, 8'd64);
    timeout_pass(1'b1);
    timeout_pass(1'b0);
    reserve_close_low();
    reserve_close_high();
    reserve_close_top();
    reserve_close_above();
    fill_close_pass();
    set_intervals(8'd255, 8'd100, 8'd64);
    retire_wait_bound(8'd100);
    drain(1000);
    set_intervals(8'd255, 8'd255, 8'd60);
    run_hold_bound(8'd60);
    drain(1000);
    set_intervals(8'd255, 8'd255, 8'd2);
    run_hold_join(8'd2);
    drain(1000);
    retire_race_case();
    head_wait_case();

    // a little random traffic, then the final state of every register
    set_intervals(8'd64, 8'd32, 8'd64);
    response_window = 8;
    traffic_mode = TRAFFIC_MIXED;
    traffic_budget = 300;
    transport_on = 1;
    drain(3000);
    final_checks();
    check_all_registers();
    end_run();
  endtask

  // RUN DISPATCH
  //
  // Design review findings and the runs that show them:
  //   1  controller selection through flops: mode constraints; host_reset shows the pulses of each mode
  //   2  error response never written: errors (ring head and mid-run), core_reset and host_reset (random errors)
  //   3  reissued tags meet old responses after a reset: core_reset, host_reset, short_reset
  //   4  slot exhaustion stalls accepted responses: scatter, host_stall (resp_ready throttles, nothing lost;
  //      the R0-to-merge latency itself is inside the block)
  //   5  duplicate one or two cycles behind: duplicates
  //   6  short reset hangs or repeats an access: short_reset
  //   7  port accepts at the edge where its logic resets: core_reset, host_reset, fab_reset, short_reset
  //   8  outline misses 54%: not visible to a bench (utilization script)
  //   9  clock insertion over 350 ps: not visible to a bench (tree script)
  //   10 completion writes left out of the host budget: scatter (scatter_writes_per_khost)
  //   11 ring-head close splits filling lines: workload (line writes per result), registers (retire wait bound)
  //   12 host writer cannot address a record: ring_full (wrap of a held 128-entry queue), workload (ring 0 wraps)
  //   13 host_wr_ready drives every output enable: not visible to a bench (placed timing)
  //   14 pending lanes and pin edges: not visible to a bench (floorplan check)

  initial begin : dispatch
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":     test_workload();
      "scatter":      test_scatter();
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "fab_reset":    test_fab_reset();
      "short_reset":  test_short_reset();
      "errors":       test_errors();
      "duplicates":   test_duplicates();
      "same_address": test_same_address();
      "ring_full":    test_ring_full();
      "host_stall":   test_host_stall();
      "registers":    test_registers();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
