// The slice without the reset of u_compare.r2_slot, against the unchanged block
// We follow the changed slice by a shadow of its slot markers, g2 to g10: g2
// takes r1_slot at every edge, reset or not, and the later stages reset as in
// the block. The markers are read only by the next marker and, at R4, R7 and
// R10, by the line write of the memory there (write enable, address select and
// the clear of the pending write). Where the shadow and the block differ, the
// assertions require that memory to have no pending write and no lookup
// reading it, so both slices drive it alike and stay equal.
module r2_slot_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   req_valid,
  input  logic [3:0]   req_slot,
  input  logic [47:0]  req_key [4],
  input  logic [7:0]   req_tag [4],
  input  logic         upd_valid,
  input  logic [63:0]  upd_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata
);

  alpm dut (
    .clk (clk), .rst_n (rst_n),
    .lkp0_req_valid (req_valid[0]), .lkp0_req_key (req_key[0]), .lkp0_req_tag (req_tag[0]),
    .lkp0_req_slot (req_slot[0]),
    .lkp0_rsp_valid (), .lkp0_rsp_hit (), .lkp0_rsp_nexthop (), .lkp0_rsp_tag (),
    .lkp1_req_valid (req_valid[1]), .lkp1_req_key (req_key[1]), .lkp1_req_tag (req_tag[1]),
    .lkp1_req_slot (req_slot[1]),
    .lkp1_rsp_valid (), .lkp1_rsp_hit (), .lkp1_rsp_nexthop (), .lkp1_rsp_tag (),
    .lkp2_req_valid (req_valid[2]), .lkp2_req_key (req_key[2]), .lkp2_req_tag (req_tag[2]),
    .lkp2_req_slot (req_slot[2]),
    .lkp2_rsp_valid (), .lkp2_rsp_hit (), .lkp2_rsp_nexthop (), .lkp2_rsp_tag (),
    .lkp3_req_valid (req_valid[3]), .lkp3_req_key (req_key[3]), .lkp3_req_tag (req_tag[3]),
    .lkp3_req_slot (req_slot[3]),
    .lkp3_rsp_valid (), .lkp3_rsp_hit (), .lkp3_rsp_nexthop (), .lkp3_rsp_tag (),
    .upd_valid (upd_valid), .upd_data (upd_data), .upd_ready (),
    .apb_pclk (apb_pclk), .apb_presetn (apb_presetn), .apb_psel (apb_psel), .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .scan_en (1'b0), .scan_in (20'h0), .scan_out ()
  );

  // shadow chain of the mutated slice 0
  logic reset_n;
  logic g2, g3, g4, g5, g6, g7, g8, g9, g10;

  assign reset_n = dut.u_slice0.reset_n;

  always_ff @(posedge clk) begin
    g2 <= dut.u_slice0.r1_slot;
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
    if (g4 != dut.u_slice0.r4_slot) begin
      assert (!dut.u_slice0.u_level1.pending_valid);
      assert (!dut.u_slice0.u_level1.r4_found);
    end
    if (g7 != dut.u_slice0.r7_slot) begin
      assert (!dut.u_slice0.u_level2.g_bank[0].pending_valid);
      assert (!dut.u_slice0.u_level2.g_bank[1].pending_valid);
      assert (!dut.u_slice0.u_level2.r7_child);
    end
    if (g10 != dut.u_slice0.r10_slot) begin
      assert (!dut.u_slice0.u_result.pending_valid);
      assert (!dut.u_slice0.u_result.r10_hit);
    end
  end

  // the markers do differ after a one-edge reset
  always_comb begin
    cover (g4 != dut.u_slice0.r4_slot);
    cover (g7 != dut.u_slice0.r7_slot);
    cover (g10 != dut.u_slice0.r10_slot);
  end

endmodule
