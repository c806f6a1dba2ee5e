// BICHIR-DFE testbench

module bichir_dfe_tb;
  import dfe_reference_pkg::*;

  localparam int LANES = 1;
  localparam int CONTEXTS = 4 * LANES;
  localparam int TAG_W = $clog2(4 * LANES);

  // register map
  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_STAGE_LO = 12'h004;
  localparam logic [11:0] ADDR_STAGE_HI = 12'h008;
  localparam logic [11:0] ADDR_PRESET_WRITE = 12'h00C;
  localparam logic [11:0] ADDR_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h014;
  localparam logic [11:0] ADDR_STEP = 12'h018;
  localparam logic [11:0] ADDR_ERRMON = 12'h100;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h180;
  localparam logic [11:0] ADDR_TAG_DROP = 12'h1C0;
  localparam logic [11:0] ADDR_FRAMING = 12'h1E0;
  localparam logic [11:0] ADDR_PRESET = 12'h400;
  localparam logic [31:0] INFO_VALUE = {16'h0001, 4'd4, 4'(LANES)};

  // APB outcomes
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_TIMEOUT = 3;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int CORE_WAIT_STATES = 3;
  localparam int STORE_WAIT_STATES = 6;
  // The core acts on a write within 3 clk cycles of its setup edge, so a
  // block whose first read is counted after setup + 3 started under it.
  localparam int ENABLE_LAND_CYCLES = 3;
  // cycles without a read before the first read of a miss
  localparam int MISS_WAIT_CYCLES = 12;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real CORE_SEEN_LIMIT_NS = 45.0;
  localparam real WATCHDOG_NS = 200000.0;

  // design ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [LANES-1:0] smp_valid;
  logic [LANES-1:0] smp_first;
  logic [TAG_W*LANES-1:0] smp_tag;
  logic [48*LANES-1:0] smp_data;
  logic [LANES-1:0] soft_valid;
  logic [LANES-1:0] soft_first;
  logic [TAG_W*LANES-1:0] soft_tag;
  logic [64*LANES-1:0] soft_data;
  logic txi_valid;
  logic [255:0] txi_data;
  logic txo_valid;
  logic [255:0] txo_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bichir_dfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_tag(smp_tag),
    .smp_data(smp_data),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_tag(soft_tag),
    .soft_data(soft_data),
    .txi_valid(txi_valid),
    .txi_data(txi_data),
    .txo_valid(txo_valid),
    .txo_data(txo_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and seed
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 1.0;
  longint cycle = 0;
  int error_count = 0;
  bit trace = 0;
  bit stream_watch = 0;
  int stream_samples = 0;
  int stream_idle = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // APB clock at 200 MHz with its own phase, since the clocks are asynchronous
  initial begin
    pclk = 1'b0;
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  string step_label = "";

  function automatic void fail(string message);
    error_count++;
    if (step_label != "") message = {message, " [", step_label, "]"};
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // reset tracking

  bit outputs_armed = 0;
  bit apb_armed = 0;
  int core_reset_age = 0;
  int core_reset_low = 0;
  realtime core_release_ns = 0.0;

  // count clk edges since rst_n rose, and since it fell
  always @(posedge clk) begin
    if (!rst_n) core_reset_age <= 0;
    else if (core_reset_age < 1000) core_reset_age <= core_reset_age + 1;
    if (rst_n) core_reset_low <= 0;
    else if (core_reset_low < 1000) core_reset_low <= core_reset_low + 1;
  end

  always @(posedge rst_n) core_release_ns = $realtime;

  // APB master

  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit through_reset;
    logic [31:0] rdata;
    int status;
    bit done;
    int setup_presetn_age;
    int setup_rst_n_age;
    int end_presetn_age;
    int waited;
    longint setup_cycle;
    longint end_cycle;
    realtime setup_ns;
    realtime end_ns;
    bit judge_later;
    string wait_miss;
  endclass

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  apb_request apb_requests[$];
  apb_request apb_current;
  int apb_phase = PHASE_IDLE;
  bit apb_busy = 0;
  int window_store_accesses = 0;
  int presetn_age = 0;
  int rst_n_pclk_age = 0;
  logic presetn_last_edge = 1'b1;
  event apb_setup_event;

  function automatic bit apb_side_address(logic [11:0] address);
    return address == ADDR_INFO || address == ADDR_STAGE_LO || address == ADDR_STAGE_HI;
  endfunction

  function automatic bit preset_read_address(bit write, logic [11:0] address);
    return !write && address[11:10] == 2'b01;
  endfunction

  longint last_setup_cycle = 0;
  longint last_end_cycle = 0;

  function automatic string apb_what(apb_request request);
    return $sformatf("APB %s 0x%03h", request.write ? "write" : "read ", request.address);
  endfunction

  // drive the setup phase of the next queued access
  function automatic void apb_start();
    apb_current = apb_requests.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_current.write;
    apb_paddr <= apb_current.address;
    apb_pwdata <= apb_current.write ? apb_current.wdata : 32'h0;
    apb_phase = PHASE_SETUP;
    apb_busy = 1;
    -> apb_setup_event;
  endfunction

  function automatic bit apb_can_start();
    return apb_requests.size() > 0 && (presetn === 1'b1 || apb_requests[0].through_reset);
  endfunction

  // wait states of a completed transfer; error responses have no fixed count
  function automatic string wait_state_miss(apb_request request);
    string what;
    what = apb_what(request);
    if (request.status != APB_OKAY || request.through_reset) return "";
    if (apb_side_address(request.address)) begin
      if (request.waited != 0)
        return $sformatf("%s: %0d wait states on an APB-side register, expected 0", what, request.waited);
    end else if (preset_read_address(request.write, request.address) || (request.write && request.address == ADDR_PRESET_WRITE)) begin
      if (request.waited < CORE_WAIT_STATES || request.waited > STORE_WAIT_STATES)
        return $sformatf("%s: %0d wait states on a store access, expected %0d to %0d", what, request.waited, CORE_WAIT_STATES, STORE_WAIT_STATES);
    end else if (request.waited != CORE_WAIT_STATES) begin
      return $sformatf("%s: %0d wait states on a core-side register, expected %0d", what, request.waited, CORE_WAIT_STATES);
    end
    return "";
  endfunction

  // judge a finished access against the response rules
  function automatic void apb_finish(int status);
    apb_request request;
    string what;
    request = apb_current;
    what = apb_what(request);
    request.status = status;
    request.end_presetn_age = presetn_age;
    request.end_cycle = cycle;
    request.end_ns = $realtime;
    last_setup_cycle = request.setup_cycle;
    last_end_cycle = request.end_cycle;

    // judge the wait states now, or at the end of the run for a chained access
    request.wait_miss = wait_state_miss(request);
    if (request.wait_miss != "" && !request.judge_later) fail(request.wait_miss);
    if (status == APB_ERROR && request.rdata !== 32'h0 && request.address != ADDR_PRESET_WRITE)
      fail($sformatf("%s: PSLVERR with read data 0x%08h, expected 0", what, request.rdata));
    if (!request.write && status == APB_OKAY && $isunknown(request.rdata))
      fail($sformatf("%s: read data 0x%08h has unknown bits", what, request.rdata));
    if (stream_watch && status == APB_OKAY && (request.address == ADDR_PRESET_WRITE || request.address[11:10] == 2'b01))
      window_store_accesses++;
    request.done = 1;
    apb_current = null;
  endfunction

  // one access at a time, driven with nonblocking assignments on pclk
  always @(posedge pclk) begin
    if (!presetn) presetn_age = 0;
    else if (presetn_age < 1000) presetn_age++;
    if (!rst_n) rst_n_pclk_age = 0;
    else if (rst_n_pclk_age < 1000) rst_n_pclk_age++;

    // outputs held at 0 from the first edge of an APB reset
    if (apb_armed) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) fail("apb_pready or apb_pslverr is unknown");
      if (!presetn && !presetn_last_edge && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        fail($sformatf("APB outputs during APB reset: pready %b pslverr %b prdata 0x%08h, expected all 0", apb_pready, apb_pslverr, apb_prdata));
    end
    presetn_last_edge = presetn;

    // answer only in the last cycle of an access phase
    if (apb_armed && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
      fail($sformatf("apb_pready high outside an access phase (psel %b penable %b pslverr %b)", apb_psel, apb_penable, apb_pslverr));
    if (apb_armed && apb_pslverr === 1'b1 && apb_pready !== 1'b1)
      fail("apb_pslverr high without apb_pready");

    case (apb_phase)
      PHASE_SETUP: begin
        if (!presetn && !apb_current.through_reset) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = PHASE_IDLE;
          apb_finish(APB_ABORTED);
        end else begin
          // the design sees the setup phase at this edge
          apb_current.setup_presetn_age = presetn_age;
          apb_current.setup_rst_n_age = rst_n_pclk_age;
          apb_current.setup_cycle = cycle;
          apb_current.setup_ns = $realtime;
          apb_current.waited = 0;
          apb_penable <= 1'b1;
          apb_phase = PHASE_ACCESS;
        end
      end
      PHASE_ACCESS: begin
        if (!presetn && !apb_current.through_reset) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = PHASE_IDLE;
          apb_finish(APB_ABORTED);
        end else if (presetn && apb_pready === 1'b1) begin
          apb_current.rdata = apb_prdata;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = PHASE_IDLE;
          apb_finish((apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY);
          if (apb_can_start()) apb_start();
        end else if (presetn) begin
          apb_current.waited++;
          if (apb_current.waited > APB_WAIT_LIMIT) begin
            fail($sformatf("%s: no pready within %0d pclk cycles", apb_what(apb_current), APB_WAIT_LIMIT));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_phase = PHASE_IDLE;
            apb_finish(APB_TIMEOUT);
          end
        end
      end
      default: begin
        if (apb_can_start()) apb_start();
      end
    endcase
    if (apb_phase == PHASE_IDLE && apb_requests.size() == 0) apb_busy = 0;
  end

  // Requests are queued and collected on the falling edge of pclk, away from
  // the edge on which the master takes them.
  task automatic apb_submit(apb_request request);
    apb_requests.push_back(request);
    while (!request.done) @(negedge pclk);
  endtask

  function automatic apb_request apb_make(bit write, logic [11:0] address, logic [31:0] wdata, bit through_reset = 0);
    apb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.through_reset = through_reset;
    return request;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    apb_request request;
    request = apb_make(write, address, wdata);
    apb_submit(request);
    rdata = request.rdata;
    status = request.status;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int status;
    apb_access(1'b1, address, data, ignored, status);
    if (status != APB_OKAY) fail($sformatf("APB write 0x%03h = 0x%08h: status %0d, expected OKAY", address, data, status));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb_access(1'b0, address, 32'h0, data, status);
    if (status != APB_OKAY) fail($sformatf("APB read 0x%03h: status %0d, expected OKAY", address, status));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("APB read %s (0x%03h): expected 0x%08h, got 0x%08h", what, address, expected, data));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    int status;
    apb_access(write, address, wdata, data, status);
    if (status != APB_ERROR) fail($sformatf("%s: status %0d, expected PSLVERR", what, status));
  endtask

  // bench view of the settings and presets

  logic [63:0] presets[CONTEXTS][8];
  logic [63:0] restart_presets[CONTEXTS][8];
  bit [CONTEXTS-1:0] enable_view = '0;
  int fir_step = 0;
  int feedback_step = 0;
  int phase_step = 0;

  function automatic logic [31:0] step_value(int fir, int feedback, int phase);
    return {8'h00, 8'(phase), 4'h0, 4'(feedback), 4'h0, 4'(fir)};
  endfunction

  function automatic logic [31:0] preset_command(int context_id, int word);
    return {24'h0, 4'(context_id), 4'(word)};
  endfunction

  task automatic write_step(int fir, int feedback, int phase);
    apb_write(ADDR_STEP, step_value(fir, feedback, phase));
    fir_step = fir;
    feedback_step = feedback;
    phase_step = phase;
  endtask

  // write one preset word through the staging registers
  task automatic write_preset(int context_id, int word, logic [63:0] value, output int status);
    logic [31:0] ignored;
    apb_write(ADDR_STAGE_LO, value[31:0]);
    apb_write(ADDR_STAGE_HI, value[63:32]);
    apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(context_id, word), ignored, status);
    if (status == APB_OKAY) presets[context_id][word] = value;
  endtask

  task automatic load_preset(int context_id, int word, logic [63:0] value);
    int status;
    write_preset(context_id, word, value, status);
    if (status != APB_OKAY) fail($sformatf("preset write context %0d word %0d: status %0d, expected OKAY", context_id, word, status));
  endtask

  task automatic read_preset(int context_id, int word, output logic [63:0] value, output int status);
    logic [31:0] low;
    logic [31:0] high;
    int high_status;
    apb_access(1'b0, ADDR_PRESET + 12'(64 * context_id + 8 * word), 32'h0, low, status);
    apb_access(1'b0, ADDR_PRESET + 12'(64 * context_id + 8 * word + 4), 32'h0, high, high_status);
    if (high_status != APB_OKAY) status = high_status;
    value = {high, low};
  endtask

  task automatic expect_preset(int context_id, int word);
    logic [63:0] value;
    int status;
    read_preset(context_id, word, value, status);
    if (status != APB_OKAY) fail($sformatf("preset read context %0d word %0d: status %0d", context_id, word, status));
    else if (value !== presets[context_id][word])
      fail($sformatf("PRESET[%0d][%0d]: expected 0x%016h, got 0x%016h", context_id, word, presets[context_id][word], value));
  endtask

  // presets around a main tap, or fully random to reach saturation
  function automatic logic [63:0] random_tap_pair(int word, bit wild);
    logic [63:0] value;
    value = {$urandom, $urandom};
    if (wild) return value;
    for (int half = 0; half < 2; half++) begin
      int tap;
      int re;
      int im;
      tap = 2 * word + half;
      if (tap < FIR_TAPS) begin
        re = $urandom_range(0, 4095) - 2048;
        im = $urandom_range(0, 4095) - 2048;
        // main taps of the direct branches on the newest sample
        if (tap == 0 || tap == 9) re = 7000 + $urandom_range(0, 6000);
      end else begin
        re = $urandom_range(0, 1023) - 512;
        im = $urandom_range(0, 1023) - 512;
      end
      value[32*half +: 32] = {16'(im), 16'(re)};
    end
    return value;
  endfunction

  task automatic load_random_presets(int context_id, bit wild);
    // Loops that wait stay rolled (unroll_disable), because Verilator would
    // otherwise copy every APB call in them and the bench takes long to compile.
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++) load_preset(context_id, word, random_tap_pair(word, wild));
  endtask

  // scoreboard

  class input_block;
    logic [47:0] words[BLOCK_SYMBOLS];
    longint first_cycle;
    longint done_cycle;
    longint start_cycle;
  endclass

  localparam int RESTART_NONE = 0;
  localparam int RESTART_MAYBE = 1;
  localparam int RESTART_NEEDED = 2;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  input_block sent_blocks[CONTEXTS][$];
  input_block completed_log[CONTEXTS][$];
  input_block building[CONTEXTS];
  bit building_open[CONTEXTS];
  int building_count[CONTEXTS];
  bit accept_view[CONTEXTS];
  context_state models[CONTEXTS];
  int restart_mode[CONTEXTS];
  int cancelled_mode[CONTEXTS];
  longint commit_issue_cycle[CONTEXTS];
  longint commit_ack_cycle[CONTEXTS];
  int blocks_after_commit[CONTEXTS];
  bit disabled_draining[CONTEXTS];
  longint disable_land_cycle[CONTEXTS];
  int monitor_history[CONTEXTS][$];
  int blocks_out[CONTEXTS];
  int restarts_seen[CONTEXTS];
  int late_restarts = 0;
  longint latency_first[CONTEXTS];
  bit latency_known[CONTEXTS];
  longint latency_from_cycle = NEVER;
  int expected_tag_drop[LANES];
  int expected_framing[LANES];
  int expected_overflow[CONTEXTS];
  longint last_done_cycle[LANES];
  longint last_block_end[LANES];
  int last_block_context[LANES];
  int back_to_back_same = 0;
  int back_to_back_other = 0;
  longint block_reads[$];
  int block_contexts[$];
  bit tap_watch = 0;
  int tap_watch_blocks = 0;
  int tap_watch_changes = 0;

  // gaps between two blocks of one context, up to the largest lag and one beyond
  localparam int LAG_GAPS = FIR_LAG + 2;
  bit same_context_gap_seen[LAG_GAPS];

  // carrier rotation run
  bit rotation_watch = 0;
  int rotation_levels[CONTEXTS][$];
  int rotation_last_phase[CONTEXTS][2];
  longint rotation_phase[CONTEXTS][2];
  int rotation_symbols[CONTEXTS];
  int rotation_wrong = 0;

  function automatic void clear_context(int context_id);
    sent_blocks[context_id].delete();
    building_open[context_id] = 0;
    building_count[context_id] = 0;
    accept_view[context_id] = 0;
    restart_mode[context_id] = RESTART_NONE;
    cancelled_mode[context_id] = RESTART_NONE;
    disabled_draining[context_id] = 0;
    monitor_history[context_id].delete();
    latency_known[context_id] = 0;
  endfunction

  function automatic void clear_core_view();
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      clear_context(context_id);
      models[context_id] = null;
      expected_overflow[context_id] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_tag_drop[lane] = 0;
      expected_framing[lane] = 0;
      last_done_cycle[lane] = 0;
    end
    enable_view = '0;
    fir_step = 0;
    feedback_step = 0;
    phase_step = 0;
  endfunction

  // follow the sample rules of the interface for a sample the design takes
  function automatic void record_sample(int lane, bit first, bit overflow, int tag, logic [47:0] data);
    int context_id;
    if (tag / 4 != lane) begin
      expected_tag_drop[lane]++;
      return;
    end
    context_id = tag;
    if (!accept_view[context_id]) return;

    // a context waits for a block start after its enable, a complete block or an overflow
    if (first) begin
      if (building_open[context_id]) expected_framing[lane]++;
      building_open[context_id] = 0;
      if (overflow) begin
        expected_overflow[context_id]++;
        return;
      end
      building[context_id] = new();
      building[context_id].first_cycle = cycle;
      building[context_id].start_cycle = -1;
      building_open[context_id] = 1;
      building_count[context_id] = 0;
    end else if (!building_open[context_id]) begin
      expected_framing[lane]++;
      return;
    end
    building[context_id].words[building_count[context_id]] = data;
    building_count[context_id]++;
    if (building_count[context_id] == BLOCK_SYMBOLS) begin
      building[context_id].done_cycle = cycle;
      sent_blocks[context_id].push_back(building[context_id]);
      completed_log[context_id].push_back(building[context_id]);
      building_open[context_id] = 0;
    end
  endfunction

  // run the model over one block and count the beats that differ
  function automatic int model_block(context_state state, input_block block, longint start_cycle,
                                     logic [63:0] words[BLOCK_SYMBOLS], output int first_bad,
                                     output logic [63:0] first_expected);
    int bad;
    bad = 0;
    first_bad = -1;
    first_expected = '0;
    state.monitor_sum = 0;
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      logic [63:0] expected;
      expected = state.process(start_cycle - OUTPUT_LATENCY + symbol, block.words[symbol], fir_step, feedback_step, phase_step);
      if (expected !== words[symbol]) begin
        if (bad == 0) begin
          first_bad = symbol;
          first_expected = expected;
        end
        bad++;
      end
    end
    return bad;
  endfunction

  // judge one soft block against each outcome the interface allows
  function automatic void check_block(int lane, int tag, longint start_cycle, logic [63:0] words[BLOCK_SYMBOLS]);
    int context_id;
    longint read_cycle;
    bit matched;
    int chosen_restart;
    context_state chosen_state;
    int primary_bad;
    int primary_first;
    logic [63:0] primary_expected;
    context_state primary_state;
    int primary_restart;
    input_block block;
    int mode;

    context_id = tag;
    read_cycle = start_cycle - OUTPUT_LATENCY;
    if (tag / 4 != lane) begin
      fail($sformatf("lane %0d soft block at cycle %0d carries tag %0d of another lane", lane, start_cycle, tag));
      return;
    end
    if (sent_blocks[context_id].size() == 0) begin
      fail($sformatf("lane %0d soft block at cycle %0d, tag %0d: no complete input block of that context is waiting", lane, start_cycle, tag));
      return;
    end
    if (disabled_draining[context_id] && read_cycle > disable_land_cycle[context_id]) begin
      fail($sformatf("lane %0d context %0d: block read at cycle %0d, after its disable landed by cycle %0d",
                     lane, context_id, read_cycle, disable_land_cycle[context_id]));
    end
    block = sent_blocks[context_id][0];
    block.start_cycle = start_cycle;

    mode = restart_mode[context_id];
    if (disabled_draining[context_id] && read_cycle <= disable_land_cycle[context_id] && cancelled_mode[context_id] != RESTART_NONE)
      mode = cancelled_mode[context_id];

    matched = 0;
    primary_bad = -1;
    for (int option = 0; option < 2 && !matched; option++) begin
      int restart;
      context_state state;
      int bad;
      int first_bad;
      logic [63:0] first_expected;
      // restart outcomes in order of preference
      if (mode == RESTART_NEEDED) restart = (option == 0) ? 1 : -1;
      else if (mode == RESTART_MAYBE && read_cycle >= commit_issue_cycle[context_id]) restart = (option == 0) ? 1 : 0;
      else restart = (option == 0) ? 0 : -1;
      if (restart < 0) continue;
      if (restart == 0 && models[context_id] == null) continue;
      if (restart == 1) begin
        state = new();
        state.restart(restart_presets[context_id]);
      end else begin
        state = models[context_id].copy();
      end
      bad = model_block(state, block, start_cycle, words, first_bad, first_expected);
      if (bad == 0) begin
        matched = 1;
        chosen_restart = restart;
        chosen_state = state;
      end else if (primary_bad < 0) begin
        primary_bad = bad;
        primary_first = first_bad;
        primary_expected = first_expected;
        primary_state = state;
        primary_restart = restart;
      end
    end

    if (!matched) begin
      if (primary_bad < 0) begin
        fail($sformatf("lane %0d context %0d: block at cycle %0d has no model state (the context was never restarted)", lane, context_id, start_cycle));
        void'(sent_blocks[context_id].pop_front());
        return;
      end
      fail($sformatf("lane %0d context %0d block at cycle %0d: %0d of 32 beats differ from the model%s; first at beat %0d (cycle %0d) soft_data expected 0x%016h got 0x%016h",
                     lane, context_id, start_cycle, primary_bad, primary_restart ? " (restarted from presets)" : " (continued)",
                     primary_first, start_cycle + primary_first, primary_expected, words[primary_first]));
      chosen_restart = primary_restart;
      chosen_state = primary_state;
    end

    // taps moved by the block, for the power virus
    if (tap_watch && models[context_id] != null && chosen_restart == 0) begin
      tap_watch_blocks++;
      for (int i = 0; i < ALL_TAPS; i++) begin
        if (chosen_state.tap_re[i] != models[context_id].tap_re[i] || chosen_state.tap_im[i] != models[context_id].tap_im[i])
          tap_watch_changes++;
      end
    end

    // latency and order of the blocks
    if (block.done_cycle >= latency_from_cycle) begin
      if (!latency_known[context_id]) begin
        latency_known[context_id] = 1;
        latency_first[context_id] = start_cycle - block.done_cycle;
      end else if (start_cycle - block.done_cycle != latency_first[context_id]) begin
        fail($sformatf("lane %0d context %0d: completion-to-output latency %0d cycles, earlier blocks had %0d",
                       lane, context_id, start_cycle - block.done_cycle, latency_first[context_id]));
      end
    end
    if (block.done_cycle < last_done_cycle[lane])
      fail($sformatf("lane %0d context %0d: block completed at cycle %0d sent after a block completed at cycle %0d",
                     lane, context_id, block.done_cycle, last_done_cycle[lane]));
    last_done_cycle[lane] = block.done_cycle;

    // count blocks that ran straight after the previous one
    if (start_cycle == last_block_end[lane] + 1) begin
      if (context_id == last_block_context[lane]) back_to_back_same++;
      else back_to_back_other++;
    end
    if (context_id == last_block_context[lane] && start_cycle - last_block_end[lane] - 1 < LAG_GAPS)
      same_context_gap_seen[start_cycle - last_block_end[lane] - 1] = 1;

    if (rotation_watch) rotation_follow(context_id, words, chosen_state);

    if (trace)
      note($sformatf("block of context %0d: first sample popped at %0d, complete at %0d, beat 0 at %0d, %0d after the previous block%s",
                     context_id, block.first_cycle, block.done_cycle, start_cycle, start_cycle - last_block_end[lane] - 1,
                     chosen_restart ? ", restarted" : ""));

    last_block_end[lane] = start_cycle + BLOCK_SYMBOLS - 1;
    last_block_context[lane] = context_id;
    block_reads.push_back(read_cycle);
    block_contexts.push_back(context_id);

    // follow the outcome that was seen
    void'(sent_blocks[context_id].pop_front());
    models[context_id] = chosen_state;
    monitor_history[context_id].push_back(chosen_state.monitor_sum);
    blocks_out[context_id]++;
    if (chosen_restart == 1) begin
      cancelled_mode[context_id] = RESTART_NONE;
      restarts_seen[context_id]++;
      if (restart_mode[context_id] == RESTART_MAYBE && blocks_after_commit[context_id] > 0) late_restarts++;
      restart_mode[context_id] = RESTART_NONE;
    end else if (restart_mode[context_id] == RESTART_MAYBE && read_cycle > commit_ack_cycle[context_id]) begin
      blocks_after_commit[context_id]++;
      if (blocks_after_commit[context_id] >= 2)
        fail($sformatf("lane %0d context %0d: commit acknowledged at cycle %0d still not applied at the block read at cycle %0d",
                       lane, context_id, commit_ack_cycle[context_id], read_cycle));
    end
  endfunction

  // sample drivers

  typedef struct packed {
    logic valid;
    logic first;
    logic overflow;
    logic [TAG_W-1:0] tag;
    logic [47:0] data;
  } sample_t;

  // One queue serves the one lane. Verilator 5.046 loses pushes into an
  // unpacked array of queues of structs, so there is no array here.
  sample_t sample_queue[$];
  longint last_sample_cycle = 0;

  // labels of the edges that take one context's samples
  bit sample_log_on = 0;
  int sample_log_context = 0;
  longint sample_log[$];

  // queue one sample; overflow marks a block start that must find its word busy
  function automatic void push_sample(int lane, bit first, int tag, logic [47:0] data, bit overflow = 0);
    sample_t item;
    item.valid = 1'b1;
    item.first = first;
    item.overflow = overflow;
    item.tag = TAG_W'(tag);
    item.data = data;
    if (lane != 0) fail($sformatf("bench: sample queued for lane %0d", lane));
    sample_queue.push_back(item);
  endfunction

  function automatic void push_idle(int lane, int count);
    sample_t item;
    item = '0;
    for (int i = 0; i < count; i++) sample_queue.push_back(item);
  endfunction

  function automatic int queued_samples();
    return sample_queue.size();
  endfunction

  function automatic logic [47:0] random_sample();
    return {$urandom, $urandom};
  endfunction

  // Drive one sample a cycle on each lane. The edge that pops an item
  // carries label cycle, and the design takes the sample at the next edge.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_t item;
      item = '0;
      if (lane == 0 && sample_queue.size() > 0) item = sample_queue.pop_front();
      if (stream_watch) begin
        if (item.valid) stream_samples++;
        else stream_idle++;
      end
      smp_valid[lane] <= item.valid;
      smp_first[lane] <= item.valid & item.first;
      if (item.valid) begin
        smp_tag[TAG_W*lane +: TAG_W] <= item.tag;
        smp_data[48*lane +: 48] <= item.data;
        last_sample_cycle = cycle;
        // The design takes this sample at edge core_reset_age + 2 after rst_n
        // rose, and is certain to from edge 4 on.
        if (rst_n && core_reset_age >= 2) record_sample(lane, item.first, item.overflow, int'(item.tag), item.data);
        if (sample_log_on && int'(item.tag) == sample_log_context) sample_log.push_back(cycle + 1);
      end
    end
  end

  // soft output monitor

  bit block_open[LANES];
  int block_tag[LANES];
  int block_count[LANES];
  longint block_start[LANES];
  logic [63:0] block_words[LANES][BLOCK_SYMBOLS];
  longint beat_cycles[$];
  longint first_beat_cycle = NEVER;
  real first_beat_ns = 0.0;

  always @(posedge clk) begin
    if (outputs_armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic valid;
        logic first;
        int tag;
        logic [63:0] word;
        valid = soft_valid[lane];
        first = soft_first[lane];
        tag = int'(soft_tag[TAG_W*lane +: TAG_W]);
        word = soft_data[64*lane +: 64];

        // The value seen here was set by the previous edge, which is edge
        // core_reset_low of the reset. Edge 1 may still send a beat.
        if ($isunknown(valid) || $isunknown(first)) begin
          fail($sformatf("lane %0d soft_valid or soft_first is unknown", lane));
        end else if (!rst_n || core_reset_low > 0) begin
          if (core_reset_low >= 2 && valid)
            fail($sformatf("lane %0d soft_valid 1 after clk edge %0d of the core reset, expected 0 from edge 2", lane, core_reset_low));
          if (!valid && first)
            fail($sformatf("lane %0d soft_first high while soft_valid is 0", lane));
          block_open[lane] = 0;
        end else if (valid) begin
          if (stream_watch && first_beat_cycle == NEVER) begin
            first_beat_cycle = cycle;
            first_beat_ns = $realtime;
          end
          if (stream_watch) beat_cycles.push_back(cycle);
          if ($isunknown(tag) || $isunknown(word)) fail($sformatf("lane %0d soft beat with unknown tag or data", lane));
          if (first) begin
            if (block_open[lane]) fail($sformatf("lane %0d: soft_first after only %0d beats of the previous block", lane, block_count[lane]));
            block_open[lane] = 1;
            block_tag[lane] = tag;
            block_count[lane] = 0;
            block_start[lane] = cycle;
          end else if (!block_open[lane]) begin
            fail($sformatf("lane %0d: soft beat without soft_first, tag %0d", lane, tag));
          end
          if (block_open[lane]) begin
            if (tag != block_tag[lane]) fail($sformatf("lane %0d: soft_tag changed from %0d to %0d at beat %0d", lane, block_tag[lane], tag, block_count[lane]));
            block_words[lane][block_count[lane]] = word;
            block_count[lane]++;
            if (block_count[lane] == BLOCK_SYMBOLS) begin
              block_open[lane] = 0;
              check_block(lane, block_tag[lane], block_start[lane], block_words[lane]);
            end
          end
        end else begin
          if (first) fail($sformatf("lane %0d soft_first high while soft_valid is 0", lane));
          if (block_open[lane]) begin
            fail($sformatf("lane %0d: soft_valid fell after %0d beats of a block", lane, block_count[lane]));
            block_open[lane] = 0;
          end
        end
      end
    end
  end

  // transmit bus

  logic tx_valid_history[2];
  logic [255:0] tx_data_history[2];
  logic [255:0] tx_held_data;
  bit tx_held_known = 0;
  int tx_edges = 0;
  int tx_beats_checked = 0;
  bit tx_toggle_all = 0;

  // drive random beats, or every bit toggling for the power virus
  always @(posedge clk) begin
    logic next_valid;
    logic [255:0] next_data;
    if (tx_toggle_all) begin
      next_valid = 1'b1;
      next_data = cycle[0] ? {64{4'h5}} : {64{4'hA}};
    end else begin
      next_valid = $urandom_range(0, 3) != 0;
      for (int i = 0; i < 8; i++) next_data[32*i +: 32] = $urandom;
    end
    txi_valid <= next_valid;
    txi_data <= next_data;
  end

  // compare txo with txi two cycles earlier, and the held word between beats
  always @(posedge clk) begin
    if (tx_edges >= 3) begin
      if (txo_valid !== tx_valid_history[1]) begin
        fail($sformatf("txo_valid expected %0b got %0b", tx_valid_history[1], txo_valid));
      end else if (txo_valid === 1'b1) begin
        tx_beats_checked++;
        if (txo_data !== tx_data_history[1]) fail($sformatf("txo_data expected 0x%064h got 0x%064h", tx_data_history[1], txo_data));
        tx_held_data = tx_data_history[1];
        tx_held_known = 1;
      end else if (tx_held_known && txo_data !== tx_held_data) begin
        fail($sformatf("txo_data changed to 0x%064h while txo_valid is 0, expected the last beat 0x%064h", txo_data, tx_held_data));
      end
    end
    tx_valid_history[1] <= tx_valid_history[0];
    tx_data_history[1] <= tx_data_history[0];
    tx_valid_history[0] <= txi_valid;
    tx_data_history[0] <= txi_data;
    if (tx_edges < 3) tx_edges <= tx_edges + 1;
  end

  // resets and waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // core reset that starts and ends 0.2 ns after a clk edge
  task automatic core_reset(int length_cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clear_core_view();
    repeat (length_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // APB reset away from the clock edges
  task automatic apb_reset(real length_ns);
    #0.4;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // configuration and traffic

  // write ENABLE and follow the restarts and discards that it causes
  task automatic set_enable(bit [CONTEXTS-1:0] value);
    bit [CONTEXTS-1:0] rising;
    bit [CONTEXTS-1:0] falling;
    rising = value & ~enable_view;
    falling = enable_view & ~value;
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (rising[context_id]) begin
        clear_context(context_id);
        restart_mode[context_id] = RESTART_NEEDED;
        restart_presets[context_id] = presets[context_id];
      end
      // a block read before the disable lands keeps the restart it took
      if (!value[context_id] && restart_mode[context_id] != RESTART_NONE) begin
        cancelled_mode[context_id] = restart_mode[context_id];
        restart_mode[context_id] = RESTART_NONE;
      end
      if (falling[context_id]) begin
        disabled_draining[context_id] = 1;
        disable_land_cycle[context_id] = NEVER;
      end
    end
    apb_write(ADDR_ENABLE, 32'(value));
    enable_view = value;
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (rising[context_id]) accept_view[context_id] = 1;
      if (falling[context_id]) begin
        accept_view[context_id] = 0;
        building_open[context_id] = 0;
        disable_land_cycle[context_id] = last_setup_cycle + ENABLE_LAND_CYCLES;
      end
    end
  endtask

  // load presets and enable a set of contexts, with STEP written first
  task automatic configure(bit [CONTEXTS-1:0] contexts, bit wild, int fir, int feedback, int phase);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (contexts[context_id]) load_random_presets(context_id, wild && context_id % 2 == 1);
    end
    write_step(fir, feedback, phase);
    set_enable(enable_view | contexts);
  endtask

  task automatic commit(bit [CONTEXTS-1:0] contexts);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      // a commit to a disabled context has no effect
      if (contexts[context_id] && enable_view[context_id] && restart_mode[context_id] != RESTART_NEEDED) begin
        restart_mode[context_id] = RESTART_MAYBE;
        restart_presets[context_id] = presets[context_id];
        commit_issue_cycle[context_id] = cycle;
        commit_ack_cycle[context_id] = NEVER;
        blocks_after_commit[context_id] = 0;
      end
    end
    apb_write(ADDR_COMMIT, 32'(contexts));
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (contexts[context_id] && enable_view[context_id]) commit_ack_cycle[context_id] = cycle;
    end
  endtask

  // alternate extreme values so that every sample bit toggles each symbol
  function automatic logic [47:0] virus_sample(int index);
    logic [23:0] polarization;
    polarization = {6'b100000, 6'b100000, 6'b011111, 6'b011111};
    if (index % 2 == 1) polarization = ~polarization;
    return {polarization, polarization};
  endfunction

  // one block of a context as 32 consecutive samples
  task automatic push_block(int lane, int tag, bit virus_data = 0);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++)
      push_sample(lane, symbol == 0, tag, virus_data ? virus_sample(symbol) : random_sample());
  endtask

  // one round of symbol-interleaved traffic, cycle 4k+c carrying context c,
  // or context 3-c when reversed
  task automatic push_interleaved_round(int lane, bit reversed = 0);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++)
        push_sample(lane, symbol == 0, 4 * lane + (reversed ? 3 - slot : slot), random_sample());
    end
  endtask

  task automatic wait_samples_sent();
    while (queued_samples() > 0) @(posedge clk);
  endtask

  // wait until every complete block has come out
  task automatic drain(int limit_cycles);
    int waited;
    bit pending;
    wait_samples_sent();
    waited = 0;
    do begin
      @(posedge clk);
      pending = 0;
      /*verilator unroll_disable*/
      for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
        if (sent_blocks[context_id].size() > 0 && !disabled_draining[context_id]) pending = 1;
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) if (block_open[lane]) pending = 1;
      waited++;
    end while (pending && waited < limit_cycles);
    wait_cycles(60);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (sent_blocks[context_id].size() > 0 && !disabled_draining[context_id])
        fail($sformatf("context %0d: %0d complete input blocks never came out", context_id, sent_blocks[context_id].size()));
    end
  endtask

  // error monitors once the traffic has stopped
  task automatic check_monitors(bit [CONTEXTS-1:0] contexts);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (contexts[context_id] && monitor_history[context_id].size() > 0)
        apb_expect(ADDR_ERRMON + 12'(4 * context_id), 32'(monitor_history[context_id][$]), $sformatf("ERRMON[%0d]", context_id));
    end
  endtask

  task automatic check_counters();
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++)
      apb_expect(ADDR_OVERFLOW + 12'(4 * context_id), 32'(expected_overflow[context_id]), $sformatf("OVERFLOW[%0d]", context_id));
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(ADDR_TAG_DROP + 12'(4 * lane), 32'(expected_tag_drop[lane]), $sformatf("TAG_DROP[%0d]", lane));
      apb_expect(ADDR_FRAMING + 12'(4 * lane), 32'(expected_framing[lane]), $sformatf("FRAMING[%0d]", lane));
    end
  endtask

  // restart pending bits once the traffic has stopped
  task automatic check_pending(string what);
    bit [CONTEXTS-1:0] pending;
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) pending[context_id] = restart_mode[context_id] != RESTART_NONE;
    apb_expect(ADDR_COMMIT, 32'(pending), what);
  endtask

  task automatic check_settings();
    apb_expect(ADDR_ENABLE, 32'(enable_view), "ENABLE");
    apb_expect(ADDR_STEP, step_value(fir_step, feedback_step, phase_step), "STEP");
  endtask

  // background APB traffic while the lane runs

  bit background_stop = 0;
  bit background_running = 0;
  int background_accesses = 0;
  int background_commits = 0;
  int errmon_seen[CONTEXTS][$];
  bit errmon_early[CONTEXTS][$];

  // a fresh tap set and its commit
  task automatic background_commit(int context_id);
    if (restart_mode[context_id] != RESTART_NONE) return;
    load_random_presets(context_id, 1'b0);
    commit(CONTEXTS'(1) << context_id);
    background_commits++;
  endtask

  // The virus keeps the spare store slots as busy as APB allows: preset
  // writes and preset reads back to back, with the staged word inverted
  // every other write so that the store data bits toggle.
  task automatic background_virus();
    logic [63:0] staged;
    int status;
    logic [31:0] ignored;
    staged = {32{2'b01}};
    background_running = 1;
    while (!background_stop) begin
      int context_id;
      int word;
      context_id = background_accesses % CONTEXTS;
      word = (background_accesses / CONTEXTS) % 8;
      if (background_accesses % 2 == 0) begin
        staged = ~staged;
        apb_write(ADDR_STAGE_LO, staged[31:0]);
        apb_write(ADDR_STAGE_HI, staged[63:32]);
      end
      if (restart_mode[context_id] == RESTART_NONE) begin
        apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(context_id, word), ignored, status);
        if (status != APB_OKAY) fail($sformatf("virus preset write context %0d word %0d: status %0d", context_id, word, status));
        else presets[context_id][word] = staged;
      end
      expect_preset((context_id + 1) % CONTEXTS, (word + 3) % 8);
      expect_preset(context_id, word);
      background_accesses++;
    end
    background_running = 0;
  endtask

  task automatic background_workload();
    background_running = 1;
    while (!background_stop) begin
      int choice;
      int context_id;
      int word;
      logic [31:0] data;
      choice = $urandom_range(0, 5);
      if (choice == 5) choice = 6;
      if (background_accesses % 12 == 6) choice = 5;
      context_id = $urandom_range(0, CONTEXTS - 1);
      word = $urandom_range(0, 7);
      case (choice)
        0: begin
          // a context with a restart pending refuses preset writes
          if (restart_mode[context_id] == RESTART_NONE) load_preset(context_id, word, random_tap_pair(word, 1'b0));
        end
        1: expect_preset(context_id, word);
        2: begin
          apb_read(ADDR_ERRMON + 12'(4 * context_id), data);
          errmon_seen[context_id].push_back(int'(data));
          errmon_early[context_id].push_back(blocks_out[context_id] <= 1);
        end
        3: apb_expect(ADDR_OVERFLOW + 12'(4 * context_id), 32'h0, $sformatf("OVERFLOW[%0d]", context_id));
        4: check_settings();
        5: background_commit(context_id);
        default: begin
          bit [CONTEXTS-1:0] settled;
          /*verilator unroll_disable*/
          for (int other = 0; other < CONTEXTS; other++) settled[other] = restart_mode[other] == RESTART_NONE;
          apb_read(ADDR_COMMIT, data);
          if ((data & 32'(settled)) != 0) fail($sformatf("COMMIT reads 0x%08h, with no restart pending for 0x%02h", data, settled));
        end
      endcase
      background_accesses++;
    end
    background_running = 0;
  endtask

  // interleaved rounds until stopped
  bit traffic_stop = 0;

  task automatic background_traffic();
    while (!traffic_stop) begin
      push_interleaved_round(0);
      while (queued_samples() > 128 && !traffic_stop) @(posedge clk);
    end
  endtask

  // every error monitor read in traffic must match some block of its context
  task automatic check_errmon_reads();
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      foreach (errmon_seen[context_id][i]) begin
        bit found;
        found = errmon_early[context_id][i] && errmon_seen[context_id][i] == 0;
        foreach (monitor_history[context_id][j]) if (monitor_history[context_id][j] == errmon_seen[context_id][i]) found = 1;
        if (!found) fail($sformatf("ERRMON[%0d] read 0x%05h, which no block of that context produced", context_id, errmon_seen[context_id][i]));
      end
      errmon_seen[context_id].delete();
      errmon_early[context_id].delete();
    end
  endtask

  // runs

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    smp_valid = '0;
    smp_first = '0;
    smp_tag = '0;
    smp_data = '0;
    txi_valid = 1'b0;
    txi_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_core_view();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      last_block_end[lane] = -10;
      last_block_context[lane] = -1;
      block_open[lane] = 0;
      block_count[lane] = 0;
    end
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      blocks_out[context_id] = 0;
      restarts_seen[context_id] = 0;
    end
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(2);
    outputs_armed = 1;
    apb_armed = 1;
    if (soft_valid !== '0 || soft_first !== '0) fail($sformatf("soft_valid %b soft_first %b after reset, expected 0", soft_valid, soft_first));
    wait_pclk(4);
    apb_expect(ADDR_INFO, INFO_VALUE, "INFO");
    check_settings();
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");
  endtask

  // Full-rate traffic on the lane: interleaved rounds for the workload, and for
  // the virus toggling blocks with every bit of every input changing each cycle.
  task automatic run_workload(bit virus);
    int rounds;
    real rate;
    real power_to_ns;
    longint traffic_start;
    longint window_end;
    int window_beats;
    rounds = virus ? 16 : 22;

    note($sformatf("loading presets of %0d contexts", CONTEXTS));
    // the virus steps stay moderate so that the taps keep moving instead of pinning at a rail
    if (virus) configure('1, 1'b0, 1, 2, 16);
    else configure('1, 1'b0, 1, 1, 8);
    check_settings();

    note($sformatf("streaming %0d rounds with APB traffic", rounds));
    traffic_start = cycle;
    latency_from_cycle = cycle + 128 * 4;
    first_beat_cycle = NEVER;
    tx_toggle_all = virus;
    tap_watch = virus;
    stream_watch = 1;
    background_stop = 0;
    fork
      if (virus) background_virus();
      else background_workload();
    join_none
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      if (virus) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 4; slot++) push_block(0, slot, 1'b1);
      end else begin
        push_interleaved_round(0);
      end
      while (queued_samples() > 256) @(posedge clk);
      if (round % 4 == 3) note($sformatf("round %0d queued, %0d soft blocks checked, %0d APB accesses", round + 1, blocks_out.sum(), background_accesses));
    end
    wait_samples_sent();
    @(posedge clk);
    stream_watch = 0;
    window_end = last_sample_cycle + 1;
    power_to_ns = $realtime;
    tx_toggle_all = 0;
    tap_watch = 0;

    // the window opens at the first soft beat and closes with the last sample
    if (first_beat_cycle == NEVER) begin
      fail("no soft beat came out while the samples were streaming");
      first_beat_cycle = window_end;
    end
    window_beats = 0;
    foreach (beat_cycles[i]) if (beat_cycles[i] >= first_beat_cycle && beat_cycles[i] < window_end) window_beats++;
    $display("FIGURE power_from_ns %0.1f", first_beat_ns);
    $display("FIGURE power_to_ns %0.1f", power_to_ns);
    drain(2000);
    background_stop = 1;
    while (background_running) @(posedge pclk);

    // every cycle of the window carries a soft beat and a sample
    rate = real'(window_beats) / real'(LANES * (window_end - first_beat_cycle));
    note($sformatf("window of %0d cycles from %0d cycles after the first sample: %0d soft beats, %0d samples, %0d store accesses from APB",
                   window_end - first_beat_cycle, first_beat_cycle - traffic_start, window_beats, stream_samples, window_store_accesses));
    if (window_end - first_beat_cycle < 128 * (rounds - 3)) fail($sformatf("power window of %0d cycles is short", window_end - first_beat_cycle));
    if (stream_idle > 2) fail($sformatf("the sample stream had %0d idle cycles among %0d samples", stream_idle, stream_samples));
    if (!virus) begin
      /*verilator unroll_disable*/
      for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
        if (!latency_known[context_id]) fail($sformatf("context %0d: no completion-to-output latency measured", context_id));
        else note($sformatf("context %0d: completion-to-output latency %0d cycles", context_id, latency_first[context_id]));
      end
      $display("FIGURE symbols_per_lane_cycle %0.4f", rate);
    end else begin
      note($sformatf("%0d tap changes over %0d blocks in the window, %0d background APB accesses", tap_watch_changes, tap_watch_blocks, background_accesses));
      if (tap_watch_blocks == 0 || tap_watch_changes < tap_watch_blocks * ALL_TAPS * 3 / 4)
        fail($sformatf("virus: taps changed %0d times over %0d blocks, fewer than three quarters of the %0d taps a block", tap_watch_changes, tap_watch_blocks, ALL_TAPS));
    end
    if (rate < 0.99) fail($sformatf("throughput %0.4f symbols per lane cycle in the window, below 0.99", rate));
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (blocks_out[context_id] != rounds)
        fail($sformatf("context %0d: %0d blocks came out, %0d were sent", context_id, blocks_out[context_id], rounds));
    end
    if (!virus && background_commits == 0) fail("the background traffic committed no preset set");

    note("checking counters, monitors and presets");
    check_counters();
    check_monitors('1);
    check_errmon_reads();
    check_pending("COMMIT after the traffic");
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) expect_preset(context_id, context_id % 8);
    note($sformatf("%0d soft blocks, %0d transmit beats, %0d background APB accesses, %0d commits, %0d restarts seen",
                   blocks_out.sum(), tx_beats_checked, background_accesses, background_commits, restarts_seen.sum()));
  endtask

  task automatic run_orders();
    configure('1, 1'b1, 3, 4, 40);

    note("round robin");
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) push_block(0, slot);
    end
    drain(1000);

    note("A,A: two queued blocks of one context run back to back");
    /*verilator unroll_disable*/
    for (int count = 0; count < 3; count++) begin
      // two contexts interleaved fill the queue, then A twice
      /*verilator unroll_disable*/
      for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
        push_sample(0, symbol == 0, 1 + count % 3, random_sample());
        push_sample(0, symbol == 0, 1 + (count + 1) % 3, random_sample());
      end
      push_block(0, 0);
      push_block(0, 0);
      push_idle(0, 64);
    end
    drain(1000);

    note("one context four times in a row");
    /*verilator unroll_disable*/
    for (int count = 0; count < 3; count++) begin
      /*verilator unroll_disable*/
      for (int block = 0; block < 4; block++) push_block(0, count);
      push_idle(0, 64);
    end
    drain(1000);

    note("A,B,A orders");
    /*verilator unroll_disable*/
    for (int count = 0; count < 3; count++) begin
      push_block(0, 3);
      push_block(0, count);
      push_idle(0, count * 7);
      push_block(0, 3);
      push_idle(0, 20);
    end
    drain(1000);

    // After a pause the context stays in its bank, so each pair keeps the
    // gap that was sent and exercises the lags at every block spacing.
    note($sformatf("one context again after each gap from 0 to %0d cycles", LAG_GAPS - 1));
    push_block(0, 1);
    push_idle(0, 60);
    /*verilator unroll_disable*/
    for (int gap = 0; gap < LAG_GAPS; gap++) begin
      push_block(0, 1);
      push_idle(0, gap);
      push_block(0, 1);
      push_idle(0, 60);
    end
    drain(1000);

    // At the start of the last block of a round no complete block waits
    // behind it, so the early load takes the open block whose first symbol
    // came first (interface, Block order and early load). With the contexts
    // opening from 3 down to 0 that is context 3, the next block to run. Any
    // other choice finds its context in a bank already, so context 3 misses
    // at its start and every later block waits 12 cycles more, round after
    // round, until the queue holds the next block at each start. The latency
    // is therefore held constant from the first round on, when the lane
    // starts idle.
    note("interleaved rounds with the contexts opening from 3 down to 0, latency held constant from the first");
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) latency_known[context_id] = 0;
    latency_from_cycle = cycle;
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) push_interleaved_round(0, 1'b1);
    drain(2000);
    latency_from_cycle = NEVER;
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (!latency_known[context_id]) fail($sformatf("context %0d: no completion-to-output latency measured in reversed rounds", context_id));
      else note($sformatf("context %0d: completion-to-output latency %0d cycles in reversed rounds", context_id, latency_first[context_id]));
      latency_known[context_id] = 0;
    end

    note("random orders with gaps");
    /*verilator unroll_disable*/
    for (int count = 0; count < 24; count++) begin
      push_block(0, $urandom_range(0, 3));
      if ($urandom_range(0, 2) == 0) push_idle(0, $urandom_range(1, 40));
    end
    drain(1000);
    check_counters();
    check_monitors('1);
    run_saturation();
    note($sformatf("%0d soft blocks checked, %0d ran straight after a block of the same context, %0d after another",
                   blocks_out.sum(), back_to_back_same, back_to_back_other));
    if (back_to_back_same == 0) fail("no block continued its context straight after the previous block");
    if (back_to_back_other == 0) fail("no block ran straight after a block of another context");
    for (int gap = 0; gap < LAG_GAPS; gap++) begin
      if (!same_context_gap_seen[gap]) fail($sformatf("no block followed the previous block of its context after a gap of exactly %0d cycles", gap));
    end
  endtask

  // a sample component at full scale or near it, else random
  function automatic logic [5:0] extreme_component();
    case ($urandom_range(0, 4))
      0: return 6'b100000;
      1: return 6'b011111;
      2: return 6'b100001;
      3: return 6'b011110;
      default: return 6'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] extreme_sample();
    logic [47:0] value;
    for (int c = 0; c < 8; c++) value[6*c +: 6] = extreme_component();
    return value;
  endfunction

  // FIR taps at or near a rail, for output and update saturation
  function automatic logic [63:0] rail_tap_pair(int context_id, int word);
    logic [63:0] value;
    value = {$urandom, $urandom};
    if (word >= 6) return (context_id == 0) ? 64'h0 : value;
    for (int half = 0; half < 2; half++) begin
      int re;
      int im;
      case (context_id)
        0: begin
          re = 32767;
          im = 0;
        end
        1: begin
          re = -32768;
          im = 32767;
        end
        default: begin
          re = 32767 - $urandom_range(0, 300);
          im = 32767 - $urandom_range(0, 300);
          if ($urandom_range(0, 1) == 0) re = -re - 1;
          if ($urandom_range(0, 1) == 0) im = -im - 1;
        end
      endcase
      value[32*half +: 32] = {16'(im), 16'(re)};
    end
    return value;
  endfunction

  // restart contexts from fresh presets once the lane is idle
  task automatic restart_all(bit rails);
    set_enable('0);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 8; word++)
        load_preset(context_id, word, rails ? rail_tap_pair(context_id, word) : random_tap_pair(word, 1'b0));
    end
    set_enable('1);
  endtask

  // Drive the FIR output, the tap updates and the error monitor into their
  // clamps in both directions, then adapt the phase by the smallest step.
  task automatic run_saturation();
    note("saturation: taps at the rails, full-scale samples, largest FIR step, PH_STEP 1");
    write_step(15, 8, 1);
    restart_all(1'b1);
    clamp_high = '{default: 0};
    clamp_low = '{default: 0};
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) begin
        /*verilator unroll_disable*/
        for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) push_sample(0, symbol == 0, slot, extreme_sample());
      end
    end
    drain(1000);
    check_monitors('1);
    note($sformatf("clamps reached, high/low: FIR output %0d/%0d, FIR update %0d/%0d, error monitor %0d/%0d",
                   clamp_high[CLAMP_FIR_OUTPUT], clamp_low[CLAMP_FIR_OUTPUT], clamp_high[CLAMP_FIR_UPDATE],
                   clamp_low[CLAMP_FIR_UPDATE], clamp_high[CLAMP_MONITOR], clamp_low[CLAMP_MONITOR]));
    for (int kind = 0; kind < 3; kind++) begin
      if (clamp_high[kind] == 0 || clamp_low[kind] == 0) fail($sformatf("saturation: clamp %0d not reached in both directions", kind));
    end

    note("phase step 1 on ordinary taps");
    write_step(0, 0, 1);
    restart_all(1'b0);
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4; slot++) push_block(0, slot);
    drain(1000);
    check_monitors('1);
  endtask

  // One pair of blocks, context 0 then context 1, both in a bank, with an
  // ENABLE write whose setup falls pclk_wait pclk cycles after the pair's
  // start. The pair starts shift cycles after a falling pclk edge. Returns
  // the write's landing bound and the last read of the block of context 0,
  // both counted from the pair's start, and whether context 1 was sent.
  task automatic disable_trial(int shift, int pclk_wait, bit turn_off, output longint landing, output longint last_read,
                               output bit sent);
    longint start;
    int logged;

    // run the pair once so that both contexts sit in a bank
    push_block(0, 0);
    push_block(0, 1);
    drain(1000);

    logged = block_reads.size();
    @(negedge pclk);
    start = cycle;
    push_idle(0, shift);
    push_block(0, 0);
    push_block(0, 1);
    repeat (pclk_wait) @(negedge pclk);
    set_enable(turn_off ? (enable_view & ~4'b0010) : enable_view);
    landing = last_setup_cycle + ENABLE_LAND_CYCLES - start;
    drain(1000);
    last_read = -1;
    sent = 0;
    for (int i = logged; i < block_reads.size(); i++) begin
      if (block_contexts[i] == 0) last_read = block_reads[i] + BLOCK_SYMBOLS - 1 - start;
      if (block_contexts[i] == 1) sent = 1;
    end
    if (last_read < 0) fail("bench: the block of context 0 of the pair did not come out");
    if (turn_off) set_enable(enable_view | 4'b0010);
  endtask

  // Disable context 1 so that the write lands around the last read of a
  // block of context 0 while the next block, of context 1, is queued and in
  // its bank. Each trial moves the pair one clk cycle against the write, and
  // check_block fails a block of context 1 read after the landing bound.
  task automatic disable_at_block_end();
    longint landing;
    longint last_read;
    bit context_sent;
    int pclk_wait;
    int lead;
    int sent;
    int dropped;

    disable_trial(0, 4, 1'b0, landing, last_read, context_sent);
    lead = int'(landing - last_read);
    pclk_wait = 4;
    while (lead < 2) begin
      pclk_wait++;
      lead += 5;
    end
    note($sformatf("ENABLE landing %0d cycles after the block end with %0d pclk cycles of wait", lead, pclk_wait));

    sent = 0;
    dropped = 0;
    /*verilator unroll_disable*/
    for (int shift = 0; shift <= lead + 2; shift++) begin
      step_label = $sformatf("disable trial %0d", shift);
      disable_trial(shift, pclk_wait, 1'b1, landing, last_read, context_sent);
      if (trace) note($sformatf("landing %0d, block end %0d, context 1 %s", landing, last_read, context_sent ? "sent" : "dropped"));
      if (context_sent) sent++;
      else dropped++;
    end
    step_label = "";
    note($sformatf("disables around a block end: the next block of context 1 was sent %0d times and dropped %0d times", sent, dropped));
    if (sent == 0 || dropped == 0) fail("bench: the disables did not fall on both sides of the next block's start");
  endtask

  // Clk cycles from a falling pclk edge to the setup edge of an access
  // queued there on an idle bus
  int setup_lead = -1;

  task automatic measure_setup_lead();
    longint queued;
    @(negedge pclk);
    queued = cycle;
    apb_expect(ADDR_ENABLE, 32'(enable_view), "ENABLE");
    setup_lead = int'(last_setup_cycle - queued);
  endtask

  // wait for the falling pclk edge from which the next access is set up
  // within two clk cycles of the target edge
  task automatic wait_for_setup(longint target);
    @(negedge pclk);
    while (cycle + setup_lead < target - 2) @(negedge pclk);
  endtask

  function automatic void expect_setup_near(longint target, string what);
    if (last_setup_cycle < target - 2 || last_setup_cycle > target + 2)
      fail($sformatf("bench: %s set up at edge %0d, aimed at %0d", what, last_setup_cycle, target));
  endfunction

  // edge at which the design takes the first sample queued now
  task automatic next_sample_edge(output longint sample_edge);
    wait_samples_sent();
    @(negedge clk);
    sample_edge = cycle + 1;
  endtask

  // idle cycles ahead, so that the next sample queued is taken at the target edge
  task automatic pad_to_edge(longint target);
    longint next;
    next_sample_edge(next);
    if (next > target) fail($sformatf("bench: the next sample is taken at edge %0d, aimed at %0d", next, target));
    else push_idle(0, int'(target - next));
  endtask

  // edges of a context's last complete block: symbol 0, symbol 31 and beat 0
  function automatic longint first_edge(int context_id);
    return completed_log[context_id][$].first_cycle + 1;
  endfunction

  function automatic longint done_edge(int context_id);
    return completed_log[context_id][$].done_cycle + 1;
  endfunction

  function automatic longint beat_edge(int context_id);
    return completed_log[context_id][$].start_cycle;
  endfunction

  longint case_origin = 0;

  function automatic string from_origin(longint label);
    return (label >= case_origin) ? $sformatf("T+%0d", label - case_origin) : $sformatf("T-%0d", case_origin - label);
  endfunction

  // beat 0 of the context's last block at the expected edge
  function automatic void expect_beat(int context_id, longint expected, string reason);
    longint seen;
    seen = beat_edge(context_id);
    if (seen < 0) fail($sformatf("the last block of context %0d did not come out, expected beat 0 at %s %s", context_id, from_origin(expected), reason));
    else if (seen != expected)
      fail($sformatf("beat 0 of context %0d at %s, expected %s %s", context_id, from_origin(seen), from_origin(expected), reason));
  endfunction

  // Disable a context whose complete block waits in the queue between two
  // blocks whose contexts sit in banks. The blocks before each case run
  // back to back, so that each guess finds the next context's block open
  // and its load takes the one bank that is neither in use nor draining.
  task automatic disable_queued_block();
    longint beat_0;
    longint beat_3;
    int slot_context[4] = '{3, 0, 1, 2};

    note("queued block of a disabled context between two blocks in their banks, T at the first sample");
    step_label = "disabled queued block, next in a bank";
    measure_setup_lead();
    set_enable('0);
    write_step(2, 2, 10);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) load_random_presets(context_id, 1'b0);
    set_enable('1);
    push_block(0, 0);
    push_block(0, 1);
    push_block(0, 2);
    drain(1000);

    // symbol k of context c at edge T + 3k + c
    next_sample_edge(case_origin);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      /*verilator unroll_disable*/
      for (int context_id = 0; context_id < 3; context_id++) push_sample(0, symbol == 0, context_id, random_sample());
    end
    wait_for_setup(case_origin + 100);
    set_enable(4'b1101);
    expect_setup_near(case_origin + 100, "ENABLE write");
    drain(1000);

    // the write must land while the block of context 1 waits complete
    beat_0 = beat_edge(0);
    if (first_edge(0) != case_origin) fail($sformatf("bench: symbol 0 of context 0 taken at %s", from_origin(first_edge(0))));
    if (last_setup_cycle <= done_edge(1) || last_setup_cycle + ENABLE_LAND_CYCLES >= beat_0 - OUTPUT_LATENCY + BLOCK_SYMBOLS)
      fail($sformatf("bench: ENABLE set up at %s, outside the wait of the block of context 1", from_origin(last_setup_cycle)));
    note($sformatf("block of context 0 at %s to %s, ENABLE set up at %s, block of context 2 from %s",
                   from_origin(beat_0), from_origin(beat_0 + BLOCK_SYMBOLS - 1), from_origin(last_setup_cycle), from_origin(beat_edge(2))));
    expect_beat(2, beat_0 + BLOCK_SYMBOLS, "straight after the block of context 0");
    set_enable('1);

    note("queued block of a disabled context before a block that the guess must load, T at the first sample");
    step_label = "disabled queued block, next loaded";
    push_block(0, 2);
    push_block(0, 1);
    push_block(0, 0);
    push_block(0, 3);
    drain(1000);

    // symbol k of the context in slot i at edge T + 4k + i, context 2 in no bank
    next_sample_edge(case_origin);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) push_sample(0, symbol == 0, slot_context[slot], random_sample());
    end
    wait_for_setup(case_origin + 135);
    set_enable(4'b1101);
    expect_setup_near(case_origin + 135, "ENABLE write");
    drain(1000);

    // the write must land before the guess at the start of context 0's block
    beat_3 = beat_edge(3);
    beat_0 = beat_edge(0);
    if (first_edge(3) != case_origin) fail($sformatf("bench: symbol 0 of context 3 taken at %s", from_origin(first_edge(3))));
    if (last_setup_cycle <= done_edge(1) || last_setup_cycle + ENABLE_LAND_CYCLES >= beat_0 - OUTPUT_LATENCY - 1)
      fail($sformatf("bench: ENABLE set up at %s, not between the completion of context 1 and the guess at the start of context 0",
                     from_origin(last_setup_cycle)));
    note($sformatf("blocks of contexts 3, 0 and 2 from %s, %s and %s, ENABLE set up at %s",
                   from_origin(beat_3), from_origin(beat_0), from_origin(beat_edge(2)), from_origin(last_setup_cycle)));
    expect_beat(0, beat_3 + BLOCK_SYMBOLS, "straight after the block of context 3");
    expect_beat(2, beat_0 + BLOCK_SYMBOLS, "straight after the block of context 0, loaded by the guess at its start");
    set_enable('1);
    step_label = "";
  endtask

  // Disable a context that the sequencer has chosen for its next block, by
  // a miss or by a guess, and enable it again before its next block. That
  // block must restart from the presets as a miss, as the first block after
  // an enable does on an idle lane.
  task automatic disable_chosen_context();
    longint restart_gap;
    longint first;
    longint disable_setup;
    int blocks_before;

    note("disable during a miss, enable, then a block on an idle lane");
    step_label = "disable during a miss";
    set_enable('0);
    write_step(3, 3, 40);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) load_random_presets(context_id, 1'b0);
    set_enable('1);

    // context 0 restarts as a miss, and 1, 2 and 3 push it out of the banks
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) push_block(0, context_id);
    drain(1000);
    restart_gap = beat_edge(0) - done_edge(0);
    note($sformatf("restart miss on an idle lane: beat 0 %0d cycles after the block's last sample", restart_gap));

    // a block of context 0 that completes at edge T and misses
    next_sample_edge(first);
    case_origin = first + BLOCK_SYMBOLS - 1;
    note("T at the last sample of the block that misses");
    push_block(0, 0);
    wait_for_setup(case_origin + 7);
    blocks_before = blocks_out[0];
    set_enable(4'b1110);
    expect_setup_near(case_origin + 7, "ENABLE write");
    if (last_setup_cycle <= case_origin || last_setup_cycle + ENABLE_LAND_CYCLES >= case_origin + restart_gap - OUTPUT_LATENCY)
      fail($sformatf("bench: ENABLE set up at %s, not between the completion and the first read of the miss", from_origin(last_setup_cycle)));
    wait_for_setup(case_origin + 122);
    if (blocks_out[0] != blocks_before) fail("the block of context 0 that the disable discarded came out");
    set_enable(4'b1111);
    pad_to_edge(case_origin + 173);
    push_block(0, 0);
    check_pending("COMMIT after context 0 was enabled again");
    drain(1000);
    note($sformatf("block of context 0 complete at %s, beat 0 at %s", from_origin(done_edge(0)), from_origin(beat_edge(0))));
    expect_beat(0, done_edge(0) + restart_gap, "as a restart miss");
    check_pending("COMMIT after the block of context 0");

    note("disable a guessed context whose block is open, enable, then a block on an idle lane");
    step_label = "disable after a guess";
    push_block(0, 2);
    push_block(0, 1);
    drain(1000);

    // symbols 0 to 7 of context 2, then the block of context 1 that completes at T
    next_sample_edge(first);
    case_origin = first + 8 + BLOCK_SYMBOLS - 1;
    note("T at the last sample of the block of context 1");
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < 8; symbol++) push_sample(0, symbol == 0, 2, random_sample());
    push_block(0, 1);
    wait_for_setup(case_origin + 7);
    set_enable(4'b1011);
    expect_setup_near(case_origin + 7, "ENABLE write");
    disable_setup = last_setup_cycle;
    set_enable(4'b1111);
    pad_to_edge(case_origin + 143);
    push_block(0, 2);
    check_pending("COMMIT after context 2 was enabled again");
    drain(1000);
    if (beat_edge(1) - OUTPUT_LATENCY - 1 >= disable_setup)
      fail($sformatf("bench: ENABLE set up at %s, before the guess at the start of context 1's block", from_origin(disable_setup)));
    note($sformatf("block of context 1 from %s, block of context 2 complete at %s, beat 0 at %s",
                   from_origin(beat_edge(1)), from_origin(done_edge(2)), from_origin(beat_edge(2))));
    expect_beat(2, done_edge(2) + restart_gap, "as a restart miss");
    check_pending("COMMIT after the block of context 2");
    step_label = "";
  endtask

  // One round of symbol-interleaved blocks of contexts 0, 1 and 2, with
  // context 3 disabled, and an ENABLE write that disables context 1 set up
  // pclk_wait pclk cycles after the round's start. The round starts shift
  // cycles after a falling pclk edge. Returns the write's landing bound and
  // the last read of the block of context 0, both counted from the start,
  // and whether the block of context 1 was sent.
  task automatic disable_next_trial(int shift, int pclk_wait, bit turn_off, output longint landing, output longint last_read,
                                    output bit sent);
    longint start;
    longint beat_0;

    @(negedge pclk);
    start = cycle;
    case_origin = start;
    push_idle(0, shift);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      /*verilator unroll_disable*/
      for (int context_id = 0; context_id < 3; context_id++) push_sample(0, symbol == 0, context_id, random_sample());
    end
    repeat (pclk_wait) @(negedge pclk);
    set_enable(turn_off ? 4'b0101 : 4'b0111);
    landing = last_setup_cycle + ENABLE_LAND_CYCLES - start;
    drain(1000);

    // context 1 is sent whole behind context 0, or context 2 takes its place
    beat_0 = beat_edge(0);
    last_read = beat_0 - OUTPUT_LATENCY + BLOCK_SYMBOLS - 1 - start;
    sent = completed_log[1][$].start_cycle >= 0;
    if (beat_0 < start) fail("bench: the block of context 0 of the round did not come out");
    if (completed_log[1][$].first_cycle < start) fail("bench: the block of context 1 of the round did not complete");
    if (sent) begin
      expect_beat(1, beat_0 + BLOCK_SYMBOLS, "straight after the block of context 0");
      expect_beat(2, beat_0 + 2 * BLOCK_SYMBOLS, "straight after the block of context 1");
    end else begin
      expect_beat(2, beat_0 + BLOCK_SYMBOLS, "in the first-read cycle planned for the discarded block of context 1");
    end
    if (turn_off) set_enable(4'b0111);
  endtask

  // Disable context 1 so that the write lands around the last read of a
  // block of context 0, while the blocks of contexts 1 and 2 wait behind it,
  // each in its bank. Context 3 stays disabled, so that the three contexts
  // keep the three banks. Each trial moves the round one clk cycle against
  // the write, so that one trial lands in the cycle in which the lane takes
  // its next block.
  task automatic disable_before_queued_block();
    longint landing;
    longint last_read;
    bit context_sent;
    int pclk_wait;
    int lead;
    int sent;
    int dropped;

    note("disable landing around the start of a queued block with another queued behind it, T at each round's start");
    step_label = "disable before a queued block";
    set_enable(4'b0111);
    push_block(0, 0);
    push_block(0, 1);
    push_block(0, 2);
    drain(1000);

    disable_next_trial(0, 20, 1'b0, landing, last_read, context_sent);
    lead = int'(landing - last_read);
    pclk_wait = 20;
    while (lead < 2) begin
      pclk_wait++;
      lead += 5;
    end
    while (lead > 6) begin
      pclk_wait--;
      lead -= 5;
    end
    note($sformatf("ENABLE landing %0d cycles after the end of the block of context 0 with %0d pclk cycles of wait", lead, pclk_wait));

    sent = 0;
    dropped = 0;
    /*verilator unroll_disable*/
    for (int shift = 0; shift <= lead + 2; shift++) begin
      step_label = $sformatf("disable before a queued block, trial %0d", shift);
      disable_next_trial(shift, pclk_wait, 1'b1, landing, last_read, context_sent);
      if (trace) note($sformatf("landing %0d, block end %0d, context 1 %s", landing, last_read, context_sent ? "sent" : "dropped"));
      if (context_sent) sent++;
      else dropped++;
    end
    step_label = "";
    note($sformatf("disables before a queued block: the block of context 1 was sent %0d times and dropped %0d times", sent, dropped));
    if (sent == 0 || dropped == 0) fail("bench: the disables did not fall on both sides of the start of the block of context 1");
    set_enable('1);
  endtask

  // A block whose context is in no bank completes while a block of another
  // context runs, after the guess at that block's start chose a third
  // context that is in a bank. Its miss must start only after the running
  // block's last read.
  task automatic miss_behind_running_block();
    note("miss of a block that completes while another block runs, T at the first sample");
    step_label = "miss behind a running block";

    // contexts 3, 1 and 0 take the three banks
    push_block(0, 2);
    push_block(0, 3);
    push_block(0, 1);
    push_block(0, 0);
    drain(1000);

    // symbol 0 of context 1 opens the oldest block, then context 0, and
    // context 2 from symbol 16 of context 0 on
    next_sample_edge(case_origin);
    push_sample(0, 1'b1, 1, random_sample());
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < 16; symbol++) push_sample(0, symbol == 0, 0, random_sample());
    /*verilator unroll_disable*/
    for (int symbol = 16; symbol < BLOCK_SYMBOLS; symbol++) begin
      push_sample(0, 1'b0, 0, random_sample());
      push_sample(0, symbol == 16, 2, random_sample());
    end
    /*verilator unroll_disable*/
    for (int symbol = 16; symbol < BLOCK_SYMBOLS; symbol++) push_sample(0, 1'b0, 2, random_sample());
    /*verilator unroll_disable*/
    for (int symbol = 1; symbol < BLOCK_SYMBOLS; symbol++) push_sample(0, 1'b0, 1, random_sample());
    drain(1000);

    note($sformatf("block of context 0 from %s, context 2 complete at %s, beat 0 at %s, block of context 1 from %s",
                   from_origin(beat_edge(0)), from_origin(done_edge(2)), from_origin(beat_edge(2)), from_origin(beat_edge(1))));
    if (done_edge(2) + 2 >= beat_edge(0) - OUTPUT_LATENCY + BLOCK_SYMBOLS - 1)
      fail($sformatf("bench: the block of context 2 completed at %s, not while the block of context 0 ran", from_origin(done_edge(2))));
    expect_beat(2, beat_edge(0) + BLOCK_SYMBOLS + MISS_WAIT_CYCLES, "as a miss after the last read of the block of context 0");
    expect_beat(1, beat_edge(2) + BLOCK_SYMBOLS, "straight after the block of context 2");
    step_label = "";
  endtask

  task automatic run_presets();
    logic [31:0] data;
    int status;
    int restarts_before;
    configure('1, 1'b0, 2, 3, 24);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) push_block(0, context_id);
    drain(1000);
    check_pending("COMMIT after the first block of each context");

    note("one active subcarrier: commit while it runs alone");
    /*verilator unroll_disable*/
    for (int count = 0; count < 30; count++) push_block(0, 0);
    wait_cycles(40);
    load_random_presets(0, 1'b0);
    commit(4'b0001);
    drain(1500);
    if (restart_mode[0] != RESTART_NONE) fail("context 0: commit with one active subcarrier was never applied");
    check_pending("COMMIT after the restart");

    note("two alternating subcarriers: commit one of them");
    /*verilator unroll_disable*/
    for (int count = 0; count < 30; count++) push_block(0, 1 + count % 2);
    wait_cycles(70);
    load_random_presets(2, 1'b0);
    commit(4'b0100);
    drain(1500);
    if (restart_mode[2] != RESTART_NONE) fail("context 2: commit with two alternating subcarriers was never applied");

    note("commits racing loads in round robin");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 8; trial++) begin
      load_random_presets(3, 1'b0);
      /*verilator unroll_disable*/
      for (int count = 0; count < 16; count++) push_block(0, count % 4);
      wait_cycles(40 + 17 * trial);
      commit(4'b1000);
      drain(1000);
      if (restart_mode[3] != RESTART_NONE) fail($sformatf("context 3: racing commit %0d was never applied", trial));
    end
    note($sformatf("%0d of 8 racing commits were taken one block late", late_restarts));

    note("preset write to a context with a pending restart");
    set_enable(enable_view & ~4'b1000);
    load_random_presets(3, 1'b0);
    set_enable(enable_view | 4'b1000);
    check_pending("COMMIT with the restart of context 3 pending from its enable");
    write_preset(3, 2, 64'h1234_5678_9ABC_DEF0, status);
    if (status != APB_ERROR) fail($sformatf("preset write to context 3 with a pending restart: status %0d, expected PSLVERR", status));
    expect_preset(3, 2);
    check_pending("COMMIT with context 3 still pending");
    commit(4'b1000);
    check_pending("COMMIT with context 3 pending and committed again");

    note("ENABLE 0 cancels a pending restart");
    set_enable(enable_view & ~4'b1000);
    check_pending("COMMIT after ENABLE wrote 0 to context 3 with its restart pending");
    load_preset(3, 2, 64'h1234_5678_9ABC_DEF0);
    expect_preset(3, 2);
    set_enable(enable_view | 4'b1000);
    check_pending("COMMIT with the restart of context 3 pending from its second enable");
    push_block(0, 3);
    push_block(0, 3);
    drain(1000);
    check_pending("COMMIT once context 3 has restarted");
    if (restarts_seen[3] == 0) fail("context 3 did not restart from its presets");

    note("commit to a disabled context");
    set_enable(enable_view & ~4'b0010);
    load_random_presets(1, 1'b0);
    commit(4'b0010);
    check_pending("COMMIT after a commit to disabled context 1");
    write_preset(1, 1, 64'h0F0F_0F0F_0F0F_0F0F, status);
    if (status != APB_OKAY) fail($sformatf("preset write to disabled context 1 after its commit: status %0d, expected OKAY", status));
    expect_preset(1, 1);
    commit(4'b0110);
    check_pending("COMMIT after a commit to disabled context 1 and enabled context 2");
    set_enable(enable_view);
    check_pending("COMMIT after ENABLE rewrote its value");
    load_preset(1, 1, random_tap_pair(1, 1'b0));
    expect_preset(1, 1);

    // the blocks of context 1 below must start from these presets
    set_enable(enable_view | 4'b0010);
    check_pending("COMMIT after context 1 was enabled");

    note("disable a context while its block is on the way out and more are queued");
    push_interleaved_round(0);
    push_block(0, 3);
    push_block(0, 0);
    push_block(0, 1);
    push_block(0, 2);
    push_block(0, 2);
    while (!(block_open[0] && block_tag[0] == 2)) @(posedge clk);
    set_enable(enable_view & ~4'b0100);
    drain(1000);
    note($sformatf("context 2 stopped with %0d complete blocks discarded", sent_blocks[2].size()));
    if (sent_blocks[2].size() == 0) fail("no queued block of context 2 was waiting when it was disabled");
    check_counters();
    set_enable(enable_view | 4'b0100);
    /*verilator unroll_disable*/
    for (int count = 0; count < 8; count++) push_block(0, count % 4);
    drain(1000);

    note("disable landing around the end of the block before the context's queued block");
    disable_at_block_end();

    // Context 1 restarts from its enable, with its old state in the store.
    // Its open block is the guess at the start of context 2's block, so the
    // restart is loaded into the third bank. Context 3 then misses into the
    // bank of context 0, and the guess of context 0 at context 3's start can
    // only take the bank of the unstarted restart, which must be requested
    // again and taken by the block of context 1 that follows.
    note("a restart loaded early whose bank is then taken for another context");
    restarts_before = restarts_seen[1];
    set_enable(enable_view & ~4'b0010);
    set_enable(enable_view | 4'b0010);
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      push_sample(0, symbol == 0, 0, random_sample());
      push_sample(0, symbol == 0, 2, random_sample());
    end
    push_sample(0, 1'b1, 1, random_sample());
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      push_sample(0, symbol == 0, 3, random_sample());
      push_sample(0, symbol == 0, 0, random_sample());
    end
    /*verilator unroll_disable*/
    for (int symbol = 1; symbol < BLOCK_SYMBOLS; symbol++) push_sample(0, 1'b0, 1, random_sample());
    drain(1000);
    if (restarts_seen[1] != restarts_before + 1) fail("context 1: the restart whose bank was taken by another context was not applied");
    disable_queued_block();
    disable_chosen_context();
    disable_before_queued_block();
    miss_behind_running_block();
    check_counters();
    check_monitors('1);
    check_pending("COMMIT at the end");
    note($sformatf("%0d soft blocks checked, restarts seen %p", blocks_out.sum(), restarts_seen));
  endtask

  // Overflow against the reads of an earlier block in the same slot. A
  // context's third block goes to the slot of its first, which three other
  // queued blocks keep unread. The gap before the third block sets d, the
  // label of the first block's beat 0 minus the label of the edge that pops
  // the third block's symbol 0. Its read is issued at label d - 42 after that
  // edge, and the design takes the sample at label 1. d >= 44 puts the sample
  // no later than the read, in either count of the cycle, so the word is
  // busy, and d <= 42 puts it after the read, so the word is free.
  task automatic overflow_against_read(int gap, bit overflow, output longint offset);
    input_block first_block;
    int logged;
    longint first_pop;

    // restart context 0 so that each pass starts from its presets
    commit(4'b0001);
    logged = completed_log[0].size();

    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      /*verilator unroll_disable*/
      for (int other = 1; other < 4; other++) push_sample(0, symbol == 0, other, random_sample());
    end
    push_block(0, 0);
    push_block(0, 0);
    push_idle(0, gap);
    push_sample(0, 1'b1, 0, random_sample(), overflow);
    /*verilator unroll_disable*/
    for (int symbol = 1; symbol < BLOCK_SYMBOLS; symbol++) push_sample(0, 1'b0, 0, random_sample());
    push_idle(0, 300);
    drain(2000);

    offset = -1;
    if (completed_log[0].size() <= logged) begin
      fail("the first block of context 0 was not recorded");
      return;
    end
    first_block = completed_log[0][logged];
    if (first_block.start_cycle < 0) begin
      fail("the first block of context 0 did not come out");
      return;
    end
    first_pop = first_block.first_cycle;
    offset = first_block.start_cycle - first_pop;
  endtask

  // Enable a context while one block start and 63 further samples of it
  // stream. A sample taken before the write's setup is dropped without
  // counting, one taken from its completion on counts in FRAMING, and one in
  // between goes either way.
  task automatic enable_in_block(int context_id);
    int framing_before;
    int certain;
    int either;
    logic [31:0] framing;
    set_enable(enable_view & ~(CONTEXTS'(1) << context_id));
    framing_before = expected_framing[0];
    sample_log.delete();
    sample_log_context = context_id;
    sample_log_on = 1;
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < 2 * BLOCK_SYMBOLS; symbol++) push_sample(0, symbol == 0, context_id, random_sample());
    wait_cycles(8);
    set_enable(enable_view | (CONTEXTS'(1) << context_id));
    wait_samples_sent();
    wait_cycles(4);
    sample_log_on = 0;

    certain = 0;
    either = 0;
    foreach (sample_log[i]) begin
      if (sample_log[i] >= last_end_cycle) certain++;
      else if (sample_log[i] >= last_setup_cycle) either++;
    end
    apb_read(ADDR_FRAMING, framing);
    note($sformatf("ENABLE write from cycle %0d to %0d: %0d samples certainly counted, %0d either way, FRAMING went up by %0d",
                   last_setup_cycle, last_end_cycle, certain, either, int'(framing) - framing_before));
    if (certain == 0) fail("bench: no sample of the block came after the ENABLE write");
    if (int'(framing) < framing_before + certain || int'(framing) > framing_before + certain + either)
      fail($sformatf("FRAMING after an enable in the middle of a block: expected %0d to %0d, got %0d",
                     framing_before + certain, framing_before + certain + either, framing));
    expected_framing[0] = int'(framing);
  endtask

  task automatic run_errors();
    logic [63:0] value;
    int status;
    logic [31:0] ignored;
    longint offset;
    longint reference_offset;
    configure('1, 1'b0, 2, 3, 24);
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) push_block(0, context_id);
    drain(1000);
    check_pending("COMMIT once every context has restarted");

    note("register map edges");
    apb_expect_error(1'b0, 12'h020, 32'h0, "read of unmapped 0x020");
    apb_expect_error(1'b1, 12'h0FC, 32'hFFFF_FFFF, "write to unmapped 0x0FC");
    apb_expect_error(1'b1, ADDR_INFO, 32'hFFFF_FFFF, "write to INFO");
    apb_expect_error(1'b1, ADDR_OVERFLOW, 32'hFFFF_FFFF, "write to OVERFLOW[0]");
    apb_expect_error(1'b1, ADDR_ERRMON + 12'h4, 32'hFFFF_FFFF, "write to ERRMON[1]");
    apb_expect_error(1'b1, ADDR_TAG_DROP, 32'hFFFF_FFFF, "write to TAG_DROP[0]");
    apb_expect_error(1'b1, ADDR_PRESET + 12'h48, 32'hFFFF_FFFF, "write to PRESET[1][1]");
    apb_expect(ADDR_INFO, INFO_VALUE, "INFO after a write");

    note("indices beyond one lane");
    apb_expect_error(1'b0, ADDR_TAG_DROP + 12'(4 * LANES), 32'h0, "read of TAG_DROP[1]");
    apb_expect_error(1'b0, ADDR_FRAMING + 12'(4 * LANES), 32'h0, "read of FRAMING[1]");
    apb_expect_error(1'b0, ADDR_ERRMON + 12'(4 * CONTEXTS), 32'h0, "read of ERRMON[4]");
    apb_expect_error(1'b0, ADDR_ERRMON + 12'h07C, 32'h0, "read of ERRMON[31]");
    apb_expect_error(1'b0, ADDR_OVERFLOW + 12'(4 * CONTEXTS), 32'h0, "read of OVERFLOW[4]");
    apb_expect_error(1'b0, ADDR_PRESET + 12'(64 * CONTEXTS), 32'h0, "read of PRESET[4][0]");
    apb_expect_error(1'b0, ADDR_PRESET + 12'(64 * CONTEXTS + 60), 32'h0, "read of PRESET[4][7] high");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, "read of 0xFFC");
    apb_expect_error(1'b1, ADDR_PRESET_WRITE, preset_command(CONTEXTS, 0), "PRESET_WRITE to context 4");
    apb_expect_error(1'b1, ADDR_PRESET_WRITE, preset_command(15, 3), "PRESET_WRITE to context 15");

    note("unaligned addresses, PRESET_WRITE fields and unused bits");
    apb_expect_error(1'b0, 12'h003, 32'h0, "read of INFO at 0x003");
    apb_expect_error(1'b0, ADDR_STEP + 12'h2, 32'h0, "read of STEP at 0x01A");
    apb_write(ADDR_STAGE_LO, 32'h2468_ACE0);
    apb_expect_error(1'b1, ADDR_STAGE_LO + 12'h1, 32'h5555_5555, "write of STAGE_LO at 0x005");
    apb_expect_error(1'b1, ADDR_ENABLE + 12'h1, 32'h0, "write of ENABLE at 0x011");
    apb_expect_error(1'b0, ADDR_PRESET + 12'h2, 32'h0, "read of PRESET[0][0] at 0x402");
    apb_expect_error(1'b0, ADDR_ERRMON + 12'h1, 32'h0, "read of ERRMON[0] at 0x101");
    apb_expect_error(1'b0, ADDR_OVERFLOW + 12'h6, 32'h0, "read of OVERFLOW[1] at 0x186");
    apb_expect_error(1'b0, ADDR_TAG_DROP + 12'h2, 32'h0, "read of TAG_DROP[0] at 0x1C2");
    apb_expect_error(1'b0, ADDR_FRAMING + 12'h3, 32'h0, "read of FRAMING[0] at 0x1E3");
    apb_expect_error(1'b1, ADDR_COMMIT + 12'h3, 32'hF, "write of COMMIT at 0x017");
    apb_expect(ADDR_STAGE_LO, 32'h2468_ACE0, "STAGE_LO after an unaligned write");
    apb_expect_error(1'b0, ADDR_PRESET_WRITE, 32'h0, "read of PRESET_WRITE");
    apb_write(ADDR_STEP, 32'hFFFF_FFFF);
    apb_expect(ADDR_STEP, 32'h00FF_0F0F, "STEP with every bit written");
    write_step(2, 3, 24);
    apb_write(ADDR_ENABLE, ~32'(CONTEXTS'('1)) | 32'(enable_view));
    apb_expect(ADDR_ENABLE, 32'(enable_view), "ENABLE with unused bits written");
    check_settings();
    apb_write(ADDR_COMMIT, ~32'(CONTEXTS'('1)));
    check_pending("COMMIT with unused bits written");
    apb_write(ADDR_STAGE_LO, 32'h1357_9BDF);
    apb_write(ADDR_STAGE_HI, 32'h0246_8ACE);
    apb_access(1'b1, ADDR_PRESET_WRITE, 32'hFFFF_FF00 | preset_command(1, 0), ignored, status);
    if (status != APB_OKAY) fail($sformatf("PRESET_WRITE of context 1 word 0 with unused bits set: status %0d", status));
    else presets[1][0] = 64'h0246_8ACE_1357_9BDF;
    expect_preset(1, 0);
    apb_write(ADDR_STAGE_LO, 32'hDEAD_BEEF);
    apb_expect_error(1'b1, ADDR_PRESET_WRITE, preset_command(0, 8), "PRESET_WRITE to word 8");
    apb_expect_error(1'b1, ADDR_PRESET_WRITE, preset_command(2, 15), "PRESET_WRITE to word 15");
    apb_expect_error(1'b1, ADDR_PRESET_WRITE, preset_command(1, 9), "PRESET_WRITE to context 1 word 9");
    expect_preset(0, 0);
    expect_preset(1, 0);
    expect_preset(1, 1);
    expect_preset(2, 7);

    // write the presets afresh, so that a refused write that landed anyway spoils nothing below
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) load_random_presets(context_id, 1'b0);

    // With one lane TAG_W is 2 and every tag value 0 to 3 belongs to lane 0,
    // so no wrong tag can be sent. TAG_DROP[0] must stay at 0 through all of
    // the traffic below.
    note("framing errors");
    // context 2 waits for its first block start since its enable, so these count
    /*verilator unroll_disable*/
    for (int count = 0; count < 3; count++) push_sample(0, 0, 2, random_sample());
    push_block(0, 2);
    // a block start inside an open block
    /*verilator unroll_disable*/
    for (int symbol = 0; symbol < 10; symbol++) push_sample(0, symbol == 0, 0, random_sample());
    push_block(0, 0);
    // samples without a block start after a complete block
    push_block(0, 1);
    /*verilator unroll_disable*/
    for (int count = 0; count < 5; count++) push_sample(0, 0, 1, random_sample());
    push_block(0, 1);
    push_block(0, 3);
    push_sample(0, 0, 3, random_sample());
    drain(1000);
    check_counters();
    if (expected_framing[0] != 10 || expected_tag_drop[0] != 0)
      fail($sformatf("the framing stimulus made %0d framing errors, it was written for 10", expected_framing[0]));

    note("disabled context: samples dropped without counting");
    set_enable(enable_view & ~4'b1000);
    push_block(0, 3);
    /*verilator unroll_disable*/
    for (int count = 0; count < 4; count++) push_sample(0, 0, 3, random_sample());
    drain(1000);
    check_counters();
    set_enable(enable_view | 4'b1000);

    note("enable in the middle of a block");
    enable_in_block(2);
    push_block(0, 2);
    push_block(0, 3);
    drain(1000);
    check_counters();

    note("overflow against the reads of an earlier block in the same slot");
    // the first pass leaves the banks as every later pass finds them
    overflow_against_read(0, 1'b1, offset);
    overflow_against_read(0, 1'b1, reference_offset);
    overflow_against_read(0, 1'b1, offset);
    note($sformatf("first block of context 0 comes out %0d cycles after its symbol 0", offset));
    if (offset != reference_offset || offset < 0) begin
      fail($sformatf("the block timing did not repeat (%0d, then %0d cycles), so the overflow edge cannot be placed", reference_offset, offset));
    end else begin
      int distances[4] = '{45, 44, 42, 41};
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int gap;
        int overflows_before;
        step_label = $sformatf("overflow at d = %0d", distances[i]);
        gap = int'(reference_offset) - 2 * BLOCK_SYMBOLS - distances[i];
        if (gap < 0) begin
          fail($sformatf("the first block comes out too early (%0d cycles) to place the overflow edge", reference_offset));
          break;
        end
        overflows_before = expected_overflow[0];
        overflow_against_read(gap, distances[i] >= 44, offset);
        if (offset != reference_offset) fail($sformatf("the block timing moved to %0d cycles, expected %0d", offset, reference_offset));
        check_counters();
        note($sformatf("d = %0d: %s", distances[i], expected_overflow[0] > overflows_before ? "overflow expected" : "sample expected to be taken"));
      end
      step_label = "";
    end
    if (expected_overflow[0] != 5) fail($sformatf("the overflow stimulus made %0d overflows, it was written for 5", expected_overflow[0]));

    note("traffic after the overflows");
    /*verilator unroll_disable*/
    for (int count = 0; count < 8; count++) push_block(0, count % 4);
    drain(1000);
    check_counters();
    check_monitors('1);
    note($sformatf("%0d soft blocks checked, FRAMING %0d, OVERFLOW %p", blocks_out.sum(), expected_framing[0], expected_overflow));
  endtask

  // Chains of accesses in which each setup phase falls in the pclk cycle
  // after the last access cycle of the access before, as APB3 allows.
  apb_request chain[$];
  logic [31:0] chain_expected[$];
  int chain_status[$];
  int chained_accesses = 0;
  string wait_misses[$];

  function automatic void chain_add(bit write, logic [11:0] address, logic [31:0] value, int status = APB_OKAY);
    apb_request request;
    request = apb_make(write, address, write ? value : 32'h0);
    request.judge_later = 1;
    chain.push_back(request);
    chain_expected.push_back(value);
    chain_status.push_back(status);
  endfunction

  // queue the whole chain at once, then judge each answer
  task automatic chain_run(string what, bit count_waits = 1);
    step_label = what;
    @(negedge pclk);
    foreach (chain[i]) apb_requests.push_back(chain[i]);
    foreach (chain[i]) while (!chain[i].done) @(negedge pclk);
    foreach (chain[i]) begin
      string access;
      access = $sformatf("%s, access %0d of the chain", apb_what(chain[i]), i);
      if (i > 0 && chain[i].setup_ns - chain[i - 1].end_ns > 1.5 * PCLK_PERIOD_NS)
        fail($sformatf("bench: %s set up %0.1f ns after the access before ended, not in the next pclk cycle",
                       access, chain[i].setup_ns - chain[i - 1].end_ns));
      if (chain[i].status != chain_status[i])
        fail($sformatf("%s: status %0d, expected %0d", access, chain[i].status, chain_status[i]));
      else if (!chain[i].write && chain[i].status == APB_OKAY && chain[i].rdata !== chain_expected[i])
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", access, chain[i].rdata, chain_expected[i]));
      if (count_waits && chain[i].wait_miss != "")
        wait_misses.push_back($sformatf("%s, ended at %0.1f ns [%s]", chain[i].wait_miss, chain[i].end_ns, what));
    end
    note($sformatf("%0d accesses back to back, data and responses checked", chain.size()));
    if (count_waits) chained_accesses += chain.size();
    chain.delete();
    chain_expected.delete();
    chain_status.delete();
    step_label = "";
  endtask

  // Start a 20 ns core reset a number of clk cycles after the first setup of
  // a chain of three STEP reads, one cycle later in each trial. The first
  // read ends about 20 ns after its setup, so from 19 cycles on the reset
  // falls on the second read, and some start lands in the pclk cycle after
  // its setup, while the bridge still waits to see the first acknowledge
  // fall. Those trials count as launch cuts.
  task automatic chain_core_reset_sweep(int first_offset, int last_offset, output int launch_cuts);
    launch_cuts = 0;
    note($sformatf("core resets %0d to %0d clk cycles after the first setup of a chain of STEP reads", first_offset, last_offset));
    /*verilator unroll_disable*/
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      apb_request reads[3];
      logic [31:0] value;
      logic [31:0] expected;
      realtime effect_ns;
      realtime seen_ns;
      realtime answer_ns;
      realtime release_ns;
      string outcome;
      write_step(1 + offset % 15, 1 + offset % 7, offset);
      value = step_value(fir_step, feedback_step, phase_step);
      step_label = $sformatf("core reset %0d clk cycles after the first setup of a chain", offset);

      // queue the chain, then reset the core
      @(negedge pclk);
      foreach (reads[i]) begin
        reads[i] = apb_make(1'b0, ADDR_STEP, 32'h0);
        apb_requests.push_back(reads[i]);
      end
      @(apb_setup_event);
      repeat (offset) @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      clear_core_view();

      // The core is in reset from the next clk edge. The bridge sees that
      // through a two-flop synchronizer by the third pclk edge after it, and
      // an access in flight then ends at the edge after.
      fork
        #20.0;
        begin
          @(posedge clk);
          effect_ns = $realtime;
          repeat (3) @(posedge pclk);
          seen_ns = $realtime;
          @(posedge pclk);
          answer_ns = $realtime;
        end
      join
      rst_n = 1'b1;
      release_ns = $realtime;
      foreach (reads[i]) while (!reads[i].done) @(negedge pclk);

      // Judge each read against the reset. A read that the core answers
      // after the reset returns the reset value of STEP.
      outcome = "";
      foreach (reads[i]) begin
        string access;
        access = $sformatf("STEP read %0d of the chain", i);
        expected = reads[i].setup_ns < effect_ns ? value : 32'h0;
        if (reads[i].status == APB_OKAY) begin
          if (reads[i].rdata !== expected) fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", access, reads[i].rdata, expected));
        end else if (reads[i].status != APB_ERROR) begin
          fail($sformatf("%s: status %0d, expected OKAY or PSLVERR", access, reads[i].status));
        end
        if (reads[i].setup_ns < seen_ns && reads[i].end_ns > answer_ns)
          fail($sformatf("%s: in flight when the bridge saw the core reset at %0.1f ns, but ended at %0.1f ns, expected by %0.1f ns",
                         access, seen_ns, reads[i].end_ns, answer_ns));
        if (reads[i].setup_ns >= seen_ns && reads[i].setup_ns < release_ns + clk_period_ns + 2.0 * PCLK_PERIOD_NS) begin
          if (reads[i].status != APB_ERROR) fail($sformatf("%s: set up while the core was seen in reset, but not answered with PSLVERR", access));
          else if (reads[i].waited != 0) fail($sformatf("%s: PSLVERR after %0d wait states while the core was seen in reset, expected at once", access, reads[i].waited));
        end
        if (i == 1 && reads[i].status == APB_ERROR && reads[i].waited == 1) launch_cuts++;
        outcome = {outcome, $sformatf(" %s/%0d", reads[i].status == APB_OKAY ? "OKAY" : "PSLVERR", reads[i].waited)};
      end
      note($sformatf("core reset %0d cycles after the first setup, in effect %0.1f ns after it: responses/wait states%s",
                     offset, effect_ns - reads[0].setup_ns, outcome));

      // the next access once the bridge sees the core out of reset
      #(CORE_SEEN_LIMIT_NS);
      check_settings();
    end
    step_label = "";
    note($sformatf("%0d core resets cut the second read one cycle after its setup", launch_cuts));
  endtask

  // Core resets that fall on the first read of a chain, in the cycles in
  // which the core has answered it and the bridge has not yet taken the answer
  task automatic run_reset_reads();
    int launch_cuts;
    chain_core_reset_sweep(4, 18, launch_cuts);
  endtask

  // Chains at clk periods of 2.5 and 4 ns, in which the acknowledge of one
  // access is still seen when the next request rises. The interface gives
  // 3 wait states only down to about 600 MHz, so here only the answers are
  // judged.
  task automatic slow_clock_chains(logic [11:0] preset_a, logic [11:0] preset_b, logic [63:0] word_a, logic [63:0] word_b);
    real base_period_ns;
    real periods[2] = '{2.5, 4.0};
    base_period_ns = clk_period_ns;
    foreach (periods[p]) begin
      logic [31:0] first;
      logic [31:0] second;
      clk_period_ns = periods[p];
      wait_cycles(4);
      note($sformatf("chained core accesses at a clk period of %0.1f ns", clk_period_ns));
      first = step_value(3 + p, 2, 100 + p);
      second = step_value(9, 4 + p, 17);
      chain_add(1'b1, ADDR_STEP, first);
      chain_add(1'b0, ADDR_STEP, first);
      chain_add(1'b0, ADDR_ENABLE, 32'h0);
      chain_add(1'b0, preset_a, word_a[31:0]);
      chain_add(1'b0, preset_b + 12'h4, word_b[63:32]);
      chain_add(1'b0, ADDR_STEP, first);
      chain_add(1'b1, ADDR_STEP, second);
      chain_add(1'b0, ADDR_STEP, second);
      chain_add(1'b0, ADDR_COMMIT, 32'h0);
      chain_add(1'b0, preset_a + 12'h4, word_a[63:32]);
      chain_add(1'b0, ADDR_STEP, second);
      chain_run($sformatf("chain at a clk period of %0.1f ns", clk_period_ns), 1'b0);
      fir_step = 9;
      feedback_step = 4 + p;
      phase_step = 17;
    end
    clk_period_ns = base_period_ns;
    wait_cycles(4);
    check_settings();
  endtask

  task automatic run_back_to_back();
    logic [63:0] word_0_1;
    logic [63:0] word_1_2;
    logic [11:0] preset_0_1;
    logic [11:0] preset_1_2;
    int launch_cuts;

    note("presets and STEP, one access at a time");
    word_0_1 = random_tap_pair(1, 1'b0);
    word_1_2 = random_tap_pair(2, 1'b0);
    load_preset(0, 1, word_0_1);
    load_preset(1, 2, word_1_2);
    write_step(2, 3, 24);
    preset_0_1 = ADDR_PRESET + 12'(8 * 1);
    preset_1_2 = ADDR_PRESET + 12'(64 * 1 + 8 * 2);

    note("reads of every kind of core-side register");
    chain_add(1'b0, ADDR_STEP, step_value(2, 3, 24));
    chain_add(1'b0, ADDR_ENABLE, 32'h0);
    chain_add(1'b0, ADDR_COMMIT, 32'h0);
    chain_add(1'b0, ADDR_ERRMON + 12'h4, 32'h0);
    chain_add(1'b0, ADDR_OVERFLOW + 12'hC, 32'h0);
    chain_add(1'b0, ADDR_TAG_DROP, 32'h0);
    chain_add(1'b0, ADDR_FRAMING, 32'h0);
    chain_add(1'b0, preset_0_1, word_0_1[31:0]);
    chain_add(1'b0, preset_0_1 + 12'h4, word_0_1[63:32]);
    chain_add(1'b0, ADDR_INFO, INFO_VALUE);
    chain_add(1'b0, ADDR_STEP, step_value(2, 3, 24));
    chain_run("reads back to back");

    // Context 0 is enabled and has no traffic, so its restart stays pending
    // and its preset writes are refused below.
    note("writes of STEP, ENABLE and COMMIT, each read back at once");
    chain_add(1'b1, ADDR_STEP, step_value(5, 1, 200));
    chain_add(1'b0, ADDR_STEP, step_value(5, 1, 200));
    chain_add(1'b1, ADDR_ENABLE, 32'h3);
    chain_add(1'b0, ADDR_COMMIT, 32'h3);
    chain_add(1'b1, ADDR_COMMIT, 32'h4);
    chain_add(1'b0, ADDR_COMMIT, 32'h3);
    chain_add(1'b1, ADDR_ENABLE, 32'h1);
    chain_add(1'b0, ADDR_ENABLE, 32'h1);
    chain_add(1'b0, ADDR_COMMIT, 32'h1);
    chain_run("writes back to back");
    fir_step = 5;
    feedback_step = 1;
    phase_step = 200;
    clear_context(0);
    restart_mode[0] = RESTART_NEEDED;
    restart_presets[0] = presets[0];
    enable_view = 4'b0001;

    note("store accesses among core, refused and local ones");
    word_1_2 = {$urandom, $urandom};
    chain_add(1'b1, ADDR_STAGE_LO, word_1_2[31:0]);
    chain_add(1'b1, ADDR_STAGE_HI, word_1_2[63:32]);
    chain_add(1'b1, ADDR_PRESET_WRITE, preset_command(1, 2));
    chain_add(1'b0, preset_1_2 + 12'h4, word_1_2[63:32]);
    chain_add(1'b0, preset_1_2, word_1_2[31:0]);
    chain_add(1'b0, ADDR_COMMIT, 32'h1);
    chain_add(1'b1, ADDR_PRESET_WRITE, preset_command(0, 1), APB_ERROR);
    chain_add(1'b0, preset_0_1, word_0_1[31:0]);
    chain_add(1'b0, 12'h020, 32'h0, APB_ERROR);
    chain_add(1'b0, ADDR_ENABLE, 32'h1);
    chain_add(1'b1, ADDR_ERRMON, 32'hFFFF_FFFF, APB_ERROR);
    chain_add(1'b0, ADDR_STEP, step_value(5, 1, 200));
    chain_add(1'b0, ADDR_STAGE_HI, word_1_2[63:32]);
    chain_run("store accesses back to back");
    presets[1][2] = word_1_2;

    note("settings and presets, one access at a time");
    check_settings();
    check_pending("COMMIT after the chains");
    expect_preset(0, 1);
    expect_preset(1, 2);
    check_counters();

    chain_core_reset_sweep(19, 34, launch_cuts);
    if (launch_cuts == 0) fail("bench: no core reset cut the second read of a chain in the cycle after its setup");
    slow_clock_chains(preset_0_1, preset_1_2, word_0_1, word_1_2);

    // Report the wait states last, so that a miss there stops no data or
    // response check above.
    foreach (wait_misses[i]) note(wait_misses[i]);
    if (wait_misses.size() > 0)
      fail($sformatf("%0d of %0d chained accesses took other wait states than the interface specifies", wait_misses.size(), chained_accesses));
  endtask

  task automatic run_txbus();
    note("random transmit traffic through resets of each domain and both");
    wait_cycles(500);
    core_reset(25);
    wait_cycles(200);
    apb_reset(25.0);
    wait_cycles(200);
    fork
      core_reset(40);
      apb_reset(33.0);
    join
    wait_cycles(300);
    tx_toggle_all = 1;
    wait_cycles(200);
    tx_toggle_all = 0;
    wait_cycles(100);
    if (tx_beats_checked < 1000) fail($sformatf("only %0d transmit beats were checked", tx_beats_checked));
    note($sformatf("%0d transmit beats checked", tx_beats_checked));
  endtask

  // Hold rst_n low for 25 ns and release it 0.4 ns after a falling pclk
  // edge, or 0.1 ns (release 1) or 0.6 ns (release 2) before a rising one. The request is
  // queued so that the design first sees apb_psel high at rising pclk edge k
  // after the release.
  task automatic core_reset_then_access(int k, int release_phase, apb_request request);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clear_core_view();
    #25.0;
    @(negedge pclk);
    if (k <= 1) apb_requests.push_back(request);
    @(negedge pclk);
    case (release_phase)
      1: #(PCLK_PERIOD_NS / 2.0 - 0.1);
      2: #(PCLK_PERIOD_NS / 2.0 - 0.6);
      default: #0.4;
    endcase
    rst_n = 1'b1;
    if (k >= 2) begin
      repeat (k - 2) @(negedge pclk);
      // the interface is still in reset at edge 2, so the caller checks the
      // answering edge in place of the wait states
      request.through_reset = (k < 3);
      apb_requests.push_back(request);
    end
    while (!request.done) @(negedge pclk);
    if (request.setup_rst_n_age != k)
      fail($sformatf("bench: access placed at pclk edge %0d after the core reset, intended %0d", request.setup_rst_n_age, k));
  endtask

  function automatic void judge_access_after_core_reset(apb_request request);
    realtime elapsed;
    elapsed = request.setup_ns - core_release_ns;
    if (request.status != APB_OKAY && request.status != APB_ERROR) begin
      fail($sformatf("setup %0.1f ns after rst_n rose: status %0d, expected OKAY or PSLVERR", elapsed, request.status));
    end else if (elapsed < clk_period_ns + 2.0 * PCLK_PERIOD_NS && request.status != APB_ERROR) begin
      fail($sformatf("setup %0.1f ns after rst_n rose: OKAY, expected PSLVERR while the APB side still sees the core in reset", elapsed));
    end else if (elapsed >= CORE_SEEN_LIMIT_NS && request.status != APB_OKAY) begin
      fail($sformatf("setup %0.1f ns after rst_n rose: PSLVERR, expected OKAY from %0.0f ns on", elapsed, CORE_SEEN_LIMIT_NS));
    end
    if (request.status == APB_ERROR && request.waited != 0)
      fail($sformatf("setup %0.1f ns after rst_n rose: PSLVERR after %0d wait states, expected at once", elapsed, request.waited));
  endfunction

  task automatic run_reset_core();
    logic [31:0] data;
    int status;
    apb_request request;
    configure('1, 1'b0, 2, 3, 24);
    apb_write(ADDR_STAGE_LO, 32'h600D_CAFE);

    note("traffic before the core reset");
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) push_interleaved_round(0);
    wait_cycles(500);

    note("core reset in mid-traffic, with APB accesses during it");
    fork
      core_reset(200);
      begin
        wait_pclk(4);
        apb_expect(ADDR_INFO, INFO_VALUE, "INFO during core reset");
        apb_expect(ADDR_STAGE_LO, 32'h600D_CAFE, "STAGE_LO during core reset");
        request = apb_make(1'b0, ADDR_STEP, 32'h0);
        apb_submit(request);
        if (request.status != APB_ERROR) fail($sformatf("STEP read during core reset: status %0d, expected PSLVERR", request.status));
        if (request.waited != 0) fail($sformatf("STEP read during core reset: %0d wait states, expected PSLVERR at once", request.waited));
        request = apb_make(1'b1, ADDR_ENABLE, 32'hF);
        apb_submit(request);
        if (request.status != APB_ERROR) fail($sformatf("ENABLE write during core reset: status %0d, expected PSLVERR", request.status));
        if (request.waited != 0) fail($sformatf("ENABLE write during core reset: %0d wait states, expected PSLVERR at once", request.waited));
        request = apb_make(1'b0, ADDR_PRESET + 12'h8, 32'h0);
        apb_submit(request);
        if (request.status != APB_ERROR) fail($sformatf("PRESET read during core reset: status %0d, expected PSLVERR", request.status));
        request = apb_make(1'b1, ADDR_PRESET_WRITE, preset_command(0, 1));
        apb_submit(request);
        if (request.status != APB_ERROR) fail($sformatf("PRESET_WRITE during core reset: status %0d, expected PSLVERR", request.status));
      end
    join

    // offer samples at release edges 2 to 9, which no enabled context can see
    sample_queue.delete();
    for (int i = 0; i < 8; i++) push_sample(0, i == 0, i % CONTEXTS, random_sample());
    wait_cycles(40);
    check_settings();
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after core reset");
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++)
      apb_expect(ADDR_ERRMON + 12'(4 * context_id), 32'h0, $sformatf("ERRMON[%0d] after core reset", context_id));
    check_counters();
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) expect_preset(context_id, (context_id * 3) % 8);

    // The APB side sees the release about 2 clk plus 3 pclk cycles after
    // rst_n rises, and never later than 45 ns. A setup edge less than 1 clk
    // plus 2 pclk cycles after the release gets PSLVERR at once, one from
    // 45 ns on is served, and the edges between may give either. Release 2
    // puts the second clk edge just after a pclk edge, so that a core that
    // left reset one clk edge early is seen one pclk cycle early.
    note("core accesses in the first pclk cycles after a core reset");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 14; trial++) begin
      int edges[8] = '{1, 2, 3, 4, 9, 10, 3, 4};
      int k;
      int release_phase;
      string release_label;
      logic [31:0] written;
      k = edges[trial < 12 ? trial % 6 : trial - 6];
      release_phase = trial / 6;
      release_label = release_phase == 0 ? "" : $sformatf(", release %0.1f ns before a pclk edge", release_phase == 1 ? 0.1 : 0.6);
      step_label = $sformatf("STEP write at pclk edge %0d after the core reset%s", k, release_label);
      written = step_value(k, 1, 1);
      request = apb_make(1'b1, ADDR_STEP, written);
      core_reset_then_access(k, release_phase, request);
      judge_access_after_core_reset(request);
      if (request.status == APB_OKAY) begin
        fir_step = k;
        feedback_step = 1;
        phase_step = 1;
      end
      note($sformatf("STEP write with its setup %0.1f ns after the core reset: %s", request.setup_ns - core_release_ns, request.status == APB_OKAY ? "OKAY" : "PSLVERR"));
      wait_pclk(3);
      apb_expect(ADDR_STEP, step_value(fir_step, feedback_step, phase_step), "STEP after the write");

      step_label = $sformatf("ENABLE read at pclk edge %0d after the core reset%s", k, release_label);
      request = apb_make(1'b0, ADDR_ENABLE, 32'h0);
      core_reset_then_access(k, release_phase, request);
      judge_access_after_core_reset(request);
      if (request.status == APB_OKAY && request.rdata !== 32'h0) fail($sformatf("ENABLE reads 0x%08h after core reset, expected 0", request.rdata));
      wait_pclk(3);
    end
    step_label = "";
    check_settings();

    // With one lane no wrong tag exists and every context stays disabled
    // until an ENABLE write lands, so the samples in the reset and at the
    // first edges after it must leave every counter at 0. Whether edges 1 to
    // 3 took their samples cannot be seen at the ports.
    note("samples through a core reset and its first edges");
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clear_core_view();
    wait_cycles(24);
    /*verilator unroll_disable*/
    for (int count = 0; count < 40; count++) push_sample(0, count % 3 == 0, count % 4, random_sample());
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_samples_sent();
    wait_cycles(20);
    check_counters();

    note("traffic after the core reset on the presets kept in the store");
    write_step(1, 2, 16);
    set_enable('1);
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) push_interleaved_round(0);
    drain(1000);
    check_counters();
    check_monitors('1);
    if (restarts_seen.sum() < 2 * CONTEXTS) fail("the contexts did not restart after the core reset");
    note($sformatf("%0d soft blocks checked", blocks_out.sum()));
  endtask

  // Hold presetn low for 25 ns and release it 0.4 ns after a falling pclk
  // edge. k = 0 places the setup phase inside the reset; otherwise the design
  // first sees apb_psel high at rising pclk edge k after the release.
  task automatic apb_reset_then_access(int k, apb_request request);
    #0.4;
    presetn = 1'b0;
    if (k == 0) begin
      @(negedge pclk);
      request.through_reset = 1;
      apb_requests.push_back(request);
    end
    #25.0;
    @(negedge pclk);
    if (k == 1) begin
      request.through_reset = 1;
      apb_requests.push_back(request);
    end
    @(negedge pclk);
    #0.4;
    presetn = 1'b1;
    if (k >= 2) begin
      repeat (k - 2) @(negedge pclk);
      // the interface is still in reset at edge 2, so the caller checks the
      // answering edge in place of the wait states
      request.through_reset = (k < 3);
      apb_requests.push_back(request);
    end
    while (!request.done) @(negedge pclk);
    if (request.setup_presetn_age != k)
      fail($sformatf("bench: access placed at pclk edge %0d after the APB reset, intended %0d", request.setup_presetn_age, k));
  endtask

  // Cut a PRESET_WRITE by an APB reset during round-robin traffic, with the
  // setup edge aimed at slots 18 to 24 of a frame. presetn falls after the
  // first clk edge that can see the request, so the core takes it, and the
  // request falls at the next pclk edge. The core sees the request and its
  // fall within 3 clk cycles each, and a store access follows its grant by
  // one cycle, so the write can reach the store only from setup + 2 to the
  // fall + 3. When all of those cycles are write-back slots (20 to 29), the
  // write was never acted on and must not land.
  task automatic held_write_cut();
    int held;
    int landed;
    held = 0;
    landed = 0;
    /*verilator unroll_disable*/
    for (int slot = 18; slot <= 24; slot++) begin
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [63:0] value;
      logic [31:0] ignored;
      longint submitted;
      longint setup;
      longint fall;
      longint frame;
      int lead;
      int word;
      int status;
      int write_status;
      int index;
      bit write_back;

      step_label = $sformatf("cut write aimed at slot %0d", slot);
      word = slot % 8;
      old_value = presets[3][word];
      new_value = {$urandom, $urandom} | 64'h1;
      apb_write(ADDR_STAGE_LO, new_value[31:0]);
      submitted = cycle;
      apb_write(ADDR_STAGE_HI, new_value[63:32]);
      lead = int'(last_setup_cycle - submitted);

      // aim the setup edge at the slot in the frames of the last block seen
      while (((cycle + lead - block_reads[$]) % BLOCK_SYMBOLS) != slot) @(negedge pclk);
      fork
        apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(3, word), ignored, write_status);
        begin
          @(apb_setup_event);
          @(posedge pclk);
          @(posedge clk);
          #0.2;
          fork
            apb_reset(20.0);
            begin
              @(posedge pclk);
              fall = cycle;
            end
          join
        end
      join
      setup = last_setup_cycle;
      wait_pclk(4);
      read_preset(3, word, value, status);
      wait_cycles(2 * BLOCK_SYMBOLS);

      // find the frame of the setup edge and whether it writes a bank back
      index = block_reads.size() - 1;
      while (index > 0 && block_reads[index] > setup) index--;
      frame = block_reads[index];
      write_back = index > 0 && block_contexts[index - 1] != block_contexts[index] && block_reads[index - 1] == frame - BLOCK_SYMBOLS;
      if (trace) note($sformatf("setup at slot %0d, request falls at slot %0d, write-back %b, status %0d, %s",
                                setup - frame, fall - frame, write_back, write_status, value === new_value ? "landed" : "dropped"));

      if (status != APB_OKAY) fail($sformatf("preset read after the APB reset: status %0d", status));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("preset word reads 0x%016h, neither old 0x%016h nor new 0x%016h", value, old_value, new_value));
      else if (write_back && setup + 2 >= frame + 20 && fall + 3 <= frame + 29) begin
        held++;
        if (value === new_value)
          fail($sformatf("the write-back held the write from slot %0d until its request fell at slot %0d, yet it landed", setup - frame, fall - frame));
      end
      if (value === new_value) landed++;
      presets[3][word] = value;
    end
    step_label = "";
    note($sformatf("%0d cut writes held off by a write-back until their request fell, %0d of 7 landed", held, landed));
    if (held == 0) fail("bench: no cut write fell inside a write-back");
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic [63:0] value;
    int status;
    int landed;
    apb_request request;
    configure('1, 1'b0, 2, 3, 24);
    apb_write(ADDR_STAGE_LO, 32'h0BAD_F00D);
    apb_write(ADDR_STAGE_HI, 32'h0000_F00D);

    note("APB reset in mid-traffic, cutting a read");
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) push_interleaved_round(0);
    wait_cycles(300);
    fork
      apb_access(1'b0, ADDR_PRESET + 12'h48, 32'h0, data, status);
      begin
        wait_pclk(3);
        apb_reset(30.0);
      end
    join
    if (status != APB_ABORTED) fail($sformatf("access cut by the APB reset: status %0d", status));
    wait_pclk(4);
    check_settings();
    apb_expect(ADDR_STAGE_LO, 32'h0, "STAGE_LO after APB reset");
    apb_expect(ADDR_STAGE_HI, 32'h0, "STAGE_HI after APB reset");
    expect_preset(1, 1);

    // The interface leaves reset at pclk edge 3 after the release. An access
    // presented earlier, or whose setup fell in the reset, starts there, and
    // then takes its normal wait states, 0 for INFO and 3 for ENABLE.
    note("accesses in the first pclk cycles after an APB reset");
    /*verilator unroll_disable*/
    for (int k = 0; k <= 4; k++) begin
      int start_edge;
      int info_edge;
      start_edge = (k < 3) ? 3 : k;
      step_label = $sformatf("INFO read at pclk edge %0d after the APB reset", k);
      request = apb_make(1'b0, ADDR_INFO, 32'h0);
      apb_reset_then_access(k, request);
      if (request.status != APB_OKAY) fail($sformatf("status %0d, expected OKAY", request.status));
      else if (request.rdata !== INFO_VALUE) fail($sformatf("read 0x%08h, expected 0x%08h", request.rdata, INFO_VALUE));
      if (request.end_presetn_age != start_edge + 1)
        fail($sformatf("pready at pclk edge %0d after the release, expected %0d", request.end_presetn_age, start_edge + 1));
      info_edge = request.end_presetn_age;

      step_label = $sformatf("ENABLE read at pclk edge %0d after the APB reset", k);
      request = apb_make(1'b0, ADDR_ENABLE, 32'h0);
      apb_reset_then_access(k, request);
      if (request.status != APB_OKAY) fail($sformatf("status %0d, expected OKAY", request.status));
      else if (request.rdata !== 32'(enable_view)) fail($sformatf("read 0x%08h, expected 0x%08h", request.rdata, 32'(enable_view)));
      if (request.end_presetn_age != start_edge + 1 + CORE_WAIT_STATES)
        fail($sformatf("pready at pclk edge %0d after the release, expected %0d", request.end_presetn_age, start_edge + 1 + CORE_WAIT_STATES));
      note($sformatf("accesses seen at pclk edge %0d after the APB reset done at edges %0d (INFO) and %0d (ENABLE)", k, info_edge, request.end_presetn_age));
    end
    step_label = "";
    check_settings();

    // Round-robin traffic loads a bank and writes one back in every block,
    // so the cut writes also find the store busy and wait for a free slot.
    note("APB resets cutting preset writes during traffic, one clk cycle apart");
    landed = 0;
    traffic_stop = 0;
    fork
      background_traffic();
    join_none
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 36; offset++) begin
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [31:0] ignored;
      int word;
      int write_status;
      word = offset % 8;
      old_value = presets[2][word];
      new_value = {$urandom, $urandom} | 64'h1;
      apb_write(ADDR_STAGE_LO, new_value[31:0]);
      apb_write(ADDR_STAGE_HI, new_value[63:32]);
      fork
        apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(2, word), ignored, write_status);
        begin
          @(apb_setup_event);
          repeat (offset) @(posedge clk);
          #0.2;
          apb_reset(20.0);
        end
      join
      wait_pclk(4);
      read_preset(2, word, value, status);
      if (status != APB_OKAY) fail($sformatf("preset read after APB reset: status %0d", status));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("preset write cut by APB reset at offset %0d: word reads 0x%016h, neither old 0x%016h nor new 0x%016h", offset, value, old_value, new_value));
      else if (write_status == APB_OKAY && value !== new_value)
        fail($sformatf("preset write completed before the APB reset at offset %0d but reads 0x%016h, expected 0x%016h", offset, value, new_value));
      if (value === new_value) landed++;
      presets[2][word] = value;
    end
    note($sformatf("%0d of 36 cut preset writes landed", landed));
    if (landed == 0 || landed == 36) fail("the APB resets did not fall on both sides of the store write");

    note("APB resets cutting preset writes that a write-back holds off");
    held_write_cut();
    traffic_stop = 1;
    drain(2000);
    check_settings();
    check_counters();
    check_monitors('1);
    note($sformatf("%0d soft blocks checked", blocks_out.sum()));
  endtask

  // resets of 20 ns, each domain alone and both, started in each clk cycle of a transfer
  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] ignored;
    int status;
    longint start_cycle;
    int transfer_cycles;
    int trials;

    // Write every preset word of context 0 first. The sweep visits words 0
    // to 7, and an unwritten store word holds random data that the bench's
    // copy cannot know.
    note("writing the 8 preset words of context 0");
    load_random_presets(0, 1'b1);

    note("measuring one APB-to-core transfer");
    apb_write(ADDR_STAGE_LO, 32'h3333_4444);
    apb_write(ADDR_STAGE_HI, 32'h1111_2222);
    fork
      begin
        @(apb_setup_event);
        start_cycle = cycle;
      end
      apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(0, 1), ignored, status);
    join
    presets[0][1] = 64'h1111_2222_3333_4444;
    transfer_cycles = int'(cycle - start_cycle);
    note($sformatf("PRESET_WRITE takes %0d clk cycles from setup to completion", transfer_cycles));
    trials = 0;

    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset across %0d cycles of a PRESET_WRITE", kind == 0 ? "core" : (kind == 1 ? "APB" : "core and APB"), transfer_cycles + 3));
      /*verilator unroll_disable*/
      for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
        int word;
        logic [63:0] old_value;
        logic [63:0] new_value;
        logic [63:0] seen;
        int read_status;
        word = offset % 8;
        step_label = $sformatf("reset kind %0d at offset %0d", kind, offset);
        old_value = presets[0][word];
        new_value = {$urandom, $urandom} | 64'h1;
        apb_write(ADDR_STAGE_LO, new_value[31:0]);
        apb_write(ADDR_STAGE_HI, new_value[63:32]);
        fork
          apb_access(1'b1, ADDR_PRESET_WRITE, preset_command(0, word), ignored, status);
          begin
            @(apb_setup_event);
            repeat (offset) @(posedge clk);
            #0.2;
            if (kind != 1) begin
              rst_n = 1'b0;
              clear_core_view();
            end
            if (kind != 0) presetn = 1'b0;
            #20.0;
            rst_n = 1'b1;
            presetn = 1'b1;
          end
        join
        wait_pclk(5);

        // judge the outcome, then the next accesses
        if (status == APB_TIMEOUT) fail("the transfer hung");
        if (kind == 0 && status == APB_ABORTED) fail("a core reset alone aborted the APB access");
        if (kind == 1 && status == APB_ERROR) fail("an APB reset alone gave PSLVERR");
        read_preset(0, word, seen, read_status);
        if (read_status != APB_OKAY) begin
          fail($sformatf("preset read after the reset: status %0d", read_status));
        end else if (seen !== old_value && seen !== new_value) begin
          fail($sformatf("preset word reads 0x%016h, neither old 0x%016h nor new 0x%016h", seen, old_value, new_value));
        end else if (seen !== new_value && (status == APB_OKAY || offset > transfer_cycles)) begin
          fail($sformatf("the write was lost (status %0d)", status));
        end
        presets[0][word] = seen;
        load_preset(0, word, ~new_value);
        expect_preset(0, word);
        if (kind != 1) check_settings();
        trials++;
      end
    end

    note("core reset across a PRESET read");
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= transfer_cycles + 2; offset += 2) begin
      step_label = $sformatf("core reset at offset %0d of a PRESET read", offset);
      fork
        apb_access(1'b0, ADDR_PRESET + 12'h8, 32'h0, data, status);
        begin
          @(apb_setup_event);
          repeat (offset) @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          clear_core_view();
          #20.0;
          rst_n = 1'b1;
        end
      join
      if (status == APB_OKAY && data !== presets[0][1][31:0])
        fail($sformatf("PRESET read cut by core reset returned 0x%08h, expected 0x%08h", data, presets[0][1][31:0]));
      if (status != APB_OKAY && status != APB_ERROR) fail($sformatf("PRESET read cut by core reset: status %0d", status));
      wait_pclk(5);
      expect_preset(0, 1);
      trials++;
    end

    note("APB reset across a STEP write");
    write_step(1, 1, 1);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= transfer_cycles; offset += 2) begin
      int fields;
      fields = 2 + offset % 10;
      step_label = $sformatf("APB reset at offset %0d of a STEP write", offset);
      fork
        apb_access(1'b1, ADDR_STEP, step_value(fields, 1, 1), data, status);
        begin
          @(apb_setup_event);
          repeat (offset) @(posedge clk);
          #0.2;
          presetn = 1'b0;
          #20.0;
          presetn = 1'b1;
        end
      join
      wait_pclk(4);
      apb_read(ADDR_STEP, data);
      if (status == APB_OKAY && data !== step_value(fields, 1, 1)) fail($sformatf("STEP reads 0x%08h after a completed write", data));
      if (data === step_value(fields, 1, 1)) fir_step = fields;
      else if (data !== step_value(fir_step, 1, 1)) fail($sformatf("STEP reads 0x%08h, neither old nor new", data));
      trials++;
    end
    step_label = "";
    note($sformatf("%0d reset trials", trials));
  endtask

  // Carrier offsets in degrees per symbol for x and y of each context. The
  // phase loop moves at most PH_STEP 255 a symbol (1.4 degrees) and falls
  // behind well before that, so no offset exceeds 1 degree. 16 blocks at
  // 0.8 degrees or more turn every phase at least once.
  localparam real ROTATION_DEGREES[CONTEXTS][2] = '{'{1.0, -1.0}, '{-0.9, 0.9}, '{0.8, -0.95}, '{0.85, 0.8}};
  localparam int ROTATION_ROUNDS = 16;

  // A level is 7 sample units, so that a turned corner point stays inside
  // the 6-bit range, and the main taps are 8/7 so that it leaves the FIR at 1024.
  localparam real ROTATION_SCALE = 7.0;
  localparam int ROTATION_GAIN = 18725;
  localparam real PI = 3.14159265358979323846;

  // one 16QAM symbol a polarization, turned by the context's offset, in both samples
  function automatic logic [47:0] rotation_sample(int context_id, int symbol);
    logic [47:0] word;
    int levels;
    levels = 0;
    for (int pol = 0; pol < 2; pol++) begin
      int level_re;
      int level_im;
      real angle;
      logic [5:0] sample_re;
      logic [5:0] sample_im;
      level_re = 2 * $urandom_range(0, 3) - 3;
      level_im = 2 * $urandom_range(0, 3) - 3;
      angle = ROTATION_DEGREES[context_id][pol] * real'(symbol) * PI / 180.0;
      sample_re = 6'(int'(ROTATION_SCALE * (level_re * $cos(angle) - level_im * $sin(angle))));
      sample_im = 6'(int'(ROTATION_SCALE * (level_re * $sin(angle) + level_im * $cos(angle))));
      word[24*pol +: 24] = {sample_im, sample_re, sample_im, sample_re};
      levels |= ((level_re + 3) << (8 * pol)) | ((level_im + 3) << (8 * pol + 4));
    end
    rotation_levels[context_id].push_back(levels);
    return word;
  endfunction

  // compare the decisions with the symbols sent and unwrap the model's phase
  function automatic void rotation_follow(int context_id, logic [63:0] words[BLOCK_SYMBOLS], context_state state);
    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      int levels;
      if (rotation_levels[context_id].size() == 0) begin
        fail($sformatf("rotation: context %0d sent a soft beat for a symbol that was never sent", context_id));
        return;
      end
      levels = rotation_levels[context_id].pop_front();
      for (int part = 0; part < 4; part++) begin
        if (slice_level(signed16(words[symbol][16*part +: 16])) != ((levels >> (4 * part)) & 15) - 3) rotation_wrong++;
      end
    end
    rotation_symbols[context_id] += BLOCK_SYMBOLS;
    for (int pol = 0; pol < 2; pol++) begin
      rotation_phase[context_id][pol] += ((state.phase[pol] - rotation_last_phase[context_id][pol] + 32768) & 16'hFFFF) - 32768;
      rotation_last_phase[context_id][pol] = state.phase[pol];
    end
  endfunction

  // Each context sees its own carrier offset on each polarization, in both
  // directions, and the phase loop alone (PH_STEP 255) must follow it
  // through more than a full turn, so that every angle of the table is used.
  task automatic run_rotation();
    int missing;
    int decisions;
    note("presets with unit main taps, PH_STEP 255 and no tap adaptation");
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 8; word++) begin
        logic [63:0] value;
        value = '0;
        if (word == 0) value[15:0] = 16'(ROTATION_GAIN);
        if (word == 4) value[47:32] = 16'(ROTATION_GAIN);
        load_preset(context_id, word, value);
      end
      rotation_levels[context_id].delete();
      rotation_symbols[context_id] = 0;
      for (int pol = 0; pol < 2; pol++) begin
        rotation_last_phase[context_id][pol] = 0;
        rotation_phase[context_id][pol] = 0;
      end
    end
    write_step(0, 0, 255);
    set_enable('1);
    for (int pol = 0; pol < 2; pol++) begin
      for (int angle = 0; angle < 256; angle++) angle_used[pol][angle] = 0;
    end
    rotation_wrong = 0;
    rotation_watch = 1;

    note($sformatf("streaming %0d interleaved rounds of rotating symbols", ROTATION_ROUNDS));
    /*verilator unroll_disable*/
    for (int round = 0; round < ROTATION_ROUNDS; round++) begin
      /*verilator unroll_disable*/
      for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
        /*verilator unroll_disable*/
        for (int context_id = 0; context_id < CONTEXTS; context_id++)
          push_sample(0, symbol == 0, context_id, rotation_sample(context_id, BLOCK_SYMBOLS * round + symbol));
      end
      while (queued_samples() > 256) @(posedge clk);
    end
    drain(1000);
    rotation_watch = 0;

    // Each phase must turn with its carrier. The bound of 36 degrees leaves
    // room for the loop's lag and is well inside a slip of 90 degrees.
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      for (int pol = 0; pol < 2; pol++) begin
        real turns;
        real expected;
        turns = real'(rotation_phase[context_id][pol]) / 65536.0;
        expected = ROTATION_DEGREES[context_id][pol] * real'(rotation_symbols[context_id]) / 360.0;
        note($sformatf("context %0d %s: phase turned %0.3f times over %0d symbols, the carrier %0.3f times",
                       context_id, pol == 0 ? "x" : "y", turns, rotation_symbols[context_id], expected));
        if ((expected > 0.0 ? turns : -turns) < 1.0 || turns - expected > 0.1 || expected - turns > 0.1)
          fail($sformatf("rotation: context %0d %s phase turned %0.3f times, the carrier %0.3f times",
                         context_id, pol == 0 ? "x" : "y", turns, expected));
      end
    end

    decisions = 4 * rotation_symbols.sum();
    note($sformatf("%0d of %0d soft components sliced to another level than the one sent", rotation_wrong, decisions));
    if (decisions == 0 || rotation_wrong * 100 > decisions) fail("rotation: more than 1% of the decisions differ from the symbols sent");
    missing = 0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int angle = 0; angle < 256; angle++) if (!angle_used[pol][angle]) missing++;
    end
    if (missing > 0) fail($sformatf("rotation: %0d of the 512 angles of the two polarizations were never used", missing));
    check_counters();
    check_monitors('1);
    check_pending("COMMIT after the rotation");
    note($sformatf("%0d soft blocks checked", blocks_out.sum()));
  endtask

  // vectors of the Python model
  logic [63:0] case_presets[32];
  logic [31:0] case_step[1];
  logic [47:0] case_samples[1024];
  logic [63:0] case_soft[1024];
  int case_beat = 0;
  bit case_compare = 0;

  always @(posedge clk) begin
    if (case_compare && soft_valid[0] === 1'b1) begin
      if (case_beat >= 1024) begin
        fail("more soft beats than the model vectors hold");
      end else if (soft_data[63:0] !== case_soft[case_beat]) begin
        fail($sformatf("model vector beat %0d (round %0d, context %0d, symbol %0d) cycle %0d: soft_data expected 0x%016h got 0x%016h",
                       case_beat, case_beat / 128, (case_beat / 32) % 4, case_beat % 32, cycle, case_soft[case_beat], soft_data[63:0]));
      end else if (soft_tag[TAG_W-1:0] !== TAG_W'((case_beat / 32) % 4)) begin
        fail($sformatf("model vector beat %0d: soft_tag expected %0d got %0d", case_beat, (case_beat / 32) % 4, soft_tag[TAG_W-1:0]));
      end
      case_beat++;
    end
  end

  task automatic run_model();
    /*verilator unroll_disable*/
    for (int i = 0; i < 1024; i++) begin
      case_samples[i] = 'x;
      case_soft[i] = 'x;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) case_presets[i] = 'x;
    case_step[0] = 'x;
    $readmemh("tests/cases/model_presets.hex", case_presets);
    $readmemh("tests/cases/model_step.hex", case_step);
    $readmemh("tests/cases/model_samples.hex", case_samples);
    $readmemh("tests/cases/model_soft.hex", case_soft);
    if ($isunknown(case_step[0]) || $isunknown(case_samples[1023]) || $isunknown(case_soft[1023]) || $isunknown(case_presets[31])) begin
      fail("the model vectors in tests/cases are missing or short");
      return;
    end

    note("loading the model's presets and STEP");
    /*verilator unroll_disable*/
    for (int context_id = 0; context_id < 4; context_id++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 8; word++) load_preset(context_id, word, case_presets[8 * context_id + word]);
    end
    write_step(int'(case_step[0][3:0]), int'(case_step[0][11:8]), int'(case_step[0][23:16]));
    set_enable(4'hF);
    case_compare = 1;

    note("streaming 8 rounds of the model's samples");
    /*verilator unroll_disable*/
    for (int i = 0; i < 1024; i++) push_sample(0, (i % 128) < 4, i % 4, case_samples[i]);
    drain(2000);
    if (case_beat != 1024) fail($sformatf("%0d soft beats seen, the model vectors hold 1024", case_beat));
    note($sformatf("%0d beats compared with the model vectors", case_beat));
  endtask

  // main sequence and watchdog

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    build_sine_table();
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    note($sformatf("start, clk period %0.3f ns, seed %0d", clk_period_ns, seed));
    start_up();
    case (test_name)
      "workload": run_workload(1'b0);
      "virus": run_workload(1'b1);
      "orders": run_orders();
      "presets": run_presets();
      "errors": run_errors();
      "back_to_back": run_back_to_back();
      "txbus": run_txbus();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_sweep": run_reset_sweep();
      "reset_reads": run_reset_reads();
      "model": run_model();
      "rotation": run_rotation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    note($sformatf("done, %0d soft blocks, %0d transmit beats, %0d errors", blocks_out.sum(), tx_beats_checked, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
