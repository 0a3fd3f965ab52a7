Late change of iommu_eco: strictly ordered reads, in the RTL, the reference
model and the testbench (doc/plan.rst, Strictly ordered reads). make eco-src
applies it with patch -p1 to a copy of rtl/, model/ and tb/ in build/eco/src.

--- a/rtl/iommu.sv
+++ b/rtl/iommu.sv
@@ -110,6 +110,8 @@
   logic [7:0]            desc_stash;
   logic [1:0]            desc_cache;
   logic [27:0]           desc_root;
+  logic                  desc_strict;
+  logic                  sel_strict;
   logic [27:0]           linear_ppn;
   logic [63:0]           config_data;
 
@@ -232,6 +234,7 @@
     .desc_stash  (desc_stash),
     .desc_cache  (desc_cache),
     .desc_root   (desc_root),
+    .desc_strict (desc_strict),
     .linear_ppn  (linear_ppn),
     .config_data (config_data)
   );
@@ -251,6 +254,7 @@
     .desc_stash         (desc_stash),
     .desc_cache         (desc_cache),
     .desc_root          (desc_root),
+    .desc_strict        (desc_strict),
     .linear_ppn         (linear_ppn),
     .config_data        (config_data),
     .fill_set           (fill_set),
@@ -261,6 +265,7 @@
     .pc_clear_all       (pc_clear_all),
     .cmp_op             (cmp_op),
     .sel_op             (sel_op),
+    .sel_strict         (sel_strict),
     .sel_result         (sel_result)
   );
 
@@ -273,6 +278,7 @@
     .hold_next       (hold_next),
     .cmp_op          (cmp_op),
     .sel_op          (sel_op),
+    .sel_strict      (sel_strict),
     .sel_result      (sel_result),
     .replay_issue    (replay_issue),
     .replay_valid    (replay_valid),
--- a/rtl/iommu_missbuf.sv
+++ b/rtl/iommu_missbuf.sv
@@ -21,6 +21,7 @@
   input  op_t                   sel_op,
   input  sel_result_t           sel_result,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic                  sel_strict,
 
   // op select
   input  logic                  replay_issue,
@@ -192,7 +193,26 @@
 
   // ordering rule
   assign older_set = (sel_op.replay ? replay_row : stream_eq) & valid;
-  assign wait_rule = sel_op.xlate && sel_op.ordered && sel_op.write && (|older_set);
+  // A read of a strict stream is stored like an ordered write while an older
+  // write of its stream is in the buffer, whatever its outcome.
+  // The term is kept as a net of its own, beside the ordered-write rule, so
+  // that the ECO netlist has it and the patch can join it to the start
+  // netlist's wait term with one gate (runs/eco-keep-trial.rst). Without the
+  // net, synthesis merged both rules and the patch rebuilt the whole wait
+  // term behind the start netlist's older-set reduction.
+  logic [N-1:0] write_v;
+  logic         strict_read;
+  logic [N-1:0] strict_write_v;
+  (* keep = "true" *) logic strict_rule;
+
+  for (genvar j = 0; j < N; j++) begin : g_write_v
+    assign write_v[j] = entry_write[j];
+  end
+
+  assign strict_read = sel_op.xlate && sel_strict && !sel_op.write;
+  assign strict_write_v = write_v & {N{strict_read}};
+  assign strict_rule = |(older_set & strict_write_v);
+  assign wait_rule = (sel_op.xlate && sel_op.ordered && sel_op.write && (|older_set)) || strict_rule;
   assign wait_released = !(|(older_set & ~walk_over));
 
   // merge with a walk of the same page
--- a/rtl/iommu_tlb.sv
+++ b/rtl/iommu_tlb.sv
@@ -27,6 +27,7 @@
   input  logic [7:0]   desc_stash,
   input  logic [1:0]   desc_cache,
   input  logic [27:0]  desc_root,
+  input  logic         desc_strict,
   input  logic [27:0]  linear_ppn,
   input  logic [63:0]  config_data,
 
@@ -41,6 +42,7 @@
   // later stages
   output op_t          cmp_op,
   output op_t          sel_op,
+  output logic         sel_strict,
   output sel_result_t  sel_result
 );
 
@@ -392,6 +394,21 @@
     sel_op.valid = sel_valid;
   end
 
+  // strict mark of the op in cmp and sel, DESC_HI bit 63
+  logic cmp_strict;
+
+  always_ff @(posedge clk) begin
+    if (!hold && rd_op.valid) begin
+      cmp_strict <= desc_strict;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!hold && cmp_valid) begin
+      sel_strict <= cmp_strict;
+    end
+  end
+
   // updates at the edge into sel
   logic sel_load;
   logic touch_load;
--- a/rtl/iommu_window.sv
+++ b/rtl/iommu_window.sv
@@ -26,6 +26,7 @@
   output logic [7:0]  desc_stash,
   output logic [1:0]  desc_cache,
   output logic [27:0] desc_root,
+  output logic        desc_strict,
   output logic [27:0] linear_ppn,
   output logic [63:0] config_data
 );
@@ -208,6 +209,7 @@
   assign desc_stash = desc_lo[55:48];
   assign desc_cache = desc_lo[57:56];
   assign desc_root = desc_hi[55:28];
+  assign desc_strict = desc_hi[63];
 
   // linear translation
   assign linear_ppn = desc_hi[27:0] | (va[39:12] & ~above_size[39:12]);
--- a/model/iommu_model.sv
+++ b/model/iommu_model.sv
@@ -50,6 +50,9 @@
   output logic        irq
 );
 
+  // Revision iommu_eco: marked reads also wait behind their stream's pending writes
+  localparam bit STRICT_READS = 1'b1;
+
   localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
   localparam int LINK_BITS = ENTRY_BITS > 3 ? ENTRY_BITS : 3;
   localparam int COUNT_BITS = $clog2(MISS_ENTRIES + 1);
@@ -150,6 +153,7 @@
     logic [7:0]       stash;
     logic [1:0]       cache;
     logic [27:0]      root;
+    logic             strict;
     logic [3:0]       match;
     logic [3:0][83:0] ways;
     logic [63:0]      read_data;
@@ -165,6 +169,7 @@
     logic [7:0]  stash;
     logic [1:0]  cache;
     logic [27:0] root;
+    logic        strict;
     logic [7:0]  desc_stash;
     logic [1:0]  desc_cache;
     logic [63:0] read_data;
@@ -855,6 +860,7 @@
         lookup_next.stash = desc_lo_out[55:48];
         lookup_next.cache = desc_lo_out[57:56];
         lookup_next.root = desc_hi_out[55:28];
+        lookup_next.strict = desc_hi_out[63];
         for (int w = 0; w < 4; w++) begin
           lookup_next.ways[w] = way_out[w][83:0];
           lookup_next.match[w] = way_valid[w][set] &&
@@ -908,6 +914,7 @@
     result_next.op = op;
     result_next.outcome = OUT_NONE;
     result_next.root = cmp_stage.root;
+    result_next.strict = cmp_stage.strict;
     result_next.desc_stash = cmp_stage.stash;
     result_next.desc_cache = cmp_stage.cache;
     result_next.read_data = cmp_stage.read_data;
@@ -984,6 +991,8 @@
     op_t          op;
     logic         replay;
     entry_mask_t  earlier;
+    logic         write_older;
+    logic         stored;
     logic         all_ready;
     logic         merge_found;
     entry_index_t merge;
@@ -1014,6 +1023,17 @@
       earlier[i] = entries[i].valid && entries[i].stream == op.stream &&
                    (!replay || (older[op.entry][i] && entry_index_t'(i) != op.entry));
 
+    // Older pending writes, in any state
+    write_older = 1'b0;
+    for (int i = 0; i < MISS_ENTRIES; i++)
+      if (earlier[i] && entries[i].write)
+        write_older = 1'b1;
+
+    // Rule 1: ordered writes, and in iommu_eco marked reads behind a pending write
+    stored = op.ordered && op.write && earlier != '0;
+    if (STRICT_READS && sel_stage.strict && !op.write && write_older)
+      stored = 1'b1;
+
     all_ready = 1'b1;
     for (int i = 0; i < MISS_ENTRIES; i++) begin
       state = entries[i].state;
@@ -1060,7 +1080,7 @@
     if (ord_fire) begin
       case (op.kind)
         OP_TRANSLATE, OP_REPLAY: begin
-          if (op.ordered && op.write && earlier != '0) begin
+          if (stored) begin
             entry_write = 1'b1;
             entry_new = !replay;
             entry_value.state = all_ready ? E_READY : E_WAIT;
--- a/tb/iommu_tb.sv
+++ b/tb/iommu_tb.sv
@@ -199,6 +199,9 @@
     .rlast         (walk_rlast)
   );
 
+  // Revision iommu_eco: reads of a marked stream wait behind its pending writes
+  localparam bit STRICT_READS = 1'b1;
+
   // Run settings
   string  test_name = "workload";
   logic   run_started = 1'b0;
@@ -269,6 +272,7 @@
     logic         walk_path;
     expect_mode_t mode;
     logic         fault_register_read;
+    logic         marked_read;
   } entry_t;
 
   request_factory factory;
@@ -450,6 +454,8 @@
     entry.mode = item.mode;
     entry.walk_path = 1'b0;
     entry.fault_register_read = 1'b0;
+    entry.marked_read = STRICT_READS && item.request.kind == KIND_TRANSLATE && !item.request.write &&
+                        shadow_word[item.request.stream][REG_DESC_HI][63];
     entry.expected = echo(item.request);
     entry.expected.kind = EGR_CONFIG;
     entry.expected.addr = item.request.addr[39:0];
@@ -532,6 +538,12 @@
       if (entry.request.ordered && entry.request.write && outstanding[i].request.stream == entry.request.stream)
         fail($sformatf("ordered write tag %0d (%s) passed older tag %0d (%s) of its stream", entry.tag,
                        request_text(entry.request), outstanding[i].tag, request_text(outstanding[i].request)));
+
+      // A write ahead of a marked read has either left already or waits in the miss buffer
+      if (entry.marked_read && outstanding[i].request.stream == entry.request.stream &&
+          outstanding[i].request.kind == KIND_TRANSLATE && outstanding[i].request.write)
+        fail($sformatf("marked read tag %0d (%s) passed older write tag %0d (%s) of its stream", entry.tag,
+                       request_text(entry.request), outstanding[i].tag, request_text(outstanding[i].request)));
     end
 
     // Fault record, in the order of ORD
@@ -2705,6 +2717,531 @@
     drain(4000);
   endtask
 
+  // strict: marked reads behind pending writes, in iommu_eco
+
+  localparam logic [7:0] MARKED = 8'd80;
+  localparam logic [7:0] UNMARKED = 8'd81;
+  localparam logic [7:0] MARKED_OTHER = 8'd82;
+
+  // DESC_HI written again with bit 63 set or clear, and noise in the reserved bits. The shadow
+  // takes a write when it is accepted, so earlier writes must have left first.
+  task automatic set_mark(logic [7:0] stream, logic mark);
+    logic [63:0] word;
+    drain(500);
+    word = shadow_word[stream][REG_DESC_HI];
+    word[62:56] = 7'(random64());
+    word[63] = mark;
+    void'(config_write(stream, REG_DESC_HI, word));
+  endtask
+
+  // A page of the stream that the cache holds
+  task automatic cached(logic [7:0] stream, int group, output logic [47:0] page);
+    int tag;
+    page = new_page(stream, group);
+    tag = access(stream, page, 1'b0, 1'b0);
+    wait_done(tag, 500);
+    expect_result(tag, EGR_TRANSLATED, 3'd0, "page read into the cache");
+  endtask
+
+  function automatic realtime ar_time_of(logic [39:0] address, int from_index);
+    for (int i = from_index; i < memory.ar_total(); i++)
+      if (memory.ar_at(i)[39:0] == address)
+        return memory.ar_time(i);
+    return -1.0;
+  endfunction
+
+  function automatic void expect_after(int later, int earlier, string what);
+    if (!done_cycle.exists(later) || !done_cycle.exists(earlier) || done_cycle[later] <= done_cycle[earlier])
+      fail($sformatf("%s: tag %0d did not leave after tag %0d", what, later, earlier));
+  endfunction
+
+  function automatic void expect_before(int earlier, int later, string what);
+    if (!done_cycle.exists(later) || !done_cycle.exists(earlier) || done_cycle[earlier] >= done_cycle[later])
+      fail($sformatf("%s: tag %0d did not leave ahead of tag %0d", what, earlier, later));
+  endfunction
+
+  // The fill, the write's replay and the read's replay issue on consecutive cycles
+  function automatic void expect_next(int later, int earlier, string what);
+    if (!done_cycle.exists(later) || !done_cycle.exists(earlier) || done_cycle[later] != done_cycle[earlier] + 1)
+      fail($sformatf("%s: tag %0d did not leave in the cycle after tag %0d", what, later, earlier));
+  endfunction
+
+  // A write miss, then a read of a cached page: the read waits only on a marked stream
+  task automatic strict_hit_case(logic [7:0] stream, logic marked, logic ordered, string what);
+    logic [47:0] hit;
+    int          write;
+    int          read;
+    cached(stream, 1, hit);
+    write = access(stream, new_page(stream, 2), 1'b1, ordered);
+    read = access(stream, hit, 1'b0, chance(50));
+    drain(1000);
+    expect_result(write, EGR_TRANSLATED, 3'd0, what);
+    expect_result(read, EGR_TRANSLATED, 3'd0, what);
+    if (marked)
+      expect_next(read, write, what);
+    else
+      expect_before(read, write, what);
+  endtask
+
+  task automatic test_strict();
+    logic [47:0] hit;
+    logic [47:0] page;
+    logic [47:0] other;
+    int          tag;
+    int          mark;
+    int          write;
+    int          read;
+    int          tags [$];
+
+    if (!STRICT_READS)
+      fail("the strict run needs the revision iommu_eco");
+    setup_paged_stream(MARKED, 1'b0);
+    setup_paged_stream(UNMARKED, 1'b0);
+    setup_paged_stream(MARKED_OTHER, 1'b0);
+    set_mark(MARKED, 1'b1);
+    set_mark(MARKED_OTHER, 1'b1);
+    void'(config_read(MARKED, REG_DESC_HI));
+    drain(500);
+    memory_latency(6, 6);
+
+    // Hit latency of a marked read with nothing pending
+    cached(MARKED, 1, hit);
+    tag = access(MARKED, hit, 1'b0, 1'b0);
+    wait_done(tag, 100);
+    if (latency_of(tag) != 5)
+      fail($sformatf("marked read hit took %0d cycles with nothing pending, expected 5", latency_of(tag)));
+
+    // A stream never written has no entry, so its reads fault at once whatever its bit 63 holds,
+    // even beside a write miss of a marked stream
+    begin
+      int faults [$];
+      write = access(MARKED, new_page(MARKED, 2), 1'b1, 1'b0);
+      for (int i = 0; i < 4; i++)
+        faults.push_back(translate(8'd83, 48'(random64()), 1'b0, 1'b0, 0));
+      drain(1000);
+      foreach (faults[i]) begin
+        expect_result(faults[i], EGR_FAULTED, CAUSE_WINDOW, "read of a stream never written");
+        expect_before(faults[i], write, "read of a stream never written");
+      end
+    end
+
+    // Reads and writes of a marked stream that hit keep one translation per cycle
+    begin
+      logic [47:0] pages [4];
+      longint      first;
+      for (int i = 0; i < 4; i++)
+        cached(MARKED, 1, pages[i]);
+      tags.delete();
+      for (int i = 0; i < 100; i++)
+        tags.push_back(access(MARKED, pages[i % 4], 1'(random_range(0, 1)), chance(30)));
+      drain(500);
+      first = done_cycle[tags[0]];
+      foreach (tags[i])
+        if (done_cycle[tags[i]] != first + i || latency_of(tags[i]) > 6)
+          fail("hits of a marked stream do not leave one per cycle");
+    end
+
+    // Read hits behind a write miss, marked and unmarked, unordered and ordered writes
+    for (int ordered = 0; ordered < 2; ordered++) begin
+      strict_hit_case(MARKED, 1'b1, 1'(ordered), "marked read hit behind a write miss");
+      strict_hit_case(UNMARKED, 1'b0, 1'(ordered), "unmarked read hit passes a write miss");
+    end
+
+    // A marked read hit accepted from before to after the write's walk completion, so that it meets
+    // the write in every state. The first miss warms the pointer cache for the calibration.
+    begin
+      int calibrate;
+      int lowest_offset;
+      int highest_offset;
+      cached(MARKED, 1, hit);
+      tag = access(MARKED, new_page(MARKED, 2), 1'b1, 1'b0);
+      wait_done(tag, 400);
+      calibrate = latency_of(tag);
+      lowest_offset = 1000;
+      for (int hold = 0; hold < 2; hold++) begin
+        highest_offset = -1000;
+        for (int d = (calibrate > 20 ? calibrate - 20 : 0); highest_offset < 9 && d < 300; d++) begin
+          int offset;
+          write = access(MARKED, new_page(MARKED, 2), 1'b1, chance(50));
+          if (hold != 0) begin
+            egress_hold_from = core_cycle + calibrate - 12 + (d % 5);
+            egress_hold_until = egress_hold_from + 4 + (d % 7);
+          end
+          cycles(d);
+          read = access(MARKED, hit, 1'b0, 1'b0);
+          drain(1000);
+          expect_after(read, write, "marked read around the write's walk completion");
+          offset = int'(accept_cycle_of[read] - accept_cycle_of[write]) - (latency_of(write) - 6);
+          if (offset < lowest_offset)
+            lowest_offset = offset;
+          if (offset > highest_offset)
+            highest_offset = offset;
+        end
+      end
+      $display("strict: marked read accepted from %0d to %0d cycles around the write's completion", lowest_offset,
+               highest_offset);
+      if (lowest_offset > -8 || highest_offset < 8)
+        fail("the marked-read sweep does not span the write's walk completion");
+    end
+
+    // Protocol-model traces, each with egr_ready high and with the egress held through the walks
+    for (int held = 0; held < 2; held++)
+      for (int marked = 1; marked >= 0; marked--) begin
+        logic [7:0]  stream;
+        logic [47:0] p0;
+        logic [47:0] p1;
+        int          first;
+        stream = marked ? MARKED : UNMARKED;
+
+        // A: the marked read of a faulting walk's page is stored, not merged, behind an unordered write
+        p1 = new_page(stream, 30);
+        p0 = new_page(stream, 31);
+        memory.write_word(l2_of(stream, p1), memory.read_word(l2_of(stream, p1)) & ~64'h1);
+        memory.set_delay(l2_of(stream, p0), slow_read_cycles(60));
+        mark = memory.ar_total();
+        if (held != 0) begin
+          egress_hold_from = core_cycle;
+          egress_hold_until = core_cycle + 150;
+        end
+        first = access(stream, p1, 1'b0, 1'b0);
+        write = access(stream, p0, 1'b1, 1'b0);
+        read = access(stream, p1, 1'b0, 1'b0);
+        drain(1000);
+        expect_result(first, EGR_FAULTED, CAUSE_INVALID, "trace A, first read");
+        expect_result(write, EGR_TRANSLATED, 3'd0, "trace A, write");
+        expect_result(read, EGR_FAULTED, CAUSE_INVALID, "trace A, second read");
+        expect_after(write, first, "trace A, write");
+        if (marked) begin
+          expect_after(read, write, "trace A, marked read");
+          expect_reads("trace A, marked read walks the page again", l2_of(stream, p1), mark, 2);
+        end else begin
+          expect_before(read, write, "trace A, unmarked read");
+          expect_reads("trace A, unmarked read merges", l2_of(stream, p1), mark, 1);
+        end
+        memory.clear_delays();
+
+        // C: the marked read is stored again when the ordered write ahead of it walks on its replay
+        p1 = new_page(stream, 32);
+        p0 = new_page(stream, 33);
+        mark = memory.ar_total();
+        if (held != 0) begin
+          egress_hold_from = core_cycle;
+          egress_hold_until = core_cycle + 150;
+        end
+        first = access(stream, p1, 1'b0, 1'b0);
+        write = access(stream, p0, 1'b1, 1'b1);
+        read = access(stream, p1, 1'b0, 1'b0);
+        drain(1000);
+        expect_result(read, EGR_TRANSLATED, 3'd0, "trace C, second read");
+        expect_after(write, first, "trace C, ordered write");
+        expect_reads("trace C, ordered write's page", l2_of(stream, p0), mark, 1);
+        expect_reads("trace C, read page", l2_of(stream, p1), mark, 1);
+        if (marked) begin
+          if (held == 0)
+            expect_next(read, write, "trace C, marked read");
+          else
+            expect_after(read, write, "trace C, marked read");
+        end else
+          expect_before(read, write, "trace C, unmarked read");
+      end
+
+    // B: an ordered write stored behind a faulting read miss, and a marked read of the same page
+    // accepted from before to after the walk's completion, so that it meets the write in WAIT,
+    // READY and REPLAY
+    begin
+      int lowest_offset;
+      int highest_offset;
+      lowest_offset = 1000;
+      highest_offset = -1000;
+      for (int d = 0; highest_offset < 9 && d < 300; d += (d < 4 || highest_offset >= -12) ? 1 : 3) begin
+        logic [47:0] p1;
+        int          first;
+        int          offset;
+        p1 = new_page(MARKED, 34);
+        memory.write_word(l2_of(MARKED, p1), memory.read_word(l2_of(MARKED, p1)) & ~64'h1);
+        first = access(MARKED, p1, 1'b0, 1'b0);
+        write = access(MARKED, p1, 1'b1, 1'b1);
+        cycles(d);
+        read = access(MARKED, p1, 1'b0, 1'b0);
+        drain(1000);
+        expect_result(first, EGR_FAULTED, CAUSE_INVALID, "trace B, first read");
+        expect_result(write, EGR_FAULTED, CAUSE_INVALID, "trace B, ordered write");
+        expect_result(read, EGR_FAULTED, CAUSE_INVALID, "trace B, marked read");
+        expect_after(write, first, "trace B, ordered write");
+        expect_after(read, write, "trace B, marked read");
+        offset = int'(accept_cycle_of[read] - accept_cycle_of[first]) - (latency_of(first) - 6);
+        if (offset < lowest_offset)
+          lowest_offset = offset;
+        if (offset > highest_offset)
+          highest_offset = offset;
+      end
+      $display("strict: trace B read accepted from %0d to %0d cycles around the walk's completion", lowest_offset,
+               highest_offset);
+      if (lowest_offset > -8 || highest_offset < 8)
+        fail("the trace B sweep does not span the walk's completion");
+    end
+
+    // A write miss of another stream holds no marked read
+    cached(MARKED, 1, hit);
+    write = access(UNMARKED, new_page(UNMARKED, 2), 1'b1, 1'b0);
+    read = access(MARKED, hit, 1'b0, 1'b0);
+    drain(1000);
+    expect_before(read, write, "marked read behind another stream's write miss");
+
+    // Older read misses alone hold no marked read, and writes never wait for reads
+    cached(MARKED, 1, hit);
+    tag = access(MARKED, new_page(MARKED, 2), 1'b0, 1'b0);
+    read = access(MARKED, hit, 1'b0, 1'b0);
+    write = access(MARKED, hit, 1'b1, 1'b0);
+    drain(1000);
+    expect_before(read, tag, "marked read hit behind a read miss");
+    expect_before(write, tag, "write hit behind a read miss");
+
+    // Read miss of the write's page: stored without a walk, then hits the write's fill
+    page = new_page(MARKED, 3);
+    mark = memory.ar_total();
+    write = access(MARKED, page, 1'b1, 1'b0);
+    read = access(MARKED, page, 1'b0, 1'b0);
+    drain(1000);
+    expect_result(read, EGR_TRANSLATED, 3'd0, "marked read miss of the write's page");
+    expect_next(read, write, "marked read miss of the write's page");
+    expect_reads("marked read miss of the write's page", l2_of(MARKED, page), mark, 1);
+
+    // Read miss of another page: its walk starts only after the write's walk has completed
+    page = new_page(MARKED, 4);
+    other = new_page(MARKED, 4);
+    mark = memory.ar_total();
+    write = access(MARKED, page, 1'b1, 1'b0);
+    read = access(MARKED, other, 1'b0, 1'b0);
+    drain(1000);
+    expect_result(read, EGR_TRANSLATED, 3'd0, "marked read miss of another page");
+    expect_after(read, write, "marked read miss of another page");
+    expect_reads("marked read miss of another page", l2_of(MARKED, other), mark, 1);
+    if (ar_time_of(l2_of(MARKED, other), mark) <= memory.beat_time(l2_of(MARKED, page)))
+      fail("marked read miss of another page walked before the write's walk completed");
+
+    // A write that follows a walk is pending as its leader is
+    page = new_page(MARKED, 5);
+    cached(MARKED, 1, hit);
+    mark = memory.ar_total();
+    tag = access(MARKED, page, 1'b0, 1'b0);
+    write = access(MARKED, page, 1'b1, 1'b0);
+    read = access(MARKED, hit, 1'b0, 1'b0);
+    drain(1000);
+    expect_reads("read behind a write that merged", l2_of(MARKED, page), mark, 1);
+    expect_after(write, tag, "write that merged with a read's walk");
+    expect_next(read, write, "marked read behind a write that merged");
+    page = new_page(MARKED, 5);
+    mark = memory.ar_total();
+    tag = access(MARKED, page, 1'b1, 1'b0);
+    write = access(MARKED, page, 1'b1, 1'b0);
+    read = access(MARKED, hit, 1'b0, 1'b0);
+    drain(1000);
+    expect_reads("read behind two writes of one walk", l2_of(MARKED, page), mark, 1);
+    expect_next(read, write, "marked read behind a write that follows a write's walk");
+
+    // Walks that fault at level two and at level one release the read after the fault
+    for (int level = 2; level > 0; level--) begin
+      int again;
+      page = new_page(MARKED, 10 + level);
+      if (level == 2)
+        memory.write_word(l2_of(MARKED, page), memory.read_word(l2_of(MARKED, page)) & ~64'h1);
+      else
+        memory.set_inject(l1_of(MARKED, page), RESP_SLVERR);
+      cached(MARKED, 1, hit);
+      mark = memory.ar_total();
+      write = access(MARKED, page, 1'b1, 1'b0);
+      read = access(MARKED, hit, 1'b0, 1'b0);
+      again = access(MARKED, page, 1'b0, 1'b0);
+      drain(1000);
+      expect_result(write, EGR_FAULTED, (level == 2) ? CAUSE_INVALID : CAUSE_AXI, "write miss on a faulting walk");
+      expect_result(read, EGR_TRANSLATED, 3'd0, "marked read behind a faulted walk");
+      expect_result(again, EGR_FAULTED, (level == 2) ? CAUSE_INVALID : CAUSE_AXI,
+                    "marked read of the faulting page");
+      expect_next(read, write, "marked read behind a faulted walk");
+      expect_after(again, read, "marked read of the faulting page");
+
+      // The stored read replays after the write has left, so it walks the page again
+      expect_reads("faulting page walked again by the stored read", (level == 2) ? l2_of(MARKED, page) :
+                   l1_of(MARKED, page), mark, 2);
+      if (level == 1)
+        memory.set_inject(l1_of(MARKED, page), RESP_OKAY);
+    end
+
+    // An ordered write and marked reads wait behind each other in turn
+    cached(MARKED, 1, hit);
+    cached(MARKED, 6, other);
+    tags.delete();
+    tags.push_back(access(MARKED, new_page(MARKED, 7), 1'b1, 1'b0));
+    tags.push_back(access(MARKED, hit, 1'b0, 1'b0));
+    tags.push_back(access(MARKED, other, 1'b1, 1'b1));
+    tags.push_back(access(MARKED, other, 1'b0, 1'b0));
+    tags.push_back(access(MARKED, hit, 1'b1, 1'b1));
+    tags.push_back(access(MARKED, hit, 1'b0, 1'b1));
+    drain(1000);
+    for (int i = 1; i < tags.size(); i++)
+      expect_next(tags[i], tags[i - 1], "chain of marked reads and ordered writes behind one write miss");
+
+    // A stored ordered write misses on its replay and leads a walk; the read behind it is stored again
+    cached(MARKED, 1, hit);
+    page = new_page(MARKED, 8);
+    other = new_page(MARKED, 9);
+    mark = memory.ar_total();
+    tag = access(MARKED, page, 1'b0, 1'b0);
+    write = access(MARKED, other, 1'b1, 1'b1);
+    read = access(MARKED, hit, 1'b0, 1'b0);
+    drain(1000);
+    expect_after(write, tag, "ordered write behind a read miss");
+    expect_next(read, write, "marked read behind a stored ordered write that walks");
+    expect_reads("ordered write's page walked on its replay", l2_of(MARKED, other), mark, 1);
+    if (ar_time_of(l2_of(MARKED, other), mark) <= memory.beat_time(l2_of(MARKED, page)))
+      fail("a stored ordered write walked before the read miss ahead of it completed");
+
+    // Marked streams side by side
+    cached(MARKED, 1, hit);
+    cached(MARKED_OTHER, 1, other);
+    tags.delete();
+    tags.push_back(access(MARKED, new_page(MARKED, 2), 1'b1, 1'b0));
+    tags.push_back(access(MARKED_OTHER, new_page(MARKED_OTHER, 2), 1'b1, 1'b0));
+    tags.push_back(access(MARKED, hit, 1'b0, 1'b0));
+    tags.push_back(access(MARKED_OTHER, other, 1'b0, 1'b0));
+    drain(1000);
+    expect_after(tags[2], tags[0], "marked read of the first stream");
+    expect_after(tags[3], tags[1], "marked read of the second stream");
+
+    // Mark cleared, set again, and cleared with the reserved bits set
+    for (int round = 0; round < 4; round++) begin
+      logic marked;
+      marked = round % 2 == 1;
+      set_mark(MARKED, marked);
+      void'(config_read(MARKED, REG_DESC_HI));
+      drain(500);
+      strict_hit_case(MARKED, marked, 1'b0, marked ? "mark set again" : "mark cleared");
+    end
+    set_mark(MARKED, 1'b1);
+    drain(500);
+
+    // A stream set up again from its low word keeps the mark of its new high word
+    for (int marked = 0; marked < 2; marked++) begin
+      logic [63:0] high;
+      high = shadow_word[MARKED][REG_DESC_HI];
+      high[63] = 1'(marked);
+      void'(config_write(MARKED, REG_DESC_LO, shadow_word[MARKED][REG_DESC_LO]));
+      for (int k = 0; k < 4; k++)
+        void'(config_write(MARKED, REG_SUBWIN0 + k, subwin(1, 1, 2'b00)));
+      void'(config_write(MARKED, REG_DESC_HI, high));
+      drain(500);
+      strict_hit_case(MARKED, 1'(marked), 1'b0, "stream set up again");
+    end
+
+    // Fabric reset with marked reads waiting: the write aborts, the reads replay behind its fault
+    cached(MARKED, 1, hit);
+    begin
+      int second;
+      page = new_page(MARKED, 12);
+      memory.set_delay(l2_of(MARKED, page), slow_read_cycles(400));
+      factory.default_mode = EXPECT_ABORT;
+      write = access(MARKED, page, 1'b1, 1'b0);
+      second = access(MARKED, new_page(MARKED, 13), 1'b0, 1'b0);
+      factory.default_mode = EXPECT_EXACT;
+      read = access(MARKED, hit, 1'b0, 1'b0);
+      cycles(60);
+      if (done_egress.exists(write) || done_egress.exists(read))
+        fail("bench error: the write or the marked read left before the fabric reset");
+      assert_fabric_reset(0.4);
+      drain(600);
+      expect_result(write, EGR_FAULTED, CAUSE_ABORT, "write miss aborted by the fabric reset");
+      expect_result(read, EGR_TRANSLATED, 3'd0, "marked read hit behind an aborted walk");
+      expect_result(second, EGR_FAULTED, CAUSE_ABORT, "marked read miss replayed while the fabric is in reset");
+      expect_after(read, write, "marked read behind an aborted walk");
+      expect_after(second, write, "marked read miss behind an aborted walk");
+      release_fabric_reset(0.5);
+      memory.clear_delays();
+      cycles(60);
+      strict_hit_case(MARKED, 1'b1, 1'b0, "after the fabric reset");
+    end
+
+    // Core reset with a marked read waiting, then the stream is set up again
+    begin
+      longint release_cycle;
+      page = new_page(MARKED, 14);
+      memory.set_delay(l2_of(MARKED, page), slow_read_cycles(150));
+      void'(access(MARKED, page, 1'b1, 1'b0));
+      read = access(MARKED, hit, 1'b0, 1'b0);
+      cycles(40);
+      if (done_egress.exists(read))
+        fail("bench error: the marked read left before the core reset");
+      core_reset_at(0.58, 4, 0.3);
+      release_cycle = core_cycle;
+      tag = translate(MARKED, hit | 48'h10, 1'b0, 1'b0, 3);
+      wait_done(tag, 100);
+      expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "marked stream after the core reset");
+      if (accept_cycle_of[tag] > release_cycle + 6)
+        fail("first request after the core reset accepted late");
+      memory.clear_delays();
+      setup_paged_stream(MARKED, 1'b0);
+      setup_paged_stream(UNMARKED, 1'b0);
+      setup_paged_stream(MARKED_OTHER, 1'b0);
+      set_mark(MARKED, 1'b1);
+      set_mark(MARKED_OTHER, 1'b1);
+      drain(1000);
+      strict_hit_case(MARKED, 1'b1, 1'b0, "after the core reset");
+    end
+
+    // Full miss buffer: the fabric takes no read, marked reads fill the entries behind one write miss
+    begin
+      logic [47:0] hits [4];
+      int          low_run;
+      int          waited;
+      for (int i = 0; i < 4; i++)
+        cached(MARKED, 1, hits[i]);
+      memory_latency(2, 6);
+      memory.ar_mode = 2;
+      tags.delete();
+      write = access(MARKED, new_page(MARKED, 15), 1'b1, 1'b0);
+      for (int i = 0; i < miss_entries + 8; i++)
+        tags.push_back(i % 3 == 2 ? access(MARKED, new_page(MARKED, 16), 1'b0, 1'b0) :
+                       access(MARKED, hits[i % 4], 1'b0, 1'b0));
+      low_run = 0;
+      waited = 0;
+      while (low_run < 40) begin
+        @(posedge core_clk);
+        low_run = dut_req_ready ? 0 : low_run + 1;
+        if (++waited > 2000)
+          fail("req_ready never settled low with marked reads held");
+      end
+      $display("strict: %0d requests held behind one write miss, %0d entries", outstanding.size(), miss_entries);
+      if (outstanding.size() != miss_entries + 2)
+        fail($sformatf("%0d requests held behind a write miss, expected the miss buffer plus the intake (%0d)",
+                       outstanding.size(), miss_entries + 2));
+      memory.ar_mode = 0;
+      drain(3000);
+      foreach (tags[i])
+        expect_after(tags[i], write, "marked read of a full miss buffer");
+    end
+
+    // Mixed traffic of marked and unmarked streams over cached and fresh pages
+    begin
+      logic [7:0]  pool_streams [3];
+      logic [47:0] pool [3][6];
+      pool_streams = '{MARKED, MARKED_OTHER, UNMARKED};
+      for (int s = 0; s < 3; s++)
+        for (int i = 0; i < 6; i++)
+          cached(pool_streams[s], 1, pool[s][i]);
+      egress_ready_pct = 70;
+      memory_latency(2, 20);
+      for (int i = 0; i < 300; i++) begin
+        int s;
+        while (factory.queue.size() > 2)
+          @(posedge core_clk);
+        s = chance(60) ? 0 : random_range(1, 2);
+        page = chance(30) ? new_page(pool_streams[s], 20 + random_range(0, 3)) : pool[s][random_range(0, 5)];
+        void'(access(pool_streams[s], page, chance(40), chance(30)));
+      end
+      drain(3000);
+    end
+  endtask
+
   initial begin
     for (int s = 0; s < 256; s++) begin
       shadow_valid[s] = 1'b0;
@@ -2734,7 +3271,7 @@
 
     case (test_name)
       "workload", "ordering", "merge", "faults", "config", "credits", "core_reset", "fabric_reset", "egress",
-      "random": run_started = 1'b1;
+      "random", "strict": run_started = 1'b1;
       default: fail({"unknown test ", test_name});
     endcase
   end
@@ -2832,5 +3369,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "strict") begin
+      test_strict();
+      finish_run();
+    end
+  end
 
 endmodule
