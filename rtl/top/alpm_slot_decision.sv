// Reserved-slot decision, pending bundle and broadcast registers.
// The engine stages at most one line write and one commit here, and the staged registers drive
// the slices' bc_* and hz_tag inputs directly. In a cycle in which all four pipes present a
// slot, the line write issues unless a slice reports a lookup in flight with its version or the
// previous write to the same memory has not yet landed, and the commit issues unless it waits
// behind that line write. Only the slot strobes, the valid inputs and hz_conflict arrive late, so
// every other term of the decision comes from a register.
module alpm_slot_decision (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   lookup_valid,
  input  logic [3:0]   lookup_slot,
  input  logic [3:0]   hz_conflict,
  output logic [3:0]   valid_captured,
  output logic [3:0]   slot_captured,
  output logic         hold,

  input  logic         line_stage,
  input  logic         line_load,
  input  logic [1:0]   line_mem,
  input  logic [7:0]   line_addr,
  input  logic [7:0]   line_tag,
  input  logic [127:0] line_data,
  input  logic         commit_load,
  input  logic [4:0]   commit_index,
  input  logic [62:0]  commit_record,
  output logic         line_pending,
  output logic         commit_pending,
  output logic         writes_landed,

  output logic         bc_line_we,
  output logic [1:0]   bc_line_mem,
  output logic [7:0]   bc_line_addr,
  output logic [127:0] bc_line_data,
  output logic         bc_pivot_we,
  output logic [4:0]   bc_pivot_index,
  output logic [62:0]  bc_pivot_data,
  output logic [7:0]   hz_tag
);

  // Slot and valid capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_captured <= '0;
      slot_captured <= '0;
    end else begin
      valid_captured <= lookup_valid;
      slot_captured <= lookup_slot;
    end
  end

  // Issue decision
  logic line_armed;
  logic line_settled;
  logic line_first;
  logic line_go;
  logic line_busy;
  logic line_ahead;
  logic commit_go;
  logic slot_ok;
  logic conflict;
  logic issue_line;
  logic issue_commit;

  assign line_go = line_armed & ~bc_line_we & ~line_busy;
  assign line_ahead = line_first & line_pending;
  assign commit_go = commit_pending & ~bc_pivot_we & ~(line_ahead & ~line_go);

  assign slot_ok = &(lookup_slot & ~lookup_valid);
  assign conflict = |hz_conflict;
  assign issue_line = slot_ok & line_go & ~conflict;
  assign issue_commit = slot_ok & commit_go & ~(line_ahead & conflict);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_line_we <= 1'b0;
      bc_pivot_we <= 1'b0;
      hold <= 1'b0;
    end else begin
      bc_line_we <= issue_line;
      bc_pivot_we <= issue_commit;
      hold <= slot_ok & line_go & conflict;
    end
  end

  // Pending line write
  // A line loaded at the end of cycle L shows its version on hz_tag from cycle L + 1, and the
  // slices compare it two cycles later, so it is armed from cycle L + 3 on.
  always_ff @(posedge clk) begin
    if (!reset_n)
      line_pending <= 1'b0;
    else if (line_load)
      line_pending <= 1'b1;
    else if (bc_line_we)
      line_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_settled <= 1'b0;
      line_armed <= 1'b0;
    end else begin
      line_settled <= ~line_load;
      line_armed <= line_pending & line_settled & ~line_load & ~bc_line_we;
    end
  end

  // Write spacing by memory
  // A slice keeps one write for each memory beside the SRAM, loaded at the end of the write's
  // cycle 2 and written as its own bubble passes at the end of cycle 5 (L1), 8 (L2) or 11
  // (leaves). A later write to the same memory therefore issues no sooner than 3, 6 or 9 cycles
  // after the earlier one, so that it never replaces a write that has not landed.
  localparam logic [3:0][2:0] LAND_WAIT = {3'd7, 3'd4, 3'd4, 3'd1};

  logic [3:0][2:0] land_wait;

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 4; memory++) begin
      if (!reset_n)
        land_wait[memory] <= '0;
      else if (bc_line_we && bc_line_mem == 2'(memory))
        land_wait[memory] <= LAND_WAIT[memory];
      else if (land_wait[memory] != 3'd0)
        land_wait[memory] <= land_wait[memory] - 3'd1;
    end
  end

  assign line_busy = land_wait[bc_line_mem] != 3'd0;

  // Pending commit and order
  always_ff @(posedge clk) begin
    if (!reset_n)
      commit_pending <= 1'b0;
    else if (commit_load)
      commit_pending <= 1'b1;
    else if (bc_pivot_we)
      commit_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      line_first <= 1'b0;
    else if (commit_load)
      line_first <= line_pending & ~bc_line_we;
    else if (line_load)
      line_first <= 1'b0;
  end

  // Staged line write
  // The staged registers stay unchanged until the cycle after the write enable, which is when
  // the slices take them, so they serve as the broadcast registers without a second copy.
  // They are clocked by line_stage, which comes from the engine state alone, because line_load
  // waits for the MERGE check on the master read data and would be late at the gate. A refused
  // line only overwrites an empty stage.
  logic line_clk;

  alpm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_stage | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!reset_n) begin
      bc_line_mem <= '0;
      bc_line_addr <= '0;
      hz_tag <= '0;
    end else begin
      bc_line_mem <= line_mem;
      bc_line_addr <= line_addr;
      hz_tag <= line_tag;
    end
  end

  always_ff @(posedge line_clk) begin
    bc_line_data <= line_data;
  end

  // Staged commit
  logic commit_clk;

  alpm_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!reset_n)
      bc_pivot_index <= '0;
    else
      bc_pivot_index <= commit_index;
  end

  always_ff @(posedge commit_clk) begin
    bc_pivot_data <= commit_record;
  end

  // Landing of issued writes
  // Leaf lines are written at the end of cycle 11 after the slot, the last of any work item.
  logic [3:0] land_count;

  always_ff @(posedge clk) begin
    if (!reset_n)
      land_count <= '0;
    else if (bc_line_we | bc_pivot_we)
      land_count <= 4'd10;
    else if (land_count != 4'd0)
      land_count <= land_count - 4'd1;
  end

  assign writes_landed = (land_count == 4'd0) & ~bc_line_we & ~bc_pivot_we;

endmodule
