// L1 read and decode.
// Cycle 5 takes the key bits after the winner's length while the L1 macro
// samples {bucket, gen}. Cycle 6 captures the line with its bitmaps already
// counted in four-bit groups below the window, because the data arrives late in
// the cycle. Cycle 7 adds the counts to the child and leaf bases.
module alpm_slice_level1 (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            line_we,
  input  logic [1:0]      line_mem,
  input  logic [7:0]      line_addr,
  input  logic [127:0]    line_data,

  input  logic            r4_valid,
  input  logic            r4_slot,
  input  logic [7:0]      r4_tag,
  input  logic [47:0]     r4_key,
  input  logic            r4_found,
  input  logic [5:0]      r4_length,
  input  logic [7:0]      r4_version,

  output logic            memory_enable,
  output logic            memory_write,
  output logic [7:0]      memory_addr,
  output logic [127:0]    memory_wdata,
  input  logic [81:0]     memory_rdata,

  output logic [2:0]      inflight_found,
  output logic [2:0][7:0] inflight_version,

  output logic            r7_valid,
  output logic            r7_slot,
  output logic [7:0]      r7_tag,
  output logic            r7_found,
  output logic [7:0]      r7_version,
  output logic [3:0]      r7_window,
  output logic            r7_child,
  output logic [8:0]      r7_node,
  output logic            r7_match,
  output logic [9:0]      r7_leaf
);

  // Pending line write
  // The write waits for its own slot's bubble, which reaches R4 three cycles after
  // the load. A bubble of an earlier slot passes without writing.
  logic [7:0]   pending_addr;
  logic [127:0] pending_data;
  logic         pending_load;
  logic [2:0]   pending_due;

  assign pending_load = line_we && line_mem == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_due <= '0;
    else
      pending_due <= {pending_due[1:0], pending_load};
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_addr <= line_addr;
      pending_data <= line_data;
    end
  end

  // L1 read or write, the write when the slot is in R4
  assign memory_write = r4_slot && pending_due[2];
  assign memory_enable = r4_found || memory_write;
  assign memory_addr = r4_slot ? pending_addr : r4_version;
  assign memory_wdata = pending_data;

  // Key window, key bits past bit 47 read as zero.
  // The tenth bit is left out because no L2 internal prefix reaches it.
  logic [8:0] window;

  assign window = 9'(({r4_key, 9'd0} << r4_length) >> 48);

  // R5
  logic       r5_valid;
  logic       r5_slot;
  logic [7:0] r5_tag;
  logic       r5_found;
  logic [7:0] r5_version;
  logic [4:0] r5_window1;
  logic [3:0] r5_window2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r5_valid <= 1'b0;
      r5_slot <= 1'b0;
      r5_found <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_slot <= r4_slot;
      r5_found <= r4_found;
    end
  end

  always_ff @(posedge clk) begin
    r5_tag <= r4_tag;
    r5_version <= r4_version;
    r5_window1 <= window[8:4];
    r5_window2 <= window[3:0];
  end

  // Line fields
  logic [30:0] internal_bitmap;
  logic [31:0] external_bitmap;
  logic [8:0]  child_base;
  logic [9:0]  leaf_base;

  assign internal_bitmap = memory_rdata[30:0];
  assign external_bitmap = memory_rdata[62:31];
  assign child_base = memory_rdata[71:63];
  assign leaf_base = memory_rdata[81:72];

  // External bits below the window, counted by group
  logic [30:0] external_below;
  logic [30:0] external_masked;
  logic [22:0] external_counts;

  assign external_below = ~(31'h7fff_ffff << r5_window1);
  assign external_masked = external_bitmap[30:0] & external_below;

  always_comb begin
    for (int group = 0; group < 7; group++) begin
      external_counts[3 * group +: 3] = 3'(external_masked[4 * group]) + 3'(external_masked[4 * group + 1])
                                      + 3'(external_masked[4 * group + 2]) + 3'(external_masked[4 * group + 3]);
    end
    external_counts[22:21] = 2'(external_masked[28]) + 2'(external_masked[29]) + 2'(external_masked[30]);
  end

  // Internal match and counts below it
  logic            internal_found;
  logic [22:0]     internal_counts;

  alpm_slice_node_count u_internal (
    .window (r5_window1[4:1]),
    .bitmap (internal_bitmap),
    .found  (internal_found),
    .counts (internal_counts)
  );

  // R6
  logic            r6_valid;
  logic            r6_slot;
  logic [7:0]      r6_tag;
  logic            r6_found;
  logic [7:0]      r6_version;
  logic [3:0]      r6_window2;
  logic            r6_child;
  logic            r6_match;
  logic [22:0]     r6_external_counts;
  logic [22:0]     r6_internal_counts;
  logic [8:0]      r6_child_base;
  logic [9:0]      r6_leaf_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r6_valid <= 1'b0;
      r6_slot <= 1'b0;
      r6_found <= 1'b0;
      r6_child <= 1'b0;
      r6_match <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_slot <= r5_slot;
      r6_found <= r5_found;
      r6_child <= r5_found && external_bitmap[r5_window1];
      r6_match <= r5_found && internal_found;
    end
  end

  always_ff @(posedge clk) begin
    r6_tag <= r5_tag;
    r6_version <= r5_version;
    r6_window2 <= r5_window2;
    r6_external_counts <= external_counts;
    r6_internal_counts <= internal_counts;
    r6_child_base <= child_base;
    r6_leaf_base <= leaf_base;
  end

  // L2 node address and L1 leaf candidate
  logic [8:0] node_address;
  logic [9:0] leaf_index;

  alpm_slice_count_add #(
    .WIDTH (9)
  ) u_node_add (
    .base   (r6_child_base),
    .counts (r6_external_counts),
    .sum    (node_address)
  );

  alpm_slice_count_add #(
    .WIDTH (10)
  ) u_leaf_add (
    .base   (r6_leaf_base),
    .counts (r6_internal_counts),
    .sum    (leaf_index)
  );

  // R7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r7_valid <= 1'b0;
      r7_slot <= 1'b0;
      r7_found <= 1'b0;
      r7_child <= 1'b0;
      r7_match <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
      r7_slot <= r6_slot;
      r7_found <= r6_found;
      r7_child <= r6_child;
      r7_match <= r6_match;
    end
  end

  always_ff @(posedge clk) begin
    r7_tag <= r6_tag;
    r7_version <= r6_version;
    r7_window <= r6_window2;
    r7_node <= node_address;
    r7_leaf <= leaf_index;
  end

  assign inflight_found = {r7_found, r6_found, r5_found};
  assign inflight_version = {r7_version, r6_version, r5_version};

endmodule
