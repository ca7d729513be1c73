// Dalaba-ALPM block: four lookup slices with the update engine, queue, master table and APB registers
module alpm (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lkp0_req_valid,
  input  logic [47:0]  lkp0_req_key,
  input  logic [7:0]   lkp0_req_tag,
  input  logic         lkp0_req_slot,
  output logic         lkp0_rsp_valid,
  output logic         lkp0_rsp_hit,
  output logic [15:0]  lkp0_rsp_nexthop,
  output logic [7:0]   lkp0_rsp_tag,

  input  logic         lkp1_req_valid,
  input  logic [47:0]  lkp1_req_key,
  input  logic [7:0]   lkp1_req_tag,
  input  logic         lkp1_req_slot,
  output logic         lkp1_rsp_valid,
  output logic         lkp1_rsp_hit,
  output logic [15:0]  lkp1_rsp_nexthop,
  output logic [7:0]   lkp1_rsp_tag,

  input  logic         lkp2_req_valid,
  input  logic [47:0]  lkp2_req_key,
  input  logic [7:0]   lkp2_req_tag,
  input  logic         lkp2_req_slot,
  output logic         lkp2_rsp_valid,
  output logic         lkp2_rsp_hit,
  output logic [15:0]  lkp2_rsp_nexthop,
  output logic [7:0]   lkp2_rsp_tag,

  input  logic         lkp3_req_valid,
  input  logic [47:0]  lkp3_req_key,
  input  logic [7:0]   lkp3_req_tag,
  input  logic         lkp3_req_slot,
  output logic         lkp3_rsp_valid,
  output logic         lkp3_rsp_hit,
  output logic [15:0]  lkp3_rsp_nexthop,
  output logic [7:0]   lkp3_rsp_tag,

  input  logic         upd_valid,
  input  logic [63:0]  upd_data,
  output logic         upd_ready,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Resets
  logic core_sync_n;
  logic slice_reset_n;
  logic core_reset_n;
  logic apb_sync_n;
  logic apb_reset_n;

  alpm_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .core_sync_n   (core_sync_n),
    .slice_reset_n (slice_reset_n),
    .core_reset_n  (core_reset_n),
    .apb_sync_n    (apb_sync_n),
    .apb_reset_n   (apb_reset_n)
  );

  // Broadcast and interlock nets
  logic         bc_line_we;
  logic [1:0]   bc_line_mem;
  logic [7:0]   bc_line_addr;
  logic [127:0] bc_line_data;
  logic         bc_pivot_we;
  logic [4:0]   bc_pivot_index;
  logic [62:0]  bc_pivot_data;
  logic [7:0]   hz_tag;
  logic [3:0]   hz_conflict;

  // Lookup slices
  alpm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .req_valid      (lkp0_req_valid),
    .req_key        (lkp0_req_key),
    .req_tag        (lkp0_req_tag),
    .req_slot       (lkp0_req_slot),
    .rsp_valid      (lkp0_rsp_valid),
    .rsp_hit        (lkp0_rsp_hit),
    .rsp_nexthop    (lkp0_rsp_nexthop),
    .rsp_tag        (lkp0_rsp_tag),
    .bc_line_we     (bc_line_we),
    .bc_line_mem    (bc_line_mem),
    .bc_line_addr   (bc_line_addr),
    .bc_line_data   (bc_line_data),
    .bc_pivot_we    (bc_pivot_we),
    .bc_pivot_index (bc_pivot_index),
    .bc_pivot_data  (bc_pivot_data),
    .hz_tag         (hz_tag),
    .hz_conflict    (hz_conflict[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  alpm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .req_valid      (lkp1_req_valid),
    .req_key        (lkp1_req_key),
    .req_tag        (lkp1_req_tag),
    .req_slot       (lkp1_req_slot),
    .rsp_valid      (lkp1_rsp_valid),
    .rsp_hit        (lkp1_rsp_hit),
    .rsp_nexthop    (lkp1_rsp_nexthop),
    .rsp_tag        (lkp1_rsp_tag),
    .bc_line_we     (bc_line_we),
    .bc_line_mem    (bc_line_mem),
    .bc_line_addr   (bc_line_addr),
    .bc_line_data   (bc_line_data),
    .bc_pivot_we    (bc_pivot_we),
    .bc_pivot_index (bc_pivot_index),
    .bc_pivot_data  (bc_pivot_data),
    .hz_tag         (hz_tag),
    .hz_conflict    (hz_conflict[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  alpm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .req_valid      (lkp2_req_valid),
    .req_key        (lkp2_req_key),
    .req_tag        (lkp2_req_tag),
    .req_slot       (lkp2_req_slot),
    .rsp_valid      (lkp2_rsp_valid),
    .rsp_hit        (lkp2_rsp_hit),
    .rsp_nexthop    (lkp2_rsp_nexthop),
    .rsp_tag        (lkp2_rsp_tag),
    .bc_line_we     (bc_line_we),
    .bc_line_mem    (bc_line_mem),
    .bc_line_addr   (bc_line_addr),
    .bc_line_data   (bc_line_data),
    .bc_pivot_we    (bc_pivot_we),
    .bc_pivot_index (bc_pivot_index),
    .bc_pivot_data  (bc_pivot_data),
    .hz_tag         (hz_tag),
    .hz_conflict    (hz_conflict[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  alpm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .req_valid      (lkp3_req_valid),
    .req_key        (lkp3_req_key),
    .req_tag        (lkp3_req_tag),
    .req_slot       (lkp3_req_slot),
    .rsp_valid      (lkp3_rsp_valid),
    .rsp_hit        (lkp3_rsp_hit),
    .rsp_nexthop    (lkp3_rsp_nexthop),
    .rsp_tag        (lkp3_rsp_tag),
    .bc_line_we     (bc_line_we),
    .bc_line_mem    (bc_line_mem),
    .bc_line_addr   (bc_line_addr),
    .bc_line_data   (bc_line_data),
    .bc_pivot_we    (bc_pivot_we),
    .bc_pivot_index (bc_pivot_index),
    .bc_pivot_data  (bc_pivot_data),
    .hz_tag         (hz_tag),
    .hz_conflict    (hz_conflict[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains 16 to 19 are stitched in the layout flow
  assign scan_out[19:16] = 4'd0;

  // Slot decision and pending bundle
  logic [3:0]   valid_captured;
  logic [3:0]   slot_captured;
  logic         hold;
  logic         line_stage;
  logic         line_load;
  logic [1:0]   line_mem;
  logic [7:0]   line_addr;
  logic [7:0]   line_tag;
  logic [127:0] line_data;
  logic         commit_load;
  logic [4:0]   commit_index;
  logic [62:0]  commit_record;
  logic         line_pending;
  logic         commit_pending;
  logic         writes_landed;

  alpm_slot_decision u_slot_decision (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .lookup_valid   ({lkp3_req_valid, lkp2_req_valid, lkp1_req_valid, lkp0_req_valid}),
    .lookup_slot    ({lkp3_req_slot, lkp2_req_slot, lkp1_req_slot, lkp0_req_slot}),
    .hz_conflict    (hz_conflict),
    .valid_captured (valid_captured),
    .slot_captured  (slot_captured),
    .hold           (hold),
    .line_stage     (line_stage),
    .line_load      (line_load),
    .line_mem       (line_mem),
    .line_addr      (line_addr),
    .line_tag       (line_tag),
    .line_data      (line_data),
    .commit_load    (commit_load),
    .commit_index   (commit_index),
    .commit_record  (commit_record),
    .line_pending   (line_pending),
    .commit_pending (commit_pending),
    .writes_landed  (writes_landed),
    .bc_line_we     (bc_line_we),
    .bc_line_mem    (bc_line_mem),
    .bc_line_addr   (bc_line_addr),
    .bc_line_data   (bc_line_data),
    .bc_pivot_we    (bc_pivot_we),
    .bc_pivot_index (bc_pivot_index),
    .bc_pivot_data  (bc_pivot_data),
    .hz_tag         (hz_tag)
  );

  // Update queue
  logic        head_valid;
  logic [63:0] head_word;
  logic        pop;
  logic [8:0]  queue_level;

  alpm_queue u_update_queue (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .sync_reset_n  (core_sync_n),
    .stage_reset_n (slice_reset_n),
    .push_valid    (upd_valid),
    .push_word     (upd_data),
    .push_ready    (upd_ready),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .pop           (pop),
    .level         (queue_level)
  );

  // Engine
  logic         engine_enable;
  logic         master_read;
  logic         master_write;
  logic [2:0]   master_mem;
  logic [7:0]   master_addr;
  logic [127:0] master_wdata;
  logic [127:0] master_rdata;
  logic [7:0]   query_tag;
  logic         tag_installed;
  logic         engine_busy;
  logic         fence_done;
  logic         error_tag_installed;
  logic         error_bad_opcode;
  logic         error_merge_children;

  alpm_engine u_engine (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .enable               (engine_enable),
    .head_valid           (head_valid),
    .head_word            (head_word),
    .pop                  (pop),
    .master_read          (master_read),
    .master_write         (master_write),
    .master_mem           (master_mem),
    .master_addr          (master_addr),
    .master_wdata         (master_wdata),
    .master_rdata         (master_rdata),
    .query_tag            (query_tag),
    .tag_installed        (tag_installed),
    .line_pending         (line_pending),
    .commit_pending       (commit_pending),
    .writes_landed        (writes_landed),
    .staged_line          (bc_line_data),
    .line_stage           (line_stage),
    .line_load            (line_load),
    .line_mem             (line_mem),
    .line_addr            (line_addr),
    .line_tag             (line_tag),
    .line_data            (line_data),
    .commit_load          (commit_load),
    .commit_index         (commit_index),
    .commit_record        (commit_record),
    .busy                 (engine_busy),
    .fence_done           (fence_done),
    .error_tag_installed  (error_tag_installed),
    .error_bad_opcode     (error_bad_opcode),
    .error_merge_children (error_merge_children)
  );

  alpm_tag_table u_tag_table (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .write       (commit_load),
    .index       (commit_index),
    .write_valid (commit_record[62]),
    .write_tag   (commit_record[7:0]),
    .query_tag   (query_tag),
    .installed   (tag_installed)
  );

  // Master table
  logic       debug_request;
  logic [2:0] debug_mem;
  logic [7:0] debug_addr;
  logic       debug_grant;

  alpm_master u_master (
    .clk           (clk),
    .engine_read   (master_read),
    .engine_write  (master_write),
    .engine_mem    (master_mem),
    .engine_addr   (master_addr),
    .engine_wdata  (master_wdata),
    .debug_request (debug_request),
    .debug_mem     (debug_mem),
    .debug_addr    (debug_addr),
    .debug_grant   (debug_grant),
    .rdata         (master_rdata)
  );

  // Registers
  logic        ctrl_enable;
  logic        request;
  logic [4:0]  request_word;
  logic        request_write;
  logic [10:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  alpm_core_regs u_core_regs (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .ctrl_enable          (ctrl_enable),
    .engine_enable        (engine_enable),
    .request              (request),
    .request_word         (request_word),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .valid_captured       (valid_captured),
    .slot_captured        (slot_captured),
    .hold                 (hold),
    .line_issued          (bc_line_we),
    .commit_issued        (bc_pivot_we),
    .fence_done           (fence_done),
    .error_tag_installed  (error_tag_installed),
    .error_bad_opcode     (error_bad_opcode),
    .error_merge_children (error_merge_children),
    .engine_busy          (engine_busy),
    .queue_level          (queue_level),
    .debug_request        (debug_request),
    .debug_mem            (debug_mem),
    .debug_addr           (debug_addr),
    .debug_grant          (debug_grant),
    .master_rdata         (master_rdata)
  );

  alpm_apb u_apb (
    .apb_pclk       (apb_pclk),
    .reset_n        (apb_reset_n),
    .scan_en        (scan_en),
    .port_enable    (apb_sync_n & apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .ctrl_enable    (ctrl_enable),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_reset_n   (core_reset_n)
  );

endmodule
