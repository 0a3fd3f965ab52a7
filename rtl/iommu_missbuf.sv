// Miss buffer and the ordering loop. ORD decides the op in sel in one cycle
// against every entry: an ordered write with an older entry of its stream is
// stored, a hit or fault goes to the egress buffer, and a miss merges with a
// walk of its page or leads a new one. Stream and page matches against the
// op are computed one stage early, from the entries as they stand after the
// ORD write of that edge, so the loop itself sees only registered vectors.
module iommu_missbuf
  import iommu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold_next,

  // pipeline
  // each unit reads only the fields of the pipeline structs it needs
  // verilator lint_off UNUSEDSIGNAL
  input  op_t                   cmp_op,
  input  op_t                   sel_op,
  input  sel_result_t           sel_result,
  // verilator lint_on UNUSEDSIGNAL

  // op select
  input  logic                  replay_issue,
  output logic                  replay_valid,
  output op_t                   replay_op,
  output logic [ENTRY_BITS-1:0] free_count,
  output logic                  empty,

  // walker
  input  logic [WALK_SLOTS-1:0] slot_idle,
  input  logic [WALK_SLOTS-1:0] slot_completing,
  output logic                  assign_valid,
  output logic [2:0]            assign_slot,
  output walk_request_t         assign_request,
  output logic [WALK_SLOTS-1:0] slot_linked,
  output logic                  fill_pass,
  output logic [2:0]            fill_pass_slot,

  // egress and fault record
  output logic                  egress_push,
  output egress_t               egress_word,
  output logic                  fault_event
);

  localparam int N = MISS_ENTRIES;

  localparam logic [4:0] ST_LEAD = 5'b00001;
  localparam logic [4:0] ST_FOLLOW = 5'b00010;
  localparam logic [4:0] ST_WAIT = 5'b00100;
  localparam logic [4:0] ST_READY = 5'b01000;
  localparam logic [4:0] ST_REPLAY = 5'b10000;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] x);
    logic found;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      lowest[i] = x[i] && !found;
      found = found || x[i];
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [N-1:0] x);
    encode = '0;
    for (int i = 0; i < N; i++) begin
      encode = encode | ({ENTRY_BITS{x[i]}} & ENTRY_BITS'(i));
    end
  endfunction

  (* keep = "true" *) logic hold;

  // entry control
  logic [N-1:0]            valid;
  logic [4:0]              state [N];
  logic [N-1:0]            has_walk;
  logic [N-1:0]            has_slot;
  logic [ENTRY_BITS-1:0]   link_entry [N];
  logic [2:0]              link_slot [N];
  logic [N-1:0]            age [N];
  logic [N-1:0]            same_older [N];
  logic [ENTRY_BITS-1:0]   free_count_q;

  // entry payload
  typedef struct packed {
    logic [7:0]  stream;
    logic [47:0] addr;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [27:0] root;
    logic [7:0]  stash;
    logic [1:0]  cache;
  } payload_t;

  logic [7:0]              entry_stream [N];
  logic [47:0]             entry_addr [N];
  logic                    entry_write [N];
  logic [7:0]              entry_len [N];
  logic                    entry_ordered [N];
  logic [27:0]             entry_root [N];
  logic [7:0]              entry_stash [N];
  logic [1:0]              entry_cache [N];

  // matches of the op in sel, computed a stage early
  logic [N-1:0]            stream_eq;
  logic [N-1:0]            page_eq;

  // state vectors
  logic [N-1:0]            lead_v;
  logic [N-1:0]            follow_v;
  logic [N-1:0]            wait_v;
  logic [N-1:0]            ready_v;
  logic [N-1:0]            replay_v;
  logic [N-1:0]            linked_completing;
  logic [N-1:0]            walk_over;

  for (genvar j = 0; j < N; j++) begin : g_vectors
    assign lead_v[j] = valid[j] && state[j][0];
    assign follow_v[j] = valid[j] && state[j][1];
    assign wait_v[j] = valid[j] && state[j][2];
    assign ready_v[j] = valid[j] && state[j][3];
    assign replay_v[j] = valid[j] && state[j][4];
    assign linked_completing[j] = has_slot[j] && slot_completing[link_slot[j]];
  end

  // entries whose walk is over, counting completions of this cycle
  assign walk_over = ready_v | replay_v | ((lead_v | follow_v) & linked_completing);

  // hold copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ORD op
  logic                  ord_go;
  logic [N-1:0]          replay_self;
  logic [N-1:0]          replay_row;
  logic [N-1:0]          older_set;
  logic                  wait_rule;
  logic                  wait_released;
  logic [N-1:0]          merge_candidates;
  logic [N-1:0]          merge_pick;
  logic                  merge_any;
  logic                  merge_done;
  logic                  merge_has_slot;
  logic [2:0]            merge_slot;
  logic [ENTRY_BITS-1:0] merge_entry;
  logic                  merge_assigned;
  logic                  store_wait;
  logic                  store_miss;
  logic                  store;
  logic                  allocate;
  logic                  free_replay;
  logic [N-1:0]          free_pick;
  logic [N-1:0]          target;
  logic [ENTRY_BITS-1:0] target_index;
  logic [4:0]            new_state;
  logic                  new_has_walk;
  logic                  new_has_slot;
  logic [2:0]            new_slot;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] assign_entry;

  assign ord_go = sel_op.valid && !hold;

  for (genvar j = 0; j < N; j++) begin : g_replay_self
    assign replay_self[j] = sel_op.replay && sel_op.entry == ENTRY_BITS'(j);
  end

  // older row of a replay, selected as it enters sel
  logic [N-1:0] replay_row_next;

  always_comb begin
    replay_row_next = '0;
    for (int j = 0; j < N; j++) begin
      replay_row_next = replay_row_next | ({N{cmp_op.entry == ENTRY_BITS'(j)}} & same_older[j]);
    end
    replay_row_next = replay_row_next & ~({N{allocate}} & free_pick);
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      replay_row <= replay_row_next;
    end
  end

  // ordering rule
  assign older_set = (sel_op.replay ? replay_row : stream_eq) & valid;
  assign wait_rule = sel_op.xlate && sel_op.ordered && sel_op.write && (|older_set);
  assign wait_released = !(|(older_set & ~walk_over));

  // merge with a walk of the same page
  assign merge_candidates = stream_eq & page_eq & valid & has_walk & ~replay_self;
  assign merge_pick = lowest(merge_candidates);
  assign merge_any = |merge_candidates;
  assign merge_done = |(merge_pick & walk_over);
  assign merge_has_slot = |(merge_pick & has_slot);

  always_comb begin
    merge_slot = '0;
    merge_entry = '0;
    for (int j = 0; j < N; j++) begin
      merge_slot = merge_slot | ({3{merge_pick[j]}} & link_slot[j]);
      merge_entry = merge_entry | ({ENTRY_BITS{merge_pick[j]}} & link_entry[j]);
    end
  end

  // leader taking a slot in this cycle
  assign merge_assigned = !merge_has_slot && assign_valid && merge_entry == assign_entry;

  // ORD actions
  assign store_wait = ord_go && wait_rule;
  assign store_miss = ord_go && sel_op.xlate && !wait_rule && sel_result.miss;
  assign store = store_wait || store_miss;
  assign allocate = store && !sel_op.replay;
  assign free_replay = ord_go && sel_op.replay && !wait_rule && !sel_result.miss;
  assign free_pick = lowest(~valid);
  assign target = sel_op.replay ? replay_self : free_pick;
  assign target_index = sel_op.replay ? sel_op.entry : encode(free_pick);

  always_comb begin
    if (wait_rule) begin
      new_state = wait_released ? ST_READY : ST_WAIT;
    end else if (merge_any) begin
      new_state = merge_done ? ST_READY : ST_FOLLOW;
    end else begin
      new_state = ST_LEAD;
    end
  end

  assign new_has_walk = !wait_rule;
  assign new_has_slot = !wait_rule && merge_any && (merge_has_slot || merge_assigned);
  assign new_slot = merge_has_slot ? merge_slot : assign_slot;
  assign new_entry = merge_any ? merge_entry : target_index;

  assign egress_push = ord_go && ((sel_op.xlate && !wait_rule && !sel_result.miss) || sel_op.cfg_write || sel_op.cfg_read || sel_op.inv_page || (sel_op.sweep && sel_op.sweep_last));
  assign egress_word = sel_result.word;
  assign fault_event = egress_push && sel_op.xlate && sel_result.fault;
  assign fill_pass = ord_go && sel_op.fill;
  assign fill_pass_slot = sel_op.slot;

  // replay select, oldest ready entry
  logic [N-1:0] oldest_ready;

  for (genvar i = 0; i < N; i++) begin : g_oldest_ready
    assign oldest_ready[i] = ready_v[i] && !(|(age[i] & ready_v));
  end

  assign replay_valid = |ready_v;

  always_comb begin
    replay_op = '0;
    replay_op.xlate = 1'b1;
    replay_op.replay = 1'b1;
    for (int j = 0; j < N; j++) begin
      replay_op.addr = replay_op.addr | ({48{oldest_ready[j]}} & entry_addr[j]);
      replay_op.stream = replay_op.stream | ({8{oldest_ready[j]}} & entry_stream[j]);
      replay_op.write = replay_op.write | (oldest_ready[j] & entry_write[j]);
      replay_op.len = replay_op.len | ({8{oldest_ready[j]}} & entry_len[j]);
      replay_op.ordered = replay_op.ordered | (oldest_ready[j] & entry_ordered[j]);
      replay_op.has_walk = replay_op.has_walk | (oldest_ready[j] & has_walk[j]);
      replay_op.slot = replay_op.slot | ({3{oldest_ready[j]}} & link_slot[j]);
    end
    replay_op.entry = encode(oldest_ready);
  end

  // slot assignment, oldest leader without a slot
  logic [N-1:0]          lead_waiting;
  logic [N-1:0]          oldest_lead;
  logic [WALK_SLOTS-1:0] idle_pick;

  assign lead_waiting = lead_v & ~has_slot;

  for (genvar i = 0; i < N; i++) begin : g_oldest_lead
    assign oldest_lead[i] = lead_waiting[i] && !(|(age[i] & lead_waiting));
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < WALK_SLOTS; k++) begin
      idle_pick[k] = slot_idle[k] && !found;
      found = found || slot_idle[k];
    end
  end

  assign assign_valid = (|lead_waiting) && (|slot_idle);
  assign assign_entry = encode(oldest_lead);

  always_comb begin
    assign_slot = '0;
    for (int k = 0; k < WALK_SLOTS; k++) begin
      assign_slot = assign_slot | ({3{idle_pick[k]}} & 3'(k));
    end
  end

  always_comb begin
    assign_request = '0;
    for (int j = 0; j < N; j++) begin
      assign_request.stream = assign_request.stream | ({8{oldest_lead[j]}} & entry_stream[j]);
      assign_request.page = assign_request.page | ({36{oldest_lead[j]}} & entry_addr[j][47:12]);
      assign_request.root = assign_request.root | ({28{oldest_lead[j]}} & entry_root[j]);
      assign_request.stash = assign_request.stash | ({8{oldest_lead[j]}} & entry_stash[j]);
      assign_request.cache = assign_request.cache | ({2{oldest_lead[j]}} & entry_cache[j]);
    end
  end

  // slots still referenced
  always_comb begin
    slot_linked = '0;
    for (int j = 0; j < N; j++) begin
      for (int k = 0; k < WALK_SLOTS; k++) begin
        slot_linked[k] = slot_linked[k] | (valid[j] && has_slot[j] && link_slot[j] == 3'(k));
      end
    end
  end

  // entry updates
  logic                  cmp_matches_sel_stream;
  logic                  cmp_matches_sel_page;
  logic [N-1:0]          payload_clk;

  assign cmp_matches_sel_stream = cmp_op.stream == sel_op.stream;
  assign cmp_matches_sel_page = cmp_op.addr[47:12] == sel_op.addr[47:12];

  for (genvar j = 0; j < N; j++) begin : g_entry
    logic ord_write;
    logic ord_free;
    logic replay_here;
    logic walk_here;
    logic release_here;
    logic assign_here;
    logic allocate_here;

    assign ord_write = store && target[j];
    assign ord_free = free_replay && replay_self[j];
    assign allocate_here = allocate && free_pick[j];
    assign replay_here = replay_issue && oldest_ready[j];
    assign walk_here = (lead_v[j] || follow_v[j]) && linked_completing[j];
    assign release_here = wait_v[j] && !(|(same_older[j] & valid & ~(ready_v | replay_v)));
    assign assign_here = assign_valid && valid[j] && has_walk[j] && !has_slot[j] && link_entry[j] == assign_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[j] <= 1'b0;
      end else if (ord_write) begin
        valid[j] <= 1'b1;
      end else if (ord_free) begin
        valid[j] <= 1'b0;
      end
    end

    // state and walk link
    always_ff @(posedge clk) begin
      if (ord_write) begin
        state[j] <= new_state;
      end else if (replay_here) begin
        state[j] <= ST_REPLAY;
      end else if (walk_here || release_here) begin
        state[j] <= ST_READY;
      end
    end

    // a replay stored by the ordering rule keeps its link
    always_ff @(posedge clk) begin
      if (ord_write && !(wait_rule && sel_op.replay)) begin
        has_walk[j] <= new_has_walk;
        has_slot[j] <= new_has_slot;
        link_slot[j] <= new_slot;
        link_entry[j] <= new_entry;
      end else if (assign_here) begin
        has_slot[j] <= 1'b1;
        link_slot[j] <= assign_slot;
      end
    end

    // age rows, column cleared when the entry is reused
    always_ff @(posedge clk) begin
      if (allocate_here) begin
        age[j] <= ~(N'(1) << j);
        same_older[j] <= stream_eq & ~(N'(1) << j);
      end else if (allocate) begin
        age[j] <= age[j] & ~free_pick;
        same_older[j] <= same_older[j] & ~free_pick;
      end
    end

    // payload
    clock_gate u_payload_cg (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (payload_clk[j])
    );

    payload_t payload;

    always_ff @(posedge payload_clk[j]) begin
      payload.stream <= sel_op.stream;
      payload.addr <= sel_op.addr;
      payload.write <= sel_op.write;
      payload.len <= sel_op.len;
      payload.ordered <= sel_op.ordered;
      payload.root <= sel_result.root;
      payload.stash <= sel_result.stash;
      payload.cache <= sel_result.cache;
    end

    assign entry_stream[j] = payload.stream;
    assign entry_addr[j] = payload.addr;
    assign entry_write[j] = payload.write;
    assign entry_len[j] = payload.len;
    assign entry_ordered[j] = payload.ordered;
    assign entry_root[j] = payload.root;
    assign entry_stash[j] = payload.stash;
    assign entry_cache[j] = payload.cache;

    // matches for the op entering sel
    always_ff @(posedge clk) begin
      if (!hold) begin
        stream_eq[j] <= allocate_here ? cmp_matches_sel_stream : payload.stream == cmp_op.stream;
        page_eq[j] <= allocate_here ? cmp_matches_sel_page : payload.addr[47:12] == cmp_op.addr[47:12];
      end
    end
  end

  // free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= ENTRY_BITS'(N);
    end else if (allocate) begin
      free_count_q <= free_count_q - 1'b1;
    end else if (free_replay) begin
      free_count_q <= free_count_q + 1'b1;
    end
  end

  assign free_count = free_count_q;
  assign empty = !(|valid);

  // credits guarantee a free entry
  a_free_entry: assert property (@(posedge clk) disable iff (!rst_n) !allocate || (|(~valid)));

endmodule
