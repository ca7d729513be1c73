// Check of the check: the same shadow and assertions on the slice alone,
// with every input free, must fail, because the top is what keeps a line
// write away from the cycles right after a reset.
module r2_slot_slice_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [47:0]  req_key,
  input  logic [7:0]   req_tag,
  input  logic         req_slot,
  input  logic         bc_line_we,
  input  logic [1:0]   bc_line_mem,
  input  logic [7:0]   bc_line_addr,
  input  logic [127:0] bc_line_data,
  input  logic         bc_pivot_we,
  input  logic [4:0]   bc_pivot_index,
  input  logic [62:0]  bc_pivot_data,
  input  logic [7:0]   hz_tag
);

  alpm_slice u_slice0 (
    .clk, .rst_n, .req_valid, .req_key, .req_tag, .req_slot,
    .rsp_valid (), .rsp_hit (), .rsp_nexthop (), .rsp_tag (),
    .bc_line_we, .bc_line_mem, .bc_line_addr, .bc_line_data, .bc_pivot_we, .bc_pivot_index, .bc_pivot_data,
    .hz_tag, .hz_conflict (), .scan_en (1'b0), .scan_in (4'h0), .scan_out ()
  );

  // shadow chain of the mutated slice 0
  logic reset_n;
  logic g2, g3, g4, g5, g6, g7, g8, g9, g10;

  assign reset_n = u_slice0.reset_n;

  always_ff @(posedge clk) begin
    g2 <= u_slice0.r1_slot;
    g3 <= reset_n ? g2 : 1'b0;
    g4 <= reset_n ? g3 : 1'b0;
    g5 <= reset_n ? g4 : 1'b0;
    g6 <= reset_n ? g5 : 1'b0;
    g7 <= reset_n ? g6 : 1'b0;
    g8 <= reset_n ? g7 : 1'b0;
    g9 <= reset_n ? g8 : 1'b0;
    g10 <= reset_n ? g9 : 1'b0;
  end

  // Both designs start from the same state, all zeros (the proof script sets
  // every register's initial value), which is the state of a reset block.

  // a differing marker meets no pending write and no reading lookup
  always_comb begin
    if (g4 != u_slice0.r4_slot) begin
      assert (!u_slice0.u_level1.pending_valid);
      assert (!u_slice0.u_level1.r4_found);
    end
    if (g7 != u_slice0.r7_slot) begin
      assert (!u_slice0.u_level2.g_bank[0].pending_valid);
      assert (!u_slice0.u_level2.g_bank[1].pending_valid);
      assert (!u_slice0.u_level2.r7_child);
    end
    if (g10 != u_slice0.r10_slot) begin
      assert (!u_slice0.u_result.pending_valid);
      assert (!u_slice0.u_result.r10_hit);
    end
  end

  // the markers do differ after a one-edge reset
  always_comb begin
    cover (g4 != u_slice0.r4_slot);
    cover (g7 != u_slice0.r7_slot);
    cover (g10 != u_slice0.r10_slot);
  end

endmodule
