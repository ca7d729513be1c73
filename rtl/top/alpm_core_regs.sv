// Core-side registers: status, sticky errors, counters and the debug read.
// An APB access arrives as a request level with its word address, direction and write data
// held stable by the APB side. The access is done in one cycle, or for a DBG_ADDR write once
// the master line is in DBG_DATA, and the acknowledge rises with the response already in its
// register. While the core is in reset every request is acknowledged at once with an error.
module alpm_core_regs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ctrl_enable,
  output logic         engine_enable,

  input  logic         request,
  input  logic [4:0]   request_word,
  input  logic         request_write,
  input  logic [10:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,

  input  logic [3:0]   valid_captured,
  input  logic [3:0]   slot_captured,
  input  logic         hold,
  input  logic         line_issued,
  input  logic         commit_issued,
  input  logic         fence_done,
  input  logic         error_tag_installed,
  input  logic         error_bad_opcode,
  input  logic         error_merge_children,
  input  logic         engine_busy,
  input  logic [8:0]   queue_level,

  output logic         debug_request,
  output logic [2:0]   debug_mem,
  output logic [7:0]   debug_addr,
  input  logic         debug_grant,
  input  logic [127:0] master_rdata
);

  localparam logic [4:0] WORD_STATUS = 5'h04;
  localparam logic [4:0] WORD_ERRORS = 5'h05;
  localparam logic [4:0] WORD_LINE_WRITES = 5'h08;
  localparam logic [4:0] WORD_COMMITS = 5'h09;
  localparam logic [4:0] WORD_HOLDS = 5'h0A;
  localparam logic [4:0] WORD_FENCES = 5'h0B;
  localparam logic [4:0] WORD_IDLE_CYCLES = 5'h0C;
  localparam logic [4:0] WORD_LOOKUPS = 5'h10;
  localparam logic [4:0] WORD_PROTO_ERRS = 5'h14;
  localparam logic [4:0] WORD_DBG_ADDR = 5'h18;
  localparam logic [4:0] WORD_DBG_DATA = 5'h1C;

  // Clock crossings
  logic request_sync;

  alpm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  alpm_sync u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (engine_enable)
  );

  // Access
  logic debug_pending;
  logic debug_read;
  logic access_start;
  logic debug_start;

  assign access_start = request_sync & ~acknowledge & ~debug_pending;
  assign debug_start = access_start & request_write & (request_word == WORD_DBG_ADDR);

  // Counters
  localparam int LINE_WRITES = 0;
  localparam int COMMITS = 1;
  localparam int HOLDS = 2;
  localparam int FENCES = 3;
  localparam int IDLE_CYCLES = 4;
  localparam int LOOKUPS = 5;
  localparam int PROTO_ERRS = 9;
  localparam int COUNTERS = 13;

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];
  logic                capture_live;

  // The capture registers hold their reset value at the first edge out of reset, which is no
  // cycle at the pins, so idle cycles are counted from the next edge on.
  always_ff @(posedge clk) begin
    if (!reset_n)
      capture_live <= 1'b0;
    else
      capture_live <= 1'b1;
  end

  assign count_event[LINE_WRITES] = line_issued;
  assign count_event[COMMITS] = commit_issued;
  assign count_event[HOLDS] = hold;
  assign count_event[FENCES] = fence_done;
  assign count_event[IDLE_CYCLES] = capture_live & ~|valid_captured;
  assign count_event[LOOKUPS +: 4] = valid_captured & ~slot_captured;
  assign count_event[PROTO_ERRS +: 4] = valid_captured & slot_captured;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n)
        counter[i] <= '0;
      else if (count_event[i])
        counter[i] <= counter[i] + 32'd1;
    end
  end

  // Sticky errors
  logic [4:0] errors;
  logic [4:0] error_set;
  logic [4:0] error_clear;
  logic [3:0] real_slot;

  assign real_slot = slot_captured & ~valid_captured;
  assign error_set[0] = error_tag_installed;
  assign error_set[1] = |real_slot & ~&real_slot;
  assign error_set[2] = error_bad_opcode;
  assign error_set[3] = error_merge_children;
  assign error_set[4] = |(valid_captured & slot_captured);
  assign error_clear = (access_start & request_write & (request_word == WORD_ERRORS)) ? request_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      errors <= '0;
    else
      errors <= (errors & ~error_clear) | error_set;
  end

  // Debug read
  logic [10:0]  debug_select;
  logic [127:0] debug_data;
  logic         debug_clk;

  assign debug_request = debug_pending & ~debug_read & request_sync;
  assign debug_mem = debug_select[10:8];
  assign debug_addr = debug_select[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      debug_select <= '0;
      debug_pending <= 1'b0;
      debug_read <= 1'b0;
    end else begin
      if (debug_start) begin
        debug_select <= request_wdata[10:0];
        debug_pending <= 1'b1;
      end else if (debug_read | ~request_sync) begin
        debug_pending <= 1'b0;
      end
      debug_read <= debug_grant;
    end
  end

  alpm_clock_gate u_debug_gate (
    .clk         (clk),
    .enable      (debug_read | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (debug_clk)
  );

  always_ff @(posedge debug_clk) begin
    if (!reset_n)
      debug_data <= '0;
    else
      debug_data <= master_rdata;
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (request_word)
      WORD_STATUS: read_data = {20'd0, queue_level, queue_level[8], queue_level == 9'd0, engine_busy};
      WORD_ERRORS: read_data = {27'd0, errors};
      WORD_LINE_WRITES: read_data = counter[LINE_WRITES];
      WORD_COMMITS: read_data = counter[COMMITS];
      WORD_HOLDS: read_data = counter[HOLDS];
      WORD_FENCES: read_data = counter[FENCES];
      WORD_IDLE_CYCLES: read_data = counter[IDLE_CYCLES];
      WORD_LOOKUPS + 5'd0: read_data = counter[LOOKUPS];
      WORD_LOOKUPS + 5'd1: read_data = counter[LOOKUPS + 1];
      WORD_LOOKUPS + 5'd2: read_data = counter[LOOKUPS + 2];
      WORD_LOOKUPS + 5'd3: read_data = counter[LOOKUPS + 3];
      WORD_PROTO_ERRS + 5'd0: read_data = counter[PROTO_ERRS];
      WORD_PROTO_ERRS + 5'd1: read_data = counter[PROTO_ERRS + 1];
      WORD_PROTO_ERRS + 5'd2: read_data = counter[PROTO_ERRS + 2];
      WORD_PROTO_ERRS + 5'd3: read_data = counter[PROTO_ERRS + 3];
      WORD_DBG_ADDR: read_data = {21'd0, debug_select};
      WORD_DBG_DATA + 5'd0: read_data = debug_data[31:0];
      WORD_DBG_DATA + 5'd1: read_data = debug_data[63:32];
      WORD_DBG_DATA + 5'd2: read_data = debug_data[95:64];
      WORD_DBG_DATA + 5'd3: read_data = debug_data[127:96];
      default: read_data = '0;
    endcase
  end

  // Response
  // In reset a request is answered at once with an error and never performed afterwards. The
  // response is loaded only while the acknowledge is low, because the APB side samples it after
  // seeing the acknowledge, so one raised before the reset stays until its request falls. A debug
  // read whose request has fallen, cut by an APB reset, raises no acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_n && !acknowledge) begin
      acknowledge <= request_sync;
      response_data <= '0;
      response_error <= 1'b1;
    end else if (reset_n && access_start && !debug_start) begin
      acknowledge <= 1'b1;
      response_data <= read_data;
      response_error <= 1'b0;
    end else if (reset_n && debug_read && request_sync) begin
      acknowledge <= 1'b1;
      response_data <= '0;
      response_error <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
