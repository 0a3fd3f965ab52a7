// Translation cache and the CMP and SEL stages. Four 256x128 ways are read
// at the set in RD, compared in CMP against the stream and page of the op
// and qualified by valid bits in flops, and SEL settles the outcome of a
// translation from the window checks, a walk result or the hitting way.
// Fills write their victim way at RD, and hits and invalidations update the
// pseudo-LRU and valid bits at the edge at which they enter sel.
module iommu_tlb
  import iommu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_next,

  // rd stage
  input  logic         rd_want,
  // verilator lint_off UNUSEDSIGNAL
  input  op_t          rd_next,
  // verilator lint_on UNUSEDSIGNAL
  input  op_t          rd_op,

  // window results in CMP
  input  logic [2:0]   check_cause,
  input  logic         paged,
  input  logic [1:0]   linear_key,
  input  logic         stream_key,
  input  logic [7:0]   desc_stash,
  input  logic [1:0]   desc_cache,
  input  logic [27:0]  desc_root,
  input  logic [27:0]  linear_ppn,
  input  logic [63:0]  config_data,

  // walker
  input  logic [7:0]   fill_set,
  input  tlb_word_t    fill_word,
  input  walk_result_t walk_result,
  output logic         pc_clear_set_valid,
  output logic [6:0]   pc_clear_set,
  output logic         pc_clear_all,

  // later stages
  output op_t          cmp_op,
  output op_t          sel_op,
  output sel_result_t  sel_result
);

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

  (* keep = "true" *) logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  logic [3:0] valid [256];
  logic [2:0] plru [256];

  // fill victim at issue
  logic       load;
  logic       fill_load;
  logic [3:0] fill_valid_bits;
  logic [2:0] fill_plru;
  logic [1:0] victim;

  assign load = rd_want && !hold && rst_n;
  assign fill_load = load && rd_next.fill;
  assign fill_valid_bits = valid[fill_set];
  assign fill_plru = plru[fill_set];

  always_comb begin
    if (!fill_valid_bits[0]) begin
      victim = 2'd0;
    end else if (!fill_valid_bits[1]) begin
      victim = 2'd1;
    end else if (!fill_valid_bits[2]) begin
      victim = 2'd2;
    end else if (!fill_valid_bits[3]) begin
      victim = 2'd3;
    end else begin
      victim = fill_plru[0] ? {1'b1, fill_plru[2]} : {1'b0, fill_plru[1]};
    end
  end

  // ways
  // A way is read only where CMP uses its word: for a translation that has
  // no walk result yet, a page invalidation or a stream sweep step, and only
  // if the way holds a valid entry in some set. The flops below give that a
  // cycle late, so the way that the last fill wrote is added to it. CMP
  // qualifies every use of a word by the valid bit that it reads one edge
  // later, and between the two edges a valid bit can only be cleared, so a
  // way that is not read is never used. A walked replay takes its outcome
  // from the walk result, and a sweep of all streams clears by the valid
  // bits alone.
  logic [3:0]  way_ce;
  logic [3:0]  way_we;
  tlb_word_t   way_word [4];
  logic        lookup_load;
  logic [3:0]  way_holds;
  logic [3:0]  way_occupied;
  logic [3:0]  way_filled;

  always_comb begin
    way_holds = '0;
    for (int s = 0; s < 256; s++) begin
      way_holds = way_holds | valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_occupied <= '0;
      way_filled <= '0;
    end else begin
      way_occupied <= way_holds;
      way_filled <= way_we;
    end
  end

  assign lookup_load = load && ((rd_next.xlate && !rd_next.has_walk) || rd_next.inv_page
                                || (rd_next.sweep && !rd_next.sweep_all));

  for (genvar w = 0; w < 4; w++) begin : g_enable
    assign way_we[w] = fill_load && victim == 2'(w);
    assign way_ce[w] = (lookup_load && (way_occupied[w] || way_filled[w])) || way_we[w];
  end

  sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .test_enable (scan_en),
    .we    (way_we[0]),
    .addr  (rd_next.set),
    .wdata (fill_word),
    .rdata (way_word[0])
  );

  sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .test_enable (scan_en),
    .we    (way_we[1]),
    .addr  (rd_next.set),
    .wdata (fill_word),
    .rdata (way_word[1])
  );

  sram_256x128 u_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .test_enable (scan_en),
    .we    (way_we[2]),
    .addr  (rd_next.set),
    .wdata (fill_word),
    .rdata (way_word[2])
  );

  sram_256x128 u_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .test_enable (scan_en),
    .we    (way_we[3]),
    .addr  (rd_next.set),
    .wdata (fill_word),
    .rdata (way_word[3])
  );

  // CMP tag compare
  logic [3:0]  lookup_valid;
  logic [3:0]  tag_match;
  logic [3:0]  stream_match;
  logic [3:0]  way_match;
  logic [3:0]  way_clear;
  logic [1:0]  hit_way;
  // tag fields were compared already
  // verilator lint_off UNUSEDSIGNAL
  tlb_word_t   hit_word;
  // verilator lint_on UNUSEDSIGNAL

  assign lookup_valid = valid[rd_op.set];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    // verilator lint_off UNUSEDSIGNAL
    tlb_word_t word;
    // verilator lint_on UNUSEDSIGNAL

    assign word = way_word[w];
    assign stream_match[w] = word.stream == rd_op.stream;
    assign tag_match[w] = stream_match[w] && word.page == rd_op.addr[47:12];
    assign way_match[w] = lookup_valid[w] && tag_match[w];
  end

  always_comb begin
    if (rd_op.inv_page) begin
      way_clear = way_match;
    end else if (rd_op.sweep_all) begin
      way_clear = lookup_valid;
    end else begin
      way_clear = lookup_valid & stream_match;
    end
  end

  always_comb begin
    if (way_match[0]) begin
      hit_way = 2'd0;
    end else if (way_match[1]) begin
      hit_way = 2'd1;
    end else if (way_match[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  assign hit_word = way_word[hit_way];

  // cmp register
  typedef struct packed {
    logic [2:0]   check_cause;
    logic         paged;
    logic [1:0]   linear_key;
    logic         stream_key;
    logic [7:0]   desc_stash;
    logic [1:0]   desc_cache;
    logic [27:0]  desc_root;
    logic [27:0]  linear_ppn;
    logic         cache_hit;
    logic [1:0]   hit_way;
    logic [27:0]  way_ppn;
    logic [1:0]   way_key;
    logic [7:0]   way_stash;
    logic [1:0]   way_cache;
    logic [3:0]   way_clear;
    walk_result_t walk_result;
  } cmp_data_t;

  logic      cmp_valid;
  op_t       cmp_body;
  cmp_data_t cmp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else if (!hold) begin
      cmp_valid <= rd_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && rd_op.valid) begin
      cmp_body <= rd_op;
      cmp_body.data <= config_data;
      cmp.check_cause <= check_cause;
      cmp.paged <= paged;
      cmp.linear_key <= linear_key;
      cmp.stream_key <= stream_key;
      cmp.desc_stash <= desc_stash;
      cmp.desc_cache <= desc_cache;
      cmp.desc_root <= desc_root;
      cmp.linear_ppn <= linear_ppn;
      cmp.cache_hit <= |way_match;
      cmp.hit_way <= hit_way;
      cmp.way_ppn <= hit_word.ppn;
      cmp.way_key <= hit_word.key;
      cmp.way_stash <= hit_word.stash;
      cmp.way_cache <= hit_word.cache;
      cmp.way_clear <= way_clear;
      cmp.walk_result <= walk_result;
    end
  end

  always_comb begin
    cmp_op = cmp_body;
    cmp_op.valid = cmp_valid;
  end

  // SEL outcome
  logic        outcome_hit;
  logic        outcome_fault;
  logic        outcome_miss;
  logic        cache_touch;
  logic [2:0]  cause;
  logic [27:0] ppn;
  logic [7:0]  stash;
  logic [1:0]  cache;
  egress_t     word;

  always_comb begin
    outcome_hit = 1'b0;
    outcome_fault = 1'b0;
    outcome_miss = 1'b0;
    cache_touch = 1'b0;
    cause = 3'd0;
    ppn = cmp.linear_ppn;
    stash = cmp.desc_stash;
    cache = cmp.desc_cache;
    if (cmp.check_cause != 3'd0) begin
      outcome_fault = 1'b1;
      cause = cmp.check_cause;
    end else if (!cmp.paged) begin
      outcome_hit = key_allows(cmp.linear_key, cmp.stream_key, cmp_body.write);
      outcome_fault = !outcome_hit;
      cause = outcome_hit ? 3'd0 : CAUSE_KEY;
    end else if (cmp_body.has_walk) begin
      ppn = cmp.walk_result.ppn;
      stash = cmp.walk_result.stash;
      cache = cmp.walk_result.cache;
      if (cmp.walk_result.cause != 3'd0) begin
        outcome_fault = 1'b1;
        cause = cmp.walk_result.cause;
      end else begin
        outcome_hit = key_allows(cmp.walk_result.key, cmp.stream_key, cmp_body.write);
        outcome_fault = !outcome_hit;
        cause = outcome_hit ? 3'd0 : CAUSE_KEY;
      end
    end else if (cmp.cache_hit) begin
      ppn = cmp.way_ppn;
      stash = cmp.way_stash;
      cache = cmp.way_cache;
      outcome_hit = key_allows(cmp.way_key, cmp.stream_key, cmp_body.write);
      outcome_fault = !outcome_hit;
      cause = outcome_hit ? 3'd0 : CAUSE_KEY;
      cache_touch = 1'b1;
    end else begin
      outcome_miss = 1'b1;
    end
  end

  // egress word
  always_comb begin
    word = '0;
    word.stream = cmp_body.stream;
    word.write = cmp_body.write;
    word.len = cmp_body.len;
    word.ordered = cmp_body.ordered;
    if (!cmp_body.xlate) begin
      word.kind = KIND_CONFIG;
      word.addr = cmp_body.addr[39:0];
      word.data = cmp_body.cfg_read ? cmp_body.data : 64'd0;
    end else if (outcome_hit) begin
      word.kind = KIND_TRANSLATED;
      word.addr = {ppn, cmp_body.addr[11:0]};
      word.stash = stash;
      word.cache = cache;
    end else begin
      word.kind = KIND_FAULTED;
      word.status = cause;
      word.addr = cmp_body.addr[39:0];
      word.data = {16'd0, cmp_body.addr};
    end
  end

  // sel register
  logic        sel_valid;
  op_t         sel_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else if (!hold) begin
      sel_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && cmp_valid) begin
      sel_body <= cmp_body;
      sel_result.hit <= outcome_hit;
      sel_result.fault <= outcome_fault;
      sel_result.miss <= outcome_miss;
      sel_result.word <= word;
      sel_result.root <= cmp.desc_root;
      sel_result.stash <= cmp.desc_stash;
      sel_result.cache <= cmp.desc_cache;
    end
  end

  always_comb begin
    sel_op = sel_body;
    sel_op.valid = sel_valid;
  end

  // updates at the edge into sel
  logic sel_load;
  logic touch_load;
  logic clear_load;

  assign sel_load = !hold && cmp_valid;
  assign touch_load = sel_load && cmp_body.xlate && cache_touch;
  assign clear_load = sel_load && (cmp_body.inv_page || cmp_body.sweep);

  assign pc_clear_set_valid = sel_load && cmp_body.inv_page;
  assign pc_clear_set = cmp_body.addr[27:21] ^ cmp_body.stream[6:0];
  assign pc_clear_all = sel_load && cmp_body.sweep && cmp_body.sweep_first;

  // valid and pseudo-LRU bits; a fill wins over a touch of the same set
  for (genvar s = 0; s < 256; s++) begin : g_set
    logic fill_here;
    logic touch_here;
    logic clear_here;

    assign fill_here = fill_load && fill_set == 8'(s);
    assign touch_here = touch_load && cmp_body.set == 8'(s);
    assign clear_here = clear_load && cmp_body.set == 8'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 4'd0;
      end else if (fill_here) begin
        valid[s][victim] <= 1'b1;
      end else if (clear_here) begin
        valid[s] <= valid[s] & ~cmp.way_clear;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plru[s] <= 3'd0;
      end else if (fill_here) begin
        plru[s] <= plru_touch(plru[s], victim);
      end else if (touch_here) begin
        plru[s] <= plru_touch(plru[s], cmp.hit_way);
      end
    end
  end

endmodule
