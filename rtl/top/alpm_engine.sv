// Update engine: command decoder and work-item sequencer.
// Command words are taken from the queue head in order, and a new header only while ENABLE is
// set, so a command in progress is always finished. Master writes are made as a command
// executes. Each replica line or commit is staged into the pending bundle once its place there
// is free, which stalls the engine behind a work item that waits for a slot.
module alpm_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         head_valid,
  input  logic [63:0]  head_word,
  output logic         pop,

  output logic         master_read,
  output logic         master_write,
  output logic [2:0]   master_mem,
  output logic [7:0]   master_addr,
  output logic [127:0] master_wdata,
  input  logic [127:0] master_rdata,

  output logic [7:0]   query_tag,
  input  logic         tag_installed,

  input  logic         line_pending,
  input  logic         commit_pending,
  input  logic         writes_landed,
  input  logic [127:0] staged_line,
  output logic         line_stage,
  output logic         line_load,
  output logic [1:0]   line_mem,
  output logic [7:0]   line_addr,
  output logic [7:0]   line_tag,
  output logic [127:0] line_data,
  output logic         commit_load,
  output logic [4:0]   commit_index,
  output logic [62:0]  commit_record,

  output logic         busy,
  output logic         fence_done,
  output logic         error_tag_installed,
  output logic         error_bad_opcode,
  output logic         error_merge_children
);

  localparam logic [3:0] OP_MLINE = 4'd1;
  localparam logic [3:0] OP_MPIVOT = 4'd2;
  localparam logic [3:0] OP_COPY = 4'd3;
  localparam logic [3:0] OP_MOVE = 4'd4;
  localparam logic [3:0] OP_SPLIT = 4'd5;
  localparam logic [3:0] OP_MERGE = 4'd6;
  localparam logic [3:0] OP_COMMIT = 4'd7;
  localparam logic [3:0] OP_FENCE = 4'd8;

  localparam logic [1:0] MEM_L1 = 2'd0;
  localparam logic [1:0] MEM_LEAF = 2'd3;
  localparam logic [2:0] MEM_PIVOT = 3'd4;

  // States with bit 3 set are the ones that can use the master port. MLINE_HIGH and
  // PIVOT_WRITE, the two that write payload words, differ only in bit 0, which keeps the select
  // of the 128-bit write data short.
  typedef enum logic [3:0] {
    IDLE = 4'd0,
    MLINE_LOW = 4'd1,
    CHECK = 4'd2,
    BUILD = 4'd3,
    COMMIT_STAGE = 4'd4,
    FENCE = 4'd5,
    MPIVOT = 4'd6,
    MLINE_HIGH = 4'd8,
    PIVOT_WRITE = 4'd9,
    READ = 4'd10,
    WRITE = 4'd11,
    COMMIT_READ = 4'd12
  } state_t;

  typedef enum logic [1:0] {
    COPY,
    MOVE,
    SPLIT,
    MERGE
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic [1:0]  read_mem;
  logic [7:0]  read_addr;
  logic [1:0]  write_mem;
  logic [7:0]  write_addr;
  logic [7:0]  tag;
  logic [7:0]  remaining;
  logic [8:0]  child_delta;
  logic [9:0]  leaf_delta;
  logic [63:0] stage_low;

  logic [3:0] opcode;
  logic       take_header;
  logic       children_present;
  logic       merge_refused;
  logic       last_line;

  assign opcode = head_word[63:60];
  assign take_header = (state == IDLE) & enable & head_valid;
  assign children_present = |master_rdata[62:31];
  assign merge_refused = (kind == MERGE) & children_present;
  assign last_line = (remaining == 8'd0);

  // Queue reads
  always_comb begin
    case (state)
      IDLE: pop = enable & head_valid;
      MLINE_LOW: pop = head_valid;
      MLINE_HIGH: pop = head_valid;
      MPIVOT: pop = head_valid;
      default: pop = 1'b0;
    endcase
  end

  // Line build
  logic [8:0]   moved_child;
  logic [9:0]   moved_leaf_l1;
  logic [9:0]   moved_leaf_l2;
  logic [127:0] built_line;

  assign moved_child = master_rdata[71:63] + child_delta;
  assign moved_leaf_l1 = master_rdata[81:72] + leaf_delta;
  assign moved_leaf_l2 = master_rdata[40:31] + leaf_delta;

  always_comb begin
    built_line = master_rdata;
    case (kind)
      MOVE: begin
        if (read_mem == MEM_L1) begin
          built_line[71:63] = moved_child;
          built_line[81:72] = moved_leaf_l1;
        end else if (read_mem != MEM_LEAF) begin
          built_line[40:31] = moved_leaf_l2;
        end
      end
      SPLIT: built_line = {46'd0, master_rdata[40:31], 41'd0, master_rdata[30:0]};
      MERGE: built_line = {87'd0, master_rdata[81:72], master_rdata[30:0]};
      default: built_line = master_rdata;
    endcase
  end

  // Master port and staging
  always_comb begin
    master_read = 1'b0;
    master_write = 1'b0;
    master_mem = {1'b0, write_mem};
    master_addr = write_addr;
    line_load = 1'b0;
    commit_load = 1'b0;
    case (state)
      MLINE_HIGH: master_write = head_valid;
      PIVOT_WRITE: begin
        master_write = 1'b1;
        master_mem = MEM_PIVOT;
      end
      READ: begin
        master_read = ~line_pending;
        master_mem = {1'b0, read_mem};
        master_addr = read_addr;
      end
      BUILD: line_load = ~merge_refused;
      WRITE: master_write = 1'b1;
      COMMIT_READ: begin
        master_read = ~commit_pending;
        master_mem = MEM_PIVOT;
      end
      COMMIT_STAGE: commit_load = 1'b1;
      default: master_write = 1'b0;
    endcase
  end

  assign master_wdata = (state[3:1] == 3'b100) ? {head_word, stage_low} : staged_line;
  assign line_stage = (state == BUILD);
  assign line_mem = write_mem;
  assign line_addr = write_addr;
  assign line_tag = tag;
  assign line_data = built_line;
  assign commit_index = write_addr[4:0];
  assign commit_record = master_rdata[62:0];
  assign query_tag = tag;

  // Events
  assign fence_done = (state == FENCE) & ~line_pending & ~commit_pending & writes_landed;
  assign error_tag_installed = (state == CHECK) & tag_installed;
  assign error_bad_opcode = take_header & ((opcode == 4'd0) | (opcode > OP_FENCE));
  assign error_merge_children = (state == BUILD) & merge_refused;
  assign busy = (state != IDLE) | line_pending | commit_pending;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            case (opcode)
              OP_MLINE: state <= MLINE_LOW;
              OP_MPIVOT: state <= MPIVOT;
              OP_COPY: state <= CHECK;
              OP_MOVE: state <= CHECK;
              OP_SPLIT: state <= CHECK;
              OP_MERGE: state <= CHECK;
              OP_COMMIT: state <= COMMIT_READ;
              OP_FENCE: state <= FENCE;
              default: state <= IDLE;
            endcase
          end
        end
        MLINE_LOW: begin
          if (head_valid)
            state <= MLINE_HIGH;
        end
        MLINE_HIGH: begin
          if (head_valid)
            state <= IDLE;
        end
        MPIVOT: begin
          if (head_valid)
            state <= PIVOT_WRITE;
        end
        PIVOT_WRITE: state <= IDLE;
        CHECK: state <= tag_installed ? IDLE : READ;
        READ: begin
          if (!line_pending)
            state <= BUILD;
        end
        BUILD: begin
          if (merge_refused)
            state <= IDLE;
          else if (kind != COPY)
            state <= WRITE;
          else if (last_line)
            state <= IDLE;
          else
            state <= READ;
        end
        WRITE: state <= last_line ? IDLE : READ;
        COMMIT_READ: begin
          if (!commit_pending)
            state <= COMMIT_STAGE;
        end
        COMMIT_STAGE: state <= IDLE;
        FENCE: begin
          if (fence_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (take_header) begin
      read_mem <= head_word[57:56];
      read_addr <= head_word[55:48];
      write_mem <= head_word[57:56];
      write_addr <= head_word[47:40];
      tag <= head_word[39:32];
      remaining <= head_word[31:24];
      child_delta <= head_word[23:15];
      leaf_delta <= head_word[14:5];
      kind <= COPY;
      case (opcode)
        OP_MLINE: write_addr <= head_word[55:48];
        OP_MPIVOT: write_addr <= {3'd0, head_word[52:48]};
        OP_MOVE: kind <= MOVE;
        OP_SPLIT: begin
          kind <= SPLIT;
          read_mem <= head_word[56] ? 2'd2 : 2'd1;
          write_mem <= MEM_L1;
          remaining <= 8'd0;
        end
        OP_MERGE: begin
          kind <= MERGE;
          read_mem <= MEM_L1;
          write_mem <= head_word[47] ? 2'd2 : 2'd1;
          write_addr <= head_word[46:39];
          tag <= head_word[31:24];
          remaining <= 8'd0;
        end
        OP_COMMIT: write_addr <= {3'd0, head_word[52:48]};
        default: kind <= COPY;
      endcase
    end else if ((state == BUILD && kind == COPY) || state == WRITE) begin
      read_addr <= read_addr + 8'd1;
      write_addr <= write_addr + 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // Payload stage
  logic stage_clk;

  alpm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((((state == MLINE_LOW) | (state == MPIVOT)) & head_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= head_word;
  end

endmodule
