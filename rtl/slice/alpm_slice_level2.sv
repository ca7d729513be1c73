// L2 read, node decode and leaf choice.
// Cycle 8 reads the bank named by node address bit 8. Cycle 9 captures the
// node with its internal bitmap counted in four-bit groups below the second
// window, and cycle 10 adds the counts to the leaf base and takes the L2 leaf
// when the node has an internal match, else the L1 candidate.
module alpm_slice_level2 (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              line_we,
  input  logic [1:0]        line_mem,
  input  logic [7:0]        line_addr,
  input  logic [127:0]      line_data,

  input  logic              r7_valid,
  input  logic              r7_slot,
  input  logic [7:0]        r7_tag,
  input  logic              r7_found,
  input  logic [7:0]        r7_version,
  input  logic [3:0]        r7_window,
  input  logic              r7_child,
  input  logic [8:0]        r7_node,
  input  logic              r7_match,
  input  logic [9:0]        r7_leaf,

  output logic [1:0]        memory_enable,
  output logic [1:0]        memory_write,
  output logic [1:0][7:0]   memory_addr,
  output logic [1:0][127:0] memory_wdata,
  input  logic [1:0][40:0]  memory_rdata,

  output logic [2:0]        inflight_found,
  output logic [2:0][7:0]   inflight_version,

  output logic              r10_valid,
  output logic              r10_slot,
  output logic [7:0]        r10_tag,
  output logic              r10_found,
  output logic [7:0]        r10_version,
  output logic              r10_hit,
  output logic [9:0]        r10_leaf
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // Pending line write
    // The write waits for its own slot's bubble, which reaches R7 six cycles after
    // the load. A bubble of an earlier slot passes without writing.
    logic [7:0]   pending_addr;
    logic [127:0] pending_data;
    logic         pending_load;
    logic [5:0]   pending_due;

    assign pending_load = line_we && line_mem == 2'(bank + 1);

    always_ff @(posedge clk) begin
      if (!reset_n)
        pending_due <= '0;
      else
        pending_due <= {pending_due[4:0], pending_load};
    end

    always_ff @(posedge clk) begin
      if (pending_load) begin
        pending_addr <= line_addr;
        pending_data <= line_data;
      end
    end

    // Bank read or write, the write when the slot is in R7
    assign memory_write[bank] = r7_slot && pending_due[5];
    assign memory_enable[bank] = (r7_child && r7_node[8] == 1'(bank)) || memory_write[bank];
    assign memory_addr[bank] = r7_slot ? pending_addr : r7_node[7:0];
    assign memory_wdata[bank] = pending_data;
  end

  // R8
  logic       r8_valid;
  logic       r8_slot;
  logic [7:0] r8_tag;
  logic       r8_found;
  logic [7:0] r8_version;
  logic [3:0] r8_window;
  logic       r8_child;
  logic       r8_bank;
  logic       r8_match;
  logic [9:0] r8_leaf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r8_valid <= 1'b0;
      r8_slot <= 1'b0;
      r8_found <= 1'b0;
      r8_child <= 1'b0;
      r8_match <= 1'b0;
    end else begin
      r8_valid <= r7_valid;
      r8_slot <= r7_slot;
      r8_found <= r7_found;
      r8_child <= r7_child;
      r8_match <= r7_match;
    end
  end

  always_ff @(posedge clk) begin
    r8_tag <= r7_tag;
    r8_version <= r7_version;
    r8_window <= r7_window;
    r8_bank <= r7_node[8];
    r8_leaf <= r7_leaf;
  end

  // Node fields
  logic [40:0] node_line;
  logic [30:0] internal_bitmap;
  logic [9:0]  leaf_base;

  assign node_line = r8_bank ? memory_rdata[1] : memory_rdata[0];
  assign internal_bitmap = node_line[30:0];
  assign leaf_base = node_line[40:31];

  logic            internal_found;
  logic [22:0]     internal_counts;

  alpm_slice_node_count u_internal (
    .window (r8_window),
    .bitmap (internal_bitmap),
    .found  (internal_found),
    .counts (internal_counts)
  );

  // R9
  logic            r9_valid;
  logic            r9_slot;
  logic [7:0]      r9_tag;
  logic            r9_found;
  logic [7:0]      r9_version;
  logic            r9_node_match;
  logic [22:0]     r9_counts;
  logic [9:0]      r9_node_base;
  logic            r9_match;
  logic [9:0]      r9_leaf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r9_valid <= 1'b0;
      r9_slot <= 1'b0;
      r9_found <= 1'b0;
      r9_node_match <= 1'b0;
      r9_match <= 1'b0;
    end else begin
      r9_valid <= r8_valid;
      r9_slot <= r8_slot;
      r9_found <= r8_found;
      r9_node_match <= r8_child && internal_found;
      r9_match <= r8_match;
    end
  end

  always_ff @(posedge clk) begin
    r9_tag <= r8_tag;
    r9_version <= r8_version;
    r9_counts <= internal_counts;
    r9_node_base <= leaf_base;
    r9_leaf <= r8_leaf;
  end

  // Leaf index
  logic [9:0] node_leaf;

  alpm_slice_count_add #(
    .WIDTH (10)
  ) u_leaf_add (
    .base   (r9_node_base),
    .counts (r9_counts),
    .sum    (node_leaf)
  );

  // R10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r10_valid <= 1'b0;
      r10_slot <= 1'b0;
      r10_found <= 1'b0;
      r10_hit <= 1'b0;
    end else begin
      r10_valid <= r9_valid;
      r10_slot <= r9_slot;
      r10_found <= r9_found;
      r10_hit <= r9_node_match || r9_match;
    end
  end

  always_ff @(posedge clk) begin
    r10_tag <= r9_tag;
    r10_version <= r9_version;
    r10_leaf <= r9_node_match ? node_leaf : r9_leaf;
  end

  assign inflight_found = {r10_found, r9_found, r8_found};
  assign inflight_version = {r10_version, r9_version, r8_version};

endmodule
