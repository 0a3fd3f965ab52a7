// Cycle-accurate reference model of the IOMMU at its ports
module iommu_model #(
  parameter int MISS_ENTRIES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [47:0] req_addr,
  input  logic [7:0]  req_stream,
  input  logic        req_write,
  input  logic [7:0]  req_len,
  input  logic        req_ordered,
  input  logic [63:0] req_data,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [1:0]  egr_kind,
  output logic [2:0]  egr_status,
  output logic [39:0] egr_addr,
  output logic [7:0]  egr_stash,
  output logic [1:0]  egr_cache,
  output logic [7:0]  egr_stream,
  output logic        egr_write,
  output logic [7:0]  egr_len,
  output logic        egr_ordered,
  output logic [63:0] egr_data,

  output logic        walk_arvalid,
  input  logic        walk_arready,
  output logic [39:0] walk_araddr,
  output logic [2:0]  walk_arid,
  output logic [7:0]  walk_arlen,
  output logic [2:0]  walk_arsize,
  output logic [1:0]  walk_arburst,
  output logic [3:0]  walk_arcache,
  output logic [2:0]  walk_arprot,
  input  logic        walk_rvalid,
  output logic        walk_rready,
  input  logic [63:0] walk_rdata,
  input  logic [2:0]  walk_rid,
  input  logic [1:0]  walk_rresp,
  input  logic        walk_rlast,

  output logic        irq
);

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
  localparam int LINK_BITS = ENTRY_BITS > 3 ? ENTRY_BITS : 3;
  localparam int COUNT_BITS = $clog2(MISS_ENTRIES + 1);

  // Op kinds
  localparam logic [2:0] OP_NONE       = 3'd0;
  localparam logic [2:0] OP_TRANSLATE  = 3'd1;
  localparam logic [2:0] OP_REPLAY     = 3'd2;
  localparam logic [2:0] OP_FILL       = 3'd3;
  localparam logic [2:0] OP_WRITE      = 3'd4;
  localparam logic [2:0] OP_READ       = 3'd5;
  localparam logic [2:0] OP_INVALIDATE = 3'd6;
  localparam logic [2:0] OP_SWEEP      = 3'd7;

  // Request kinds
  localparam logic [1:0] KIND_TRANSLATE  = 2'd0;
  localparam logic [1:0] KIND_WRITE      = 2'd1;
  localparam logic [1:0] KIND_READ       = 2'd2;

  // Translation outcomes
  localparam logic [1:0] OUT_NONE  = 2'd0;
  localparam logic [1:0] OUT_HIT   = 2'd1;
  localparam logic [1:0] OUT_FAULT = 2'd2;
  localparam logic [1:0] OUT_MISS  = 2'd3;

  // Miss-buffer entry states
  localparam logic [2:0] E_LEAD   = 3'd0;
  localparam logic [2:0] E_FOLLOW = 3'd1;
  localparam logic [2:0] E_WAIT   = 3'd2;
  localparam logic [2:0] E_READY  = 3'd3;
  localparam logic [2:0] E_REPLAY = 3'd4;

  // Walk slot states
  localparam logic [2:0] S_IDLE    = 3'd0;
  localparam logic [2:0] S_START   = 3'd1;
  localparam logic [2:0] S_PC_WAIT = 3'd2;
  localparam logic [2:0] S_AR_L1   = 3'd3;
  localparam logic [2:0] S_AR_L2   = 3'd4;
  localparam logic [2:0] S_WAIT_L1 = 3'd5;
  localparam logic [2:0] S_WAIT_L2 = 3'd6;
  localparam logic [2:0] S_DONE    = 3'd7;

  // Crossing states
  localparam logic [1:0] X_RUN   = 2'b00;
  localparam logic [1:0] X_STOP  = 2'b01;
  localparam logic [1:0] X_READY = 2'b10;
  localparam logic [1:0] X_CLR   = 2'b11;

  // Fault causes
  localparam logic [2:0] CAUSE_WINDOW   = 3'd1;
  localparam logic [2:0] CAUSE_SUBWIN   = 3'd2;
  localparam logic [2:0] CAUSE_CROSSING = 3'd3;
  localparam logic [2:0] CAUSE_KEY      = 3'd4;
  localparam logic [2:0] CAUSE_INVALID  = 3'd5;
  localparam logic [2:0] CAUSE_AXI      = 3'd6;
  localparam logic [2:0] CAUSE_ABORT    = 3'd7;

  typedef logic [ENTRY_BITS-1:0] entry_index_t;
  typedef logic [LINK_BITS-1:0] link_t;
  typedef logic [MISS_ENTRIES-1:0] entry_mask_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] addr;
    logic [7:0]  stream;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [63:0] data;
  } request_t;

  // What travels down the pipeline
  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   stream;
    logic [47:0]  addr;
    logic         write;
    logic [7:0]   len;
    logic         ordered;
    logic [63:0]  data;
    entry_index_t entry;
    logic         has_walk;
    logic [2:0]   slot;
    logic [7:0]   set;
    logic [1:0]   way;
    logic         first;
    logic         last;
  } op_t;

  // CMP register
  typedef struct packed {
    op_t              op;
    logic [2:0]       cause;
    logic             paged;
    logic [27:0]      linear_page;
    logic [1:0]       linear_key;
    logic             stream_key;
    logic [7:0]       stash;
    logic [1:0]       cache;
    logic [27:0]      root;
    logic [3:0]       match;
    logic [3:0][83:0] ways;
    logic [63:0]      read_data;
    logic [3:0]       clear;
  } lookup_t;

  // SEL register
  typedef struct packed {
    op_t         op;
    logic [1:0]  outcome;
    logic [2:0]  cause;
    logic [39:0] pa;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [27:0] root;
    logic [7:0]  desc_stash;
    logic [1:0]  desc_cache;
    logic [63:0] read_data;
  } result_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  state;
    logic [7:0]  stream;
    logic [47:0] addr;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [27:0] root;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic        has_walk;
    logic        link_slot;
    link_t       link;
  } entry_t;

  typedef struct packed {
    logic [2:0]  state;
    logic [7:0]  stream;
    logic [47:0] addr;
    logic [27:0] root;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [27:0] table_page;
    logic [2:0]  cause;
    logic [27:0] page;
    logic [1:0]  key;
    logic [7:0]  result_stash;
    logic [1:0]  result_cache;
    logic        fill_pending;
    logic        fill_in_flight;
  } slot_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  status;
    logic [39:0] addr;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [7:0]  stream;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [63:0] data;
  } egress_t;

  // Helpers
  function automatic logic key_allows(input logic [1:0] page_key, input logic stream_key,
                                      input logic write);
    case (page_key)
      2'b00:   key_allows = !stream_key;
      2'b01:   key_allows = !stream_key || !write;
      2'b10:   key_allows = 1'b1;
      default: key_allows = !write;
    endcase
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    plru_victim = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    plru_touch = bits;
    if (way[1]) begin
      plru_touch[0] = 1'b0;
      plru_touch[2] = !way[0];
    end else begin
      plru_touch[0] = 1'b1;
      plru_touch[1] = !way[0];
    end
  endfunction

  function automatic logic [3:0] gray(input logic [3:0] binary);
    gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic fifo_full(input logic [3:0] write_gray, input logic [3:0] read_gray);
    fifo_full = write_gray == {~read_gray[3:2], read_gray[1:0]};
  endfunction

  function automatic entry_index_t oldest(input entry_mask_t candidates,
                                          input logic [MISS_ENTRIES-1:0][MISS_ENTRIES-1:0] age);
    oldest = '0;
    for (int i = 0; i < MISS_ENTRIES; i++)
      if (candidates[i] && (age[i] & candidates) == '0)
        oldest = entry_index_t'(i);
  endfunction

  // Reset synchronizers
  logic [1:0] core_reset_stages;
  logic [1:0] fabric_reset_stages;
  logic       core_live;
  logic       fabric_live;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_reset_stages <= 2'b00;
    else
      core_reset_stages <= {core_reset_stages[0], 1'b1};
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      fabric_reset_stages <= 2'b00;
    else
      fabric_reset_stages <= {fabric_reset_stages[0], 1'b1};
  end

  // Memories have no reset, so we keep them still while the synchronized reset is low,
  // including the first edge after the pin falls. FIFO words and pointers have no reset
  // either: a push, pop or clear that the registers decided before that first edge still
  // takes place at it, and none takes place after it until the reset is released.
  assign core_live = test_mode ? core_rst_n : core_reset_stages[1];
  assign fabric_live = test_mode ? fabric_rst_n : fabric_reset_stages[1];

  // Intake
  request_t   skid [2];
  logic [1:0] skid_count;
  logic       ready_flop;

  // Pipeline
  op_t        rd_op;
  lookup_t    cmp_stage;
  result_t    sel_stage;
  logic       hold;
  logic       sweep_busy;
  logic [7:0] sweep_set;

  // Lookup macros and their qualifying flops
  logic [63:0]  desc_lo_mem [256];
  logic [63:0]  desc_hi_mem [256];
  logic [63:0]  subwin_mem [4][256];
  logic [127:0] way_mem [4][256];
  logic [63:0]  desc_lo_out;
  logic [63:0]  desc_hi_out;
  logic [63:0]  subwin_out [4];
  logic [127:0] way_out [4];
  logic [255:0] desc_valid;
  logic [3:0]   subwin_mask [256];
  logic [255:0] way_valid [4];
  logic [2:0]   plru [256];

  // Pointer cache
  logic [63:0]  pointer_mem [2][128];
  logic [63:0]  pointer_out [2];
  logic [127:0] pointer_valid [2];
  logic [127:0] pointer_lru;
  logic         pointer_fill_valid;
  logic [6:0]   pointer_fill_set;
  logic [16:0]  pointer_fill_tag;
  logic [27:0]  pointer_fill_page;

  // Miss buffer and walk slots
  entry_t entries [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0][MISS_ENTRIES-1:0] older;
  slot_t  slots [8];

  // Egress buffer
  egress_t    egress [3];
  logic [2:0] egress_write_ptr;
  logic [2:0] egress_read_ptr;
  logic [1:0] egress_count;
  logic       egress_valid_flop;

  // Fault record
  logic        fault_valid;
  logic        fault_overflow;
  logic [7:0]  fault_stream;
  logic [2:0]  fault_cause;
  logic [47:0] fault_addr;

  // Crossing, core half
  logic [1:0]      core_state;
  logic [1:0][1:0] fabric_state_seen;
  logic [42:0]     addr_fifo [8];
  logic [3:0]      addr_write_bin;
  logic [3:0]      addr_write_gray;
  logic [1:0][3:0] addr_read_gray_seen;
  logic [3:0]      data_read_bin;
  logic [3:0]      data_read_gray;
  logic [1:0][3:0] data_write_gray_seen;

  // Crossing, fabric half
  logic [1:0]      fabric_state;
  logic [1:0][1:0] core_state_seen;
  logic [3:0]      addr_read_bin;
  logic [3:0]      addr_read_gray;
  logic [1:0][3:0] addr_write_gray_seen;
  logic [68:0]     data_fifo [8];
  logic [3:0]      data_write_bin;
  logic            data_taken;
  logic            data_kept;
  logic [3:0]      data_shown_bin;
  logic [3:0]      data_write_gray;
  logic [1:0][3:0] data_read_gray_seen;
  logic            ar_valid_flop;
  logic [2:0]      ar_id;
  logic [39:0]     ar_addr;
  logic            ar_stale_mark;
  logic            rready_flop;
  logic [7:0]      outstanding;
  logic [7:0]      stale;

  // Ports
  egress_t egress_head;

  always_comb begin
    egress_head = '0;
    for (int i = 0; i < 3; i++)
      if (egress_read_ptr[i])
        egress_head = egress_head | egress[i];
  end

  // The handshakes are also gated by the synchronizer output, so a reset pulse that ends
  // before the next edge still blocks the transfer at the edge that clears the flops.
  assign req_ready = ready_flop && core_rst_n && core_live;
  assign egr_valid = egress_valid_flop && core_rst_n && core_live;
  assign egr_kind = egress_head.kind;
  assign egr_status = egress_head.status;
  assign egr_addr = egress_head.addr;
  assign egr_stash = egress_head.stash;
  assign egr_cache = egress_head.cache;
  assign egr_stream = egress_head.stream;
  assign egr_write = egress_head.write;
  assign egr_len = egress_head.len;
  assign egr_ordered = egress_head.ordered;
  assign egr_data = egress_head.data;

  assign walk_arvalid = ar_valid_flop && fabric_rst_n && fabric_live;
  assign walk_araddr = ar_addr;
  assign walk_arid = ar_id;
  assign walk_arlen = 8'd0;
  assign walk_arsize = 3'd3;
  assign walk_arburst = 2'd1;
  assign walk_arcache = 4'b0011;
  assign walk_arprot = 3'b001;
  assign walk_rready = rready_flop && fabric_rst_n && fabric_live;

  assign irq = fault_valid;

  // Fault record words
  logic [63:0] fault_status_word;
  logic [63:0] fault_addr_word;

  assign fault_status_word = {48'd0, fault_stream, 3'b000, fault_cause, fault_overflow, fault_valid};
  assign fault_addr_word = {16'd0, fault_addr};

  // Core half of the crossing

  logic [1:0] core_view;
  logic [1:0] core_state_next;
  logic       core_running;
  logic       core_clear;
  logic       addr_full;
  logic       data_empty;
  logic       data_pop;
  logic [2:0] beat_id;
  logic [63:0] beat_data;
  logic [1:0] beat_resp;

  assign core_view = fabric_state_seen[1];
  assign core_running = core_state == X_RUN;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      X_STOP:
        if (core_view != X_RUN)
          core_state_next = X_CLR;
      X_CLR:
        if ((core_view == X_CLR || core_view == X_READY) &&
            addr_read_gray_seen[1] == 4'd0 && data_write_gray_seen[1] == 4'd0)
          core_state_next = X_READY;
      X_READY:
        if (core_view == X_READY || core_view == X_RUN)
          core_state_next = X_RUN;
      default:
        if (core_view == X_STOP)
          core_state_next = X_STOP;
    endcase
    if (!core_live)
      core_state_next = X_STOP;
  end

  assign core_clear = core_state == X_STOP && core_view != X_RUN;
  assign addr_full = fifo_full(addr_write_gray, addr_read_gray_seen[1]);
  assign data_empty = data_read_gray == data_write_gray_seen[1];
  assign data_pop = core_running && !data_empty;
  assign {beat_id, beat_data, beat_resp} = data_fifo[data_read_bin[2:0]];

  // Walker decisions

  logic         grant_valid;
  logic [2:0]   grant_slot;
  logic [6:0]   grant_set;
  logic         push_valid;
  logic [2:0]   push_slot;
  logic [39:0]  push_addr;
  logic         assign_valid;
  entry_index_t assign_entry;
  logic [2:0]   assign_slot;
  logic [7:0]   slot_complete;
  logic [7:0]   slot_linked;
  slot_t        slot_next [8];
  logic         pointer_touch_valid;
  logic [6:0]   pointer_touch_set;
  logic         pointer_touch_way;
  logic         pointer_fill_next;
  logic [6:0]   pointer_fill_set_next;
  logic [16:0]  pointer_fill_tag_next;
  logic [27:0]  pointer_fill_page_next;
  logic         pointer_fill_way;

  // Slot assignment
  always_comb begin
    entry_mask_t leaders;

    for (int i = 0; i < MISS_ENTRIES; i++)
      leaders[i] = entries[i].valid && entries[i].state == E_LEAD && !entries[i].link_slot;
    assign_entry = oldest(leaders, older);

    assign_slot = 3'd0;
    assign_valid = 1'b0;
    for (int s = 7; s >= 0; s--)
      if (slots[s].state == S_IDLE) begin
        assign_slot = 3'(s);
        assign_valid = 1'b1;
      end
    if (leaders == '0)
      assign_valid = 1'b0;
  end

  // Entries linked to each slot
  always_comb begin
    slot_linked = '0;
    for (int i = 0; i < MISS_ENTRIES; i++)
      if (entries[i].valid && entries[i].has_walk && entries[i].link_slot)
        slot_linked[entries[i].link[2:0]] = 1'b1;
  end

  // Pointer-cache port and address FIFO arbitration
  always_comb begin
    grant_valid = 1'b0;
    grant_slot = 3'd0;
    push_valid = 1'b0;
    push_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (slots[s].state == S_START) begin
        grant_valid = 1'b1;
        grant_slot = 3'(s);
      end
      if (slots[s].state == S_AR_L1 || slots[s].state == S_AR_L2) begin
        push_valid = 1'b1;
        push_slot = 3'(s);
      end
    end
    if (!core_running || pointer_fill_valid)
      grant_valid = 1'b0;
    if (!core_running || addr_full)
      push_valid = 1'b0;

    grant_set = slots[grant_slot].addr[27:21] ^ slots[grant_slot].stream[6:0];
    if (slots[push_slot].state == S_AR_L1)
      push_addr = {slots[push_slot].root, slots[push_slot].addr[29:21], 3'b000};
    else
      push_addr = {slots[push_slot].table_page, slots[push_slot].addr[20:12], 3'b000};
  end

  // Slot state machines
  always_comb begin
    logic [6:0]  set;
    logic [16:0] tag;
    logic        beat;
    logic [1:0]  hits;

    pointer_touch_valid = 1'b0;
    pointer_touch_set = 7'd0;
    pointer_touch_way = 1'b0;
    pointer_fill_next = 1'b0;
    pointer_fill_set_next = 7'd0;
    pointer_fill_tag_next = 17'd0;
    pointer_fill_page_next = 28'd0;
    slot_complete = '0;

    for (int s = 0; s < 8; s++) begin
      slot_next[s] = slots[s];
      set = slots[s].addr[27:21] ^ slots[s].stream[6:0];
      tag = {slots[s].stream, slots[s].addr[29:21]};
      beat = data_pop && beat_id == 3'(s);
      hits = 2'b00;

      case (slots[s].state)
        S_IDLE: begin
          if (assign_valid && assign_slot == 3'(s)) begin
            slot_next[s] = '0;
            slot_next[s].state = S_START;
            slot_next[s].stream = entries[assign_entry].stream;
            slot_next[s].addr = entries[assign_entry].addr;
            slot_next[s].root = entries[assign_entry].root;
            slot_next[s].stash = entries[assign_entry].stash;
            slot_next[s].cache = entries[assign_entry].cache;
          end
        end

        S_DONE: begin
          if (!slots[s].fill_pending && !slots[s].fill_in_flight && !slot_linked[s])
            slot_next[s].state = S_IDLE;
        end

        default: begin
          if (!core_running) begin
            slot_next[s].state = S_DONE;
            slot_next[s].cause = CAUSE_ABORT;
          end else begin
            case (slots[s].state)
              S_START:
                if (grant_valid && grant_slot == 3'(s))
                  slot_next[s].state = S_PC_WAIT;

              S_PC_WAIT: begin
                hits[0] = pointer_valid[0][set] && pointer_out[0][16:0] == tag;
                hits[1] = pointer_valid[1][set] && pointer_out[1][16:0] == tag;
                if (hits != 2'b00) begin
                  slot_next[s].state = S_AR_L2;
                  slot_next[s].table_page = hits[0] ? pointer_out[0][44:17] : pointer_out[1][44:17];
                  pointer_touch_valid = 1'b1;
                  pointer_touch_set = set;
                  pointer_touch_way = !hits[0];
                end else begin
                  slot_next[s].state = S_AR_L1;
                end
              end

              S_AR_L1, S_AR_L2:
                if (push_valid && push_slot == 3'(s))
                  slot_next[s].state = slots[s].state == S_AR_L1 ? S_WAIT_L1 : S_WAIT_L2;

              S_WAIT_L1:
                if (beat) begin
                  if (beat_resp != 2'b00) begin
                    slot_next[s].state = S_DONE;
                    slot_next[s].cause = CAUSE_AXI;
                  end else if (!beat_data[0]) begin
                    slot_next[s].state = S_DONE;
                    slot_next[s].cause = CAUSE_INVALID;
                  end else begin
                    slot_next[s].state = S_AR_L2;
                    slot_next[s].table_page = beat_data[39:12];
                    pointer_fill_next = 1'b1;
                    pointer_fill_set_next = set;
                    pointer_fill_tag_next = tag;
                    pointer_fill_page_next = beat_data[39:12];
                  end
                end

              S_WAIT_L2:
                if (beat) begin
                  slot_next[s].state = S_DONE;
                  if (beat_resp != 2'b00) begin
                    slot_next[s].cause = CAUSE_AXI;
                  end else if (!beat_data[0]) begin
                    slot_next[s].cause = CAUSE_INVALID;
                  end else begin
                    slot_next[s].cause = 3'd0;
                    slot_next[s].page = beat_data[39:12];
                    slot_next[s].key = beat_data[41:40];
                    slot_next[s].result_cache = beat_data[44] ? beat_data[43:42] : slots[s].cache;
                    slot_next[s].result_stash = beat_data[53] ? beat_data[52:45] : slots[s].stash;
                    slot_next[s].fill_pending = 1'b1;
                  end
                end

              default: ;
            endcase
          end
          slot_complete[s] = slot_next[s].state == S_DONE;
        end
      endcase
    end

    if (!pointer_valid[0][pointer_fill_set])
      pointer_fill_way = 1'b0;
    else if (!pointer_valid[1][pointer_fill_set])
      pointer_fill_way = 1'b1;
    else
      pointer_fill_way = pointer_lru[pointer_fill_set];
  end

  // Op select

  logic                  issue;
  op_t                   issue_op;
  logic                  skid_pop;
  logic                  replay_issue;
  entry_index_t          replay_entry;
  logic [COUNT_BITS-1:0] free_count;
  logic [1:0]            new_in_flight;
  logic                  config_in_flight;
  logic                  pipe_empty;
  logic                  buffer_empty;
  logic                  slots_idle;
  logic                  fill_any;

  function automatic logic is_config(input logic [2:0] kind);
    is_config = kind == OP_WRITE || kind == OP_READ || kind == OP_INVALIDATE || kind == OP_SWEEP;
  endfunction

  always_comb begin
    entry_mask_t ready_entries;
    logic [2:0]  fill_slot;
    logic [7:0]  set;
    request_t    head;

    free_count = '0;
    ready_entries = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (!entries[i].valid)
        free_count = free_count + 1'b1;
      ready_entries[i] = entries[i].valid && entries[i].state == E_READY;
    end
    buffer_empty = free_count == COUNT_BITS'(MISS_ENTRIES);

    new_in_flight = 2'((rd_op.kind == OP_TRANSLATE) + (cmp_stage.op.kind == OP_TRANSLATE) +
                       (sel_stage.op.kind == OP_TRANSLATE));
    config_in_flight = is_config(rd_op.kind) || is_config(cmp_stage.op.kind) ||
                       is_config(sel_stage.op.kind);
    pipe_empty = rd_op.kind == OP_NONE && cmp_stage.op.kind == OP_NONE &&
                 sel_stage.op.kind == OP_NONE;

    slots_idle = 1'b1;
    fill_any = 1'b0;
    fill_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (slots[s].state != S_IDLE)
        slots_idle = 1'b0;
      if (slots[s].fill_pending) begin
        fill_any = 1'b1;
        fill_slot = 3'(s);
      end
    end

    issue = 1'b0;
    issue_op = '0;
    set = 8'd0;
    skid_pop = 1'b0;
    replay_issue = 1'b0;
    replay_entry = oldest(ready_entries, older);
    head = skid[0];

    if (core_live && !hold) begin
      if (fill_any) begin
        set = slots[fill_slot].addr[19:12] ^ slots[fill_slot].stream;
        issue = 1'b1;
        issue_op.kind = OP_FILL;
        issue_op.stream = slots[fill_slot].stream;
        issue_op.addr = slots[fill_slot].addr;
        issue_op.slot = fill_slot;
        issue_op.set = set;
        if (!way_valid[0][set])
          issue_op.way = 2'd0;
        else if (!way_valid[1][set])
          issue_op.way = 2'd1;
        else if (!way_valid[2][set])
          issue_op.way = 2'd2;
        else if (!way_valid[3][set])
          issue_op.way = 2'd3;
        else
          issue_op.way = plru_victim(plru[set]);
      end else if (ready_entries != '0) begin
        issue = 1'b1;
        replay_issue = 1'b1;
        issue_op.kind = OP_REPLAY;
        issue_op.stream = entries[replay_entry].stream;
        issue_op.addr = entries[replay_entry].addr;
        issue_op.write = entries[replay_entry].write;
        issue_op.len = entries[replay_entry].len;
        issue_op.ordered = entries[replay_entry].ordered;
        issue_op.entry = replay_entry;
        issue_op.has_walk = entries[replay_entry].has_walk;
        issue_op.slot = entries[replay_entry].link[2:0];
        issue_op.set = entries[replay_entry].addr[19:12] ^ entries[replay_entry].stream;
      end else if (sweep_busy) begin
        issue = 1'b1;
        issue_op.kind = OP_SWEEP;
        issue_op.stream = head.stream;
        issue_op.addr = head.addr;
        issue_op.write = head.write;
        issue_op.len = head.len;
        issue_op.ordered = head.ordered;
        issue_op.data = head.data;
        issue_op.set = sweep_set;
        issue_op.last = sweep_set == 8'd255;
        skid_pop = sweep_set == 8'd255;
      end else if (skid_count != 2'd0) begin
        issue_op.stream = head.stream;
        issue_op.addr = head.addr;
        issue_op.write = head.write;
        issue_op.len = head.len;
        issue_op.ordered = head.ordered;
        issue_op.data = head.data;
        if (head.kind == KIND_TRANSLATE) begin
          if (!config_in_flight && COUNT_BITS'(new_in_flight) < free_count) begin
            issue = 1'b1;
            skid_pop = 1'b1;
            issue_op.kind = OP_TRANSLATE;
            issue_op.set = head.addr[19:12] ^ head.stream;
          end
        end else if (pipe_empty && buffer_empty && slots_idle && !fill_any) begin
          issue = 1'b1;
          if (head.kind == KIND_WRITE) begin
            skid_pop = 1'b1;
            issue_op.kind = OP_WRITE;
          end else if (head.kind == KIND_READ) begin
            skid_pop = 1'b1;
            issue_op.kind = OP_READ;
            if (head.addr[5:3] == 3'd6)
              issue_op.data = fault_status_word;
            else if (head.addr[5:3] == 3'd7)
              issue_op.data = fault_addr_word;
          end else if (head.data[1:0] == 2'd0) begin
            skid_pop = 1'b1;
            issue_op.kind = OP_INVALIDATE;
            issue_op.set = head.addr[19:12] ^ head.stream;
          end else begin
            issue_op.kind = OP_SWEEP;
            issue_op.set = 8'd0;
            issue_op.first = 1'b1;
          end
        end
      end
    end
  end

  // CMP: window, sub-window and length checks, tag compare

  lookup_t lookup_next;

  always_comb begin
    logic [5:0]  size;
    logic        size_legal;
    logic        in_window;
    logic [1:0]  sub;
    logic [63:0] word;
    logic [12:0] end_offset;
    logic [7:0]  set;
    int          bit_index;

    lookup_next = '0;
    lookup_next.op = rd_op;
    set = rd_op.set;
    size = desc_lo_out[6:1];
    size_legal = size >= 6'd14 && size <= 6'd40;
    sub = 2'd0;
    in_window = 1'b1;
    bit_index = 0;
    word = 64'd0;
    end_offset = 13'd0;

    case (rd_op.kind)
      OP_TRANSLATE, OP_REPLAY: begin
        for (int i = 12; i < 48; i++)
          if (i >= int'(size) && rd_op.addr[i] != desc_lo_out[i])
            in_window = 1'b0;
        if (size_legal) begin
          bit_index = int'(size) - 1;
          sub = {rd_op.addr[bit_index], rd_op.addr[bit_index - 1]};
        end
        word = subwin_out[sub];
        end_offset = {1'b0, rd_op.addr[11:0]} + {5'd0, rd_op.len};

        if (!desc_valid[rd_op.stream] || !size_legal || !in_window)
          lookup_next.cause = CAUSE_WINDOW;
        else if (!word[0] || !subwin_mask[rd_op.stream][sub])
          lookup_next.cause = CAUSE_SUBWIN;
        else if (end_offset > 13'd4095)
          lookup_next.cause = CAUSE_CROSSING;

        lookup_next.paged = word[1];
        lookup_next.linear_key = word[3:2];
        for (int i = 12; i < 40; i++)
          lookup_next.linear_page[i - 12] = desc_hi_out[i - 12] | (rd_op.addr[i] && i < int'(size));
        lookup_next.stream_key = desc_lo_out[0];
        lookup_next.stash = desc_lo_out[55:48];
        lookup_next.cache = desc_lo_out[57:56];
        lookup_next.root = desc_hi_out[55:28];
        for (int w = 0; w < 4; w++) begin
          lookup_next.ways[w] = way_out[w][83:0];
          lookup_next.match[w] = way_valid[w][set] &&
                                 way_out[w][43:0] == {rd_op.addr[47:12], rd_op.stream};
        end
      end

      OP_READ: begin
        case (rd_op.addr[5:3])
          3'd0:    lookup_next.read_data = desc_lo_out;
          3'd1:    lookup_next.read_data = desc_hi_out;
          3'd2:    lookup_next.read_data = subwin_out[0];
          3'd3:    lookup_next.read_data = subwin_out[1];
          3'd4:    lookup_next.read_data = subwin_out[2];
          3'd5:    lookup_next.read_data = subwin_out[3];
          default: lookup_next.read_data = rd_op.data;
        endcase
      end

      OP_INVALIDATE: begin
        for (int w = 0; w < 4; w++)
          lookup_next.clear[w] = way_valid[w][set] &&
                                 way_out[w][43:0] == {rd_op.addr[47:12], rd_op.stream};
      end

      OP_SWEEP: begin
        for (int w = 0; w < 4; w++)
          lookup_next.clear[w] = way_valid[w][set] &&
                                 (rd_op.data[1:0] != 2'd1 || way_out[w][7:0] == rd_op.stream);
      end

      default: ;
    endcase
  end

  // SEL: way select, key check, physical address and outcome

  result_t    result_next;
  logic       touch_valid;
  logic [7:0] touch_set;
  logic [1:0] touch_way;

  always_comb begin
    op_t         op;
    logic [1:0]  way;
    logic [83:0] word;
    slot_t       walk;

    op = cmp_stage.op;
    result_next = '0;
    result_next.op = op;
    result_next.outcome = OUT_NONE;
    result_next.root = cmp_stage.root;
    result_next.desc_stash = cmp_stage.stash;
    result_next.desc_cache = cmp_stage.cache;
    result_next.read_data = cmp_stage.read_data;
    touch_valid = 1'b0;
    touch_set = op.set;
    touch_way = 2'd0;

    way = 2'd0;
    for (int w = 3; w >= 0; w--)
      if (cmp_stage.match[w])
        way = 2'(w);
    word = cmp_stage.ways[way];
    walk = slots[op.slot];

    if (op.kind == OP_TRANSLATE || op.kind == OP_REPLAY) begin
      if (cmp_stage.cause != 3'd0) begin
        result_next.outcome = OUT_FAULT;
        result_next.cause = cmp_stage.cause;
      end else if (!cmp_stage.paged) begin
        result_next.pa = {cmp_stage.linear_page, op.addr[11:0]};
        result_next.stash = cmp_stage.stash;
        result_next.cache = cmp_stage.cache;
        if (key_allows(cmp_stage.linear_key, cmp_stage.stream_key, op.write)) begin
          result_next.outcome = OUT_HIT;
        end else begin
          result_next.outcome = OUT_FAULT;
          result_next.cause = CAUSE_KEY;
        end
      end else if (op.kind == OP_REPLAY && op.has_walk) begin
        result_next.pa = {walk.page, op.addr[11:0]};
        result_next.stash = walk.result_stash;
        result_next.cache = walk.result_cache;
        if (walk.cause != 3'd0) begin
          result_next.outcome = OUT_FAULT;
          result_next.cause = walk.cause;
        end else if (key_allows(walk.key, cmp_stage.stream_key, op.write)) begin
          result_next.outcome = OUT_HIT;
        end else begin
          result_next.outcome = OUT_FAULT;
          result_next.cause = CAUSE_KEY;
        end
      end else if (cmp_stage.match != 4'd0) begin
        touch_valid = 1'b1;
        touch_way = way;
        result_next.pa = {word[71:44], op.addr[11:0]};
        result_next.stash = word[79:72];
        result_next.cache = word[81:80];
        if (key_allows(word[83:82], cmp_stage.stream_key, op.write)) begin
          result_next.outcome = OUT_HIT;
        end else begin
          result_next.outcome = OUT_FAULT;
          result_next.cause = CAUSE_KEY;
        end
      end else begin
        result_next.outcome = OUT_MISS;
      end
    end
  end

  // ORD: ordering loop

  logic         ord_fire;
  logic         egress_push;
  egress_t      egress_new;
  logic         entry_write;
  logic         entry_new;
  logic         entry_free;
  entry_index_t entry_target;
  entry_t       entry_value;
  logic         fill_passed;
  logic         fault_event;

  always_comb begin
    op_t          op;
    logic         replay;
    entry_mask_t  earlier;
    logic         all_ready;
    logic         merge_found;
    entry_index_t merge;
    logic         link_slot;
    link_t        link;
    entry_index_t free_entry;
    logic [2:0]   state;

    op = sel_stage.op;
    replay = op.kind == OP_REPLAY;
    ord_fire = !hold && op.kind != OP_NONE;
    egress_push = 1'b0;
    entry_write = 1'b0;
    entry_new = 1'b0;
    entry_free = 1'b0;
    fill_passed = 1'b0;
    fault_event = 1'b0;

    free_entry = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--)
      if (!entries[i].valid)
        free_entry = entry_index_t'(i);
    entry_target = replay ? op.entry : free_entry;

    // Older entries of the stream
    earlier = '0;
    for (int i = 0; i < MISS_ENTRIES; i++)
      earlier[i] = entries[i].valid && entries[i].stream == op.stream &&
                   (!replay || (older[op.entry][i] && entry_index_t'(i) != op.entry));

    all_ready = 1'b1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      state = entries[i].state;
      if (earlier[i] && state != E_READY && state != E_REPLAY &&
          !((state == E_LEAD || state == E_FOLLOW) && entries[i].link_slot &&
            slot_complete[entries[i].link[2:0]]))
        all_ready = 1'b0;
    end

    // Walk of the same page
    merge_found = 1'b0;
    merge = '0;
    for (int j = MISS_ENTRIES - 1; j >= 0; j--)
      if (entries[j].valid && entries[j].has_walk &&
          (!replay || entry_index_t'(j) != op.entry) &&
          entries[j].stream == op.stream && entries[j].addr[47:12] == op.addr[47:12]) begin
        merge_found = 1'b1;
        merge = entry_index_t'(j);
      end
    link_slot = entries[merge].link_slot;
    link = entries[merge].link;
    if (!link_slot && assign_valid && link == link_t'(assign_entry)) begin
      link_slot = 1'b1;
      link = link_t'(assign_slot);
    end

    entry_value = '0;
    entry_value.valid = 1'b1;
    entry_value.stream = op.stream;
    entry_value.addr = op.addr;
    entry_value.write = op.write;
    entry_value.len = op.len;
    entry_value.ordered = op.ordered;
    entry_value.root = sel_stage.root;
    entry_value.stash = sel_stage.desc_stash;
    entry_value.cache = sel_stage.desc_cache;

    egress_new = '0;
    egress_new.stream = op.stream;
    egress_new.write = op.write;
    egress_new.len = op.len;
    egress_new.ordered = op.ordered;

    if (ord_fire) begin
      case (op.kind)
        OP_TRANSLATE, OP_REPLAY: begin
          if (op.ordered && op.write && earlier != '0) begin
            entry_write = 1'b1;
            entry_new = !replay;
            entry_value.state = all_ready ? E_READY : E_WAIT;
          end else if (sel_stage.outcome == OUT_HIT) begin
            egress_push = 1'b1;
            egress_new.kind = 2'd0;
            egress_new.addr = sel_stage.pa;
            egress_new.stash = sel_stage.stash;
            egress_new.cache = sel_stage.cache;
            entry_free = replay;
          end else if (sel_stage.outcome == OUT_FAULT) begin
            egress_push = 1'b1;
            egress_new.kind = 2'd1;
            egress_new.status = sel_stage.cause;
            egress_new.addr = op.addr[39:0];
            egress_new.data = {16'd0, op.addr};
            entry_free = replay;
            fault_event = 1'b1;
          end else begin
            entry_write = 1'b1;
            entry_new = !replay;
            entry_value.has_walk = 1'b1;
            if (!merge_found) begin
              entry_value.state = E_LEAD;
              entry_value.link = link_t'(entry_target);
            end else begin
              entry_value.link_slot = link_slot;
              entry_value.link = link;
              if (link_slot && (slots[link[2:0]].state == S_DONE || slot_complete[link[2:0]]))
                entry_value.state = E_READY;
              else
                entry_value.state = E_FOLLOW;
            end
          end
        end

        OP_FILL:
          fill_passed = 1'b1;

        OP_WRITE, OP_READ, OP_INVALIDATE, OP_SWEEP: begin
          egress_push = op.kind != OP_SWEEP || op.last;
          egress_new.kind = 2'd2;
          egress_new.addr = op.addr[39:0];
          if (op.kind == OP_READ)
            egress_new.data = sel_stage.read_data;
        end

        default: ;
      endcase
    end
  end

  // WAIT release
  entry_mask_t wait_release;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      wait_release[i] = entries[i].valid && entries[i].state == E_WAIT;
      for (int j = 0; j < MISS_ENTRIES; j++)
        if (older[i][j] && entries[j].valid && entries[j].stream == entries[i].stream &&
            entries[j].state != E_READY && entries[j].state != E_REPLAY)
          wait_release[i] = 1'b0;
    end
  end

  // Intake
  always_ff @(posedge core_clk) begin
    logic       accept;
    logic [1:0] remaining;

    if (!core_live) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= 2'd0;
      ready_flop <= 1'b0;
    end else begin
      accept = req_valid && req_ready;
      remaining = skid_count - 2'(skid_pop);
      if (skid_pop)
        skid[0] <= skid[1];
      if (accept)
        skid[remaining[0]] <= '{kind: req_kind, addr: req_addr, stream: req_stream,
                                write: req_write, len: req_len, ordered: req_ordered,
                                data: req_data};
      skid_count <= remaining + 2'(accept);
      ready_flop <= remaining + 2'(accept) < 2'd2;
    end
  end

  // Pipeline stages
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      rd_op <= '0;
      cmp_stage <= '0;
      sel_stage <= '0;
      sweep_busy <= 1'b0;
      sweep_set <= 8'd0;
    end else if (!hold) begin
      rd_op <= issue ? issue_op : '0;
      cmp_stage <= lookup_next;
      sel_stage <= result_next;
      if (issue && issue_op.kind == OP_SWEEP) begin
        sweep_busy <= !issue_op.last;
        sweep_set <= issue_op.set + 8'd1;
      end
    end
  end

  // Lookup macros, no reset
  always_ff @(posedge core_clk) begin
    logic [7:0] stream;
    logic [7:0] set;

    stream = issue_op.stream;
    set = issue_op.set;
    if (issue) begin
      case (issue_op.kind)
        OP_TRANSLATE, OP_REPLAY: begin
          desc_lo_out <= desc_lo_mem[stream];
          desc_hi_out <= desc_hi_mem[stream];
          for (int k = 0; k < 4; k++)
            subwin_out[k] <= subwin_mem[k][stream];
          for (int w = 0; w < 4; w++)
            way_out[w] <= way_mem[w][set];
        end

        OP_FILL: begin
          way_out[issue_op.way] <= way_mem[issue_op.way][set];
          way_mem[issue_op.way][set] <= {44'd0, slots[issue_op.slot].key,
                                         slots[issue_op.slot].result_cache,
                                         slots[issue_op.slot].result_stash,
                                         slots[issue_op.slot].page,
                                         slots[issue_op.slot].addr[47:12],
                                         slots[issue_op.slot].stream};
        end

        OP_WRITE, OP_READ: begin
          case (issue_op.addr[5:3])
            3'd0: begin
              desc_lo_out <= desc_lo_mem[stream];
              if (issue_op.kind == OP_WRITE)
                desc_lo_mem[stream] <= issue_op.data;
            end
            3'd1: begin
              desc_hi_out <= desc_hi_mem[stream];
              if (issue_op.kind == OP_WRITE)
                desc_hi_mem[stream] <= issue_op.data;
            end
            3'd2, 3'd3, 3'd4, 3'd5: begin
              subwin_out[issue_op.addr[4:3] - 2'd2] <= subwin_mem[issue_op.addr[4:3] - 2'd2][stream];
              if (issue_op.kind == OP_WRITE)
                subwin_mem[issue_op.addr[4:3] - 2'd2][stream] <= issue_op.data;
            end
            default: ;
          endcase
        end

        OP_INVALIDATE, OP_SWEEP: begin
          for (int w = 0; w < 4; w++)
            way_out[w] <= way_mem[w][set];
        end

        default: ;
      endcase
    end

    if (core_live && grant_valid)
      for (int w = 0; w < 2; w++)
        pointer_out[w] <= pointer_mem[w][grant_set];
    if (core_live && pointer_fill_valid) begin
      pointer_out[pointer_fill_way] <= pointer_mem[pointer_fill_way][pointer_fill_set];
      pointer_mem[pointer_fill_way][pointer_fill_set] <= {19'd0, pointer_fill_page, pointer_fill_tag};
    end
  end

  // Qualifying flops of the caches and descriptors
  always_ff @(posedge core_clk) begin
    logic [7:0] stream;
    logic [6:0] pointer_set;

    if (!core_live) begin
      desc_valid <= '0;
      for (int i = 0; i < 256; i++) begin
        subwin_mask[i] <= 4'd0;
        plru[i] <= 3'd0;
      end
      for (int w = 0; w < 4; w++)
        way_valid[w] <= '0;
      pointer_valid[0] <= '0;
      pointer_valid[1] <= '0;
      pointer_lru <= '0;
      pointer_fill_valid <= 1'b0;
      pointer_fill_set <= 7'd0;
      pointer_fill_tag <= 17'd0;
      pointer_fill_page <= 28'd0;
    end else begin
      // Hits touch as they enter sel
      if (!hold && touch_valid)
        plru[touch_set] <= plru_touch(plru[touch_set], touch_way);

      // Invalidations clear as they enter sel
      if (!hold && (cmp_stage.op.kind == OP_INVALIDATE || cmp_stage.op.kind == OP_SWEEP)) begin
        for (int w = 0; w < 4; w++)
          if (cmp_stage.clear[w])
            way_valid[w][cmp_stage.op.set] <= 1'b0;
        pointer_set = cmp_stage.op.addr[27:21] ^ cmp_stage.op.stream[6:0];
        if (cmp_stage.op.kind == OP_INVALIDATE) begin
          pointer_valid[0][pointer_set] <= 1'b0;
          pointer_valid[1][pointer_set] <= 1'b0;
        end else if (cmp_stage.op.first) begin
          pointer_valid[0] <= '0;
          pointer_valid[1] <= '0;
        end
      end

      // Fill and configuration write at issue
      stream = issue_op.stream;
      if (issue && issue_op.kind == OP_FILL) begin
        way_valid[issue_op.way][issue_op.set] <= 1'b1;
        plru[issue_op.set] <= plru_touch(plru[issue_op.set], issue_op.way);
      end
      if (issue && issue_op.kind == OP_WRITE) begin
        case (issue_op.addr[5:3])
          3'd0: begin
            desc_valid[stream] <= 1'b0;
            subwin_mask[stream] <= 4'd0;
            pointer_valid[0] <= '0;
            pointer_valid[1] <= '0;
          end
          3'd1: begin
            desc_valid[stream] <= 1'b1;
            pointer_valid[0] <= '0;
            pointer_valid[1] <= '0;
          end
          3'd2, 3'd3, 3'd4, 3'd5:
            subwin_mask[stream][issue_op.addr[4:3] - 2'd2] <= 1'b1;
          default: ;
        endcase
      end

      // Pointer cache hit touch, then fill
      if (pointer_touch_valid)
        pointer_lru[pointer_touch_set] <= !pointer_touch_way;
      if (pointer_fill_valid) begin
        pointer_valid[pointer_fill_way][pointer_fill_set] <= 1'b1;
        pointer_lru[pointer_fill_set] <= !pointer_fill_way;
      end
      pointer_fill_valid <= pointer_fill_next;
      pointer_fill_set <= pointer_fill_set_next;
      pointer_fill_tag <= pointer_fill_tag_next;
      pointer_fill_page <= pointer_fill_page_next;
    end
  end

  // Miss buffer
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      for (int i = 0; i < MISS_ENTRIES; i++)
        entries[i] <= '0;
      older <= '0;
    end else begin
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        if (wait_release[i])
          entries[i].state <= E_READY;
        if (entries[i].valid && (entries[i].state == E_LEAD || entries[i].state == E_FOLLOW) &&
            entries[i].link_slot && slot_complete[entries[i].link[2:0]])
          entries[i].state <= E_READY;
        if (assign_valid && entries[i].valid && !entries[i].link_slot &&
            ((entries[i].state == E_LEAD && entry_index_t'(i) == assign_entry) ||
             (entries[i].state == E_FOLLOW && entries[i].link == link_t'(assign_entry)))) begin
          entries[i].link_slot <= 1'b1;
          entries[i].link <= link_t'(assign_slot);
        end
      end

      if (replay_issue)
        entries[replay_entry].state <= E_REPLAY;

      if (entry_write) begin
        entries[entry_target] <= entry_value;
        if (entry_new) begin
          for (int i = 0; i < MISS_ENTRIES; i++)
            older[i][entry_target] <= 1'b0;
          for (int i = 0; i < MISS_ENTRIES; i++)
            older[entry_target][i] <= entries[i].valid;
        end
      end
      if (entry_free)
        entries[entry_target].valid <= 1'b0;
    end
  end

  // Walk slots
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      for (int s = 0; s < 8; s++)
        slots[s] <= '0;
    end else begin
      for (int s = 0; s < 8; s++)
        slots[s] <= slot_next[s];
      if (issue && issue_op.kind == OP_FILL) begin
        slots[issue_op.slot].fill_pending <= 1'b0;
        slots[issue_op.slot].fill_in_flight <= 1'b1;
      end
      if (fill_passed)
        slots[sel_stage.op.slot].fill_in_flight <= 1'b0;
    end
  end

  // Egress buffer and hold
  always_ff @(posedge core_clk) begin
    logic       pop;
    logic [1:0] count;

    if (!core_live) begin
      for (int i = 0; i < 3; i++)
        egress[i] <= '0;
      egress_write_ptr <= 3'b001;
      egress_read_ptr <= 3'b001;
      egress_count <= 2'd0;
      egress_valid_flop <= 1'b0;
      hold <= 1'b0;
    end else begin
      pop = egr_valid && egr_ready;
      count = egress_count + 2'(egress_push) - 2'(pop);
      if (egress_push) begin
        for (int i = 0; i < 3; i++)
          if (egress_write_ptr[i])
            egress[i] <= egress_new;
        egress_write_ptr <= {egress_write_ptr[1:0], egress_write_ptr[2]};
      end
      if (pop)
        egress_read_ptr <= {egress_read_ptr[1:0], egress_read_ptr[2]};
      egress_count <= count;
      egress_valid_flop <= count != 2'd0;
      hold <= 3'(egress_count) + 3'(sel_stage.op.kind != OP_NONE) >= 3'd3;
    end
  end

  // Fault record
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      fault_valid <= 1'b0;
      fault_overflow <= 1'b0;
      fault_stream <= 8'd0;
      fault_cause <= 3'd0;
      fault_addr <= 48'd0;
    end else begin
      if (issue && issue_op.kind == OP_WRITE && issue_op.addr[5:3] == 3'd6) begin
        fault_valid <= 1'b0;
        fault_overflow <= 1'b0;
        fault_stream <= 8'd0;
        fault_cause <= 3'd0;
        fault_addr <= 48'd0;
      end
      if (fault_event) begin
        if (!fault_valid) begin
          fault_valid <= 1'b1;
          fault_stream <= sel_stage.op.stream;
          fault_cause <= sel_stage.cause;
          fault_addr <= sel_stage.op.addr;
        end else begin
          fault_overflow <= 1'b1;
        end
      end
    end
  end

  // Crossing, core half
  // The synchronizer stages reset to zero, which reads as RUN. A half therefore stays
  // in STOP until the other half's real state has come through both stages.
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      core_state <= X_STOP;
      fabric_state_seen <= '0;
      addr_read_gray_seen <= '0;
      data_write_gray_seen <= '0;
    end else begin
      core_state <= core_state_next;
      fabric_state_seen <= {fabric_state_seen[0], fabric_state};
      addr_read_gray_seen <= {addr_read_gray_seen[0], addr_read_gray};
      data_write_gray_seen <= {data_write_gray_seen[0], data_write_gray};
    end

    // Pointers are cleared only on the way out of STOP
    if (core_clear) begin
      addr_write_bin <= 4'd0;
      addr_write_gray <= 4'd0;
      data_read_bin <= 4'd0;
      data_read_gray <= 4'd0;
    end else begin
      if (push_valid) begin
        addr_fifo[addr_write_bin[2:0]] <= {push_slot, push_addr};
        addr_write_bin <= addr_write_bin + 4'd1;
        addr_write_gray <= gray(addr_write_bin + 4'd1);
      end
      if (data_pop) begin
        data_read_bin <= data_read_bin + 4'd1;
        data_read_gray <= gray(data_read_bin + 4'd1);
      end
    end
  end

  // Fabric half of the crossing

  logic [1:0]  fabric_view;
  logic [1:0]  fabric_state_next;
  logic        fabric_running;
  logic        fabric_clear;
  logic        addr_empty;
  logic [2:0]  head_id;
  logic [39:0] head_addr;
  logic        handover;
  logic        leaving_run;
  logic        ar_load;
  logic        r_accept;
  logic        data_push;
  logic [3:0]  data_write_bin_next;
  logic        rready_next;
  logic [7:0]  outstanding_next;
  logic [7:0]  stale_next;

  assign fabric_view = core_state_seen[1];
  assign fabric_running = fabric_state == X_RUN;

  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      X_STOP:
        if (fabric_view != X_RUN)
          fabric_state_next = X_CLR;
      X_CLR:
        if ((fabric_view == X_CLR || fabric_view == X_READY) &&
            addr_write_gray_seen[1] == 4'd0 && data_read_gray_seen[1] == 4'd0)
          fabric_state_next = X_READY;
      X_READY:
        if (fabric_view == X_READY || fabric_view == X_RUN)
          fabric_state_next = X_RUN;
      default:
        if (fabric_view == X_STOP)
          fabric_state_next = X_STOP;
    endcase
    if (!fabric_live)
      fabric_state_next = X_STOP;
  end

  assign fabric_clear = fabric_state == X_STOP && fabric_view != X_RUN;
  assign addr_empty = addr_read_gray == addr_write_gray_seen[1];
  assign {head_id, head_addr} = addr_fifo[addr_read_bin[2:0]];
  assign handover = walk_arvalid && walk_arready;
  assign leaving_run = fabric_running && fabric_state_next != X_RUN;
  assign ar_load = fabric_running && !addr_empty && !ar_valid_flop && !stale[head_id];
  assign r_accept = walk_rvalid && walk_rready;
  assign data_push = fabric_live && r_accept && fabric_running && !stale[walk_rid];

  always_comb begin
    logic [7:0] done_ids;
    logic [7:0] issued_ids;

    // Registered full flag, from our pointer after the edge and the synchronized one before it
    data_write_bin_next = fabric_clear ? 4'd0 : data_write_bin + 4'(data_push);
    rready_next = fabric_state_next != X_RUN ||
                  !fifo_full(gray(data_write_bin_next), data_read_gray_seen[1]);

    done_ids = (r_accept && walk_rlast) ? 8'(1) << walk_rid : 8'd0;
    issued_ids = handover ? 8'(1) << ar_id : 8'd0;
    outstanding_next = (outstanding & ~done_ids) | issued_ids;
    stale_next = stale & ~done_ids;

    // A read that sat in the AR register as we left RUN belongs to an aborted walk, even when
    // the fabric takes it only after the crossing runs again.
    if (!fabric_running || ar_stale_mark)
      stale_next = stale_next | issued_ids;

    // A handshake on the edge that leaves RUN is stale too, because the core half
    // has already aborted the walk that issued it.
    if (leaving_run)
      stale_next = stale_next | outstanding_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_live) begin
      fabric_state <= X_STOP;
      core_state_seen <= '0;
      addr_write_gray_seen <= '0;
      data_read_gray_seen <= '0;
      ar_valid_flop <= 1'b0;
      ar_id <= 3'd0;
      ar_addr <= 40'd0;
      ar_stale_mark <= 1'b0;
      rready_flop <= 1'b0;
      outstanding <= 8'd0;
      stale <= 8'd0;
    end else begin
      fabric_state <= fabric_state_next;
      core_state_seen <= {core_state_seen[0], core_state};
      addr_write_gray_seen <= {addr_write_gray_seen[0], addr_write_gray};
      data_read_gray_seen <= {data_read_gray_seen[0], data_read_gray};
      if (ar_load) begin
        ar_valid_flop <= 1'b1;
        ar_id <= head_id;
        ar_addr <= head_addr;
      end else if (handover) begin
        ar_valid_flop <= 1'b0;
      end
      if (leaving_run && (ar_load || (ar_valid_flop && !handover)))
        ar_stale_mark <= 1'b1;
      else if (handover)
        ar_stale_mark <= 1'b0;
      rready_flop <= rready_next;
      outstanding <= outstanding_next;
      stale <= stale_next;
    end

    // Pointers are cleared only on the way out of STOP
    if (fabric_clear) begin
      addr_read_bin <= 4'd0;
      addr_read_gray <= 4'd0;
      data_write_bin <= 4'd0;
      data_shown_bin <= 4'd0;
      data_write_gray <= 4'd0;
    end else begin
      if (ar_load) begin
        addr_read_bin <= addr_read_bin + 4'd1;
        addr_read_gray <= gray(addr_read_bin + 4'd1);
      end
      if (data_push) begin
        data_fifo[data_write_bin[2:0]] <= {walk_rid, walk_rdata, walk_rresp};
        data_write_bin <= data_write_bin_next;
      end
      if (data_kept) begin
        data_shown_bin <= data_shown_bin + 4'd1;
        data_write_gray <= gray(data_shown_bin + 4'd1);
      end
    end

    // A beat is shown to the core half two edges after it was taken, and only if the
    // synchronized fabric reset was high at the edge in between.
    data_taken <= data_push && !fabric_clear;
    data_kept <= data_taken && fabric_live && !fabric_clear;
  end

endmodule
