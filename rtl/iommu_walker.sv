// Table walker with eight slots and the core half of the fabric crossing.
// A slot looks up the level-one pointer cache, reads the level-one entry
// over the address FIFO on a miss and then the level-two entry, and keeps
// its result until its fill and its last miss-buffer entry have passed ORD.
// Outside the RUN state of the crossing every active slot completes as
// aborted, so the miss buffer drains while the fabric side is down.
module iommu_walker
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slot assignment
  input  logic                  assign_valid,
  input  logic [2:0]            assign_slot,
  input  walk_request_t         assign_request,
  input  logic [WALK_SLOTS-1:0] slot_linked,
  output logic [WALK_SLOTS-1:0] slot_idle,
  output logic [WALK_SLOTS-1:0] slot_completing,
  output logic                  walk_idle,

  // fills
  output logic                  fill_valid,
  output logic [2:0]            fill_slot,
  output logic [7:0]            fill_set,
  output tlb_word_t             fill_word,
  input  logic                  fill_issue,
  input  logic                  fill_pass,
  input  logic [2:0]            fill_pass_slot,

  // replay results
  input  logic [2:0]            result_slot,
  output walk_result_t          result,

  // pointer cache invalidation
  input  logic                  pc_clear_config,
  input  logic                  pc_clear_all,
  input  logic                  pc_clear_set_valid,
  input  logic [6:0]            pc_clear_set,

  // address FIFO, write side
  output logic                  ar_push,
  output logic [42:0]           ar_data,
  input  logic                  ar_full,
  input  logic                  ar_remote_zero,
  output logic                  ar_clear,

  // data FIFO, read side
  output logic                  r_pop,
  input  logic [68:0]           r_data,
  input  logic                  r_empty,
  input  logic                  r_remote_zero,
  output logic                  r_clear,

  // crossing state
  input  logic [1:0]            fabric_state,
  output logic [1:0]            core_state
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_START = 3'd1;
  localparam logic [2:0] S_PC_WAIT = 3'd2;
  localparam logic [2:0] S_AR_L1 = 3'd3;
  localparam logic [2:0] S_AR_L2 = 3'd4;
  localparam logic [2:0] S_WAIT_L1 = 3'd5;
  localparam logic [2:0] S_WAIT_L2 = 3'd6;
  localparam logic [2:0] S_DONE = 3'd7;

  function automatic logic [WALK_SLOTS-1:0] lowest(input logic [WALK_SLOTS-1:0] x);
    logic found;
    found = 1'b0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      lowest[i] = x[i] && !found;
      found = found || x[i];
    end
  endfunction

  function automatic logic [2:0] encode(input logic [WALK_SLOTS-1:0] x);
    encode = '0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      encode = encode | ({3{x[i]}} & 3'(i));
    end
  endfunction

  // crossing state, core half
  logic [1:0] state;
  logic [1:0] other;
  logic       run;

  // the synchronizer resets to RUN, so STOP is left only on the real state
  sync_2ff #(.WIDTH(2)) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_state),
    .q     (other)
  );

  assign ar_clear = state == CROSS_STOP && other != CROSS_RUN;
  assign r_clear = ar_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CROSS_STOP;
    end else begin
      case (state)
        CROSS_STOP: begin
          if (other != CROSS_RUN) begin
            state <= CROSS_CLR;
          end
        end
        CROSS_CLR: begin
          if ((other == CROSS_CLR || other == CROSS_READY) && ar_remote_zero && r_remote_zero) begin
            state <= CROSS_READY;
          end
        end
        CROSS_READY: begin
          if (other == CROSS_READY || other == CROSS_RUN) begin
            state <= CROSS_RUN;
          end
        end
        default: begin
          if (other == CROSS_STOP) begin
            state <= CROSS_STOP;
          end
        end
      endcase
    end
  end

  assign core_state = state;
  assign run = state == CROSS_RUN;

  // slot registers
  logic [2:0]    slot_state [WALK_SLOTS];
  walk_request_t request [WALK_SLOTS];
  logic [27:0]   l1_pointer [WALK_SLOTS];
  walk_result_t  slot_result [WALK_SLOTS];
  logic [WALK_SLOTS-1:0] fill_need;
  logic [WALK_SLOTS-1:0] fill_issued;
  logic [WALK_SLOTS-1:0] fill_passed;

  logic [WALK_SLOTS-1:0] start_v;
  logic [WALK_SLOTS-1:0] ar_v;
  logic [WALK_SLOTS-1:0] fill_v;

  for (genvar k = 0; k < WALK_SLOTS; k++) begin : g_vectors
    assign slot_idle[k] = slot_state[k] == S_IDLE;
    assign start_v[k] = slot_state[k] == S_START;
    assign ar_v[k] = slot_state[k] == S_AR_L1 || slot_state[k] == S_AR_L2;
    assign fill_v[k] = slot_state[k] == S_DONE && fill_need[k] && !fill_issued[k];
  end

  assign walk_idle = &slot_idle;

  // pointer cache
  logic [1:0]  pc_valid [128];
  logic        pc_lru [128];
  logic        pc_fill_pending;
  logic [6:0]  pc_fill_set;
  logic [16:0] pc_fill_tag;
  logic [27:0] pc_fill_pointer;
  logic [1:0]  pc_fill_valid_bits;
  logic        pc_fill_way;
  logic [WALK_SLOTS-1:0] grant_pick;
  logic        grant;
  logic [2:0]  grant_slot;
  logic [6:0]  grant_set;
  logic [16:0] grant_tag;
  logic        look_active;
  logic [6:0]  look_set;
  logic [16:0] look_tag;
  logic [6:0]  pc_addr;
  logic [1:0]  pc_ce;
  logic [1:0]  pc_we;
  logic [63:0] pc_word [2];
  logic [63:0] pc_wdata;
  logic [1:0]  look_valid_bits;
  logic [1:0]  pc_hit_way;
  logic        pc_hit;
  logic        pc_hit_index;
  logic [27:0] pc_pointer;
  // verilator lint_off UNUSEDSIGNAL
  walk_request_t grant_request;
  // verilator lint_on UNUSEDSIGNAL

  assign grant_pick = lowest(start_v);
  assign grant = rst_n && run && (|start_v) && !pc_fill_pending;
  assign grant_slot = encode(grant_pick);
  assign grant_request = request[grant_slot];
  assign grant_set = grant_request.page[15:9] ^ grant_request.stream[6:0];
  assign grant_tag = {grant_request.stream, grant_request.page[17:9]};

  assign pc_fill_valid_bits = pc_valid[pc_fill_set];
  assign pc_fill_way = !pc_fill_valid_bits[0] ? 1'b0 : !pc_fill_valid_bits[1] ? 1'b1 : pc_lru[pc_fill_set];

  assign pc_addr = pc_fill_pending ? pc_fill_set : grant_set;
  assign pc_wdata = {19'd0, pc_fill_pointer, pc_fill_tag};

  for (genvar w = 0; w < 2; w++) begin : g_pc_enable
    assign pc_we[w] = rst_n && pc_fill_pending && pc_fill_way == w[0];
    assign pc_ce[w] = pc_we[w] || grant;
  end

  sram_128x64 u_pc_way0 (
    .clk   (clk),
    .ce    (pc_ce[0]),
    .test_enable (scan_en),
    .we    (pc_we[0]),
    .addr  (pc_addr),
    .wdata (pc_wdata),
    .rdata (pc_word[0])
  );

  sram_128x64 u_pc_way1 (
    .clk   (clk),
    .ce    (pc_ce[1]),
    .test_enable (scan_en),
    .we    (pc_we[1]),
    .addr  (pc_addr),
    .wdata (pc_wdata),
    .rdata (pc_word[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_active <= 1'b0;
    end else begin
      look_active <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      look_set <= grant_set;
      look_tag <= grant_tag;
    end
  end

  assign look_valid_bits = pc_valid[look_set];
  assign pc_hit_way[0] = look_valid_bits[0] && pc_word[0][16:0] == look_tag;
  assign pc_hit_way[1] = look_valid_bits[1] && pc_word[1][16:0] == look_tag;
  assign pc_hit = |pc_hit_way;
  assign pc_hit_index = !pc_hit_way[0];
  assign pc_pointer = pc_word[pc_hit_index][44:17];

  // address FIFO push, lowest slot with a read to send
  logic [WALK_SLOTS-1:0] ar_pick;
  logic [2:0]            ar_slot;
  logic                  ar_level_two;
  // verilator lint_off UNUSEDSIGNAL
  walk_request_t         ar_request;
  // verilator lint_on UNUSEDSIGNAL

  assign ar_pick = lowest(ar_v);
  assign ar_slot = encode(ar_pick);
  assign ar_push = run && (|ar_v) && !ar_full;
  assign ar_level_two = slot_state[ar_slot] == S_AR_L2;
  assign ar_request = request[ar_slot];
  assign ar_data[42:40] = ar_slot;
  assign ar_data[39:0] = ar_level_two ? {l1_pointer[ar_slot], ar_request.page[8:0], 3'd0} : {ar_request.root, ar_request.page[17:9], 3'd0};

  // data FIFO pop, one beat per cycle
  logic [2:0]  beat_id;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] beat_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        beat_error;
  logic        beat_ok;

  assign r_pop = run && !r_empty;
  assign beat_id = r_data[68:66];
  assign beat_data = r_data[65:2];
  assign beat_error = r_data[1:0] != 2'b00;
  assign beat_ok = !beat_error && beat_data[0];

  // pointer-cache fill from a level-one beat
  logic                  l1_fill;
  // verilator lint_off UNUSEDSIGNAL
  walk_request_t         beat_request;
  // verilator lint_on UNUSEDSIGNAL

  assign beat_request = request[beat_id];
  assign l1_fill = r_pop && beat_ok && slot_state[beat_id] == S_WAIT_L1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_fill_pending <= 1'b0;
    end else begin
      pc_fill_pending <= l1_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_fill) begin
      pc_fill_set <= beat_request.page[15:9] ^ beat_request.stream[6:0];
      pc_fill_tag <= {beat_request.stream, beat_request.page[17:9]};
      pc_fill_pointer <= beat_data[39:12];
    end
  end

  // pointer-cache valid and LRU bits
  logic pc_touch;

  assign pc_touch = look_active && run && pc_hit;

  for (genvar s = 0; s < 128; s++) begin : g_pc_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pc_valid[s] <= 2'd0;
      end else if (pc_clear_config || pc_clear_all || (pc_clear_set_valid && pc_clear_set == 7'(s))) begin
        pc_valid[s] <= 2'd0;
      end else if (pc_fill_pending && pc_fill_set == 7'(s)) begin
        pc_valid[s][pc_fill_way] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pc_lru[s] <= 1'b0;
      end else if (pc_fill_pending && pc_fill_set == 7'(s)) begin
        pc_lru[s] <= !pc_fill_way;
      end else if (pc_touch && look_set == 7'(s)) begin
        pc_lru[s] <= !pc_hit_index;
      end
    end
  end

  // slots
  logic [WALK_SLOTS-1:0] fill_pick;
  logic [WALK_SLOTS-1:0] fill_v_next;
  logic [WALK_SLOTS-1:0] request_clk;
  logic [WALK_SLOTS-1:0] pointer_clk;
  logic [WALK_SLOTS-1:0] result_clk;

  for (genvar k = 0; k < WALK_SLOTS; k++) begin : g_slot
    logic          assign_here;
    logic          push_here;
    logic          beat_here;
    logic          abort_here;
    logic [2:0]    next_state;
    logic          pointer_load;
    logic [27:0]   pointer_next;
    logic          result_load;
    walk_result_t  result_next;
    logic          active;
    walk_request_t request_q;
    logic [27:0]   pointer_q;
    walk_result_t  result_q;

    assign assign_here = assign_valid && assign_slot == 3'(k);
    assign push_here = ar_push && ar_pick[k];
    assign beat_here = r_pop && beat_id == 3'(k);
    assign active = slot_state[k] != S_IDLE && slot_state[k] != S_DONE;
    assign abort_here = active && !run;

    always_comb begin
      next_state = slot_state[k];
      pointer_load = 1'b0;
      pointer_next = pc_pointer;
      result_load = 1'b0;
      result_next.ppn = beat_data[39:12];
      result_next.key = beat_data[41:40];
      result_next.stash = beat_data[53] ? beat_data[52:45] : request_q.stash;
      result_next.cache = beat_data[44] ? beat_data[43:42] : request_q.cache;
      result_next.cause = 3'd0;
      if (abort_here) begin
        next_state = S_DONE;
        result_load = 1'b1;
        result_next.cause = CAUSE_ABORTED;
      end else begin
        case (slot_state[k])
          S_IDLE: begin
            if (assign_here) begin
              next_state = S_START;
            end
          end
          S_START: begin
            if (grant && grant_pick[k]) begin
              next_state = S_PC_WAIT;
            end
          end
          S_PC_WAIT: begin
            next_state = pc_hit ? S_AR_L2 : S_AR_L1;
            pointer_load = pc_hit;
          end
          S_AR_L1: begin
            if (push_here) begin
              next_state = S_WAIT_L1;
            end
          end
          S_AR_L2: begin
            if (push_here) begin
              next_state = S_WAIT_L2;
            end
          end
          S_WAIT_L1: begin
            if (beat_here) begin
              if (beat_error) begin
                next_state = S_DONE;
                result_load = 1'b1;
                result_next.cause = CAUSE_AXI_ERROR;
              end else if (!beat_data[0]) begin
                next_state = S_DONE;
                result_load = 1'b1;
                result_next.cause = CAUSE_INVALID;
              end else begin
                next_state = S_AR_L2;
                pointer_load = 1'b1;
                pointer_next = beat_data[39:12];
              end
            end
          end
          S_WAIT_L2: begin
            if (beat_here) begin
              next_state = S_DONE;
              result_load = 1'b1;
              if (beat_error) begin
                result_next.cause = CAUSE_AXI_ERROR;
              end else if (!beat_data[0]) begin
                result_next.cause = CAUSE_INVALID;
              end
            end
          end
          default: begin
            if ((!fill_need[k] || fill_passed[k]) && !slot_linked[k]) begin
              next_state = S_IDLE;
            end
          end
        endcase
      end
    end

    // result_load is set on exactly the moves into DONE. Taking the completion
    // from it keeps the pointer-cache hit, which only picks an AR state, out
    // of the miss buffer's ordering loop.
    assign slot_completing[k] = result_load;

    // Fill pending after this edge. A slot outside DONE holds no fill flags,
    // and a slot with a fill not yet issued stays in DONE.
    assign fill_v_next[k] = (result_load && result_next.cause == 3'd0) || (fill_v[k] && !(fill_issue && fill_pick[k]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[k] <= S_IDLE;
      end else begin
        slot_state[k] <= next_state;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_need[k] <= 1'b0;
        fill_issued[k] <= 1'b0;
        fill_passed[k] <= 1'b0;
      end else if (next_state == S_IDLE) begin
        fill_need[k] <= 1'b0;
        fill_issued[k] <= 1'b0;
        fill_passed[k] <= 1'b0;
      end else begin
        if (result_load && result_next.cause == 3'd0) begin
          fill_need[k] <= 1'b1;
        end
        if (fill_issue && fill_pick[k]) begin
          fill_issued[k] <= 1'b1;
        end
        if (fill_pass && fill_pass_slot == 3'(k)) begin
          fill_passed[k] <= 1'b1;
        end
      end
    end

    // payload banks
    clock_gate u_request_cg (
      .clk         (clk),
      .enable      (assign_here),
      .test_enable (scan_en),
      .gated_clk   (request_clk[k])
    );

    always_ff @(posedge request_clk[k]) begin
      request_q <= assign_request;
    end

    clock_gate u_pointer_cg (
      .clk         (clk),
      .enable      (pointer_load),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk[k])
    );

    always_ff @(posedge pointer_clk[k]) begin
      pointer_q <= pointer_next;
    end

    clock_gate u_result_cg (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (scan_en),
      .gated_clk   (result_clk[k])
    );

    always_ff @(posedge result_clk[k]) begin
      result_q <= result_next;
    end

    assign request[k] = request_q;
    assign l1_pointer[k] = pointer_q;
    assign slot_result[k] = result_q;
  end

  // fill candidate, lowest slot with a pending fill
  // verilator lint_off UNUSEDSIGNAL
  walk_request_t fill_request;
  walk_result_t  fill_result;
  // verilator lint_on UNUSEDSIGNAL

  assign fill_pick = lowest(fill_v);
  assign fill_valid = |fill_v;
  assign fill_slot = encode(fill_pick);
  assign fill_request = request[fill_slot];
  assign fill_result = slot_result[fill_slot];

  // The set of the fill is picked a cycle ahead and registered, so that the
  // set decode and the victim choice over 256 sets in the translation cache
  // start from flops. A slot's request does not change while it has a fill.
  // verilator lint_off UNUSEDSIGNAL
  walk_request_t fill_request_next;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]    fill_set_q;

  assign fill_request_next = request[encode(lowest(fill_v_next))];

  always_ff @(posedge clk) begin
    fill_set_q <= fill_request_next.page[7:0] ^ fill_request_next.stream;
  end

  assign fill_set = fill_set_q;

  a_fill_set: assert property (@(posedge clk) disable iff (!rst_n) !fill_valid || fill_set == (fill_request.page[7:0] ^ fill_request.stream));

  assign fill_word.zero = '0;
  assign fill_word.key = fill_result.key;
  assign fill_word.cache = fill_result.cache;
  assign fill_word.stash = fill_result.stash;
  assign fill_word.ppn = fill_result.ppn;
  assign fill_word.page = fill_request.page;
  assign fill_word.stream = fill_request.stream;

  assign result = slot_result[result_slot];

endmodule
