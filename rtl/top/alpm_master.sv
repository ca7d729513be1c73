// Master table memories, shared by the engine and the debug read
module alpm_master (
  input  logic         clk,

  input  logic         engine_read,
  input  logic         engine_write,
  input  logic [2:0]   engine_mem,
  input  logic [7:0]   engine_addr,
  input  logic [127:0] engine_wdata,

  input  logic         debug_request,
  input  logic [2:0]   debug_mem,
  input  logic [7:0]   debug_addr,
  output logic         debug_grant,

  output logic [127:0] rdata
);

  localparam logic [2:0] MEM_L1 = 3'd0;
  localparam logic [2:0] MEM_L2_BANK0 = 3'd1;
  localparam logic [2:0] MEM_L2_BANK1 = 3'd2;
  localparam logic [2:0] MEM_LEAF = 3'd3;
  localparam logic [2:0] MEM_PIVOT = 3'd4;

  // Port arbitration
  // The debug read takes the port in any cycle in which the engine makes no access, waiting
  // states included, so one read-data select serves both.
  logic       engine_access;
  logic       access;
  logic [2:0] select_mem;
  logic [7:0] select_addr;
  logic [2:0] read_mem;

  assign engine_access = engine_read | engine_write;
  assign debug_grant = debug_request & ~engine_access;
  assign access = engine_access | debug_grant;
  assign select_mem = engine_access ? engine_mem : debug_mem;
  assign select_addr = engine_access ? engine_addr : debug_addr;

  always_ff @(posedge clk) begin
    if (engine_read | debug_grant)
      read_mem <= select_mem;
  end

  // Memories
  logic [127:0] l1_rdata;
  logic [127:0] l2_bank0_rdata;
  logic [127:0] l2_bank1_rdata;
  logic [63:0]  leaf_rdata;
  logic [45:0]  pivot_low_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]  pivot_high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  alpm_sram_256x128 u_master_l1 (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_L1)),
    .we    (engine_write),
    .addr  (select_addr),
    .wdata (engine_wdata),
    .rdata (l1_rdata)
  );

  alpm_sram_256x128 u_master_l2_bank0 (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_L2_BANK0)),
    .we    (engine_write),
    .addr  (select_addr),
    .wdata (engine_wdata),
    .rdata (l2_bank0_rdata)
  );

  alpm_sram_256x128 u_master_l2_bank1 (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_L2_BANK1)),
    .we    (engine_write),
    .addr  (select_addr),
    .wdata (engine_wdata),
    .rdata (l2_bank1_rdata)
  );

  alpm_sram_256x64 u_master_leaf (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_LEAF)),
    .we    (engine_write),
    .addr  (select_addr),
    .wdata (engine_wdata[63:0]),
    .rdata (leaf_rdata)
  );

  // Pivot records are 63 bits wide, split over two 46-bit memories
  alpm_sram_32x46 u_master_pivot_lo (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_PIVOT)),
    .we    (engine_write),
    .addr  (select_addr[4:0]),
    .wdata (engine_wdata[45:0]),
    .rdata (pivot_low_rdata)
  );

  alpm_sram_32x46 u_master_pivot_hi (
    .clk   (clk),
    .ce    (access & (select_mem == MEM_PIVOT)),
    .we    (engine_write),
    .addr  (select_addr[4:0]),
    .wdata ({29'd0, engine_wdata[62:46]}),
    .rdata (pivot_high_rdata)
  );

  // Read data
  always_comb begin
    case (read_mem)
      MEM_L1: rdata = l1_rdata;
      MEM_L2_BANK0: rdata = l2_bank0_rdata;
      MEM_L2_BANK1: rdata = l2_bank1_rdata;
      MEM_LEAF: rdata = {64'd0, leaf_rdata};
      MEM_PIVOT: rdata = {65'd0, pivot_high_rdata[16:0], pivot_low_rdata};
      default: rdata = '0;
    endcase
  end

endmodule
