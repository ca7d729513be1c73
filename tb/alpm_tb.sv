// Self-checking top-level testbench of alpm
`timescale 1ns / 1ps

module alpm_tb;

  // Bench loop and checks

  // Each core cycle drives the inputs a quarter period after the rising edge
  // and samples the outputs at the falling edge, so a ready or result that
  // depends on this cycle's inputs is seen settled.

  localparam int FRAME = 32;
  localparam int LATENCY = 14;
  localparam int SLOT_OFFSET = 5;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_LOOKUPS = 12288;
  localparam int MAX_PHASES = 80;
  localparam int MAX_DEBUG = 32;
  localparam int WATCHDOG_CYCLES = 200000;

  // A core-register access takes about four APB cycles. A debug read waits
  // for a free master-memory cycle as well, so the bound leaves room for that.
  localparam int APB_WAIT_LIMIT = 32;
  localparam int MAX_PHASE_IDS = 256;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ID = 12'h004;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] LINE_WRITES = 12'h020;
  localparam logic [11:0] COMMITS = 12'h024;
  localparam logic [11:0] HOLDS = 12'h028;
  localparam logic [11:0] FENCES = 12'h02C;
  localparam logic [11:0] IDLE_CYCLES = 12'h030;
  localparam logic [11:0] LOOKUPS = 12'h040;
  localparam logic [11:0] PROTO_ERRS = 12'h050;
  localparam logic [11:0] DBG_ADDR = 12'h060;
  localparam logic [11:0] DBG_DATA = 12'h070;

  localparam logic [4:0] ERR_SLOT_MISMATCH = 5'h02;
  localparam logic [4:0] ERR_PROTOCOL = 5'h10;

  localparam int MODE_OFF = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_IDLE_GAP = 3;
  localparam int MODE_COUNTED = 4;
  localparam int MODE_TIMED = 5;

  // Phase flags, with the lookup pipes in bits 7:4 and a reset or lookup
  // offset in 15:8. Bit 37 of the phase word marks a phase whose lookups come
  // only at that offset before each slot.
  localparam int FLAG_NO_LOOKUPS = 1;
  localparam int FLAG_PULSE = 2;
  localparam int FLAG_LONG_RESET = 4;
  localparam int FLAG_COUNTERS_SET = 8;
  localparam int PHASE_TIMED_BIT = 37;

  // clocks

  real period_ns;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #2.5 apb_pclk = ~apb_pclk;

  // design under test

  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [3:0] req_valid = '0;
  logic [3:0] req_slot = '0;
  logic [47:0] req_key [4];
  logic [7:0] req_tag [4];
  wire [3:0] rsp_valid;
  wire [3:0] rsp_hit;
  wire [15:0] rsp_nexthop [4];
  wire [7:0] rsp_tag [4];
  logic upd_valid = 1'b0;
  logic [63:0] upd_data = '0;
  wire upd_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  alpm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lkp0_req_valid    (req_valid[0]),
    .lkp0_req_key      (req_key[0]),
    .lkp0_req_tag      (req_tag[0]),
    .lkp0_req_slot     (req_slot[0]),
    .lkp0_rsp_valid    (rsp_valid[0]),
    .lkp0_rsp_hit      (rsp_hit[0]),
    .lkp0_rsp_nexthop  (rsp_nexthop[0]),
    .lkp0_rsp_tag      (rsp_tag[0]),
    .lkp1_req_valid    (req_valid[1]),
    .lkp1_req_key      (req_key[1]),
    .lkp1_req_tag      (req_tag[1]),
    .lkp1_req_slot     (req_slot[1]),
    .lkp1_rsp_valid    (rsp_valid[1]),
    .lkp1_rsp_hit      (rsp_hit[1]),
    .lkp1_rsp_nexthop  (rsp_nexthop[1]),
    .lkp1_rsp_tag      (rsp_tag[1]),
    .lkp2_req_valid    (req_valid[2]),
    .lkp2_req_key      (req_key[2]),
    .lkp2_req_tag      (req_tag[2]),
    .lkp2_req_slot     (req_slot[2]),
    .lkp2_rsp_valid    (rsp_valid[2]),
    .lkp2_rsp_hit      (rsp_hit[2]),
    .lkp2_rsp_nexthop  (rsp_nexthop[2]),
    .lkp2_rsp_tag      (rsp_tag[2]),
    .lkp3_req_valid    (req_valid[3]),
    .lkp3_req_key      (req_key[3]),
    .lkp3_req_tag      (req_tag[3]),
    .lkp3_req_slot     (req_slot[3]),
    .lkp3_rsp_valid    (rsp_valid[3]),
    .lkp3_rsp_hit      (rsp_hit[3]),
    .lkp3_rsp_nexthop  (rsp_nexthop[3]),
    .lkp3_rsp_tag      (rsp_tag[3]),
    .upd_valid         (upd_valid),
    .upd_data          (upd_data),
    .upd_ready         (upd_ready),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (20'h0),
    .scan_out          (scan_out)
  );

  // vectors

  logic [63:0] cmd_words [MAX_WORDS];
  logic [127:0] lookup_table [MAX_LOOKUPS];
  logic [127:0] phase_table [MAX_PHASES + 1];
  logic [143:0] debug_table [MAX_DEBUG + 1];
  string test_name;
  string case_name;
  int phase_total;
  int debug_total;

  // results and failures

  int error_count = 0;
  string first_error = "";
  string fail_context = "";

  task automatic fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = {fail_context, message};
    if (error_count <= 25)
      $display("ERROR (cycle %0d): %s%s", cycle, fail_context, message);
  endtask

  // A check after which the run cannot go on meaningfully ends it at once.
  // The caller stops here, and one process of its own closes the run.
  bit stop_run = 1'b0;

  task automatic fatal(input string message);
    fail(message);
    stop_run = 1'b1;
    forever
      @(posedge clk);
  endtask

  initial begin
    wait (stop_run);
    finish_run();
  end

  // bench state

  longint cycle = 0;
  longint apb_cycle = 0;
  bit checking = 1'b0;
  bit apb_checking = 1'b0;

  typedef struct packed {
    logic [63:0] issued;
    logic [15:0] phase;
    logic [7:0] tag;
    logic exact;
    logic [1:0] stages;
    logic [47:0] key;
    logic [3:0][16:0] value;
  } expect_t;

  expect_t pending [4][$];

  int lookup_mode = MODE_OFF;
  logic [3:0] lookup_pipes = 4'hF;
  int lookup_density = 100;
  int lookup_offset = 0;
  int phase_limit = 4000;
  int counted_left [4];
  int lookup_start = 0;
  int lookup_count = 0;
  int entry_position [4];
  logic [7:0] tag_next [4];
  int phase_id = 0;
  bit exact_mode = 1'b0;
  int mismatch_pipe = -1;
  int inject_protocol_pipe = -1;
  bit inject_protocol_at_slot = 1'b0;
  int inject_slot_pipe = -1;
  int random_protocol_percent = 0;
  int random_mismatch_percent = 0;

  longint taken_count [4];
  longint proto_count [4];
  longint idle_count = 0;
  longint count_from = 0;
  longint first_cycle_taken = 0;

  int floor_phase = -1;
  int floor_stage = 0;
  bit mid_frame_allowed = 1'b0;
  int mid_frame_switches = 0;
  longint stage_frame = -1;
  int stage_phase = -1;
  int frame_low = 0;
  int frame_high = 3;

  // Where each commit took effect: per phase and commit, the last lookup that
  // saw only older versions and the first that saw only newer ones. Between
  // them must lie a cycle in which a commit can issue.
  longint last_older [MAX_PHASE_IDS][4];
  longint first_newer [MAX_PHASE_IDS][4];
  int phase_index [MAX_PHASE_IDS];
  bit commit_cycle [WATCHDOG_CYCLES + 1];
  bit idle_commits = 1'b0;
  int idle_cycle_commits = 0;
  bit versions_checked = 1'b0;
  // The bounds of the loops over these records are variables, so that the
  // simulator does not unroll them.
  int phase_stages = 3;
  int phase_id_limit = MAX_PHASE_IDS;

  int max_latency = 0;
  int min_latency = 1000;
  longint results_seen = 0;
  longint full_since = -1;
  int window_results = 0;
  int min_window = 1000;
  int max_window = 0;
  int steady_windows = 0;

  int upd_pos = 0;
  int upd_end = 0;
  bit upd_running = 1'b0;
  int upd_gap_percent = 0;
  longint upd_last_accept = -1;
  int upd_max_gap = 0;
  bit upd_gap_watch = 1'b0;

  longint core_reset_f = -1;
  longint core_reset_e = -1;
  longint no_take_from = 1;
  longint no_take_until = -1;
  bit core_reset_pending_flush = 1'b0;
  longint apb_reset_f = -1;
  longint apb_reset_e = -1;
  int apb_max_wait = 0;

  logic [4:0] exp_errors = '0;
  longint exp_line_writes = 0;
  longint exp_commits = 0;
  longint exp_fences = 0;
  longint exp_holds = 0;
  bit holds_known = 1'b1;

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Lookups in every other cycle. The late change's bench takes mode 6.
  localparam int MODE_ALTERNATE = 7;

  // Runs that leave out slots or space them freely mark each slot here.
  bit slots_planned = 1'b0;
  bit slot_planned [WATCHDOG_CYCLES + 1];
  longint last_planned = -1;
  bit watching = 1'b0;

  // Cycles in which every pipe looks up its phase's second entry
  longint quiet_from = 0;
  longint quiet_until = -1;

  function automatic bit slot_cycle(input longint at);
    if (slots_planned)
      return at >= 0 && at <= WATCHDOG_CYCLES && slot_planned[at];
    return at >= SLOT_OFFSET && (at - SLOT_OFFSET) % FRAME == 0;
  endfunction

  function automatic longint next_slot(input longint after);
    if (after < SLOT_OFFSET)
      return SLOT_OFFSET;
    return SLOT_OFFSET + FRAME * ((after - SLOT_OFFSET) / FRAME + 1);
  endfunction

  function automatic bit wants_lookup(input int pipe, input longint at);
    if (!lookup_pipes[pipe])
      return 1'b0;
    case (lookup_mode)
      MODE_ALTERNATE:
        return at % 2 == 0;
      MODE_FULL:
        return 1'b1;
      MODE_RANDOM:
        return random_below(100) < lookup_density;
      MODE_IDLE_GAP:
        return !slot_cycle(at + 4);
      MODE_COUNTED:
        return counted_left[pipe] > 0;
      MODE_TIMED:
        return slot_cycle(at + lookup_offset);
      default:
        return 1'b0;
    endcase
  endfunction

  // core cycle: drive

  task automatic drive_core();
    bit slot_now;
    logic [3:0] valid;
    logic [3:0] slot;
    logic [3:0] present;
    bit taken;
    expect_t entry;
    logic [127:0] line;
    int index;

    slot_now = slot_cycle(cycle);
    for (int pipe = 0; pipe < 4; pipe++) begin
      slot[pipe] = slot_now;
      valid[pipe] = slot_now ? 1'b0 : wants_lookup(pipe, cycle);
      if (slot_now && mismatch_pipe == pipe) begin
        slot[pipe] = 1'b0;
        valid[pipe] = wants_lookup(pipe, cycle);
      end
      if (!slot_now && inject_slot_pipe == pipe) begin
        slot[pipe] = 1'b1;
        valid[pipe] = 1'b0;
        inject_slot_pipe = -1;
      end
      if (inject_protocol_pipe == pipe && slot_now == inject_protocol_at_slot) begin
        slot[pipe] = 1'b1;
        valid[pipe] = 1'b1;
        inject_protocol_pipe = -1;
      end
    end

    // random errors
    if (random_mismatch_percent > 0 && slot_now && random_below(100) < random_mismatch_percent)
      slot[random_below(4)] = 1'b0;
    if (random_protocol_percent > 0 && random_below(1000) < random_protocol_percent * 10) begin
      index = random_below(4);
      valid[index] = 1'b1;
      slot[index] = 1'b1;
    end

    present = slot & ~valid;
    if (present != 4'h0 && present != 4'hF)
      exp_errors |= ERR_SLOT_MISMATCH;
    if (cycle <= WATCHDOG_CYCLES)
      commit_cycle[cycle] = present == 4'hF || (idle_commits && valid == 4'h0);

    for (int pipe = 0; pipe < 4; pipe++) begin
      taken = valid[pipe] && !slot[pipe] && !(cycle >= no_take_from && cycle <= no_take_until);
      req_valid[pipe] = valid[pipe];
      req_slot[pipe] = slot[pipe];
      req_key[pipe] = 48'h0;
      req_tag[pipe] = 8'h0;
      if (valid[pipe] && slot[pipe] && !(cycle >= no_take_from && cycle <= no_take_until)) begin
        proto_count[pipe]++;
        exp_errors |= ERR_PROTOCOL;
      end
      if (valid[pipe]) begin
        if (lookup_count > 0) begin
          if (lookup_mode == MODE_RANDOM)
            entry_position[pipe] = random_below(lookup_count);
          else
            entry_position[pipe] = (entry_position[pipe] + 1) % lookup_count;
          line = lookup_table[lookup_start + entry_position[pipe]];
          if (cycle >= quiet_from && cycle <= quiet_until)
            line = lookup_table[lookup_start + 1];
        end else begin
          line = '0;
        end
        req_key[pipe] = line[127:80];
        req_tag[pipe] = tag_next[pipe];
        if (taken) begin
          entry.issued = cycle;
          entry.phase = phase_id[15:0];
          entry.tag = tag_next[pipe];
          entry.exact = exact_mode;
          entry.stages = 2'd3;
          entry.key = line[127:80];
          entry.value[0] = line[76:60];
          entry.value[1] = line[56:40];
          entry.value[2] = line[36:20];
          entry.value[3] = line[16:0];
          pending[pipe].push_back(entry);
          tag_next[pipe] = tag_next[pipe] + 8'd1;
          if (cycle >= count_from)
            taken_count[pipe]++;
          if (cycle == count_from)
            first_cycle_taken++;
          if (lookup_mode == MODE_COUNTED)
            counted_left[pipe]--;
        end
      end
    end
    if (valid == 4'h0 && cycle >= count_from)
      idle_count++;

    if (lookup_mode == MODE_FULL && mismatch_pipe < 0 && inject_protocol_pipe < 0 && inject_slot_pipe < 0) begin
      if (full_since < 0)
        full_since = cycle;
    end else begin
      full_since = -1;
    end

    // update stream
    if (upd_running && upd_pos < upd_end) begin
      if (!upd_valid && upd_gap_percent > 0 && random_below(100) < upd_gap_percent) begin
        upd_valid = 1'b0;
      end else begin
        upd_valid = 1'b1;
        upd_data = cmd_words[upd_pos];
      end
    end else begin
      upd_valid = 1'b0;
      upd_data = '0;
    end
  endtask

  // core cycle: sample

  function automatic int match_stage(input expect_t entry, input logic [16:0] seen, input int from);
    for (int stage = from; stage <= 3; stage++)
      if (entry.value[stage] == seen)
        return stage;
    return -1;
  endfunction

  task automatic note_versions(input expect_t entry, input logic [16:0] seen);
    int low;
    int high;
    int id;

    low = match_stage(entry, seen, 0);
    if (low < 0 || int'(entry.phase) >= MAX_PHASE_IDS)
      return;
    high = low;
    while (high < 3 && entry.value[high + 1] == seen)
      high++;
    id = int'(entry.phase);
    for (int stage = 1; stage <= 3; stage++) begin
      if (high < stage && longint'(entry.issued) > last_older[id][stage])
        last_older[id][stage] = longint'(entry.issued);
      if (low >= stage && (first_newer[id][stage] < 0 || longint'(entry.issued) < first_newer[id][stage]))
        first_newer[id][stage] = longint'(entry.issued);
    end
  endtask

  // The cycle in which a phase's commit took effect, when the lookups pin it
  // down to one cycle in which a commit can issue, else -1.
  function automatic longint commit_taken(input int id, input int stage);
    longint found;
    found = -1;
    if (last_older[id][stage] < 0 || first_newer[id][stage] < 0)
      return -1;
    for (longint at = last_older[id][stage] + 1; at < first_newer[id][stage] && at <= WATCHDOG_CYCLES; at++) begin
      if (commit_cycle[at]) begin
        if (found >= 0)
          return -1;
        found = at;
      end
    end
    return found;
  endfunction

  task automatic check_versions();
    longint taken;
    bit possible;
    string allowed;

    if (versions_checked)
      return;
    versions_checked = 1'b1;
    allowed = "slot";
    if (idle_commits)
      allowed = "slot or idle cycle";
    for (int id = 0; id <= phase_id && id < MAX_PHASE_IDS; id++) begin
      for (int stage = 1; stage <= phase_stages; stage++) begin
        if (last_older[id][stage] < 0 || first_newer[id][stage] < 0)
          continue;
        if (last_older[id][stage] >= first_newer[id][stage]) begin
          fail($sformatf("phase %0d: a lookup of cycle %0d saw a version older than one of cycle %0d",
                         phase_index[id], last_older[id][stage], first_newer[id][stage]));
          continue;
        end
        possible = 1'b0;
        for (longint at = last_older[id][stage] + 1; at < first_newer[id][stage] && at <= WATCHDOG_CYCLES; at++)
          possible |= commit_cycle[at];
        if (!possible)
          fail($sformatf("phase %0d: commit %0d took effect between lookups of cycles %0d and %0d, with no %s between",
                         phase_index[id], stage, last_older[id][stage], first_newer[id][stage], allowed));
        taken = commit_taken(id, stage);
        if (taken >= 0 && !slot_cycle(taken))
          idle_cycle_commits++;
      end
    end
  endtask

  task automatic check_result(input int pipe, input expect_t entry);
    logic [16:0] seen;
    int latency;
    int stage;
    int last_stage;
    longint frame;

    seen = {rsp_hit[pipe], rsp_nexthop[pipe]};
    latency = int'(cycle - longint'(entry.issued));
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("pipe %0d: result after %0d cycles, expected %0d", pipe, latency, LATENCY));
    if (rsp_tag[pipe] !== entry.tag)
      fail($sformatf("pipe %0d: tag %02x, expected %02x (request of cycle %0d)", pipe, rsp_tag[pipe], entry.tag,
                     entry.issued));
    note_versions(entry, seen);
    if (entry.exact) begin
      if (seen !== entry.value[3])
        fail($sformatf("pipe %0d: key %012x gave %05x, expected %05x (settled table, cycle %0d)", pipe, entry.key,
                       seen, entry.value[3], entry.issued));
      return;
    end
    if (int'(entry.phase) != floor_phase) begin
      floor_phase = int'(entry.phase);
      floor_stage = 0;
    end
    stage = match_stage(entry, seen, floor_stage);
    if (stage < 0) begin
      if (match_stage(entry, seen, 0) >= 0)
        fail($sformatf("pipe %0d: key %012x gave %05x of an older table after a newer one (cycle %0d)", pipe,
                       entry.key, seen, entry.issued));
      else
        fail($sformatf("pipe %0d: key %012x gave %05x, expected one of %05x %05x %05x %05x (cycle %0d)", pipe,
                       entry.key, seen, entry.value[0], entry.value[1], entry.value[2], entry.value[3],
                       entry.issued));
      return;
    end
    floor_stage = stage;

    // A result fits a range of stages. Within one frame the table is fixed, so
    // the ranges of its results must overlap unless a commit landed mid-frame.
    last_stage = stage;
    while (last_stage < 3 && entry.value[last_stage + 1] == seen)
      last_stage++;
    frame = (longint'(entry.issued) - SLOT_OFFSET) / FRAME;
    if (frame != stage_frame || int'(entry.phase) != stage_phase) begin
      stage_frame = frame;
      stage_phase = int'(entry.phase);
      frame_low = stage;
      frame_high = last_stage;
    end else begin
      if (stage > frame_low)
        frame_low = stage;
      if (last_stage < frame_high)
        frame_high = last_stage;
      if (frame_low > frame_high) begin
        mid_frame_switches++;
        if (!mid_frame_allowed)
          fail($sformatf("table changed inside the frame of cycle %0d (a commit outside a slot)", entry.issued));
        frame_low = stage;
        frame_high = last_stage;
      end
    end
  endtask

  task automatic sample_core();
    expect_t entry;
    bit window_steady;

    if (!checking)
      return;

    // the core reset clears the pipeline at edge F + 4
    if (core_reset_pending_flush && cycle >= core_reset_f + 4) begin
      for (int pipe = 0; pipe < 4; pipe++)
        while (pending[pipe].size() > 0 && longint'(pending[pipe][0].issued) < core_reset_f)
          void'(pending[pipe].pop_front());
      core_reset_pending_flush = 1'b0;
    end

    for (int pipe = 0; pipe < 4; pipe++) begin
      if (rsp_valid[pipe] !== 1'b1) begin
        if (rsp_valid[pipe] !== 1'b0 || rsp_hit[pipe] !== 1'b0 || rsp_nexthop[pipe] !== 16'h0 || rsp_tag[pipe] !== 8'h0)
          fail($sformatf("pipe %0d: result outputs %b %b %04x %02x without a result", pipe, rsp_valid[pipe],
                         rsp_hit[pipe], rsp_nexthop[pipe], rsp_tag[pipe]));
      end else if (pending[pipe].size() == 0) begin
        fail($sformatf("pipe %0d: result with no request outstanding (tag %02x)", pipe, rsp_tag[pipe]));
      end else begin
        entry = pending[pipe].pop_front();
        if (watching)
          watch_result(pipe, entry);
        else
          check_result(pipe, entry);
        results_seen++;
        window_results++;
      end
      while (pending[pipe].size() > 0 && cycle - longint'(pending[pipe][0].issued) > LATENCY + 2) begin
        entry = pending[pipe].pop_front();
        fail($sformatf("pipe %0d: no result for the request of cycle %0d (tag %02x)", pipe, entry.issued, entry.tag));
      end
    end

    // results per frame, counted at the result pins
    if (cycle >= SLOT_OFFSET + LATENCY && (cycle - SLOT_OFFSET - LATENCY) % FRAME == FRAME - 1) begin
      window_steady = full_since >= 0 && full_since <= cycle - FRAME + 1 - LATENCY - 1;
      if (window_steady) begin
        steady_windows++;
        if (window_results < min_window)
          min_window = window_results;
        if (window_results > max_window)
          max_window = window_results;
      end
      window_results = 0;
    end

    // update stream handshake
    if (upd_valid && upd_ready === 1'b1) begin
      if (core_reset_f >= 0 && cycle >= core_reset_f + 1 && (core_reset_e < 0 || cycle <= core_reset_e + 2))
        fail($sformatf("update word taken at edge %0d, core reset sampled at edge %0d", cycle + 1, core_reset_f));
      if (upd_gap_watch && upd_last_accept >= 0 && cycle - upd_last_accept > upd_max_gap)
        upd_max_gap = int'(cycle - upd_last_accept);
      upd_last_accept = cycle;
      upd_pos++;
    end else if (upd_ready !== 1'b0 && upd_ready !== 1'b1) begin
      fail("upd_ready is unknown");
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.25);
      drive_core();
      @(negedge clk);
      sample_core();
    end
  end

  // APB

  task automatic sample_apb();
    if (!apb_checking)
      return;
    if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) && apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata %08x outside the last cycle of a read", apb_prdata));
    if (apb_reset_f >= 0 && apb_cycle >= apb_reset_f + 1 && (apb_reset_e < 0 || apb_cycle <= apb_reset_e + 2)
        && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b in APB cycle %0d, APB reset sampled at edge %0d", apb_pready, apb_cycle,
                     apb_reset_f));
  endtask

  initial begin
    forever begin
      @(posedge apb_pclk);
      apb_cycle++;
      @(negedge apb_pclk);
      sample_apb();
    end
  end

  // One APB access whose setup cycle starts now, a little after a rising edge.
  task automatic apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
    int waited;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited >= APB_WAIT_LIMIT)
        fatal($sformatf("apb: no response to %s of 0x%03x within %0d APB cycles", kind, address,
                        APB_WAIT_LIMIT));
    end
    if (waited > apb_max_wait)
      apb_max_wait = waited;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    #1.0;
    apb_access_now(write, address, data, read_data, error);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03x completed with pslverr %b", address, error));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, value, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %03x completed with pslverr %b", address, error));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s (%03x) reads %08x, expected %08x", what, address, value, expected));
  endtask

  task automatic expect_error_access(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    logic error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b1)
      fail($sformatf("%s: access to %03x completed with pslverr %b, expected 1", what, address, error));
    if (!write && value !== 32'h0)
      fail($sformatf("%s: access to %03x read %08x, expected 0", what, address, value));
  endtask

  // Counter read against a bench count that moves during the access.
  task automatic expect_idle_cycles(input string what);
    longint low;
    longint high;
    logic [31:0] value;
    low = idle_count;
    read_reg(IDLE_CYCLES, value);
    high = idle_count;
    if (longint'(value) < low - 2 || longint'(value) > high)
      fail($sformatf("%s: IDLE_CYCLES %0d outside %0d to %0d", what, value, low, high));
  endtask

  task automatic debug_read(input logic [2:0] memory, input logic [7:0] address, output logic [127:0] line);
    logic [31:0] word;
    write_reg(DBG_ADDR, {21'h0, memory, address});
    for (int part = 0; part < 4; part++) begin
      read_reg(DBG_DATA + 12'(4 * part), word);
      line[32 * part +: 32] = word;
    end
  endtask

  task automatic check_debug_reads();
    logic [143:0] entry;
    logic [127:0] line;
    for (int index = 1; index <= debug_total; index++) begin
      entry = debug_table[index];
      debug_read(entry[138:136], entry[135:128], line);
      if (line !== entry[127:0])
        fail($sformatf("debug read of memory %0d line %02x: %032x, expected %032x", entry[138:136],
                       entry[135:128], line, entry[127:0]));
    end
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words_taken(input int position, input int limit);
    int waited = 0;
    while (upd_pos < position) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("update stream: word %0d of %0d not taken within %0d cycles", upd_pos, position, limit));
    end
  endtask

  task automatic wait_words_sent(input int limit);
    wait_words_taken(upd_end, limit);
  endtask

  task automatic poll_reg(input logic [11:0] address, input longint target, input int limit, input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_reg(address, value);
      if (longint'(value) == target)
        return;
      if (longint'(value) > target) begin
        fail($sformatf("%s reads %0d, beyond the expected %0d", what, value, target));
        return;
      end
      if (cycle - start > limit)
        fatal($sformatf("%s still %0d after %0d cycles, expected %0d", what, value, limit, target));
      wait_cycles(16);
    end
  endtask

  // phases

  task automatic begin_phase(input int index, input bit stream);
    logic [127:0] entry;
    entry = phase_table[index + 1];
    phase_id++;
    if (phase_id < MAX_PHASE_IDS)
      phase_index[phase_id] = index;
    lookup_start = int'(entry[111:96]);
    lookup_count = int'(entry[95:80]);
    for (int pipe = 0; pipe < 4; pipe++)
      entry_position[pipe] = lookup_count > 0 ? (pipe * lookup_count / 4) : 0;
    exact_mode = 1'b0;
    lookup_pipes = entry[7:4] != 4'h0 ? entry[7:4] : 4'hF;
    exp_line_writes += longint'(entry[79:64]);
    exp_commits += longint'(entry[63:48]);
    exp_fences += longint'(entry[47:40]);
    exp_errors |= entry[36:32];
    if (entry[23:16] == 8'hFF)
      holds_known = 1'b0;
    else
      exp_holds += longint'(entry[23:16]);
    upd_end = int'(entry[127:112]);
    upd_running = stream;

    // One slot issues at least one item unless it is held, and an item can
    // miss one slot while its version settles.
    phase_limit = 4000 + 2 * FRAME * (int'(entry[79:64]) + int'(entry[63:48]) + int'(entry[47:40])
                                      + (entry[23:16] == 8'hFF ? 16 : int'(entry[23:16])));
  endtask

  task automatic check_counters(input string where);
    expect_reg(LINE_WRITES, 32'(exp_line_writes), {where, ": LINE_WRITES"});
    expect_reg(COMMITS, 32'(exp_commits), {where, ": COMMITS"});
    if (holds_known)
      expect_reg(HOLDS, 32'(exp_holds), {where, ": HOLDS"});
    expect_reg(ERRORS, {27'h0, exp_errors}, {where, ": ERRORS"});
  endtask

  // The settled table is checked long enough for every pipe to send every key.
  task automatic finish_phase(input int index, input int exact_cycles);
    int covering;
    wait_words_sent(phase_limit);
    poll_reg(FENCES, exp_fences, phase_limit, $sformatf("phase %0d: FENCES", index));
    exact_mode = 1'b1;
    covering = lookup_count + lookup_count / (FRAME - 1) + LATENCY + 4;
    wait_cycles(covering > exact_cycles ? covering : exact_cycles);
    check_counters($sformatf("phase %0d", index));
  endtask

  task automatic run_phase(input int index, input int exact_cycles);
    int saved_mode;
    saved_mode = lookup_mode;
    if (phase_table[index + 1][0]) begin
      lookup_mode = MODE_OFF;
    end else if (phase_table[index + 1][PHASE_TIMED_BIT]) begin
      lookup_mode = MODE_TIMED;
      lookup_offset = int'(phase_table[index + 1][15:8]);
    end
    begin_phase(index, 1'b1);
    finish_phase(index, exact_cycles);
    lookup_mode = saved_mode;
    lookup_pipes = 4'hF;
  endtask

  task automatic load_case(input string name);
    case_name = name;
    $readmemh({"tests/cases/", name, "_cmd.hex"}, cmd_words);
    $readmemh({"tests/cases/", name, "_lkp.hex"}, lookup_table);
    $readmemh({"tests/cases/", name, "_phase.hex"}, phase_table);
    $readmemh({"tests/cases/", name, "_dbg.hex"}, debug_table);
    phase_total = int'(phase_table[0][31:0]);
    debug_total = int'(debug_table[0][31:0]);
    if (phase_total < 1 || phase_total > MAX_PHASES)
      fail($sformatf("vectors for %s missing or unreadable", name));
  endtask

  // resets

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b0;
    core_reset_f = cycle + 1;
    core_reset_e = -1;
    core_reset_pending_flush = 1'b1;
    no_take_from = cycle + 1;
    no_take_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // Releases rst_n so that the first cycle in which lookups are taken is not a slot.
  task automatic release_core_reset();
    @(posedge clk);
    while (slot_cycle(cycle + 3 + 1))
      @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    note_core_release();
  endtask

  task automatic note_core_release();
    core_reset_e = cycle + 1;
    no_take_until = core_reset_e + 2;
    count_from = core_reset_e + 3;
    for (int pipe = 0; pipe < 4; pipe++) begin
      taken_count[pipe] = 0;
      proto_count[pipe] = 0;
    end
    idle_count = 0;
    first_cycle_taken = 0;
    exp_errors = '0;
    exp_line_writes = 0;
    exp_commits = 0;
    exp_fences = 0;
    exp_holds = 0;
  endtask

  task automatic start_bench();
    for (int id = 0; id < phase_id_limit; id++)
      for (int stage = 0; stage <= phase_stages; stage++) begin
        last_older[id][stage] = -1;
        first_newer[id][stage] = -1;
      end
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_key[pipe] = '0;
      req_tag[pipe] = '0;
      tag_next[pipe] = 8'(pipe * 64);
      taken_count[pipe] = 0;
      proto_count[pipe] = 0;
      counted_left[pipe] = 0;
      entry_position[pipe] = 0;
    end

    // lookups on every pipe from power-up on, with no slot
    if (test_name == "idle_after_reset") begin
      slots_planned = 1'b1;
      lookup_mode = MODE_FULL;
      no_take_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(12);
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    apb_reset_e = apb_cycle + 1;
    release_core_reset();
    core_reset_f = -1;
    core_reset_pending_flush = 1'b0;
    wait (cycle >= core_reset_e + 3);
    checking = 1'b1;
    wait (apb_cycle >= apb_reset_e + 3);
    @(posedge apb_pclk);
    apb_checking = 1'b1;
  endtask

  // end of run

  task automatic final_checks();
    lookup_mode = MODE_OFF;
    upd_running = 1'b0;
    wait_cycles(LATENCY + 8);
    for (int pipe = 0; pipe < 4; pipe++) begin
      expect_reg(LOOKUPS + 12'(4 * pipe), 32'(taken_count[pipe]), $sformatf("LOOKUPS%0d", pipe));
      expect_reg(PROTO_ERRS + 12'(4 * pipe), 32'(proto_count[pipe]), $sformatf("PROTO_ERRS%0d", pipe));
    end
    expect_idle_cycles("end of run");
    for (int pipe = 0; pipe < 4; pipe++)
      if (pending[pipe].size() != 0)
        fail($sformatf("pipe %0d: %0d requests without a result at the end", pipe, pending[pipe].size()));
  endtask

  task automatic finish_run();
    if (test_name == "workload") begin
      if (steady_windows == 0)
        fail("no steady frame measured");
      else if (min_window != 4 * (FRAME - 1) || max_window != 4 * (FRAME - 1))
        fail($sformatf("results per frame between %0d and %0d, expected %0d", min_window, max_window,
                       4 * (FRAME - 1)));
      $display("FIGURE lookups_per_frame %0d", steady_windows > 0 ? min_window : 0);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("workload: %0d results, %0d steady frames, latency %0d to %0d cycles", results_seen, steady_windows,
               min_latency, max_latency);
    end
    check_versions();
    if (results_seen == 0 && test_name != "queue_full")
      fail("no lookup result was checked");
    $display("%s: %0d results checked, %0d errors, %0d cycles, longest APB wait %0d cycles", test_name,
             results_seen, error_count, cycle, apb_max_wait);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failure: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fatal($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
  end

  // runs

  task automatic run_stream(input int exact_cycles, input int mode);
    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    lookup_mode = mode;
    for (int index = 1; index < phase_total; index++)
      run_phase(index, exact_cycles);
  endtask

  task automatic test_slot_errors();
    logic [31:0] value;
    longint writes_before;
    longint commits_before;

    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    lookup_mode = MODE_FULL;

    // every slot mismatched: the queued work must not issue
    writes_before = exp_line_writes;
    commits_before = exp_commits;
    mismatch_pipe = 3;
    begin_phase(1, 1'b1);
    wait_words_sent(20000);
    wait_cycles(6 * FRAME);
    expect_reg(LINE_WRITES, 32'(writes_before), "mismatched slots: LINE_WRITES");
    expect_reg(COMMITS, 32'(commits_before), "mismatched slots: COMMITS");
    read_reg(ERRORS, value);
    if (!value[1])
      fail($sformatf("mismatched slots: ERRORS %08x without SLOT_MISMATCH", value));
    mismatch_pipe = -1;
    finish_phase(1, 64);

    // write one to clear
    write_reg(ERRORS, 32'h2);
    exp_errors &= ~ERR_SLOT_MISMATCH;
    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after clearing SLOT_MISMATCH");

    // a lone slot strobe outside the slot cycle
    inject_slot_pipe = 1;
    wait (inject_slot_pipe < 0);
    wait_cycles(8);
    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after a lone slot strobe");
    write_reg(ERRORS, 32'h2);
    exp_errors &= ~ERR_SLOT_MISMATCH;

    // valid and slot together, outside and inside a slot cycle
    inject_protocol_at_slot = 1'b0;
    inject_protocol_pipe = 2;
    wait (inject_protocol_pipe < 0);
    inject_protocol_at_slot = 1'b1;
    inject_protocol_pipe = 0;
    wait (inject_protocol_pipe < 0);
    wait_cycles(LATENCY + 8);
    expect_reg(PROTO_ERRS + 12'h8, 32'(proto_count[2]), "PROTO_ERRS2");
    expect_reg(PROTO_ERRS + 12'h0, 32'(proto_count[0]), "PROTO_ERRS0");
    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after protocol errors");
    if (exp_errors != (ERR_PROTOCOL | ERR_SLOT_MISMATCH))
      fail($sformatf("bench: expected ERRORS %02x after the injections", exp_errors));

    // clear one bit at a time, and a write of 0 changes nothing
    write_reg(ERRORS, 32'h10);
    exp_errors &= ~ERR_PROTOCOL;
    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after clearing PROTOCOL");
    write_reg(ERRORS, 32'h0);
    expect_reg(ERRORS, {27'h0, exp_errors}, "ERRORS after writing 0");
    write_reg(ERRORS, 32'h2);
    exp_errors = '0;
    expect_reg(ERRORS, 32'h0, "ERRORS after clearing all");

    for (int index = 2; index < phase_total; index++)
      run_phase(index, 64);
  endtask

  task automatic test_queue_full();
    int filled;
    int last_position;
    int still;
    int skip_cycles;
    int fence_cycles;

    // engine stopped: fill the queue until it refuses
    lookup_mode = MODE_FULL;
    begin_phase(0, 1'b1);
    upd_gap_watch = 1'b1;
    last_position = -1;
    still = 0;
    while (still < 64) begin
      @(posedge clk);
      if (upd_pos == last_position)
        still++;
      else
        still = 0;
      last_position = upd_pos;
      if (cycle > 20000)
        break;
    end
    upd_gap_watch = 1'b0;
    filled = upd_pos;
    if (filled != 256)
      fail($sformatf("queue took %0d words with the engine stopped, expected 256", filled));
    if (upd_max_gap > 2)
      fail($sformatf("queue took a word only every %0d cycles while filling", upd_max_gap));
    expect_reg(STATUS, 32'h804, "STATUS with a full queue");
    wait_cycles(64);
    if (upd_pos != filled)
      fail("a word was taken by the full queue");

    // enable: every word must be executed, in order
    write_reg(CTRL, 32'h1);
    finish_phase(0, 64);
    check_debug_reads();
    expect_reg(STATUS, 32'h2, "STATUS after the queue drained");

    // With no write in flight a FENCE has nothing to wait for, so a queue of
    // fences must drain about as fast as a queue of skipped words.
    drain_full_queue(1, skip_cycles);
    write_reg(ERRORS, 32'h4);
    exp_errors &= ~5'h04;
    drain_full_queue(2, fence_cycles);
    write_reg(ERRORS, 32'h4);
    exp_errors &= ~5'h04;
    $display("queue_full: a full queue drained in %0d cycles with 255 skipped words, %0d with 255 fences",
             skip_cycles, fence_cycles);
    if (fence_cycles > 2 * skip_cycles)
      fail($sformatf("255 fences with no write in flight took %0d cycles to drain, 255 skipped words %0d",
                     fence_cycles, skip_cycles));
    expect_reg(ERRORS, 32'h0, "ERRORS after the skipped words");
    expect_reg(STATUS, 32'h2, "STATUS after the fences");
  endtask

  // Fills the queue with a phase's 256 words while the engine is stopped, then
  // gives the cycles from the enable to the last fence.
  task automatic drain_full_queue(input int index, output int cycles);
    logic [31:0] value;
    longint start;

    write_reg(CTRL, 32'h0);
    begin_phase(index, 1'b1);
    if (upd_end - upd_pos != 256)
      fatal($sformatf("bench: phase %0d has %0d words, not a full queue", index, upd_end - upd_pos));
    wait_words_sent(phase_limit);
    wait_cycles(8);
    start = cycle;
    write_reg(CTRL, 32'h1);
    forever begin
      read_reg(FENCES, value);
      if (longint'(value) >= exp_fences)
        break;
      if (cycle - start > phase_limit)
        fatal($sformatf("phase %0d: FENCES still %0d after %0d cycles, expected %0d", index, value, phase_limit,
                        exp_fences));
    end
    cycles = int'(cycle - start);
    finish_phase(index, 32);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped [8];

    // reset values
    expect_reg(CTRL, 32'h0, "CTRL reset value");
    expect_reg(ID, 32'h414C504D, "ID");
    expect_reg(STATUS, 32'h2, "STATUS reset value");
    expect_reg(ERRORS, 32'h0, "ERRORS reset value");
    expect_reg(LINE_WRITES, 32'h0, "LINE_WRITES reset value");
    expect_reg(COMMITS, 32'h0, "COMMITS reset value");
    expect_reg(HOLDS, 32'h0, "HOLDS reset value");
    expect_reg(FENCES, 32'h0, "FENCES reset value");
    expect_idle_cycles("after reset");
    for (int pipe = 0; pipe < 4; pipe++) begin
      expect_reg(LOOKUPS + 12'(4 * pipe), 32'h0, $sformatf("LOOKUPS%0d reset value", pipe));
      expect_reg(PROTO_ERRS + 12'(4 * pipe), 32'h0, $sformatf("PROTO_ERRS%0d reset value", pipe));
      expect_reg(DBG_DATA + 12'(4 * pipe), 32'h0, $sformatf("DBG_DATA%0d reset value", pipe));
    end
    expect_reg(DBG_ADDR, 32'h0, "DBG_ADDR reset value");

    // CTRL: bit 0, and bit 1 only where the revision has it
    write_reg(CTRL, 32'hFFFF_FFFF);
    read_reg(CTRL, value);
    if (value !== 32'h1 && value !== 32'h3)
      fail($sformatf("CTRL reads %08x after writing all ones", value));
    write_reg(CTRL, 32'h0);
    expect_reg(CTRL, 32'h0, "CTRL after writing 0");
    write_reg(CTRL, 32'h1);
    expect_reg(CTRL, 32'h1, "CTRL after writing 1");

    // writes to read-only registers
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(LINE_WRITES, 32'h1234);
    write_reg(FENCES, 32'h55);
    write_reg(LOOKUPS, 32'h99);
    write_reg(DBG_DATA, 32'hFFFF_FFFF);
    expect_reg(ID, 32'h414C504D, "ID after a write");
    expect_reg(STATUS, 32'h2, "STATUS after a write");
    expect_reg(LINE_WRITES, 32'h0, "LINE_WRITES after a write");
    expect_reg(FENCES, 32'h0, "FENCES after a write");
    expect_reg(LOOKUPS, 32'h0, "LOOKUPS0 after a write");
    expect_reg(DBG_DATA, 32'h0, "DBG_DATA0 after a write");

    // unmapped offsets
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h034, 12'h03C, 12'h064, 12'h080, 12'hFFC};
    foreach (unmapped[index])
      expect_error_access(1'b0, unmapped[index], "unmapped offset");
    expect_error_access(1'b1, 12'h018, "unmapped offset");
    expect_error_access(1'b1, 12'h100, "unmapped offset");

    // lookup and idle counters against what was driven
    begin_phase(0, 1'b0);
    for (int pipe = 0; pipe < 4; pipe++)
      counted_left[pipe] = 5 + 7 * pipe;
    lookup_mode = MODE_COUNTED;
    wait (counted_left[0] == 0 && counted_left[1] == 0 && counted_left[2] == 0 && counted_left[3] == 0);
    lookup_mode = MODE_OFF;
    wait_cycles(LATENCY + 8);
    for (int pipe = 0; pipe < 4; pipe++)
      expect_reg(LOOKUPS + 12'(4 * pipe), 32'(taken_count[pipe]), $sformatf("LOOKUPS%0d", pipe));
    expect_idle_cycles("after counted lookups");

    // commands, counters and debug reads of every memory kind
    upd_running = 1'b1;
    finish_phase(0, 32);
    expect_reg(FENCES, 32'(exp_fences), "FENCES");
    check_debug_reads();
    expect_reg(DBG_ADDR, {21'h0, debug_table[debug_total][138:128]}, "DBG_ADDR after a debug read");
    expect_reg(STATUS, 32'h2, "STATUS when idle");
  endtask

  task automatic expect_every_counter(input bit nonzero, input string what);
    logic [11:0] counters [4];
    logic [31:0] value;
    counters = '{LINE_WRITES, COMMITS, HOLDS, FENCES};
    foreach (counters[index]) begin
      read_reg(counters[index], value);
      if ((value != 32'h0) != nonzero)
        fail($sformatf("%s: counter %03x reads %08x", what, counters[index], value));
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      read_reg(LOOKUPS + 12'(4 * pipe), value);
      if (nonzero ? value == 32'h0 : value != 32'(taken_count[pipe]))
        fail($sformatf("%s: LOOKUPS%0d reads %0d, %0d taken since the reset", what, pipe, value,
                       taken_count[pipe]));
      read_reg(PROTO_ERRS + 12'(4 * pipe), value);
      if ((value != 32'h0) != nonzero)
        fail($sformatf("%s: PROTO_ERRS%0d reads %0d", what, pipe, value));
    end
    read_reg(ERRORS, value);
    if ((value != 32'h0) != nonzero)
      fail($sformatf("%s: ERRORS reads %08x", what, value));
    if (nonzero) begin
      read_reg(IDLE_CYCLES, value);
      if (value == 32'h0)
        fail($sformatf("%s: IDLE_CYCLES reads 0", what));
    end else begin
      expect_idle_cycles(what);
    end
  endtask

  // A dropped request on every pipe, so that every counter has moved.
  task automatic set_every_counter();
    for (int pipe = 0; pipe < 4; pipe++) begin
      inject_protocol_at_slot = 1'b0;
      inject_protocol_pipe = pipe;
      wait (inject_protocol_pipe < 0);
    end
    wait_cycles(LATENCY + 8);
    expect_every_counter(1'b1, "before the core reset");
  endtask

  // The phase's words go out just after a slot, so its line write issues in
  // the next slot. rst_n is then low at exactly one rising edge, and the core
  // logic is reset once, at the end of cycle OFFSET of that slot, before the
  // write reaches its memory. The next phase starts on an empty table.
  task automatic run_pulse(input int index);
    longint slot;
    int offset;

    offset = int'(phase_table[index + 1][15:8]);
    slot = next_slot(cycle);
    wait (cycle >= slot + 1);
    begin_phase(index, 1'b1);
    wait (cycle >= slot + FRAME + offset - 4);
    if (upd_pos != upd_end)
      fail($sformatf("bench: words of phase %0d not taken before the reset pulse", index));
    #(period_ns * 0.1);
    rst_n = 1'b0;
    core_reset_f = cycle + 1;
    core_reset_e = -1;
    core_reset_pending_flush = 1'b1;
    no_take_from = cycle + 1;
    no_take_until = 64'h7FFF_FFFF_FFFF_FFFF;
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    note_core_release();
    begin_phase(index + 1, 1'b0);

    // lookups right after the reset, then the counters from zero
    wait (cycle >= core_reset_e + 40);
    lookup_mode = MODE_OFF;
    wait_cycles(LATENCY + 8);
    if (first_cycle_taken != 4)
      fail($sformatf("bench drove %0d lookups in the first cycle after the reset pulse", first_cycle_taken));
    expect_every_counter(1'b0, $sformatf("after the reset pulse of phase %0d", index));
    lookup_mode = MODE_FULL;
    upd_running = 1'b1;
    finish_phase(index + 1, 64);
  endtask

  task automatic run_long_reset(input int index);
    logic [31:0] value;
    logic error;
    int cut;

    // mid-traffic, with a command half sent
    begin_phase(index, 1'b1);
    cut = -1;
    for (int word = int'(phase_table[index][127:112]) + 3; word < upd_end - 2; word++)
      if (cmd_words[word][63:60] == 4'h1 && cut < 0)
        cut = word + 2;
    if (cut < 0)
      fail("bench: no line write to cut in the core reset phase");
    wait_words_taken(cut, 4000);
    assert_core_reset();

    // from edge F + 2 the queue must not take a word: present the next stream
    wait (cycle >= core_reset_f + 1);
    upd_pos = int'(phase_table[index + 1][127:112]);
    upd_end = int'(phase_table[index + 2][127:112]);

    // register accesses during the reset
    apb_access(1'b0, LOOKUPS, 32'h0, value, error);
    if (error !== 1'b1 || value !== 32'h0)
      fail($sformatf("LOOKUPS0 during core reset: pslverr %b data %08x, expected 1 and 0", error, value));
    apb_access(1'b1, ERRORS, 32'h1F, value, error);
    if (error !== 1'b1)
      fail($sformatf("ERRORS write during core reset: pslverr %b, expected 1", error));
    expect_reg(CTRL, 32'h1, "CTRL during core reset");
    wait_cycles(20);
    release_core_reset();

    // after release: all pivots gone, counters from zero
    begin_phase(index + 1, 1'b1);
    finish_phase(index + 1, 64);
    lookup_mode = MODE_OFF;
    wait_cycles(LATENCY + 8);
    if (first_cycle_taken != 4)
      fail($sformatf("bench drove %0d lookups in the first cycle after reset, expected 4", first_cycle_taken));
    for (int pipe = 0; pipe < 4; pipe++) begin
      expect_reg(LOOKUPS + 12'(4 * pipe), 32'(taken_count[pipe]), $sformatf("LOOKUPS%0d after core reset", pipe));
      expect_reg(PROTO_ERRS + 12'(4 * pipe), 32'h0, $sformatf("PROTO_ERRS%0d after core reset", pipe));
    end
    expect_idle_cycles("after core reset");
    expect_reg(FENCES, 32'h2, "FENCES after core reset");
    check_debug_reads();
    expect_reg(STATUS, 32'h2, "STATUS after core reset");
  endtask

  task automatic test_core_reset();
    logic [15:0] flags;

    write_reg(CTRL, 32'h1);
    lookup_mode = MODE_FULL;
    for (int index = 0; index < phase_total; index++) begin
      flags = phase_table[index + 1][15:0];
      if ((flags & FLAG_PULSE) != 0) begin
        run_pulse(index);
        index++;
      end else if ((flags & FLAG_LONG_RESET) != 0) begin
        run_long_reset(index);
        index++;
      end else begin
        run_phase(index, 64);
        if ((flags & FLAG_COUNTERS_SET) != 0)
          set_every_counter();
      end
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    longint writes_base;
    longint commits_base;
    longint fences_base;

    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    lookup_mode = MODE_FULL;
    writes_base = exp_line_writes;
    commits_base = exp_commits;
    fences_base = exp_fences;
    begin_phase(1, 1'b1);
    wait_words_sent(20000);
    poll_reg(LINE_WRITES, writes_base + 3, 20000, "LINE_WRITES before the APB reset");

    // APB reset during a core-register read
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = STATUS;
    apb_pwrite = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    apb_reset_f = apb_cycle + 1;
    apb_reset_e = -1;
    repeat (6) @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    apb_reset_e = apb_cycle + 1;

    // first access allowed: setup cycle ending at edge E + 3
    wait (apb_cycle >= apb_reset_e + 2);
    #1.0;
    apb_access_now(1'b0, LINE_WRITES, 32'h0, value, error);
    if (error !== 1'b0 || longint'(value) < writes_base + 3 || longint'(value) > writes_base + 16)
      fail($sformatf("first access after APB reset: pslverr %b LINE_WRITES %0d", error, value));
    expect_reg(CTRL, 32'h0, "CTRL after APB reset");

    // the copy in progress finishes, then the engine waits
    poll_reg(LINE_WRITES, writes_base + 16, 20000, "LINE_WRITES after the APB reset");
    wait_cycles(300);
    expect_reg(LINE_WRITES, 32'(writes_base + 16), "LINE_WRITES with the engine stopped");
    expect_reg(COMMITS, 32'(commits_base), "COMMITS with the engine stopped");
    read_reg(STATUS, status);
    if (status[0] !== 1'b0 || status[11:3] == 9'h0)
      fail($sformatf("STATUS %08x with the engine stopped: expected idle with words queued", status));
    wait_cycles(100);
    expect_reg(STATUS, status, "STATUS with the engine stopped, again");
    if (int'(status[11:3]) > upd_end - int'(phase_table[1][127:112]) - 1)
      fail($sformatf("queue level %0d with the engine stopped: more than the words after the copy", status[11:3]));
    $display("apb_reset: engine stopped with %0d words queued", status[11:3]);

    write_reg(CTRL, 32'h1);
    finish_phase(1, 64);
  endtask

  task automatic test_idle_commit();
    logic [31:0] value;
    bit revised;

    write_reg(CTRL, 32'h3);
    read_reg(CTRL, value);
    revised = value[1];
    if (value !== 32'h1 && value !== 32'h3)
      fail($sformatf("CTRL reads %08x after writing 3", value));
    mid_frame_allowed = revised;
    idle_commits = revised;
    if (revised)
      $display("idle_commit: late-change revision (CTRL bit 1 reads 1)");
    else
      $display("idle_commit: base revision (CTRL bit 1 reads 0)");
    run_phase(0, 32);
    lookup_mode = MODE_IDLE_GAP;
    for (int index = 1; index < phase_total; index++)
      run_phase(index, 96);
    check_versions();
    if (revised && idle_cycle_commits == 0)
      fail("late-change revision: no commit took effect in an idle cycle");
    $display("idle_commit: %0d table changes inside a frame, %0d commits placed in an idle cycle",
             mid_frame_switches, idle_cycle_commits);
  endtask

  task automatic test_random(input int seed);
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    lookup_mode = MODE_RANDOM;
    upd_gap_percent = 30;
    for (int index = 1; index < phase_total; index++) begin
      lookup_density = 40 + random_below(61);
      random_protocol_percent = random_below(3) == 0 ? 1 : 0;
      random_mismatch_percent = random_below(4) == 0 ? 10 : 0;
      run_phase(index, 32 + random_below(96));
      random_protocol_percent = 0;
      random_mismatch_percent = 0;
    end
  endtask

  // Planned slots

  task automatic plan_slot(input longint at);
    if (at <= cycle + 1 || at > WATCHDOG_CYCLES)
      fatal($sformatf("bench: slot planned for cycle %0d in cycle %0d", at, cycle));
    slot_planned[at] = 1'b1;
    if (at > last_planned)
      last_planned = at;
  endtask

  task automatic plan_slots(input longint first, input int spacing, input longint last);
    for (longint at = first; at <= last; at += spacing)
      plan_slot(at);
  endtask

  task automatic cancel_slots();
    for (longint at = cycle + 2; at <= last_planned; at++)
      slot_planned[at] = 1'b0;
  endtask

  function automatic string memory_name(input int memory);
    case (memory)
      0: return "L1";
      1: return "L2 bank 0";
      2: return "L2 bank 1";
      3: return "leaves";
      default: return "pivots";
    endcase
  endfunction

  // Live lines
  //
  // In the slot_spacing and held_write runs each lookup entry of a phase
  // stands for one work item, in queue order: a key whose result the item
  // changes, with that result before (value 0) and after (value 1). The bench
  // keeps, for each item, the last lookup that still saw the old result and
  // the first that saw the new one, and a slot must lie between them. In a
  // held-write phase item 0 is the commit that retires the version which the
  // line write, item 1, reuses. Its lookups that still give the old result
  // are the ones that carry that version.

  localparam int MAX_ITEMS = 2;

  bit watch_held = 1'b0;
  int watch_count = 0;
  longint watch_from = 0;
  logic [47:0] item_key [MAX_ITEMS];
  logic [16:0] item_old [MAX_ITEMS];
  logic [16:0] item_new [MAX_ITEMS];
  longint item_last_old [MAX_ITEMS];
  longint item_first_new [MAX_ITEMS];
  bit item_stray [MAX_ITEMS];
  longint item_slot [MAX_ITEMS];
  string second_item = "the held line write";
  bit carried [WATCHDOG_CYCLES + 1];

  function automatic string item_name(input int item);
    if (watch_held && item == 0)
      return "the commit";
    if (watch_held)
      return second_item;
    return $sformatf("line write %0d of %0d", item + 1, watch_count);
  endfunction

  task automatic watch_begin(input bit held);
    logic [127:0] line;
    watch_held = held;
    watch_count = lookup_count;
    watch_from = cycle;
    if (watch_count < 1 || watch_count > MAX_ITEMS)
      fatal($sformatf("bench: %0d items in a live-line phase", watch_count));
    for (int item = 0; item < watch_count; item++) begin
      line = lookup_table[lookup_start + item];
      item_key[item] = line[127:80];
      item_old[item] = line[76:60];
      item_new[item] = line[56:40];
      item_last_old[item] = -1;
      item_first_new[item] = -1;
      item_stray[item] = 1'b0;
    end
    watching = 1'b1;
  endtask

  task automatic watch_result(input int pipe, input expect_t entry);
    logic [16:0] seen;
    longint issued;
    int item;

    seen = {rsp_hit[pipe], rsp_nexthop[pipe]};
    issued = longint'(entry.issued);
    if (cycle - issued != LATENCY)
      fail($sformatf("pipe %0d: result after %0d cycles, expected %0d", pipe, cycle - issued, LATENCY));
    if (rsp_tag[pipe] !== entry.tag)
      fail($sformatf("pipe %0d: tag %02x, expected %02x (request of cycle %0d)", pipe, rsp_tag[pipe], entry.tag,
                     issued));
    item = -1;
    for (int index = 0; index < watch_count; index++)
      if (item_key[index] == entry.key)
        item = index;
    if (item < 0) begin
      fail($sformatf("bench: key %012x of cycle %0d is no item's key", entry.key, issued));
      return;
    end

    if (seen === item_old[item]) begin
      if (item_first_new[item] >= 0 && issued >= item_first_new[item])
        fail($sformatf("%s: pipe %0d, lookup of cycle %0d gave the old result %05x after the lookup of cycle %0d gave the new %05x",
                       item_name(item), pipe, issued, seen, item_first_new[item], item_new[item]));
      if (issued > item_last_old[item])
        item_last_old[item] = issued;
      if (watch_held && item == 0 && issued <= WATCHDOG_CYCLES)
        carried[issued] = 1'b1;
    end else if (seen === item_new[item]) begin
      if (issued <= item_last_old[item])
        fail($sformatf("%s: pipe %0d, lookup of cycle %0d gave the new result %05x, but one of cycle %0d gave the old %05x",
                       item_name(item), pipe, issued, seen, item_last_old[item], item_old[item]));
      if (item_first_new[item] < 0 || issued < item_first_new[item])
        item_first_new[item] = issued;
    end else if (!item_stray[item]) begin
      // reported once, since a write lost earlier leaves every later lookup of its line wrong
      item_stray[item] = 1'b1;
      fail($sformatf("%s: pipe %0d, key %012x of cycle %0d gave %05x, expected %05x before the item or %05x after it",
                     item_name(item), pipe, entry.key, issued, seen, item_old[item], item_new[item]));
    end
  endtask

  // A lookup that carries the held write's version, taken in the given cycles
  function automatic longint carrier_between(input longint first, input longint last);
    for (longint at = first; at <= last; at++)
      if (at >= 0 && at <= WATCHDOG_CYCLES && carried[at])
        return at;
    return -1;
  endfunction

  // Each item must take effect at a slot of its phase between its last old
  // and first new lookup, at or after the slot of the item before it, and a
  // second line write not in the same slot. A line write is held at every
  // slot at which a lookup that carries its version is past its pivot select
  // and has not given its result, that is, one taken 14 to 5 cycles before
  // the slot, so it cannot take effect there.
  task automatic watch_check(input string what);
    longint previous;
    bit previous_line;
    bit line;
    longint found;
    longint held_at;

    previous = -1;
    previous_line = 1'b0;
    for (int item = 0; item < watch_count; item++) begin
      line = !(watch_held && item == 0);
      item_slot[item] = -1;
      if (item_first_new[item] < 0) begin
        fail($sformatf("%s: %s was lost, no lookup after it gave its new result %05x; every line write lands with its own slot's bubble",
                       what, item_name(item), item_new[item]));
        continue;
      end
      found = -1;
      held_at = -1;
      for (longint at = item_last_old[item] + 1 > watch_from ? item_last_old[item] + 1 : watch_from;
           at < item_first_new[item] && found < 0; at++) begin
        if (at < 0 || at > WATCHDOG_CYCLES || !commit_cycle[at])
          continue;
        if (at < previous || (at == previous && line && previous_line))
          continue;
        if (line && watch_held && carrier_between(at - 14, at - 5) >= 0) begin
          held_at = at;
          continue;
        end
        found = at;
      end
      if (found >= 0) begin
        item_slot[item] = found;
        previous = found;
        previous_line = line;
      end else if (held_at >= 0) begin
        fail($sformatf("%s: %s took effect between the lookups of cycles %0d and %0d, where the only slot, in cycle %0d, held it (a lookup that carries its version was taken in cycle %0d); a line write lands with the bubble of the slot that issues it",
                       what, item_name(item), item_last_old[item], item_first_new[item], held_at,
                       carrier_between(held_at - 14, held_at - 5)));
      end else begin
        fail($sformatf("%s: %s took effect between the lookups of cycles %0d and %0d, with no slot there that could issue it (the item before it took slot %0d); every item lands with its own slot's bubble",
                       what, item_name(item), item_last_old[item], item_first_new[item], previous));
      end
    end
  endtask

  // The phase's words go out while the pipes leave out slots, and the engine
  // stages its first items. Then come the phase's slots: for two line writes
  // one every `spacing` cycles over 24 cycles, for a held write the slot of
  // the commit ahead of it (s0), the slot 13 cycles later, which must hold it
  // again because its last carrier was taken in cycle s0 - 1, and the next one
  // `spacing` cycles after that. Two slots 24 cycles apart follow for any
  // item that still waits.
  task automatic run_live_phase(input int index);
    logic [127:0] entry;
    int spacing;
    int memory;
    bit held;
    longint first;
    longint last;
    string what;

    entry = phase_table[index + 1];
    spacing = int'(entry[15:8]);
    memory = int'(entry[31:24]);
    held = entry[23:16] != 8'h0;
    if (held)
      what = $sformatf("held write into %s, next slot at spacing %0d after the one that holds it",
                       memory_name(memory), spacing);
    else
      what = $sformatf("two writes into %s at slot spacing %0d", memory_name(memory), spacing);
    fail_context = {what, ": "};

    begin_phase(index, 1'b1);
    watch_begin(held);
    lookup_mode = MODE_FULL;
    wait_words_sent(2000);
    wait_cycles(40);
    first = cycle + 4;
    last = first;
    if (held) begin
      plan_slot(first);
      plan_slot(first + 13);
      last = first + 13 + spacing;
      plan_slot(last);
    end else begin
      for (int offset = 0; offset <= 24; offset += spacing) begin
        last = first + offset;
        plan_slot(last);
      end
    end
    plan_slot(last + 24);
    plan_slot(last + 48);
    wait (cycle >= last + 72);
    lookup_mode = MODE_OFF;
    wait_cycles(LATENCY + 4);
    watching = 1'b0;
    fail_context = "";
    watch_check(what);
    poll_reg(FENCES, exp_fences, 2000, {what, ": FENCES"});
    check_counters(what);
  endtask

  // Commit and reusing write in one slot
  //
  // The phase's words go out while the pipes leave out slots, and its first
  // commit (of an entry that is never installed) waits in the commit register.
  // Slot p issues it. The commit behind it, which retires the version that the
  // line write reuses, is staged only at the end of p + 3, so the slot at
  // s = p + 3 issues nothing. The next slot comes at s + gap, and two more 24
  // and 48 cycles later. From a gap of 7 on the write is ready at s + gap as
  // well, and both must issue there, while lookups taken between s and s + gap
  // still carry the retired version.
  //
  // The pipes look up only the line's own key in cycles s + gap - 14 to
  // s + gap - 5, because a lookup that carries the retired version there would
  // hold the write at s + gap.
  localparam int PAIRED_GAP = 7;

  function automatic string relative_slot(input longint at, input longint slot);
    if (at < 0)
      return "no slot";
    return $sformatf("s + %0d", at - slot);
  endfunction

  task automatic run_early_phase(input int index);
    logic [127:0] entry;
    int gap;
    int memory;
    longint first;
    longint slot;
    string what;

    entry = phase_table[index + 1];
    gap = int'(entry[15:8]);
    memory = int'(entry[31:24]);
    what = $sformatf("commit and write into %s at a gap of %0d after a slot that issues neither", memory_name(memory),
                     gap);
    fail_context = {what, ": "};

    begin_phase(index, 1'b1);
    watch_begin(1'b1);
    lookup_mode = MODE_FULL;
    wait_words_sent(2000);
    wait_cycles(40);
    first = cycle + 14;
    slot = first + 3;
    quiet_from = slot + gap - 14;
    quiet_until = slot + gap - 5;
    plan_slot(first);
    plan_slot(slot);
    plan_slot(slot + gap);
    plan_slot(slot + gap + 24);
    plan_slot(slot + gap + 48);
    wait (cycle >= slot + gap + 72);
    lookup_mode = MODE_OFF;
    wait_cycles(LATENCY + 4);
    watching = 1'b0;
    fail_context = "";
    watch_check(what);
    $display("%s: slot s in cycle %0d, commit took effect at %s, line write at %s", what, slot,
             relative_slot(item_slot[0], slot), relative_slot(item_slot[1], slot));

    // the case must be reached, not only pass
    if (gap >= PAIRED_GAP && item_slot[0] != slot + gap)
      fail($sformatf("bench: %s: the commit took effect at cycle %0d, not with the slot at %0d", what,
                     item_slot[0], slot + gap));
    if (gap >= PAIRED_GAP && item_slot[1] >= 0 && item_slot[1] != slot + gap)
      fail($sformatf("bench: %s: the line write took effect at cycle %0d, not with the commit at %0d", what,
                     item_slot[1], slot + gap));
    poll_reg(FENCES, exp_fences, 2000, {what, ": FENCES"});
    check_counters(what);
  endtask

  task automatic test_early_landing();
    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    slots_planned = 1'b1;
    second_item = "the line write";
    for (int index = 1; index < phase_total; index++)
      run_early_phase(index);
  endtask

  task automatic test_live_lines();
    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    slots_planned = 1'b1;
    for (int index = 1; index < phase_total; index++)
      run_live_phase(index);
  endtask

  // Ordinary updates. The words of each go out while the pipes leave out
  // slots, then a slot comes every `spacing` cycles until the fence is done
  // and the settled table has been checked.
  task automatic test_spaced_update();
    int spacing;

    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    slots_planned = 1'b1;
    mid_frame_allowed = 1'b1;
    lookup_mode = MODE_FULL;
    for (int index = 1; index < phase_total; index++) begin
      spacing = int'(phase_table[index + 1][15:8]);
      fail_context = $sformatf("update at slot spacing %0d after no slots (line writes land with their own slot's bubble): ",
                               spacing);
      begin_phase(index, 1'b1);
      wait_words_sent(2000);
      wait_cycles(40);
      plan_slots(cycle + 4, spacing, cycle + 3000);
      finish_phase(index, 64);
      cancel_slots();
      wait_cycles(LATENCY + 4);
      fail_context = "";
    end
  endtask

  // Debug reads while the engine waits
  //
  // An engine that waits for a slot, or for a payload word, makes no master
  // access, so a debug read is granted at once and the DBG_ADDR write takes the
  // handshake alone: about four APB cycles of wait, and one more for each of
  // the two synchronizers that the clock phases may cost. A wait for a slot
  // would last as long as the pipes leave slots out.
  localparam int DEBUG_WAIT_LIMIT = 8;

  task automatic debug_read_waiting(input int index, input int words_end, input string what);
    logic [143:0] entry;
    logic [127:0] line;
    logic [31:0] word;
    logic error;
    int waited;

    entry = debug_table[index];
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = DBG_ADDR;
    apb_pwdata = {21'h0, entry[138:128]};
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited == DEBUG_WAIT_LIMIT) begin
        fail($sformatf("%s: DBG_ADDR write for memory %0d line %02x still waits after %0d APB cycles, while the engine makes no master access; a debug read waits only for a cycle in which the engine does not use that memory",
                       what, entry[138:136], entry[135:128], waited));
        // a slot and the rest of the words let the engine go on, which ends the access
        plan_slot(cycle + 4);
        upd_end = words_end;
      end
      if (waited >= APB_WAIT_LIMIT)
        fatal($sformatf("%s: no response to the DBG_ADDR write within %0d APB cycles", what, APB_WAIT_LIMIT));
    end
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    if (error !== 1'b0)
      fail($sformatf("%s: DBG_ADDR write completed with pslverr %b", what, error));
    for (int part = 0; part < 4; part++) begin
      read_reg(DBG_DATA + 12'(4 * part), word);
      line[32 * part +: 32] = word;
    end
    if (line !== entry[127:0])
      fail($sformatf("%s: debug read of memory %0d line %02x: %032x, expected %032x", what, entry[138:136],
                     entry[135:128], line, entry[127:0]));
  endtask

  // A debug read of every memory kind while the phase's first item waits. With
  // words_first, only that many of the phase's words go out before the reads.
  task automatic debug_reads_waiting(input int index, input int words_first, input string what);
    begin_phase(index, 1'b1);
    if (words_first > 0)
      upd_end = int'(phase_table[index][127:112]) + words_first;
    wait_words_sent(2000);
    wait_cycles(400);
    for (int entry = 1; entry <= debug_total; entry++)
      debug_read_waiting(entry, int'(phase_table[index + 1][127:112]), what);
    upd_end = int'(phase_table[index + 1][127:112]);
    plan_slots(cycle + 4, FRAME, cycle + 4000);
    finish_phase(index, 32);
    cancel_slots();
    wait_cycles(LATENCY + 4);
  endtask

  task automatic test_debug_wait();
    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    slots_planned = 1'b1;
    lookup_mode = MODE_FULL;
    debug_reads_waiting(1, 0, "COPY waiting for a slot");
    debug_reads_waiting(2, 0, "COMMIT waiting behind a commit that waits for a slot");
    debug_reads_waiting(3, 2, "MLINE waiting for its second payload word");
  endtask

  // Accesses after an APB reset that cuts a DBG_ADDR write
  //
  // Each cut starts a DBG_ADDR write while the engine works through its
  // commands. apb_presetn is first sampled low at the write's setup edge or at
  // its first access edge, stays low at two or three edges and is then
  // released (edge E). The access whose setup cycle ends at edge E + 3 must
  // complete normally, since the core registers keep their values. It is a
  // read of STATUS, LOOKUPS0, COMMITS or IDLE_CYCLES, or a write to ERRORS or
  // DBG_ADDR, which must take effect.
  task automatic cut_debug_write(input int cut);
    bit at_access;
    int low_edges;
    int follow;
    int place;
    logic [143:0] entry;
    logic [31:0] value;
    logic [31:0] baseline;
    logic [31:0] word;
    logic [127:0] line;
    logic error;
    longint low;
    longint high;
    string edge_name;
    string what;

    follow = cut % 6;
    at_access = (cut / 6) % 2 == 1;
    low_edges = 2 + (cut / 12) % 2;
    place = cut % debug_total + 1;
    entry = debug_table[place];
    edge_name = "setup";
    if (at_access)
      edge_name = "first access";
    what = $sformatf("cut %0d (APB reset sampled low first at the %s edge of a DBG_ADDR write, low at %0d edges)", cut,
                     edge_name, low_edges);

    // the state that the access after the cut must show
    baseline = '0;
    if (follow == 2)
      read_reg(COMMITS, baseline);
    if (follow == 4) begin
      inject_protocol_at_slot = 1'b0;
      inject_protocol_pipe = 1;
      wait (inject_protocol_pipe < 0);
      wait_cycles(4);
    end

    // the cut write names another line than the DBG_ADDR write after it
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = DBG_ADDR;
    apb_pwdata = {21'h0, debug_table[place % debug_total + 1][138:128]};
    if (!at_access) begin
      apb_presetn = 1'b0;
      apb_reset_f = apb_cycle + 1;
      apb_reset_e = -1;
    end
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    if (at_access) begin
      apb_presetn = 1'b0;
      apb_reset_f = apb_cycle + 1;
      apb_reset_e = -1;
    end
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    wait (apb_cycle >= apb_reset_f + low_edges - 1);
    #1.0;
    apb_presetn = 1'b1;
    apb_reset_e = apb_cycle + 1;

    // first access allowed: setup cycle ending at edge E + 3
    wait (apb_cycle >= apb_reset_e + 2);
    #1.0;
    case (follow)
      0: begin
        apb_access_now(1'b0, STATUS, 32'h0, value, error);
        if (error !== 1'b0 || value == 32'h0 || value[1] != (value[11:3] == 9'h0) || value[2] != (value[11:3] == 9'd256)
            || value[11:3] > 9'd256 || value[31:12] != 20'h0)
          fail($sformatf("%s: first access after the reset, read of STATUS, gave %08x with pslverr %b, which no queue state gives; core registers keep their values over an APB reset and that access completes normally",
                         what, value, error));
      end
      1: begin
        low = taken_count[0];
        apb_access_now(1'b0, LOOKUPS, 32'h0, value, error);
        high = taken_count[0];
        if (error !== 1'b0 || longint'(value) < low - 3 || longint'(value) > high)
          fail($sformatf("%s: first access after the reset, read of LOOKUPS0, gave %0d with pslverr %b, expected %0d to %0d; core registers keep their values over an APB reset and that access completes normally",
                         what, value, error, low - 3, high));
      end
      2: begin
        apb_access_now(1'b0, COMMITS, 32'h0, value, error);
        if (error !== 1'b0 || value < baseline || longint'(value) > exp_commits)
          fail($sformatf("%s: first access after the reset, read of COMMITS, gave %0d with pslverr %b, expected %0d to %0d; core registers keep their values over an APB reset and that access completes normally",
                         what, value, error, baseline, exp_commits));
      end
      3: begin
        low = idle_count;
        apb_access_now(1'b0, IDLE_CYCLES, 32'h0, value, error);
        high = idle_count;
        if (error !== 1'b0 || longint'(value) < low - 2 || longint'(value) > high)
          fail($sformatf("%s: first access after the reset, read of IDLE_CYCLES, gave %0d with pslverr %b, expected %0d to %0d; core registers keep their values over an APB reset and that access completes normally",
                         what, value, error, low - 2, high));
      end
      4: begin
        apb_access_now(1'b1, ERRORS, 32'(ERR_PROTOCOL), value, error);
        exp_errors &= ~ERR_PROTOCOL;
        read_reg(ERRORS, value);
        if (error !== 1'b0 || value !== {27'h0, exp_errors})
          fail($sformatf("%s: first access after the reset, a write of 1 to ERRORS.PROTOCOL, completed with pslverr %b and ERRORS then reads %08x, expected %08x; that access completes normally and takes effect",
                         what, error, value, {27'h0, exp_errors}));
      end
      default: begin
        apb_access_now(1'b1, DBG_ADDR, {21'h0, entry[138:128]}, value, error);
        read_reg(DBG_ADDR, value);
        for (int part = 0; part < 4; part++) begin
          read_reg(DBG_DATA + 12'(4 * part), word);
          line[32 * part +: 32] = word;
        end
        if (error !== 1'b0 || value !== {21'h0, entry[138:128]} || line !== entry[127:0])
          fail($sformatf("%s: first access after the reset, a DBG_ADDR write of %03x, completed with pslverr %b, then DBG_ADDR reads %03x and DBG_DATA %032x, expected %032x; that access completes normally and takes effect",
                         what, entry[138:128], error, value, line, entry[127:0]));
      end
    endcase

    // the APB reset cleared CTRL
    write_reg(CTRL, 32'h1);
  endtask

  // The pipes present a slot only every 80 cycles, so that the engine's work
  // items wait long and a debug read can wait with them.
  task automatic test_debug_cut();
    int cut;

    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    run_phase(1, 32);
    lookup_mode = MODE_FULL;
    slots_planned = 1'b1;
    mid_frame_allowed = 1'b1;
    plan_slots(cycle + 4, 80, cycle + 60000);
    cut = 0;
    for (int index = 2; index < phase_total; index++) begin
      begin_phase(index, 1'b1);
      wait_cycles(100);
      for (int step = 0; step < 8; step++) begin
        cut_debug_write(cut);
        cut++;
        wait_cycles(20 + 11 * step);
      end
      finish_phase(index, 32);
    end
    check_debug_reads();
  endtask

  // Core reset against a response already returned
  //
  // A read of STATUS or IDLE_CYCLES starts, and rst_n falls a number of core
  // cycles after its setup edge, for every number from 0 to 31, three times
  // over, so that the fall meets the access at every point. The core's reset
  // state reaches the APB side through two apb_pclk flip-flops, so an access
  // can end with apb_pslverr because of the reset at the third apb_pclk edge
  // after the fall at the earliest. An error at the first or second edge
  // means that the core changed its response while the acknowledge was high.
  task automatic test_reset_response();
    logic [31:0] value;
    logic error;
    logic [11:0] address;
    longint low;
    longint high;
    longint fall_edge;
    longint done_edge;
    int delay;
    int errors_seen;
    int values_seen;
    string name;
    string what;

    write_reg(CTRL, 32'h1);
    run_phase(0, 32);
    lookup_mode = MODE_ALTERNATE;
    errors_seen = 0;
    values_seen = 0;
    for (int trial = 0; trial < 96; trial++) begin
      delay = trial % 32;
      address = STATUS;
      name = "STATUS";
      if (trial % 2 == 1) begin
        address = IDLE_CYCLES;
        name = "IDLE_CYCLES";
      end
      what = $sformatf("read of %s with rst_n falling %0d.%0d core cycles after its setup edge", name, delay,
                       2 + 3 * (trial / 32));

      // the APB side sees the core out of reset
      read_reg(STATUS, value);
      low = idle_count;
      @(posedge apb_pclk);
      #1.0;
      fork
        begin
          apb_access_now(1'b0, address, 32'h0, value, error);
          done_edge = apb_cycle;
          high = idle_count;
        end
        begin
          @(posedge apb_pclk);
          repeat (delay) @(posedge clk);
          #(period_ns * (0.2 + 0.3 * (trial / 32)));
          rst_n = 1'b0;
          fall_edge = apb_cycle;
          core_reset_f = cycle + 1;
          core_reset_e = -1;
          core_reset_pending_flush = 1'b1;
          no_take_from = cycle + 1;
          no_take_until = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      join

      if (error === 1'b1) begin
        errors_seen++;
        if (value !== 32'h0)
          fail($sformatf("%s: completed with pslverr 1 and read data %08x", what, value));
        if (done_edge - fall_edge <= 2)
          fail($sformatf("%s: completed with pslverr 1 at apb_pclk edge %0d after the fall, before the APB side can see the core reset through its synchronizer; the response changed while the acknowledge was high, and it must stay stable until the request falls",
                         what, done_edge - fall_edge));
      end else if (error === 1'b0) begin
        values_seen++;
        if (address == STATUS && value !== 32'h2)
          fail($sformatf("%s: STATUS %08x with pslverr 0, expected 00000002", what, value));
        if (address == IDLE_CYCLES && (longint'(value) < low - 2 || longint'(value) > high))
          fail($sformatf("%s: IDLE_CYCLES %0d with pslverr 0, expected %0d to %0d", what, value, low - 2, high));
      end else begin
        fail($sformatf("%s: pslverr %b", what, error));
      end

      // 20 cycles low, so that the APB side sees the reset
      wait (cycle >= core_reset_f + 20);
      release_core_reset();
      wait (cycle >= core_reset_e + 8);
      repeat (3) @(posedge apb_pclk);
    end
    $display("reset_response: %0d reads ended with pslverr 1, %0d with the register's value", errors_seen,
             values_seen);
    if (errors_seen == 0 || values_seen == 0)
      fail("bench: the falls did not cover both outcomes");
  endtask

  // Lookups on every pipe in every cycle since power-up, through core resets
  task automatic test_idle_after_reset();
    logic [31:0] value;

    for (int reset = 0; reset <= 3; reset++) begin
      if (reset > 0) begin
        assert_core_reset();
        wait_cycles(2 + 7 * reset);
        release_core_reset();
        wait (cycle >= core_reset_e + 8);
        repeat (3) @(posedge apb_pclk);
      end
      wait_cycles(50);
      read_reg(IDLE_CYCLES, value);
      if (value !== 32'h0)
        fail($sformatf("IDLE_CYCLES reads %0d after %s, with lkp{p}_req_valid 1 on all four pipes in every cycle; it counts cycles with valid 0 on all four, and the first cycle counted ends at edge E + 4",
                       value, reset == 0 ? "the power-up reset" : $sformatf("core reset %0d", reset)));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    load_case(test_name);
    start_bench();
    case (test_name)
      "workload":
        run_stream(64, MODE_FULL);
      "split_merge", "interlock", "tag_installed", "pivot_select":
        run_stream(96, MODE_FULL);
      "slot_errors":
        test_slot_errors();
      "queue_full":
        test_queue_full();
      "apb":
        test_apb();
      "core_reset":
        test_core_reset();
      "apb_reset":
        test_apb_reset();
      "slot_spacing", "held_write":
        test_live_lines();
      "spaced_update":
        test_spaced_update();
      "early_landing":
        test_early_landing();
      "debug_wait":
        test_debug_wait();
      "debug_cut":
        test_debug_cut();
      "reset_response":
        test_reset_response();
      "idle_after_reset":
        test_idle_after_reset();
      "random":
        test_random(seed);
      "idle_commit":
        test_idle_commit();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "tag_installed") begin
      check_debug_reads();
      write_reg(ERRORS, 32'h1F);
      exp_errors = '0;
      expect_reg(ERRORS, 32'h0, "ERRORS after clearing all");
    end
    if (test_name != "core_reset")
      final_checks();
    else begin
      lookup_mode = MODE_OFF;
      wait_cycles(LATENCY + 8);
    end
    finish_run();
  end

endmodule
