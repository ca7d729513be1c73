// Leaf read, next-hop select and result registers
module alpm_slice_result (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            line_we,
  input  logic [1:0]      line_mem,
  input  logic [7:0]      line_addr,
  input  logic [63:0]     line_data,

  input  logic            r10_valid,
  input  logic            r10_slot,
  input  logic [7:0]      r10_tag,
  input  logic            r10_found,
  input  logic [7:0]      r10_version,
  input  logic            r10_hit,
  input  logic [9:0]      r10_leaf,

  output logic            memory_enable,
  output logic            memory_write,
  output logic [7:0]      memory_addr,
  output logic [63:0]     memory_wdata,
  input  logic [63:0]     memory_rdata,

  output logic [1:0]      inflight_found,
  output logic [1:0][7:0] inflight_version,

  output logic            rsp_valid,
  output logic            rsp_hit,
  output logic [15:0]     rsp_nexthop,
  output logic [7:0]      rsp_tag
);

  // Pending line write
  // The write waits for its own slot's bubble, which reaches R10 nine cycles after
  // the load. A bubble of an earlier slot passes without writing.
  logic [7:0]  pending_addr;
  logic [63:0] pending_data;
  logic        pending_load;
  logic [8:0]  pending_due;

  assign pending_load = line_we && line_mem == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_due <= '0;
    else
      pending_due <= {pending_due[7:0], pending_load};
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_addr <= line_addr;
      pending_data <= line_data;
    end
  end

  // Leaf read or write, the write when the slot is in R10
  assign memory_write = r10_slot && pending_due[8];
  assign memory_enable = r10_hit || memory_write;
  assign memory_addr = r10_slot ? pending_addr : r10_leaf[9:2];
  assign memory_wdata = pending_data;

  // R11
  logic       r11_valid;
  logic [7:0] r11_tag;
  logic       r11_found;
  logic [7:0] r11_version;
  logic       r11_hit;
  logic [1:0] r11_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r11_valid <= 1'b0;
      r11_found <= 1'b0;
      r11_hit <= 1'b0;
    end else begin
      r11_valid <= r10_valid;
      r11_found <= r10_found;
      r11_hit <= r10_hit;
    end
  end

  always_ff @(posedge clk) begin
    r11_tag <= r10_tag;
    r11_version <= r10_version;
    r11_select <= r10_leaf[1:0];
  end

  // R12
  logic        r12_valid;
  logic [7:0]  r12_tag;
  logic        r12_found;
  logic [7:0]  r12_version;
  logic        r12_hit;
  logic [1:0]  r12_select;
  logic [63:0] r12_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r12_valid <= 1'b0;
      r12_found <= 1'b0;
      r12_hit <= 1'b0;
    end else begin
      r12_valid <= r11_valid;
      r12_found <= r11_found;
      r12_hit <= r11_hit;
    end
  end

  always_ff @(posedge clk) begin
    r12_tag <= r11_tag;
    r12_version <= r11_version;
    r12_select <= r11_select;
    r12_line <= memory_rdata;
  end

  // R13, every output is zero without a result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_nexthop <= 16'd0;
      rsp_tag <= 8'd0;
    end else begin
      rsp_valid <= r12_valid;
      rsp_hit <= r12_hit;
      rsp_nexthop <= r12_hit ? r12_line[16 * r12_select +: 16] : 16'd0;
      rsp_tag <= r12_valid ? r12_tag : 8'd0;
    end
  end

  assign inflight_found = {r12_found, r11_found};
  assign inflight_version = {r12_version, r11_version};

endmodule
