`timescale 1ns/1ps

// Top-level testbench of iommu, checked against iommu_model and its own scoreboard
module iommu_tb;
  import iommu_tb_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic core_strobe = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_strobe = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  real  core_period_ns = 1.176;
  int   core_low_ps = 588;
  int   core_high_ps = 588;
  localparam int FABRIC_HALF_PS = 625;

  // Request and egress inputs
  logic        req_valid = 1'b0;
  logic [1:0]  req_kind = '0;
  logic [47:0] req_addr = '0;
  logic [7:0]  req_stream = '0;
  logic        req_write = 1'b0;
  logic [7:0]  req_len = '0;
  logic        req_ordered = 1'b0;
  logic [63:0] req_data = '0;
  logic        egr_ready = 1'b0;

  // Walk master inputs
  logic        walk_arready;
  logic        walk_rvalid;
  logic [63:0] walk_rdata;
  logic [2:0]  walk_rid;
  logic [1:0]  walk_rresp;
  logic        walk_rlast;

  // Design outputs
  logic        dut_req_ready;
  logic        dut_egr_valid;
  logic [1:0]  dut_egr_kind;
  logic [2:0]  dut_egr_status;
  logic [39:0] dut_egr_addr;
  logic [7:0]  dut_egr_stash;
  logic [1:0]  dut_egr_cache;
  logic [7:0]  dut_egr_stream;
  logic        dut_egr_write;
  logic [7:0]  dut_egr_len;
  logic        dut_egr_ordered;
  logic [63:0] dut_egr_data;
  logic        dut_walk_arvalid;
  logic [39:0] dut_walk_araddr;
  logic [2:0]  dut_walk_arid;
  logic [7:0]  dut_walk_arlen;
  logic [2:0]  dut_walk_arsize;
  logic [1:0]  dut_walk_arburst;
  logic [3:0]  dut_walk_arcache;
  logic [2:0]  dut_walk_arprot;
  logic        dut_walk_rready;
  logic        dut_irq;
  logic [23:0] dut_scan_out;

  // Model outputs
  logic        model_req_ready;
  logic        model_egr_valid;
  logic [1:0]  model_egr_kind;
  logic [2:0]  model_egr_status;
  logic [39:0] model_egr_addr;
  logic [7:0]  model_egr_stash;
  logic [1:0]  model_egr_cache;
  logic [7:0]  model_egr_stream;
  logic        model_egr_write;
  logic [7:0]  model_egr_len;
  logic        model_egr_ordered;
  logic [63:0] model_egr_data;
  logic        model_walk_arvalid;
  logic [39:0] model_walk_araddr;
  logic [2:0]  model_walk_arid;
  logic [7:0]  model_walk_arlen;
  logic [2:0]  model_walk_arsize;
  logic [1:0]  model_walk_arburst;
  logic [3:0]  model_walk_arcache;
  logic [2:0]  model_walk_arprot;
  logic        model_walk_rready;
  logic        model_irq;

  iommu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .req_valid    (req_valid),
    .req_ready    (dut_req_ready),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_stream   (req_stream),
    .req_write    (req_write),
    .req_len      (req_len),
    .req_ordered  (req_ordered),
    .req_data     (req_data),
    .egr_valid    (dut_egr_valid),
    .egr_ready    (egr_ready),
    .egr_kind     (dut_egr_kind),
    .egr_status   (dut_egr_status),
    .egr_addr     (dut_egr_addr),
    .egr_stash    (dut_egr_stash),
    .egr_cache    (dut_egr_cache),
    .egr_stream   (dut_egr_stream),
    .egr_write    (dut_egr_write),
    .egr_len      (dut_egr_len),
    .egr_ordered  (dut_egr_ordered),
    .egr_data     (dut_egr_data),
    .walk_arvalid (dut_walk_arvalid),
    .walk_arready (walk_arready),
    .walk_araddr  (dut_walk_araddr),
    .walk_arid    (dut_walk_arid),
    .walk_arlen   (dut_walk_arlen),
    .walk_arsize  (dut_walk_arsize),
    .walk_arburst (dut_walk_arburst),
    .walk_arcache (dut_walk_arcache),
    .walk_arprot  (dut_walk_arprot),
    .walk_rvalid  (walk_rvalid),
    .walk_rready  (dut_walk_rready),
    .walk_rdata   (walk_rdata),
    .walk_rid     (walk_rid),
    .walk_rresp   (walk_rresp),
    .walk_rlast   (walk_rlast),
    .irq          (dut_irq),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (24'd0),
    .scan_out     (dut_scan_out)
  );

  iommu_model model (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .req_valid    (req_valid),
    .req_ready    (model_req_ready),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_stream   (req_stream),
    .req_write    (req_write),
    .req_len      (req_len),
    .req_ordered  (req_ordered),
    .req_data     (req_data),
    .egr_valid    (model_egr_valid),
    .egr_ready    (egr_ready),
    .egr_kind     (model_egr_kind),
    .egr_status   (model_egr_status),
    .egr_addr     (model_egr_addr),
    .egr_stash    (model_egr_stash),
    .egr_cache    (model_egr_cache),
    .egr_stream   (model_egr_stream),
    .egr_write    (model_egr_write),
    .egr_len      (model_egr_len),
    .egr_ordered  (model_egr_ordered),
    .egr_data     (model_egr_data),
    .walk_arvalid (model_walk_arvalid),
    .walk_arready (walk_arready),
    .walk_araddr  (model_walk_araddr),
    .walk_arid    (model_walk_arid),
    .walk_arlen   (model_walk_arlen),
    .walk_arsize  (model_walk_arsize),
    .walk_arburst (model_walk_arburst),
    .walk_arcache (model_walk_arcache),
    .walk_arprot  (model_walk_arprot),
    .walk_rvalid  (walk_rvalid),
    .walk_rready  (model_walk_rready),
    .walk_rdata   (walk_rdata),
    .walk_rid     (walk_rid),
    .walk_rresp   (walk_rresp),
    .walk_rlast   (walk_rlast),
    .irq          (model_irq),
    .test_mode    (test_mode)
  );

  iommu_tb_memory memory (
    .fabric_clk    (fabric_clk),
    .fabric_strobe (fabric_strobe),
    .fabric_rst_n  (fabric_rst_n),
    .arvalid       (dut_walk_arvalid),
    .arready       (walk_arready),
    .araddr        (dut_walk_araddr),
    .arid          (dut_walk_arid),
    .arlen         (dut_walk_arlen),
    .arsize        (dut_walk_arsize),
    .arburst       (dut_walk_arburst),
    .arcache       (dut_walk_arcache),
    .arprot        (dut_walk_arprot),
    .rvalid        (walk_rvalid),
    .rready        (dut_walk_rready),
    .rdata         (walk_rdata),
    .rid           (walk_rid),
    .rresp         (walk_rresp),
    .rlast         (walk_rlast)
  );

  // Run settings
  string  test_name = "workload";
  logic   run_started = 1'b0;
  int     final_reads = 0;
  longint seed = 1;
  int     miss_entries = 12;
  longint watchdog_cycles = 40000;

  // Stimulus random source, separate from the memory's
  random_source stimulus = new(1);

  function automatic logic [63:0] random64();
    return stimulus.next();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic logic chance(int percent);
    return stimulus.chance(percent);
  endfunction

  logic failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("%0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Clock generation with a strobe 1 ps before each rising edge
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.1 || core_period_ns > 100.0) begin
        $display("bad +period_ns=%f", core_period_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
    core_low_ps = int'(core_period_ns * 1000.0) / 2;
    core_high_ps = int'(core_period_ns * 1000.0) - core_low_ps;
    forever begin
      #((core_low_ps - 1) / 1000.0) core_strobe = 1'b1;
      #0.001 core_clk = 1'b1;
      core_strobe = 1'b0;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #((FABRIC_HALF_PS - 1) / 1000.0) fabric_strobe = 1'b1;
      #0.001 fabric_clk = 1'b1;
      fabric_strobe = 1'b0;
      #(FABRIC_HALF_PS / 1000.0) fabric_clk = 1'b0;
    end
  end

  // Driver queue and scoreboard state

  typedef struct {
    int           tag;
    request_t     request;
    longint       accept_cycle;
    egress_t      expected;
    logic         walk_path;
    expect_mode_t mode;
    logic         fault_register_read;
  } entry_t;

  request_factory factory;
  entry_t     outstanding [$];
  logic       presenting = 1'b0;
  int         request_gap_pct = 0;

  // Egress ready behaviour: 0 random per cycle, 1 toggling
  int   egress_mode = 0;
  int   egress_ready_pct = 100;
  int   egress_flip_pct = 0;
  logic egress_hold = 1'b0;
  longint egress_hold_from = 0;
  longint egress_hold_until = 0;

  // Completions by tag
  longint  done_cycle [int];
  realtime done_time [int];
  longint  accept_cycle_of [int];
  egress_t done_egress [int];
  logic    dropped [int];

  // Shadow of the configuration registers and qualifying flops
  logic [63:0] shadow_word [256][6];
  logic        shadow_written [256][6];
  logic        shadow_valid [256];
  logic [3:0]  shadow_mask [256];
  logic        fault_valid = 1'b0;
  logic        fault_overflow = 1'b0;
  logic [2:0]  fault_cause = '0;
  logic [7:0]  fault_stream = '0;
  logic [47:0] fault_address = '0;

  // Cycle counts and port bookkeeping
  longint core_cycle = 0;
  logic   compare_on = 1'b0;
  egress_t egress_taken [$];
  logic   last_egress_waiting = 1'b0;
  egress_t last_egress_payload;
  logic   core_reset_seen = 1'b0;
  int     core_quiet_cycles = 0;
  longint accepted_count = 0;
  longint egress_count = 0;
  longint fault_count = 0;

  longint wait_deadline = 0;
  int     wait_tag = 0;
  longint drain_deadline = 0;

  // Sustained-egress check
  logic   stream_check = 1'b0;
  int     ready_run = 0;
  int     supply_run = 0;
  longint stream_checked_cycles = 0;

  // Expected results from the formats

  function automatic egress_t echo(request_t request);
    egress_t egress;
    egress = '0;
    egress.stream = request.stream;
    egress.write = request.write;
    egress.len = request.len;
    egress.ordered = request.ordered;
    return egress;
  endfunction

  function automatic egress_t fault_result(request_t request, logic [2:0] cause);
    egress_t egress;
    egress = echo(request);
    egress.kind = EGR_FAULTED;
    egress.status = cause;
    egress.addr = request.addr[39:0];
    egress.data = {16'b0, request.addr};
    return egress;
  endfunction

  function automatic void need_word(logic [7:0] stream, int index);
    if (!shadow_written[stream][index])
      fail($sformatf("bench error: stream %0d register %0d is used but was never written", stream, index));
  endfunction

  function automatic logic [63:0] fault_status_word();
    logic [63:0] word;
    word = '0;
    word[0] = fault_valid;
    word[1] = fault_overflow;
    word[4:2] = fault_cause;
    word[15:8] = fault_stream;
    return word;
  endfunction

  // Outcome of a translation against the shadow descriptors and the memory
  function automatic egress_t translation_result(request_t request, output logic walk_path);
    egress_t     egress;
    logic [7:0]  stream;
    logic [47:0] va;
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] window;
    int          size;
    int          sub;
    logic [27:0] keep;
    logic [1:0]  page_key;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [39:0] pa;
    walk_path = 1'b0;
    stream = request.stream;
    va = request.addr;
    egress = echo(request);
    if (!shadow_valid[stream])
      return fault_result(request, CAUSE_WINDOW);
    need_word(stream, REG_DESC_LO);
    need_word(stream, REG_DESC_HI);
    low = shadow_word[stream][REG_DESC_LO];
    high = shadow_word[stream][REG_DESC_HI];
    size = int'(low[6:1]);
    if (size < 14 || size > 40)
      return fault_result(request, CAUSE_WINDOW);
    window = {16'b0, low[47:12], 12'b0};
    if ((64'(va) >> size) != (window >> size))
      return fault_result(request, CAUSE_WINDOW);
    sub = int'((va >> (size - 2)) & 48'd3);
    if (!shadow_mask[stream][sub])
      return fault_result(request, CAUSE_SUBWIN);
    need_word(stream, REG_SUBWIN0 + sub);
    if (!shadow_word[stream][REG_SUBWIN0 + sub][0])
      return fault_result(request, CAUSE_SUBWIN);
    if (int'(va[11:0]) + int'(request.len) > 4095)
      return fault_result(request, CAUSE_CROSSING);
    stash = low[55:48];
    cache = low[57:56];
    if (!shadow_word[stream][REG_SUBWIN0 + sub][1]) begin
      keep = (size >= 40) ? '1 : 28'((64'd1 << (size - 12)) - 1);
      pa = {high[27:0] | (va[39:12] & keep), va[11:0]};
      page_key = shadow_word[stream][REG_SUBWIN0 + sub][3:2];
    end else begin
      logic [39:0] level_one_address;
      logic [39:0] level_two_address;
      logic [63:0] level_one;
      logic [63:0] level_two;
      walk_path = 1'b1;
      level_one_address = {high[55:28], va[29:21], 3'b000};
      if (memory.response_of(level_one_address) != RESP_OKAY)
        return fault_result(request, CAUSE_AXI);
      level_one = memory.read_word(level_one_address);
      if (!level_one[0])
        return fault_result(request, CAUSE_INVALID);
      level_two_address = {level_one[39:12], va[20:12], 3'b000};
      if (memory.response_of(level_two_address) != RESP_OKAY)
        return fault_result(request, CAUSE_AXI);
      level_two = memory.read_word(level_two_address);
      if (!level_two[0])
        return fault_result(request, CAUSE_INVALID);
      pa = {level_two[39:12], va[11:0]};
      page_key = level_two[41:40];
      if (level_two[53])
        stash = level_two[52:45];
      if (level_two[44])
        cache = level_two[43:42];
    end
    if (!key_allows(page_key, low[0], request.write))
      return fault_result(request, CAUSE_KEY);
    egress.kind = EGR_TRANSLATED;
    egress.addr = pa;
    egress.stash = stash;
    egress.cache = cache;
    return egress;
  endfunction

  // Accept: the expectation is fixed here, and configuration writes act on the shadow
  function automatic void scoreboard_accept(send_item_t item);
    entry_t entry;
    int     index;
    entry.tag = item.tag;
    entry.request = item.request;
    entry.accept_cycle = core_cycle;
    entry.mode = item.mode;
    entry.walk_path = 1'b0;
    entry.fault_register_read = 1'b0;
    entry.expected = echo(item.request);
    entry.expected.kind = EGR_CONFIG;
    entry.expected.addr = item.request.addr[39:0];
    index = int'(item.request.addr[5:3]);
    case (item.request.kind)
      KIND_TRANSLATE: entry.expected = translation_result(item.request, entry.walk_path);
      KIND_CFG_WRITE: begin
        if (index <= 5) begin
          shadow_word[item.request.stream][index] = item.request.data;
          shadow_written[item.request.stream][index] = 1'b1;
        end
        if (index == REG_DESC_LO) begin
          shadow_valid[item.request.stream] = 1'b0;
          shadow_mask[item.request.stream] = '0;
        end
        if (index == REG_DESC_HI)
          shadow_valid[item.request.stream] = 1'b1;
        if (index >= 2 && index <= 5)
          shadow_mask[item.request.stream][index - 2] = 1'b1;
      end
      KIND_CFG_READ: begin
        if (index <= 5) begin
          if (!shadow_written[item.request.stream][index])
            fail($sformatf("bench error: read of unwritten stream %0d register %0d", item.request.stream, index));
          entry.expected.data = shadow_word[item.request.stream][index];
        end else
          entry.fault_register_read = 1'b1;
      end
      default: ;
    endcase
    outstanding.push_back(entry);
    accept_cycle_of[item.tag] = core_cycle;
    accepted_count++;
  endfunction

  function automatic logic entry_matches(entry_t entry, egress_t egress, logic alternative);
    egress_t want;
    if (!alternative) begin
      if (entry.mode == EXPECT_ABORT && entry.walk_path)
        return 1'b0;
      want = entry.expected;
      if (entry.fault_register_read)
        want.data = (entry.request.addr[5:3] == 3'd6) ? fault_status_word() : {16'b0, fault_address};
      return egress == want;
    end
    if (entry.mode == EXPECT_EXACT || !entry.walk_path)
      return 1'b0;
    return egress == fault_result(entry.request, CAUSE_ABORT);
  endfunction

  function automatic void scoreboard_egress(egress_t egress);
    int     found;
    entry_t entry;
    found = -1;
    foreach (outstanding[i])
      if (found < 0 && entry_matches(outstanding[i], egress, 1'b0))
        found = i;
    foreach (outstanding[i])
      if (found < 0 && entry_matches(outstanding[i], egress, 1'b1))
        found = i;
    if (found < 0) begin
      $display("unexpected egress: %s", egress_text(egress));
      $display("  fault record expected: status %016h address %012h", fault_status_word(), fault_address);
      foreach (outstanding[i])
        if (outstanding[i].request.stream == egress.stream)
          $display("  outstanding tag %0d accepted at %0d: %s expected %s", outstanding[i].tag,
                   outstanding[i].accept_cycle, request_text(outstanding[i].request),
                   egress_text(outstanding[i].expected));
      fail("egress matches no outstanding request");
    end
    entry = outstanding[found];

    // Order: configuration packets pass alone, ordered writes follow their stream
    if (entry.request.kind != KIND_TRANSLATE && found != 0)
      fail($sformatf("configuration completion (tag %0d) left while older tag %0d is outstanding", entry.tag,
                     outstanding[0].tag));
    for (int i = 0; i < found; i++) begin
      if (outstanding[i].request.kind != KIND_TRANSLATE)
        fail($sformatf("tag %0d left ahead of older configuration packet tag %0d", entry.tag, outstanding[i].tag));
      if (entry.request.ordered && entry.request.write && outstanding[i].request.stream == entry.request.stream)
        fail($sformatf("ordered write tag %0d (%s) passed older tag %0d (%s) of its stream", entry.tag,
                       request_text(entry.request), outstanding[i].tag, request_text(outstanding[i].request)));
    end

    // Fault record, in the order of ORD
    if (egress.kind == EGR_FAULTED) begin
      fault_count++;
      if (!fault_valid) begin
        fault_valid = 1'b1;
        fault_cause = egress.status;
        fault_stream = entry.request.stream;
        fault_address = entry.request.addr;
        if (!write_pending(REG_FAULT_STATUS) && !dut_irq)
          fail("irq low while the first fault of the record leaves");
      end else
        fault_overflow = 1'b1;
    end
    if (entry.request.kind == KIND_CFG_WRITE && entry.request.addr[5:3] == 3'd6) begin
      fault_valid = 1'b0;
      fault_overflow = 1'b0;
      fault_cause = '0;
      fault_stream = '0;
      fault_address = '0;
    end

    done_cycle[entry.tag] = core_cycle;
    done_time[entry.tag] = $realtime;
    done_egress[entry.tag] = egress;
    outstanding.delete(found);
    egress_count++;
  endfunction

  function automatic logic write_pending(int index);
    foreach (outstanding[i])
      if (outstanding[i].request.kind == KIND_CFG_WRITE && int'(outstanding[i].request.addr[5:3]) == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // A core reset loses every request in flight
  function automatic void scoreboard_core_reset();
    foreach (outstanding[i]) begin
      if (outstanding[i].request.kind == KIND_CFG_WRITE && outstanding[i].request.addr[5:3] <= 3'd5)
        shadow_written[outstanding[i].request.stream][outstanding[i].request.addr[5:3]] = 1'b0;
      dropped[outstanding[i].tag] = 1'b1;
    end
    outstanding.delete();
    for (int s = 0; s < 256; s++) begin
      shadow_valid[s] = 1'b0;
      shadow_mask[s] = '0;
    end
    fault_valid = 1'b0;
    fault_overflow = 1'b0;
    fault_cause = '0;
    fault_stream = '0;
    fault_address = '0;
  endfunction

  // Around a fabric reset, walks in flight may end aborted
  function automatic void allow_abort_in_flight();
    foreach (outstanding[i])
      if (outstanding[i].mode == EXPECT_EXACT)
        outstanding[i].mode = EXPECT_ABORT_ALLOWED;
    foreach (factory.queue[i])
      if (factory.queue[i].mode == EXPECT_EXACT)
        factory.queue[i].mode = EXPECT_ABORT_ALLOWED;
  endfunction

  // Port comparison and handshakes

  string mismatch_text;

  function automatic void compare_port(string name, logic [63:0] dut_value, logic [63:0] model_value);
    if (dut_value !== model_value)
      mismatch_text = {mismatch_text, $sformatf("\n  %s: dut %0h model %0h", name, dut_value, model_value)};
  endfunction

  function automatic egress_t dut_egress();
    egress_t egress;
    egress.kind = dut_egr_kind;
    egress.status = dut_egr_status;
    egress.addr = dut_egr_addr;
    egress.stash = dut_egr_stash;
    egress.cache = dut_egr_cache;
    egress.stream = dut_egr_stream;
    egress.write = dut_egr_write;
    egress.len = dut_egr_len;
    egress.ordered = dut_egr_ordered;
    egress.data = dut_egr_data;
    return egress;
  endfunction

  function automatic void compare_core_ports();
    mismatch_text = "";
    compare_port("req_ready", 64'(dut_req_ready), 64'(model_req_ready));
    compare_port("egr_valid", 64'(dut_egr_valid), 64'(model_egr_valid));
    compare_port("irq", 64'(dut_irq), 64'(model_irq));
    compare_port("egr_kind", 64'(dut_egr_kind), 64'(model_egr_kind));
    compare_port("egr_status", 64'(dut_egr_status), 64'(model_egr_status));
    compare_port("egr_addr", 64'(dut_egr_addr), 64'(model_egr_addr));
    compare_port("egr_stash", 64'(dut_egr_stash), 64'(model_egr_stash));
    compare_port("egr_cache", 64'(dut_egr_cache), 64'(model_egr_cache));
    compare_port("egr_stream", 64'(dut_egr_stream), 64'(model_egr_stream));
    compare_port("egr_write", 64'(dut_egr_write), 64'(model_egr_write));
    compare_port("egr_len", 64'(dut_egr_len), 64'(model_egr_len));
    compare_port("egr_ordered", 64'(dut_egr_ordered), 64'(model_egr_ordered));
    compare_port("egr_data", dut_egr_data, model_egr_data);
    if (mismatch_text != "")
      fail({"core_clk outputs differ from the model:", mismatch_text});
  endfunction

  function automatic void compare_walk_ports();
    mismatch_text = "";
    compare_port("walk_arvalid", 64'(dut_walk_arvalid), 64'(model_walk_arvalid));
    compare_port("walk_rready", 64'(dut_walk_rready), 64'(model_walk_rready));
    compare_port("walk_arlen", 64'(dut_walk_arlen), 64'(model_walk_arlen));
    compare_port("walk_arsize", 64'(dut_walk_arsize), 64'(model_walk_arsize));
    compare_port("walk_arburst", 64'(dut_walk_arburst), 64'(model_walk_arburst));
    compare_port("walk_arcache", 64'(dut_walk_arcache), 64'(model_walk_arcache));
    compare_port("walk_arprot", 64'(dut_walk_arprot), 64'(model_walk_arprot));
    compare_port("walk_araddr", 64'(dut_walk_araddr), 64'(model_walk_araddr));
    compare_port("walk_arid", 64'(dut_walk_arid), 64'(model_walk_arid));
    if (mismatch_text != "")
      fail({"fabric_clk outputs differ from the model:", mismatch_text});
  endfunction

  // Core side, 1 ps before the rising edge
  always @(posedge core_strobe) begin
    egress_t egress;
    logic    transfer;
    core_cycle++;
    if (compare_on)
      compare_core_ports();
    if (!core_rst_n && (dut_req_ready || dut_egr_valid))
      fail("req_ready or egr_valid high while core_rst_n is low");

    // Egress holds its offer until taken. With nothing offered, the port shows the entry at the
    // read pointer, which is the third result taken since the core reset, or zero before it.
    egress = dut_egress();
    if (compare_on && core_rst_n && !dut_egr_valid) begin
      egress_t idle;
      idle = (egress_taken.size() == 3) ? egress_taken[0] : '0;
      if (egress !== idle)
        fail($sformatf("egress payload with egr_valid low is %s, expected %s", egress_text(egress),
                       egress_text(idle)));
    end
    if (last_egress_waiting && !core_reset_seen) begin
      if (!dut_egr_valid)
        fail("egr_valid fell before the transfer");
      else if (egress != last_egress_payload)
        fail($sformatf("egress payload changed while waiting: %s -> %s", egress_text(last_egress_payload),
                       egress_text(egress)));
    end

    // Handshakes at this edge
    if (req_valid && dut_req_ready && core_rst_n) begin
      if (!presenting)
        fail("bench error: acceptance without a presented request");
      if (memory.trace)
        $display("%0.3f ns accept tag %0d %s", $realtime, factory.queue[0].tag, request_text(factory.queue[0].request));
      scoreboard_accept(factory.queue.pop_front());
      presenting = 1'b0;
    end
    transfer = dut_egr_valid && egr_ready && core_rst_n;
    if (transfer) begin
      if (memory.trace)
        $display("%0.3f ns egress %s", $realtime, egress_text(egress));
      scoreboard_egress(egress);
      egress_taken.push_back(egress);
      if (egress_taken.size() > 3)
        void'(egress_taken.pop_front());
    end
    last_egress_waiting = dut_egr_valid && !egr_ready && core_rst_n;
    last_egress_payload = egress;
    core_reset_seen = 1'b0;

    // irq equals the record whenever nothing is in flight
    if (core_rst_n)
      core_quiet_cycles++;
    else
      core_quiet_cycles = 0;
    if (compare_on && core_quiet_cycles > 4 && outstanding.size() == 0 && dut_irq !== fault_valid)
      fail($sformatf("irq %0d with nothing in flight, fault record valid %0d", dut_irq, fault_valid));

    // Once egr_ready has stayed high for five cycles with hits arriving, one result per cycle
    ready_run = egr_ready ? ready_run + 1 : 0;
    supply_run = (req_valid && stream_check) ? supply_run + 1 : 0;
    if (stream_check && ready_run >= 5 && supply_run >= 12) begin
      stream_checked_cycles++;
      if (!dut_egr_valid)
        fail("no result offered although egr_ready has been high for five cycles with hits arriving");
    end

    if (wait_deadline != 0 && core_cycle > wait_deadline)
      fail($sformatf("tag %0d did not leave in time", wait_tag));
    if (drain_deadline != 0 && core_cycle > drain_deadline) begin
      foreach (outstanding[i])
        $display("  still outstanding: tag %0d accepted at %0d: %s", outstanding[i].tag,
                 outstanding[i].accept_cycle, request_text(outstanding[i].request));
      fail($sformatf("%0d requests did not leave in time (%0d not yet accepted)", outstanding.size(),
                     factory.queue.size()));
    end
    if (core_cycle > watchdog_cycles)
      fail("watchdog: run did not finish");
  end

  // Core side, after the falling edge
  always @(negedge core_clk) begin
    if (!presenting && factory.queue.size() != 0 && !chance(request_gap_pct))
      presenting = 1'b1;
    if (presenting) begin
      req_valid = 1'b1;
      req_kind = factory.queue[0].request.kind;
      req_addr = factory.queue[0].request.addr;
      req_stream = factory.queue[0].request.stream;
      req_write = factory.queue[0].request.write;
      req_len = factory.queue[0].request.len;
      req_ordered = factory.queue[0].request.ordered;
      req_data = factory.queue[0].request.data;
    end else begin
      logic [63:0] noise;
      noise = random64();
      req_valid = 1'b0;
      req_kind = noise[1:0];
      req_addr = random64()[47:0];
      req_stream = noise[9:2];
      req_write = noise[10];
      req_len = noise[18:11];
      req_ordered = noise[19];
      req_data = random64();
    end
    if (egress_hold || (core_cycle >= egress_hold_from && core_cycle < egress_hold_until))
      egr_ready = 1'b0;
    else if (egress_mode == 1) begin
      if (chance(egress_flip_pct))
        egr_ready = !egr_ready;
    end else
      egr_ready = chance(egress_ready_pct);
  end

  // A core reset drops its handshakes at once, loses what is in flight and clears the egress buffer
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    last_egress_waiting = 1'b0;
    egress_taken.delete();
    scoreboard_core_reset();
  end

  // Fabric side, 1 ps before the rising edge
  always @(posedge fabric_strobe) begin
    if (compare_on)
      compare_walk_ports();
    if (!fabric_rst_n && (dut_walk_arvalid || dut_walk_rready))
      fail("walk_arvalid or walk_rready high while fabric_rst_n is low");
  end

  always @(negedge fabric_rst_n) begin
    allow_abort_in_flight();
  end

  // Stimulus helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int send(request_t request, expect_mode_t mode);
    return factory.send(request, mode);
  endfunction

  function automatic logic [11:0] fresh_offset();
    return factory.fresh_offset();
  endfunction

  function automatic int translate(logic [7:0] stream, logic [47:0] va, logic write, logic ordered, int len);
    return factory.translate(stream, va, write, ordered, len);
  endfunction

  // One access to a page at a fresh offset
  function automatic int access(logic [7:0] stream, logic [47:0] page, logic write, logic ordered);
    return factory.access(stream, page, write, ordered);
  endfunction

  function automatic int config_write(logic [7:0] stream, int index, logic [63:0] data);
    return factory.config_write(stream, index, data);
  endfunction

  function automatic int config_read(logic [7:0] stream, int index);
    return factory.config_read(stream, index);
  endfunction

  function automatic int invalidate(logic [1:0] scope, logic [7:0] stream, logic [47:0] page);
    return factory.invalidate(scope, stream, page);
  endfunction

  // The cycle monitor enforces the deadlines of these two waits
  task automatic wait_done(int tag, int timeout);
    wait_deadline = core_cycle + timeout;
    wait_tag = tag;
    while (!done_cycle.exists(tag) && !dropped.exists(tag))
      @(posedge core_clk);
    wait_deadline = 0;
  endtask

  task automatic drain(int timeout);
    drain_deadline = core_cycle + timeout;
    while (factory.queue.size() != 0 || outstanding.size() != 0)
      @(posedge core_clk);
    drain_deadline = 0;
  endtask

  function automatic int latency_of(int tag);
    return int'(done_cycle[tag] - accept_cycle_of[tag]);
  endfunction

  function automatic void expect_result(int tag, logic [1:0] kind, logic [2:0] status, string what);
    string message;
    message = judge::result(done_egress.exists(tag), done_egress.exists(tag) ? done_egress[tag] : '0, kind, status,
                            what, tag);
    if (message != "")
      fail(message);
  endfunction

  // Page tables and streams

  logic [39:0] stream_root [256];

  function automatic logic [39:0] new_table();
    return factory.new_table();
  endfunction

  function automatic logic [39:0] level_one_address(logic [39:0] root, logic [47:0] va);
    return {root[39:12], va[29:21], 3'b000};
  endfunction

  function automatic logic [63:0] level_one_entry(logic [39:0] table_address, logic valid);
    return factory.level_one_entry(table_address, valid);
  endfunction

  function automatic logic [39:0] level_two_address(logic [39:0] root, logic [47:0] va);
    return factory.level_two_address(root, va);
  endfunction

  function automatic void map_page(logic [39:0] root, logic [47:0] va, logic [63:0] entry);
    factory.map_page(root, va, entry);
  endfunction

  function automatic logic [63:0] random_pte(logic [1:0] key);
    return factory.random_pte(key);
  endfunction

  function automatic void configure_stream(logic [7:0] stream, logic key, int size, logic [47:0] base,
                                           logic [7:0] stash, logic [1:0] cache, logic [39:0] translated_base,
                                           logic [39:0] root, logic [63:0] sub0, logic [63:0] sub1,
                                           logic [63:0] sub2, logic [63:0] sub3);
    stream_root[stream] = root;
    factory.configure_stream(stream, key, size, base, stash, cache, translated_base, root, sub0, sub1, sub2, sub3);
  endfunction

  // The standard set of streams and pages

  localparam logic [47:0] BASE_1 = 48'h0012_4000_0000;
  localparam logic [47:0] BASE_2 = 48'h0000_0a00_0000;
  localparam logic [47:0] BASE_5 = 48'h0004_0000_0000;
  localparam logic [47:0] BASE_7 = 48'h0000_0030_0000;
  localparam logic [47:0] BASE_200 = 48'h0a00_0000_0000;

  logic [7:0]  pool_stream [$];
  logic [47:0] pool_page [$];
  logic [7:0]  world_streams [$];

  // Paged pages with distinct cache sets inside one stream
  function automatic void add_pages(logic [7:0] stream, logic [47:0] base, int size, int count, int sub_mask);
    for (int i = 0; i < count; i++) begin
      logic [47:0] va;
      logic [63:0] entry;
      va = factory.pool_address(base, size, sub_mask, i);
      entry = random_pte(chance(80) ? 2'b10 : 2'(random_range(0, 3)));
      if (chance(6))
        entry[0] = 1'b0;
      map_page(stream_root[stream], va, entry);
      pool_stream.push_back(stream);
      pool_page.push_back(va);
    end
  endfunction

  task automatic setup_world();
    logic [39:0] root;
    world_streams = '{8'd1, 8'd2, 8'd5, 8'd7, 8'd200};

    root = new_table();
    configure_stream(8'd1, 1'b0, 30, BASE_1, 8'h11, 2'd1, 40'h35_4000_0000, root,
                     subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 0, 2'b10), subwin(1, 1, 2'b00));
    add_pages(8'd1, BASE_1, 30, 40, 4'b1011);

    root = new_table();
    configure_stream(8'd2, 1'b1, 24, BASE_2, 8'h22, 2'd2, 40'h07_1200_0000, root,
                     subwin(1, 0, 2'b10), subwin(1, 0, 2'b11), subwin(1, 1, 2'b00), subwin(0, 0, 2'b10));
    add_pages(8'd2, BASE_2, 24, 12, 4'b0100);

    root = new_table();
    configure_stream(8'd5, 1'b0, 34, BASE_5, 8'h55, 2'd3, 40'h00_0000_0000, root,
                     subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00));
    add_pages(8'd5, BASE_5, 34, 24, 4'b1111);

    root = new_table();
    configure_stream(8'd7, 1'b1, 20, BASE_7, 8'h77, 2'd0, 40'h00_0050_0000, root,
                     subwin(1, 0, 2'b01), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 0, 2'b00));
    add_pages(8'd7, BASE_7, 20, 12, 4'b0110);

    configure_stream(8'd200, 1'b0, 40, BASE_200, 8'hc8, 2'd0, 40'h00_0000_0000, 40'h0,
                     subwin(1, 0, 2'b10), subwin(1, 0, 2'b10), subwin(1, 0, 2'b11), subwin(1, 0, 2'b01));
  endtask

  function automatic logic [47:0] window_base(logic [7:0] stream);
    return {shadow_word[stream][REG_DESC_LO][47:12], 12'b0};
  endfunction

  function automatic int window_size(logic [7:0] stream);
    return int'(shadow_word[stream][REG_DESC_LO][6:1]);
  endfunction

  // A translation of the standard set, most of them to mapped pages
  function automatic int random_translation(int crossing_pct);
    logic [7:0]  stream;
    logic [47:0] va;
    int          choice;
    int          len;
    choice = random_range(0, 99);
    if (choice < 60 && pool_page.size() != 0) begin
      int pick;
      pick = random_range(0, pool_page.size() - 1);
      stream = pool_stream[pick];
      va = pool_page[pick];
    end else begin
      stream = world_streams[random_range(0, world_streams.size() - 1)];
      if (choice < 95)
        va = window_base(stream) | (48'(random64()) & ((48'd1 << window_size(stream)) - 1));
      else if (choice < 98)
        va = window_base(stream) ^ (48'd1 << random_range(window_size(stream), 47));
      else begin
        stream = 8'(random_range(8, 15));
        va = 48'(random64());
      end
    end
    len = chance(70) ? random_range(0, 7) : random_range(0, 255);
    if (chance(crossing_pct)) begin
      va[11:0] = 12'(4096 - random_range(1, 64));
      len = random_range(64, 255);
    end else begin
      va[11:0] = fresh_offset();
      if (int'(va[11:0]) + len > 4095)
        len = 4095 - int'(va[11:0]);
    end
    return translate(stream, va, chance(40), chance(40), len);
  endfunction

  // Configuration traffic that reads only written words
  function automatic void random_config();
    int          choice;
    logic [7:0]  stream;
    choice = random_range(0, 99);
    stream = world_streams[random_range(0, world_streams.size() - 1)];
    if (choice < 35)
      void'(config_read(stream, random_range(0, 5)));
    else if (choice < 50)
      void'(config_read(8'(random64()), random_range(6, 7)));
    else if (choice < 62)
      void'(config_write(8'(random64()), REG_FAULT_STATUS, random64()));
    else if (choice < 66)
      void'(config_write(8'(random64()), REG_FAULT_ADDR, random64()));
    else if (choice < 88 && pool_page.size() != 0) begin
      int pick;
      pick = random_range(0, pool_page.size() - 1);
      void'(invalidate(SCOPE_PAGE, pool_stream[pick], pool_page[pick] | 48'(random64() & 48'hfff)));
    end else if (choice < 95)
      void'(invalidate(SCOPE_STREAM, stream, 48'(random64())));
    else
      void'(invalidate(SCOPE_ALL, 8'(random64()), 48'(random64())));
  endfunction

  // Mixed traffic over the standard set
  task automatic random_traffic(int count, int config_pct, int crossing_pct);
    for (int i = 0; i < count; i++) begin
      while (factory.queue.size() > 2)
        @(posedge core_clk);
      if (chance(config_pct))
        random_config();
      else
        void'(random_translation(crossing_pct));
    end
  endtask

  // Change mapped pages while nothing is in flight, then invalidate them
  task automatic remap_pages(int count);
    drain(4000);
    for (int i = 0; i < count; i++) begin
      int          pick;
      logic [63:0] entry;
      pick = random_range(0, pool_page.size() - 1);
      entry = random_pte(chance(80) ? 2'b10 : 2'(random_range(0, 3)));
      if (chance(10))
        entry[0] = 1'b0;
      map_page(stream_root[pool_stream[pick]], pool_page[pick], entry);

      // Windows above 1 GB alias in the tables, so other pages may share the entry
      if (window_size(pool_stream[pick]) > 30)
        void'(invalidate(SCOPE_STREAM, pool_stream[pick], 48'h0));
      else
        void'(invalidate(SCOPE_PAGE, pool_stream[pick], pool_page[pick]));
    end
  endtask

  // Resets

  function automatic real core_period();
    return (core_low_ps + core_high_ps) / 1000.0;
  endfunction

  // Fabric cycles for a read that must outlast a given number of core cycles
  function automatic int slow_read_cycles(int core_cycles);
    return int'(core_cycles * core_period() / (FABRIC_HALF_PS * 2 / 1000.0)) + 10;
  endfunction

  // Assert core_rst_n a fraction of a period after a rising edge
  task automatic core_reset_at(real fraction, int hold_cycles, real release_fraction);
    @(posedge core_clk);
    #(core_period() * fraction);
    core_rst_n = 1'b0;
    if (memory.trace)
      $display("%0.3f ns core reset asserted", $realtime);
    #0.001;
    if (dut_req_ready || dut_egr_valid || model_req_ready || model_egr_valid)
      fail("req_ready or egr_valid still high 1 ps after core_rst_n fell");
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period() * release_fraction);
    core_rst_n = 1'b1;
    if (memory.trace)
      $display("%0.3f ns core reset released", $realtime);
  endtask

  task automatic assert_fabric_reset(real fraction);
    @(posedge fabric_clk);
    #(FABRIC_HALF_PS * 2 * fraction / 1000.0);
    fabric_rst_n = 1'b0;
    if (memory.trace)
      $display("%0.3f ns fabric reset asserted", $realtime);
    #0.001;
    if (dut_walk_arvalid || dut_walk_rready || model_walk_arvalid || model_walk_rready)
      fail("walk_arvalid or walk_rready still high 1 ps after fabric_rst_n fell");
  endtask

  task automatic release_fabric_reset(real fraction);
    @(posedge fabric_clk);
    #(FABRIC_HALF_PS * 2 * fraction / 1000.0);
    fabric_rst_n = 1'b1;
    if (memory.trace)
      $display("%0.3f ns fabric reset released", $realtime);
  endtask

  task automatic fabric_reset_at(real fraction, int hold_cycles, real release_fraction);
    assert_fabric_reset(fraction);
    repeat (hold_cycles) @(posedge fabric_clk);
    release_fabric_reset(release_fraction);
  endtask

  // Runs

  // Pieces shared by the runs

  logic [63:0] world_word [256][6];
  logic [7:0]  hit_stream [$];
  logic [47:0] hit_page [$];
  int          page_counter = 0;
  logic        background_on = 1'b0;

  // Random translations while a run lets them flow
  initial begin
    forever begin
      @(posedge core_clk);
      if (background_on && factory.queue.size() < 2)
        void'(random_translation(2));
    end
  end

  function automatic void remember_stream(logic [7:0] stream);
    for (int r = 0; r < 6; r++)
      world_word[stream][r] = shadow_word[stream][r];
  endfunction

  // Write a stream's remembered words again, in the order software uses
  function automatic void restore_stream(logic [7:0] stream);
    void'(config_write(stream, REG_DESC_LO, world_word[stream][REG_DESC_LO]));
    for (int k = 0; k < 4; k++)
      void'(config_write(stream, REG_SUBWIN0 + k, world_word[stream][REG_SUBWIN0 + k]));
    void'(config_write(stream, REG_DESC_HI, world_word[stream][REG_DESC_HI]));
  endfunction

  task automatic remember_world();
    drain(2000);
    foreach (world_streams[i])
      remember_stream(world_streams[i]);
  endtask

  function automatic void restore_world();
    foreach (world_streams[i])
      restore_stream(world_streams[i]);
  endfunction

  // Read every mapped page once and keep those that translate
  task automatic warm_pool();
    int tags [$];
    foreach (pool_page[i])
      tags.push_back(access(pool_stream[i], pool_page[i], 1'b0, 1'b0));
    drain(6000);
    hit_stream.delete();
    hit_page.delete();
    foreach (tags[i])
      if (done_egress.exists(tags[i]) && done_egress[tags[i]].kind == EGR_TRANSLATED) begin
        hit_stream.push_back(pool_stream[i]);
        hit_page.push_back(pool_page[i]);
      end
    if (hit_page.size() < 20)
      fail("bench error: too few cached pages");
  endtask

  // A translation that hits: a cached page or the linear window of stream 200
  function automatic int hit_request();
    if (chance(50)) begin
      int pick;
      pick = random_range(0, hit_page.size() - 1);
      return access(hit_stream[pick], hit_page[pick], 1'b0, chance(50));
    end
    return translate(8'd200, BASE_200 | (48'(random64()) & 48'h007f_ffff_f000) | 48'(fresh_offset()), chance(50),
                     chance(50), random_range(0, 7));
  endfunction

  // A window of 1 GB of paged sub-windows at VA[47:32] = stream
  function automatic void setup_paged_stream(logic [7:0] stream, logic key);
    configure_stream(stream, key, 30, 48'(stream) << 32, stream, stream[1:0], 40'h0, new_table(),
                     subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00));
  endfunction

  function automatic logic [47:0] paged_base(logic [7:0] stream);
    return 48'(stream) << 32;
  endfunction

  // A page never used before, mapped under level-one entry group
  function automatic logic [47:0] new_page(logic [7:0] stream, int group);
    logic [47:0] va;
    page_counter++;
    va = paged_base(stream) | (48'((group + page_counter / 512) % 512) << 21) | (48'(page_counter % 512) << 12);
    map_page(stream_root[stream], va, random_pte(2'b10));
    return va;
  endfunction

  function automatic logic [39:0] l1_of(logic [7:0] stream, logic [47:0] va);
    return level_one_address(stream_root[stream], va);
  endfunction

  function automatic logic [39:0] l2_of(logic [7:0] stream, logic [47:0] va);
    return level_two_address(stream_root[stream], va);
  endfunction

  function automatic void expect_reads(string what, logic [39:0] address, int mark, int count);
    string message;
    message = judge::reads(memory.count_ar(address, mark), count, address, what);
    if (message != "")
      fail(message);
  endfunction

  task automatic memory_latency(int low, int high);
    memory.latency_min = low;
    memory.latency_max = high;
  endtask

  // workload: sustained mix, and the hit throughput and latency figures

  task automatic test_workload();
    int     tags [$];
    int     worst;
    longint first;
    longint last;
    real    rate;
    setup_world();
    warm_pool();

    // Single hits with nothing ahead
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      int tag;
      tag = hit_request();
      wait_done(tag, 100);
      if (done_egress[tag].kind != EGR_TRANSLATED || latency_of(tag) != 5)
        fail($sformatf("single hit took %0d cycles, expected 5", latency_of(tag)));
      worst = latency_of(tag);
      cycles(3);
    end

    // Back-to-back hits with egr_ready high
    for (int i = 0; i < 400; i++)
      tags.push_back(hit_request());
    drain(2000);
    first = done_cycle[tags[0]];
    last = first;
    foreach (tags[i]) begin
      if (done_egress[tags[i]].kind != EGR_TRANSLATED)
        fail("a request of the hit window did not translate");
      if (done_cycle[tags[i]] < first)
        first = done_cycle[tags[i]];
      if (done_cycle[tags[i]] > last)
        last = done_cycle[tags[i]];
      if (latency_of(tags[i]) > worst)
        worst = latency_of(tags[i]);
    end
    rate = real'(tags.size()) / real'(last - first + 1);
    $display("FIGURE hit_translations_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (rate < 1.0)
      fail("hits do not sustain one translation per cycle");
    if (worst > 6)
      fail("hit latency above six cycles");

    // Sustained mix of hits, misses, faults and configuration
    egress_ready_pct = 90;
    request_gap_pct = 10;
    memory.ar_mode = 1;
    memory.ar_ready_pct = 80;
    memory_latency(2, 24);
    memory.r_gap_pct = 10;
    random_traffic(450, 4, 2);
    remap_pages(6);
    random_traffic(450, 4, 2);
    drain(4000);
  endtask

  // ordering: ordered-write chains and the waits of one stream

  // A fresh page of stream 5, under level-one entries that the pool leaves alone
  function automatic logic [47:0] fresh_page_5(int region, logic [1:0] key);
    logic [47:0] page;
    page = BASE_5 | (48'(region) << 32) | 48'h2000_0000 | (48'(++page_counter) << 12);
    map_page(stream_root[8'd5], page, random_pte(key));
    return page;
  endfunction

  task automatic test_ordering();
    logic [7:0]  stream;
    logic [47:0] writable [$];
    int          tags [$];
    int          calibrate;
    int          lowest_offset;
    int          highest_offset;
    stream = 8'd5;
    setup_world();
    warm_pool();
    memory_latency(4, 4);
    foreach (hit_page[i])
      if (hit_stream[i] == stream && memory.read_word(l2_of(stream, hit_page[i]))[41:40] != 2'b11)
        writable.push_back(hit_page[i]);
    if (writable.size() < 4)
      fail("bench error: too few writable cached pages of stream 5");

    // Sixteen ordered writes behind one miss drain one per cycle
    begin
      logic [47:0] page;
      int          mark;
      longint      first;
      longint      last;
      realtime     beat;
      page = BASE_5 | 48'h0000_1234_5000;
      map_page(stream_root[stream], page, random_pte(2'b10));
      mark = memory.ar_total();
      for (int i = 0; i < 16; i++)
        tags.push_back(access(stream, (i % 4 == 0) ? page : writable[i % writable.size()], 1'b1, 1'b1));
      drain(2000);
      expect_reads("ordered chain", l2_of(stream, page), mark, 1);
      first = done_cycle[tags[0]];
      last = done_cycle[tags[15]];
      beat = memory.beat_time(l2_of(stream, page));
      $display("ordered writes: 16 behind one miss leave in %0d cycles after the first, %0d after the level-two beat",
               last - first, int'((done_time[tags[15]] - beat) / core_period()));
      if (last - first > 16)
        fail("ordered writes behind one miss do not drain at one per cycle");
    end

    // A chain longer than the miss buffer
    tags.delete();
    begin
      logic [47:0] page;
      page = BASE_5 | 48'h0000_2345_6000;
      map_page(stream_root[stream], page, random_pte(2'b10));
      for (int i = 0; i < 28; i++)
        tags.push_back(access(stream, (i % 5 == 0) ? page : writable[i % writable.size()], 1'b1, 1'b1));
      drain(3000);
    end

    // A hitting ordered write behind a read miss, around the walk's completion. The first miss
    // warms the pointer cache, so the second gives the walk time of every miss below.
    begin
      int miss;
      void'(access(stream, fresh_page_5(1, 2'b10), 1'b0, 1'b0));
      drain(500);
      miss = access(stream, fresh_page_5(1, 2'b10), 1'b0, 1'b0);
      wait_done(miss, 400);
      calibrate = latency_of(miss);
    end
    lowest_offset = 1000;
    highest_offset = -1000;
    for (int hold = 0; hold < 2; hold++) begin
      highest_offset = -1000;
      for (int d = (calibrate > 20 ? calibrate - 20 : 0); highest_offset < 9 && d < 300; d++) begin
        int miss;
        int write;
        int offset;
        miss = access(stream, fresh_page_5(1, 2'b10), 1'b0, 1'b0);
        if (hold != 0) begin
          egress_hold_from = core_cycle + calibrate - 12 + (d % 5);
          egress_hold_until = egress_hold_from + 4 + (d % 7);
        end
        cycles(d);
        write = access(stream, writable[d % writable.size()], 1'b1, 1'b1);
        drain(1000);
        if (done_cycle[write] <= done_cycle[miss])
          fail("ordered write passed an older read miss of its stream");
        offset = int'(accept_cycle_of[write] - accept_cycle_of[miss]) - (latency_of(miss) - 6);
        if (offset < lowest_offset)
          lowest_offset = offset;
        if (offset > highest_offset)
          highest_offset = offset;
      end
    end
    $display("ordered write accepted from %0d to %0d cycles around the walk's completion", lowest_offset,
             highest_offset);
    if (lowest_offset > -8 || highest_offset < 8)
      fail("the ordered-write sweep does not span the walk's completion");

    // A released write that misses joins a completed, faulted walk and keeps its place
    for (int spacing = 0; spacing < 3; spacing++) begin
      logic [47:0] page;
      int          first_read;
      int          w1;
      int          r2;
      int          w3;
      int          w4;
      page = fresh_page_5(2, 2'b10);
      memory.write_word(l2_of(stream, page), memory.read_word(l2_of(stream, page)) & ~64'h1);
      first_read = access(stream, page, 1'b0, 1'b0);
      cycles(spacing);
      w1 = access(stream, page, 1'b1, 1'b1);
      cycles(spacing);
      r2 = access(stream, page, 1'b0, 1'b0);
      w3 = access(stream, page, 1'b1, 1'b1);
      w4 = access(stream, writable[spacing], 1'b1, 1'b1);
      drain(1000);
      expect_result(first_read, EGR_FAULTED, CAUSE_INVALID, "faulted walk");
      expect_result(w1, EGR_FAULTED, CAUSE_INVALID, "released write on a faulted walk");
      expect_result(r2, EGR_FAULTED, CAUSE_INVALID, "read on a faulted walk");
      expect_result(w3, EGR_FAULTED, CAUSE_INVALID, "second write on a faulted walk");
      expect_result(w4, EGR_TRANSLATED, 3'd0, "write behind a faulted walk");
      if (!(done_cycle[w1] > done_cycle[first_read] && done_cycle[w3] > done_cycle[w1] &&
            done_cycle[w3] > done_cycle[r2] && done_cycle[w4] > done_cycle[w3]))
        fail("ordered writes on a faulted walk left out of order");
    end

    // A released write that misses returns the next write to waiting
    for (int spacing = 0; spacing < 3; spacing++) begin
      logic [47:0] miss_page;
      logic [47:0] write_page;
      int          mark;
      int          w1;
      int          w2;
      int          w3;
      miss_page = fresh_page_5(3, 2'b10);
      write_page = fresh_page_5(3, 2'b10);
      mark = memory.ar_total();
      void'(access(stream, miss_page, 1'b0, 1'b0));
      cycles(spacing);
      w1 = access(stream, write_page, 1'b1, 1'b1);
      w2 = access(stream, writable[spacing], 1'b1, 1'b1);
      w3 = access(stream, write_page, 1'b1, 1'b1);
      drain(1000);
      expect_reads("write page walked by a released write", l2_of(stream, write_page), mark, 1);
      if (!(done_cycle[w2] > done_cycle[w1] && done_cycle[w3] > done_cycle[w2]))
        fail("ordered writes left out of order after a released write missed");
    end

    // Mixed traffic of one stream with ordered writes and misses
    egress_ready_pct = 70;
    memory_latency(2, 20);
    for (int i = 0; i < 300; i++) begin
      logic [47:0] page;
      while (factory.queue.size() > 2)
        @(posedge core_clk);
      if (chance(25))
        page = fresh_page_5(0, 2'(random_range(0, 3)));
      else
        page = writable[random_range(0, writable.size() - 1)];
      void'(access(chance(85) ? stream : 8'd1, chance(85) ? page : BASE_1, chance(60), chance(70)));
    end
    drain(3000);
  endtask

  // merge: misses of one page around its walk's completion

  int merge_lowest;
  int merge_highest;

  // Two or three misses of one fresh page, the second one `spacing` cycles after the first
  task automatic merge_case(logic [7:0] stream, int spacing, logic third, string what);
    logic [47:0] page;
    int          mark;
    int          first;
    int          second;
    int          offset;
    page = new_page(stream, 0);
    mark = memory.ar_total();
    first = access(stream, page, 1'b0, 1'b0);
    cycles(spacing);
    second = access(stream, page, chance(50), 1'b0);
    if (third) begin
      cycles(2);
      void'(access(stream, page, 1'b0, 1'b0));
    end
    drain(2000);
    if (memory.count_ar(l2_of(stream, page), mark) != 1)
      fail($sformatf("%s, spacing %0d: page walked %0d times", what, spacing,
                     memory.count_ar(l2_of(stream, page), mark)));
    offset = int'(accept_cycle_of[second] - accept_cycle_of[first]) - (latency_of(first) - 6);
    if (memory.trace)
      $display("merge case %s spacing %0d: first miss latency %0d, offset %0d", what, spacing, latency_of(first), offset);
    if (offset < merge_lowest)
      merge_lowest = offset;
    if (offset > merge_highest)
      merge_highest = offset;
  endtask

  function automatic void merge_span(string what);
    $display("%s: second miss accepted from %0d to %0d cycles around the walk's completion", what, merge_lowest,
             merge_highest);
    if (merge_lowest > -8 || merge_highest < 8)
      fail({what, ": the sweep does not span the walk's completion"});
    merge_lowest = 1000;
    merge_highest = -1000;
  endfunction

  task automatic test_merge();
    logic [7:0] stream;
    int         calibrate;
    int         completion;
    stream = 8'd40;
    setup_paged_stream(stream, 1'b0);
    drain(1000);
    memory_latency(6, 6);

    // Walk time of one miss whose level-one pointer is cached
    begin
      int tag;
      void'(access(stream, new_page(stream, 0), 1'b0, 1'b0));
      drain(500);
      tag = access(stream, new_page(stream, 0), 1'b0, 1'b0);
      wait_done(tag, 500);
      calibrate = latency_of(tag);
      completion = calibrate - 6;
      $display("miss latency %0d cycles", calibrate);
    end

    // Second miss from back-to-back to after the result has left
    merge_lowest = 1000;
    merge_highest = -1000;
    for (int d = 0; merge_highest < 9 && d < 300; d += (d < 8 || merge_highest >= -12) ? 1 : 3)
      merge_case(stream, d, d % 3 == 1, "plain");
    merge_span("plain");

    // Egress held across the completion
    for (int d = (completion > 12 ? completion - 12 : 0); merge_highest < 9 && d < 300; d++) begin
      egress_hold_from = core_cycle + 1 + completion - 3 + (d % 4);
      egress_hold_until = egress_hold_from + 6 + (d % 5);
      merge_case(stream, d, d % 2 == 0, "egress held");
    end
    merge_span("egress held");

    // Every walk slot busy, so the first miss waits for a slot
    begin
      int busy_latency;
      for (int round = 0; round < 2; round++) begin
        int tag;
        for (int s = 0; s < 8; s++) begin
          logic [47:0] page;
          page = new_page(stream, 0);
          memory.set_delay(l2_of(stream, page), slow_read_cycles(30));
          void'(access(stream, page, 1'b0, 1'b0));
        end
        tag = access(stream, new_page(stream, 0), 1'b0, 1'b0);
        drain(1000);
        busy_latency = latency_of(tag);
      end
      $display("miss latency behind eight slow walks %0d cycles", busy_latency);
      for (int d = 0; merge_highest < 9 && d < 400; d += (merge_highest >= -12) ? 1 : (d < 8) ? 2 : 6) begin
        for (int s = 0; s < 8; s++) begin
          logic [47:0] page;
          page = new_page(stream, 0);
          memory.set_delay(l2_of(stream, page), slow_read_cycles(30));
          void'(access(stream, page, 1'b0, 1'b0));
        end
        merge_case(stream, d, d % 2 == 1, "all slots busy");
      end
      merge_span("all slots busy");
      memory.clear_delays();
    end
  endtask

  // faults: every cause, walk errors at each level, the fault record

  // A walk fault at one level, then the same page and a neighbour walk again
  task automatic walk_fault_case(logic [7:0] stream, int group, logic at_level_one, logic [1:0] resp, string what);
    logic [47:0] page;
    logic [47:0] neighbour;
    logic [39:0] level_one;
    logic [39:0] page_entry;
    logic [39:0] neighbour_entry;
    logic [2:0]  cause;
    int          mark;
    int          tag;
    page = new_page(stream, group);
    neighbour = new_page(stream, group);
    level_one = l1_of(stream, page);
    page_entry = l2_of(stream, page);
    neighbour_entry = l2_of(stream, neighbour);
    cause = (resp == RESP_OKAY) ? CAUSE_INVALID : CAUSE_AXI;

    // Fault planted
    if (at_level_one) begin
      if (resp == RESP_OKAY)
        memory.write_word(level_one, memory.read_word(level_one) & ~64'h1);
      else
        memory.set_inject(level_one, resp);
    end else begin
      if (resp == RESP_OKAY)
        memory.write_word(page_entry, memory.read_word(page_entry) & ~64'h1);
      else
        memory.set_inject(page_entry, resp);
    end

    // The page faults twice and the neighbour too, each with a walk of its own
    for (int i = 0; i < 3; i++) begin
      logic [47:0] va;
      va = (i < 2) ? page : neighbour;
      mark = memory.ar_total();
      tag = access(stream, va, 1'b0, 1'b0);
      wait_done(tag, 500);
      cycles(4);
      if (at_level_one) begin
        expect_result(tag, EGR_FAULTED, cause, what);
        expect_reads({what, ", level one"}, level_one, mark, 1);
        if (memory.ar_total() != mark + 1)
          fail($sformatf("%s: a level-one fault was followed by %0d more reads", what, memory.ar_total() - mark - 1));
      end else if (i < 2) begin
        expect_result(tag, EGR_FAULTED, cause, what);
        expect_reads({what, ", level two"}, page_entry, mark, 1);
        expect_reads({what, ", level one after a good level-one beat"}, level_one, mark, (i == 0) ? 1 : 0);
      end else begin
        expect_result(tag, EGR_TRANSLATED, 3'd0, {what, ", neighbour"});
        expect_reads({what, ", neighbour level two"}, neighbour_entry, mark, 1);
        expect_reads({what, ", neighbour level one"}, level_one, mark, 0);
      end
    end

    // Fault removed: both pages translate, then hit
    if (at_level_one) begin
      if (resp == RESP_OKAY)
        memory.write_word(level_one, memory.read_word(level_one) | 64'h1);
      else
        memory.set_inject(level_one, RESP_OKAY);
    end else begin
      if (resp == RESP_OKAY)
        memory.write_word(page_entry, memory.read_word(page_entry) | 64'h1);
      else
        memory.set_inject(page_entry, RESP_OKAY);
    end
    mark = memory.ar_total();
    tag = access(stream, page, 1'b0, 1'b0);
    wait_done(tag, 500);
    expect_result(tag, EGR_TRANSLATED, 3'd0, {what, ", repaired"});
    expect_reads({what, ", repaired level two"}, page_entry, mark, 1);
    mark = memory.ar_total();
    void'(access(stream, page, 1'b1, 1'b0));
    void'(access(stream, neighbour, 1'b0, 1'b0));
    drain(500);
    expect_reads({what, ", cached"}, page_entry, mark, 0);
  endtask

  task automatic test_faults();
    int tag;
    setup_world();
    memory_latency(2, 10);

    // Fault record starts empty
    void'(config_read(8'd0, REG_FAULT_STATUS));
    void'(config_read(8'd0, REG_FAULT_ADDR));
    drain(200);

    // Window: no descriptor, illegal sizes, outside the window
    void'(config_write(8'd21, REG_DESC_LO, desc_lo(1'b0, 13, 48'h0000_0000_0000, 8'h1, 2'd1)));
    void'(config_write(8'd21, REG_SUBWIN0, subwin(1, 0, 2'b10)));
    void'(config_write(8'd21, REG_DESC_HI, desc_hi(40'h0, 40'h0)));
    void'(config_write(8'd22, REG_DESC_LO, desc_lo(1'b0, 41, 48'h0000_0000_0000, 8'h1, 2'd1)));
    void'(config_write(8'd22, REG_SUBWIN0, subwin(1, 0, 2'b10)));
    void'(config_write(8'd22, REG_DESC_HI, desc_hi(40'h0, 40'h0)));
    tag = translate(8'd20, 48'h0000_0000_1000, 1'b0, 1'b0, 3);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "stream never set up");
    tag = translate(8'd21, 48'h0000_0000_1000, 1'b0, 1'b0, 3);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "size 13");
    tag = translate(8'd22, 48'h0000_0000_1000, 1'b0, 1'b0, 3);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "size 41");
    for (int bit_index = 30; bit_index < 48; bit_index += 3) begin
      tag = translate(8'd1, BASE_1 ^ (48'd1 << bit_index), 1'b0, 1'b0, 3);
      wait_done(tag, 100);
      expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "outside the window");
    end

    // Irq and the record after the first fault
    if (!dut_irq)
      fail("irq low after a fault");
    void'(config_read(8'd3, REG_FAULT_STATUS));
    void'(config_read(8'd3, REG_FAULT_ADDR));
    void'(config_write(8'd3, REG_FAULT_ADDR, random64()));
    void'(config_read(8'd4, REG_FAULT_ADDR));
    tag = config_write(8'd3, REG_FAULT_STATUS, 64'h0);
    wait_done(tag, 100);
    if (dut_irq)
      fail("irq high after the fault record was cleared");
    void'(config_read(8'd3, REG_FAULT_STATUS));
    void'(config_read(8'd3, REG_FAULT_ADDR));
    drain(200);

    // Sub-window: disabled, and written mask clear
    tag = translate(8'd2, BASE_2 | 48'h00c1_2000, 1'b0, 1'b0, 3);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_SUBWIN, "sub-window disabled");
    void'(config_write(8'd23, REG_DESC_LO, desc_lo(1'b0, 20, 48'h0000_0010_0000, 8'h3, 2'd2)));
    void'(config_write(8'd23, REG_SUBWIN0 + 1, subwin(1, 0, 2'b10)));
    void'(config_write(8'd23, REG_DESC_HI, desc_hi(40'h00_0030_0000, 40'h0)));
    tag = translate(8'd23, 48'h0000_0014_2000, 1'b0, 1'b0, 3);
    wait_done(tag, 100);
    expect_result(tag, EGR_TRANSLATED, 3'd0, "sub-window written");
    for (int k = 0; k < 4; k++)
      if (k != 1) begin
        tag = translate(8'd23, 48'h0000_0010_0000 | (48'(k) << 18) | 48'h0_1000, 1'b1, 1'b0, 3);
        wait_done(tag, 100);
        expect_result(tag, EGR_FAULTED, CAUSE_SUBWIN, "sub-window never written");
      end

    // Page crossing, and the priority of the first three causes
    tag = translate(8'd200, BASE_200 | 48'h0000_1234_5ff0, 1'b0, 1'b0, 16);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_CROSSING, "crossing");
    tag = translate(8'd200, BASE_200 | 48'h0000_1234_5ff0, 1'b0, 1'b0, 15);
    wait_done(tag, 100);
    expect_result(tag, EGR_TRANSLATED, 3'd0, "up to the page end");
    tag = translate(8'd2, BASE_2 | 48'h00c1_2ff8, 1'b0, 1'b0, 200);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_SUBWIN, "disabled and crossing");
    tag = translate(8'd1, BASE_1 ^ 48'h0100_0000_0ff8, 1'b0, 1'b0, 200);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "outside and crossing");
    tag = translate(8'd1, BASE_1 | 48'h0000_0123_4ff8, 1'b0, 1'b0, 8);
    wait_done(tag, 100);
    expect_result(tag, EGR_FAULTED, CAUSE_CROSSING, "paged and crossing, before any walk");

    // Key table, linear sub-windows
    for (int stream_key = 0; stream_key < 2; stream_key++) begin
      logic [7:0] stream;
      stream = 8'(30 + stream_key);
      configure_stream(stream, 1'(stream_key), 20, 48'(stream) << 32, 8'h30, 2'd1, 40'h00_0070_0000, 40'h0,
                       subwin(1, 0, 2'b00), subwin(1, 0, 2'b01), subwin(1, 0, 2'b10), subwin(1, 0, 2'b11));
      for (int k = 0; k < 4; k++)
        for (int write = 0; write < 2; write++) begin
          tag = translate(stream, (48'(stream) << 32) | (48'(k) << 18) | 48'h2_3000, 1'(write), 1'b0, 7);
          wait_done(tag, 100);
          if (key_allows(2'(k), 1'(stream_key), 1'(write)))
            expect_result(tag, EGR_TRANSLATED, 3'd0, "linear key allows");
          else
            expect_result(tag, EGR_FAULTED, CAUSE_KEY, "linear key forbids");
        end
    end

    // Key table, walked and then cached pages
    for (int stream_key = 0; stream_key < 2; stream_key++) begin
      logic [7:0] stream;
      stream = 8'(32 + stream_key);
      setup_paged_stream(stream, 1'(stream_key));
      for (int k = 0; k < 4; k++) begin
        logic [47:0] page;
        page = new_page(stream, k);
        map_page(stream_root[stream], page, random_pte(2'(k)));
        for (int round = 0; round < 4; round++) begin
          tag = access(stream, page, 1'(round % 2), 1'b0);
          wait_done(tag, 300);
          if (key_allows(2'(k), 1'(stream_key), 1'(round % 2)))
            expect_result(tag, EGR_TRANSLATED, 3'd0, "page key allows");
          else
            expect_result(tag, EGR_FAULTED, CAUSE_KEY, "page key forbids");
        end
      end
    end

    // Walk faults at each level, each followed by the same page and a neighbour
    setup_paged_stream(8'd34, 1'b0);
    walk_fault_case(8'd34, 10, 1'b1, RESP_SLVERR, "level-one SLVERR");
    walk_fault_case(8'd34, 20, 1'b1, RESP_DECERR, "level-one DECERR");
    walk_fault_case(8'd34, 30, 1'b1, RESP_OKAY, "level-one invalid");
    walk_fault_case(8'd34, 40, 1'b0, RESP_SLVERR, "level-two SLVERR");
    walk_fault_case(8'd34, 50, 1'b0, RESP_DECERR, "level-two DECERR");
    walk_fault_case(8'd34, 60, 1'b0, RESP_OKAY, "level-two invalid");

    // An invalid level-one entry with no table behind it
    tag = translate(8'd34, paged_base(8'd34) | 48'h0fe0_0000, 1'b1, 1'b0, 0);
    wait_done(tag, 300);
    expect_result(tag, EGR_FAULTED, CAUSE_INVALID, "no level-one entry");

    // A walk fault comes before the key
    begin
      logic [47:0] page;
      page = new_page(8'd33, 70);
      memory.set_inject(l2_of(8'd33, page), RESP_SLVERR);
      map_page(stream_root[8'd33], page, random_pte(2'b00));
      tag = access(8'd33, page, 1'b1, 1'b0);
      wait_done(tag, 300);
      expect_result(tag, EGR_FAULTED, CAUSE_AXI, "walk error before key");
      memory.set_inject(l2_of(8'd33, page), RESP_OKAY);
    end

    // Several faults in flight: the record keeps the first, overflow the rest
    tag = config_write(8'd0, REG_FAULT_STATUS, 64'h0);
    wait_done(tag, 100);
    for (int i = 0; i < 40; i++)
      void'(random_translation(10));
    void'(config_read(8'd0, REG_FAULT_STATUS));
    void'(config_read(8'd0, REG_FAULT_ADDR));
    drain(2000);
  endtask

  // config: read-back, invalidation, moved tables, new roots, sub-window masks after a reset and in every stream

  function automatic logic [47:0] mask_base(logic [7:0] stream);
    return 48'h0000_7f00_0000 | (48'(stream) << 14);
  endfunction

  task automatic test_config();
    int tag;
    int mask_hits [$];
    int mask_faults [$];
    setup_world();
    drain(500);

    // Every register word reads back, reserved bits included
    for (int stream = 100; stream < 104; stream++)
      for (int r = 0; r < 6; r++)
        void'(config_write(8'(stream), r, random64()));
    for (int i = 0; i < 30; i++) begin
      int stream;
      stream = random_range(100, 103);
      if (chance(30))
        void'(config_write(8'(stream), random_range(0, 5), random64()));
      void'(config_read(8'(stream), random_range(0, 5)));
    end
    drain(500);

    // Latency of lone configuration packets
    tag = config_write(8'd101, REG_SUBWIN0 + 2, random64());
    wait_done(tag, 100);
    if (latency_of(tag) != 5)
      fail($sformatf("configuration write took %0d cycles, expected 5", latency_of(tag)));
    tag = config_read(8'd101, REG_SUBWIN0 + 2);
    wait_done(tag, 100);
    if (latency_of(tag) != 5)
      fail($sformatf("configuration read took %0d cycles, expected 5", latency_of(tag)));
    tag = invalidate(SCOPE_PAGE, 8'd1, BASE_1);
    wait_done(tag, 100);
    if (latency_of(tag) != 5)
      fail($sformatf("page invalidation took %0d cycles, expected 5", latency_of(tag)));
    tag = invalidate(SCOPE_STREAM, 8'd1, BASE_1);
    wait_done(tag, 400);
    if (latency_of(tag) != 260)
      fail($sformatf("stream invalidation took %0d cycles, expected 260", latency_of(tag)));
    tag = invalidate(SCOPE_ALL, 8'd0, BASE_1);
    wait_done(tag, 400);
    if (latency_of(tag) != 260)
      fail($sformatf("invalidation of all took %0d cycles, expected 260", latency_of(tag)));

    // Invalidation by page, by stream and of all
    setup_paged_stream(8'd10, 1'b0);
    setup_paged_stream(8'd11, 1'b0);
    begin
      logic [47:0] page_a;
      logic [47:0] page_b;
      logic [47:0] other;
      int          mark;
      page_a = new_page(8'd10, 5);
      page_b = new_page(8'd10, 5);
      other = new_page(8'd11, 5);
      void'(access(8'd10, page_a, 1'b0, 1'b0));
      void'(access(8'd10, page_b, 1'b0, 1'b0));
      void'(access(8'd11, other, 1'b0, 1'b0));
      drain(500);
      mark = memory.ar_total();
      void'(access(8'd10, page_a, 1'b0, 1'b0));
      void'(access(8'd10, page_b, 1'b0, 1'b0));
      void'(access(8'd11, other, 1'b0, 1'b0));
      drain(500);
      if (memory.ar_total() != mark)
        fail("cached pages walked again");

      void'(invalidate(SCOPE_PAGE, 8'd10, page_a | 48'h123));
      mark = memory.ar_total();
      void'(access(8'd10, page_a, 1'b0, 1'b0));
      drain(500);
      void'(access(8'd10, page_b, 1'b0, 1'b0));
      void'(access(8'd11, other, 1'b0, 1'b0));
      drain(500);
      expect_reads("page invalidated", l2_of(8'd10, page_a), mark, 1);
      expect_reads("page invalidated, pointer set cleared", l1_of(8'd10, page_a), mark, 1);
      if (memory.ar_total() != mark + 2)
        fail("walk reads after a page invalidation differ from a walk of that page alone");

      void'(invalidate(SCOPE_STREAM, 8'd10, 48'h0));
      mark = memory.ar_total();
      void'(access(8'd10, page_a, 1'b0, 1'b0));
      void'(access(8'd10, page_b, 1'b0, 1'b0));
      void'(access(8'd11, other, 1'b0, 1'b0));
      drain(500);
      expect_reads("stream invalidated", l2_of(8'd10, page_a), mark, 1);
      expect_reads("stream invalidated", l2_of(8'd10, page_b), mark, 1);
      expect_reads("other stream kept", l2_of(8'd11, other), mark, 0);

      void'(invalidate(SCOPE_ALL, 8'd99, 48'h0));
      mark = memory.ar_total();
      void'(access(8'd10, page_a, 1'b0, 1'b0));
      void'(access(8'd11, other, 1'b0, 1'b0));
      drain(500);
      expect_reads("all invalidated", l2_of(8'd10, page_a), mark, 1);
      expect_reads("all invalidated", l2_of(8'd11, other), mark, 1);
    end

    // A level-two table moves, its pages are invalidated, the next miss reads the new table
    setup_paged_stream(8'd12, 1'b0);
    begin
      logic [47:0] pages [4];
      logic [39:0] old_table;
      logic [39:0] new_table_address;
      logic [39:0] level_one;
      int          mark;
      for (int i = 0; i < 4; i++)
        pages[i] = new_page(8'd12, 7);
      level_one = l1_of(8'd12, pages[0]);
      void'(access(8'd12, pages[0], 1'b0, 1'b0));
      void'(access(8'd12, pages[1], 1'b0, 1'b0));
      drain(500);
      old_table = {memory.read_word(level_one)[39:12], 12'b0};
      new_table_address = new_table();
      for (int i = 0; i < 512; i++)
        memory.write_word(new_table_address | 40'(i * 8), memory.read_word(old_table | 40'(i * 8)));
      for (int i = 0; i < 4; i++)
        memory.write_word(l2_of(8'd12, pages[i]) ^ old_table ^ new_table_address, random_pte(2'b10));
      memory.write_word(level_one, level_one_entry(new_table_address, 1'b1));
      for (int i = 0; i < 512; i++)
        memory.set_inject(old_table | 40'(i * 8), RESP_DECERR);
      void'(invalidate(SCOPE_PAGE, 8'd12, pages[0]));
      void'(invalidate(SCOPE_PAGE, 8'd12, pages[1]));
      mark = memory.ar_total();
      tag = access(8'd12, pages[2], 1'b0, 1'b0);
      drain(500);
      expect_reads("moved table, level one read again", level_one, mark, 1);
      expect_reads("moved table, new level two", l2_of(8'd12, pages[2]), mark, 1);
      expect_result(tag, EGR_TRANSLATED, 3'd0, "moved table");
      void'(access(8'd12, pages[0], 1'b0, 1'b0));
      void'(access(8'd12, pages[1], 1'b1, 1'b0));
      void'(access(8'd12, pages[3], 1'b0, 1'b0));
      drain(500);
      for (int i = 0; i < 512; i++)
        memory.set_inject(old_table | 40'(i * 8), RESP_OKAY);
    end

    // A new table root: the next miss under the same level-one index walks from it
    setup_paged_stream(8'd13, 1'b0);
    begin
      logic [47:0] first_page;
      logic [47:0] second_page;
      logic [39:0] old_root;
      int          mark;
      first_page = new_page(8'd13, 9);
      second_page = new_page(8'd13, 9);
      void'(access(8'd13, first_page, 1'b0, 1'b0));
      drain(500);
      old_root = stream_root[8'd13];
      stream_root[8'd13] = new_table();
      map_page(stream_root[8'd13], first_page, random_pte(2'b10));
      map_page(stream_root[8'd13], second_page, random_pte(2'b10));
      memory.set_inject(level_one_address(old_root, second_page), RESP_SLVERR);
      void'(config_write(8'd13, REG_DESC_LO, shadow_word[8'd13][REG_DESC_LO]));
      for (int k = 0; k < 4; k++)
        void'(config_write(8'd13, REG_SUBWIN0 + k, subwin(1, 1, 2'b00)));
      void'(config_write(8'd13, REG_DESC_HI, desc_hi(40'h0, stream_root[8'd13])));
      mark = memory.ar_total();
      tag = access(8'd13, second_page, 1'b0, 1'b0);
      drain(500);
      expect_reads("new root, level one", level_one_address(stream_root[8'd13], second_page), mark, 1);
      expect_reads("new root, old level one", level_one_address(old_root, second_page), mark, 0);
      expect_result(tag, EGR_TRANSLATED, 3'd0, "new root");
      memory.set_inject(level_one_address(old_root, second_page), RESP_OKAY);
      void'(invalidate(SCOPE_STREAM, 8'd13, 48'h0));
      void'(access(8'd13, first_page, 1'b0, 1'b0));
      drain(500);
    end

    // Only the high word rewritten with a new root
    setup_paged_stream(8'd15, 1'b0);
    begin
      logic [47:0] first_page;
      logic [47:0] second_page;
      logic [39:0] old_root;
      int          mark;
      first_page = new_page(8'd15, 9);
      second_page = new_page(8'd15, 9);
      void'(access(8'd15, first_page, 1'b0, 1'b0));
      drain(500);
      old_root = stream_root[8'd15];
      stream_root[8'd15] = new_table();
      map_page(stream_root[8'd15], second_page, random_pte(2'b10));
      memory.set_inject(level_one_address(old_root, second_page), RESP_SLVERR);
      void'(config_write(8'd15, REG_DESC_HI, desc_hi(40'h0, stream_root[8'd15])));
      mark = memory.ar_total();
      tag = access(8'd15, second_page, 1'b0, 1'b0);
      drain(500);
      expect_reads("new root in the high word, level one", level_one_address(stream_root[8'd15], second_page), mark,
                   1);
      expect_result(tag, EGR_TRANSLATED, 3'd0, "new root in the high word");
      memory.set_inject(level_one_address(old_root, second_page), RESP_OKAY);
    end

    // A stream set up again without a reset keeps only the sub-windows written after the low word
    configure_stream(8'd14, 1'b0, 20, 48'd14 << 32, 8'h14, 2'd1, 40'h00_0090_0000, 40'h0, subwin(1, 0, 2'b10),
                     subwin(1, 0, 2'b10), subwin(1, 0, 2'b10), subwin(1, 0, 2'b10));
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        void'(config_write(8'd14, REG_DESC_LO, shadow_word[8'd14][REG_DESC_LO]));
        void'(config_write(8'd14, REG_SUBWIN0 + 1, subwin(1, 0, 2'b10)));
        void'(config_write(8'd14, REG_DESC_HI, shadow_word[8'd14][REG_DESC_HI]));
      end
      for (int k = 0; k < 4; k++) begin
        tag = translate(8'd14, (48'd14 << 32) | (48'(k) << 18) | 48'h0_3000, 1'b0, 1'b0, 7);
        wait_done(tag, 100);
        if (round == 0 || k == 1)
          expect_result(tag, EGR_TRANSLATED, 3'd0, "sub-window written");
        else
          expect_result(tag, EGR_FAULTED, CAUSE_SUBWIN, "sub-window written before the low word");
      end
    end

    // After a core reset, a stream set up again with one sub-window leaves the others disabled
    begin
      logic [47:0] sub_va [4];
      for (int k = 0; k < 4; k++)
        sub_va[k] = BASE_7 | (48'(k) << 18) | 48'h0_5000;
      map_page(stream_root[8'd7], sub_va[1], random_pte(2'b10));
      map_page(stream_root[8'd7], sub_va[2], random_pte(2'b10));
      for (int k = 0; k < 4; k++)
        void'(access(8'd7, sub_va[k], 1'b0, 1'b0));
      drain(500);
      core_reset_at(0.35, 6, 0.6);
      cycles(60);
      void'(config_write(8'd7, REG_DESC_LO, shadow_word[8'd7][REG_DESC_LO]));
      void'(config_write(8'd7, REG_SUBWIN0, shadow_word[8'd7][REG_SUBWIN0]));
      void'(config_write(8'd7, REG_DESC_HI, shadow_word[8'd7][REG_DESC_HI]));
      for (int k = 0; k < 4; k++) begin
        tag = access(8'd7, sub_va[k], 1'b0, 1'b0);
        wait_done(tag, 300);
        if (k == 0)
          expect_result(tag, EGR_TRANSLATED, 3'd0, "sub-window written after the reset");
        else
          expect_result(tag, EGR_FAULTED, CAUSE_SUBWIN, "sub-window not written after the reset");
      end
      void'(config_read(8'd7, REG_SUBWIN0 + 2));
      tag = translate(8'd1, BASE_1 | 48'h1000, 1'b0, 1'b0, 0);
      wait_done(tag, 100);
      expect_result(tag, EGR_FAULTED, CAUSE_WINDOW, "stream not set up again after the reset");
      void'(config_write(8'd7, REG_SUBWIN0 + 2, shadow_word[8'd7][REG_SUBWIN0 + 2]));
      tag = access(8'd7, sub_va[2], 1'b0, 1'b0);
      wait_done(tag, 300);
      expect_result(tag, EGR_TRANSLATED, 3'd0, "sub-window written again");
    end

    // Sub-window masks of every stream: all four sub-windows written after the low word, then the
    // low word again with none of them or with one, while the old words stay enabled in the SRAM.
    // Eight streams share each batch of translations, which waits for the pipeline to empty.
    for (int group = 0; group < 256; group += 8)
      for (int pass = 0; pass < 3; pass++) begin
        logic [3:0] rewritten [8];
        for (int i = 0; i < 8; i++)
          rewritten[i] = (pass == 0) ? 4'b1111 : (pass == 1) ? 4'b0000 : 4'(1 << (group / 8 % 4));
        for (int i = 0; i < 8; i++)
          if (pass < 2 || i == 5) begin
            logic [47:0] base;
            base = mask_base(8'(group + i));
            void'(config_write(8'(group + i), REG_DESC_LO, desc_lo(1'b0, 14, base, 8'(group + i), 2'(group + i))));
            for (int k = 0; k < 4; k++)
              if (rewritten[i][k])
                void'(config_write(8'(group + i), REG_SUBWIN0 + k, subwin(1, 0, 2'b10)));
            void'(config_write(8'(group + i), REG_DESC_HI, desc_hi({base[27:0], 12'b0} | 40'h50_0000_0000, 40'h0)));
          end
        for (int i = 0; i < 8; i++)
          if (pass < 2 || i == 5)
            for (int k = 0; k < 4; k++) begin
              tag = translate(8'(group + i), mask_base(8'(group + i)) | (48'(k) << 12) | 48'(fresh_offset()),
                              chance(50), 1'b0, random_range(0, 7));
              if (rewritten[i][k])
                mask_hits.push_back(tag);
              else
                mask_faults.push_back(tag);
            end
      end
    drain(20000);
    foreach (mask_hits[i])
      expect_result(mask_hits[i], EGR_TRANSLATED, 3'd0, "sub-window written after the low word");
    foreach (mask_faults[i])
      expect_result(mask_faults[i], EGR_FAULTED, CAUSE_SUBWIN, "sub-window written before the low word");
    drain(500);
  endtask

  // credits: the miss buffer filled with the fabric stalled

  task automatic test_credits();
    logic [7:0] stream;
    logic [47:0] cached;
    int          prefill [6];
    stream = 8'd41;
    setup_paged_stream(stream, 1'b0);
    cached = new_page(stream, 300);
    void'(access(stream, cached, 1'b0, 1'b0));
    drain(500);
    memory_latency(2, 6);
    prefill = '{0, miss_entries - 6, miss_entries - 3, miss_entries - 2, miss_entries - 1, miss_entries};

    for (int variant = 0; variant < 6; variant++) begin
      int low_run;
      int waited;
      memory.ar_mode = 2;
      for (int i = 0; i < prefill[variant]; i++)
        void'(access(stream, new_page(stream, variant * 8), 1'b0, 1'b0));
      cycles(30);

      // Back-to-back misses, some merging, some hits
      for (int i = 0; i < miss_entries + 10; i++) begin
        if (variant % 2 == 1 && i % 4 == 3)
          void'(access(stream, cached, 1'b0, 1'b0));
        else if (variant >= 3 && i % 5 == 2)
          void'(access(stream, cached, 1'b1, 1'b1));
        else
          void'(access(stream, new_page(stream, variant * 8 + 1 + i % 3), chance(30), chance(30)));
      end
      low_run = 0;
      waited = 0;
      while (low_run < 40) begin
        @(posedge core_clk);
        low_run = dut_req_ready ? 0 : low_run + 1;
        if (++waited > 2000)
          fail("req_ready never settled low with the fabric stalled");
      end
      $display("credits: %0d requests held with the fabric stalled, %0d entries", outstanding.size(), miss_entries);
      if (outstanding.size() != miss_entries + 2)
        fail($sformatf("%0d requests held with the fabric stalled, expected the miss buffer plus the intake (%0d)",
                       outstanding.size(), miss_entries + 2));
      memory.ar_mode = 0;
      drain(3000);
    end

    // Sparse walk_arready under a long run of misses
    memory.ar_mode = 1;
    memory.ar_ready_pct = 4;
    for (int i = 0; i < 3 * miss_entries; i++)
      void'(access(stream, (i % 7 == 3) ? cached : new_page(stream, 100 + i % 4), chance(50), chance(30)));
    drain(6000);
    memory.ar_mode = 0;
  endtask

  // core_reset: every cache set full before a core reset, then core resets in mid-traffic at several offsets

  // Pseudo-LRU victims in every set

  localparam logic [7:0] SET_STREAM = 8'd60;

  // One access per set in each round, to pages 0 to 4 of the set. After the first four fills the
  // victims are chosen by b2 = 0, b1 = 1, b2 = 1, b1 = 0 and b2 = 1 in turn, and page 4 hits in way 2.
  int set_order [12] = '{0, 1, 2, 3, 0, 4, 2, 1, 4, 3, 0, 4};

  // Expected contents of every set, which all see the same accesses
  int         set_way_page [4];
  logic [3:0] set_way_valid;
  logic [2:0] set_plru;

  function automatic logic [47:0] set_page(int set, int page);
    return paged_base(SET_STREAM) | (48'(page) << 20) | (48'(8'(set) ^ SET_STREAM) << 12);
  endfunction

  function automatic void set_touch(int way);
    if (way >= 2) begin
      set_plru[0] = 1'b0;
      set_plru[2] = (way == 2);
    end else begin
      set_plru[0] = 1'b1;
      set_plru[1] = (way == 0);
    end
  endfunction

  // Hit or miss of one access, with the fill's victim and the touch
  function automatic logic set_access(int page);
    int way;
    for (int w = 0; w < 4; w++)
      if (set_way_valid[w] && set_way_page[w] == page) begin
        set_touch(w);
        return 1'b1;
      end
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (!set_way_valid[w])
        way = w;
    if (way < 0)
      way = set_plru[0] ? (set_plru[2] ? 3 : 2) : (set_plru[1] ? 1 : 0);
    set_way_page[way] = page;
    set_way_valid[way] = 1'b1;
    set_touch(way);
    return 1'b0;
  endfunction

  // Each page is walked exactly when it misses
  task automatic set_round(int page, logic hit, string what);
    int mark;
    mark = memory.ar_total();
    for (int set = 0; set < 256; set++)
      void'(access(SET_STREAM, set_page(set, page), chance(25), 1'b0));
    drain(4000);
    for (int set = 0; set < 256; set++)
      expect_reads($sformatf("%s, set %0d page %0d", what, set, page), l2_of(SET_STREAM, set_page(set, page)), mark,
                   hit ? 0 : 1);
  endtask

  // Pointer-cache victims in every set: level-one entries A, B, A, C, A and B of one set in turn,
  // each reached by a new page. A hits in the third and fifth rounds, and C replaces B.
  localparam logic [7:0] POINTER_STREAM = 8'd61;

  function automatic logic [47:0] pointer_page(int set, int entry, int round);
    return paged_base(POINTER_STREAM) | (48'(entry) << 28) | (48'(7'(set) ^ POINTER_STREAM[6:0]) << 21) |
           (48'((round * 37 + set) % 512) << 12);
  endfunction

  task automatic pointer_pressure();
    int entry_order [6] = '{0, 1, 0, 2, 0, 1};
    logic reads_level_one [6] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    setup_paged_stream(POINTER_STREAM, 1'b0);
    drain(500);
    foreach (entry_order[round]) begin
      int mark;
      mark = memory.ar_total();
      for (int set = 0; set < 128; set++) begin
        logic [47:0] page;
        page = pointer_page(set, entry_order[round], round);
        map_page(stream_root[POINTER_STREAM], page, random_pte(2'b10));
        void'(access(POINTER_STREAM, page, chance(25), 1'b0));
      end
      drain(4000);
      for (int set = 0; set < 128; set++)
        expect_reads($sformatf("pointer cache, set %0d round %0d", set, round),
                     l1_of(POINTER_STREAM, pointer_page(set, entry_order[round], round)), mark,
                     reads_level_one[round] ? 1 : 0);
    end
  endtask

  task automatic cache_pressure();
    memory_latency(1, 2);
    pointer_pressure();

    // Every set empty, then the same rounds in all of them
    void'(invalidate(SCOPE_ALL, 8'd0, 48'h0));
    setup_paged_stream(SET_STREAM, 1'b0);
    for (int set = 0; set < 256; set++)
      for (int page = 0; page < 5; page++)
        map_page(stream_root[SET_STREAM], set_page(set, page), random_pte(2'b10));
    // The first four fills set all three bits, whatever the pointer-cache rounds left in them
    set_way_valid = '0;
    set_plru = '0;
    foreach (set_order[i])
      set_round(set_order[i], set_access(set_order[i]), "pseudo-LRU");

    // Every set is full, so after a core reset a resident page of each set must walk again, in new tables
    drain(500);
    core_reset_at(0.41, 3, 0.47);
    cycles(60);
    setup_paged_stream(SET_STREAM, 1'b0);
    for (int set = 0; set < 256; set++)
      map_page(stream_root[SET_STREAM], set_page(set, set_way_page[set % 4]), random_pte(2'b10));
    begin
      int mark;
      mark = memory.ar_total();
      for (int set = 0; set < 256; set++)
        void'(access(SET_STREAM, set_page(set, set_way_page[set % 4]), 1'b0, 1'b0));
      drain(4000);
      for (int set = 0; set < 256; set++)
        expect_reads($sformatf("after the core reset, set %0d", set),
                     l2_of(SET_STREAM, set_page(set, set_way_page[set % 4])), mark, 1);
    end
    memory_latency(2, 12);
  endtask

  task automatic test_core_reset();
    real fraction [5];
    real release_fraction [5];
    int  hold [5];
    fraction = '{0.07, 0.31, 0.47, 0.69, 0.93};
    release_fraction = '{0.55, 0.12, 0.83, 0.38, 0.66};
    hold = '{3, 6, 2, 9, 4};
    cache_pressure();
    setup_world();
    remember_world();
    warm_pool();
    memory.ar_mode = 1;
    memory.ar_ready_pct = 80;
    memory_latency(8, 50);
    egress_ready_pct = 85;

    for (int i = 0; i < 5; i++) begin
      int     first_tag;
      longint release_cycle;
      background_on = 1'b1;
      cycles(50 + 13 * i);
      if (memory.outstanding() == 0 && outstanding.size() == 0)
        fail("bench error: nothing in flight at the core reset");
      core_reset_at(fraction[i], hold[i], release_fraction[i]);
      release_cycle = core_cycle;
      factory.default_mode = EXPECT_ABORT_ALLOWED;

      // The request offered as the reset ends is taken once req_ready rises
      if (factory.queue.size() == 0)
        fail("bench error: no request offered at the end of the reset");
      first_tag = factory.queue[0].tag;
      wait_done(first_tag, 200);
      if (accept_cycle_of[first_tag] > release_cycle + 6)
        fail("first request after the core reset accepted late");
      cycles(20);
      background_on = 1'b0;
      drain(2000);

      // Set up again and run while the crossing restarts
      restore_world();
      background_on = 1'b1;
      cycles(80);
      background_on = 1'b0;
      drain(2000);
      factory.default_mode = EXPECT_EXACT;
    end

    // Reads outstanding across a core reset: new walks on the same IDs wait for the stale beats
    begin
      int tags [$];
      memory_latency(2, 6);
      memory.ar_mode = 0;
      for (int i = 0; i < 8; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0350_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        memory.set_delay(l2_of(8'd1, page), slow_read_cycles(300));
        void'(access(8'd1, page, 1'b0, 1'b0));
      end
      cycles(60);
      if (memory.outstanding() < 6)
        fail("bench error: too few reads outstanding before the core reset");
      core_reset_at(0.52, 3, 0.25);
      restore_stream(8'd1);
      cycles(60);
      for (int i = 0; i < 8; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0360_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        tags.push_back(access(8'd1, page, 1'b0, 1'b0));
      end
      cycles(20);
      if (memory.outstanding() == 0)
        fail("bench error: the stale reads were answered before the new walks");
      drain(1500);
      foreach (tags[i])
        expect_result(tags[i], EGR_TRANSLATED, 3'd0, "walk on an ID with a stale read");
      memory.clear_delays();
      restore_world();
    end

    background_on = 1'b1;
    cycles(200);
    background_on = 1'b0;
    drain(2000);

    held_read_case();
  endtask

  // A level-one read held in the AR register across a core reset, taken by the fabric only
  // after the crossing runs again. A new walk in the same slot waits for its stale beat.

  localparam logic [7:0] HELD_STREAM = 8'd62;

  logic    held_watch = 1'b0;
  logic    held_dropped = 1'b0;
  logic    held_taken = 1'b0;
  logic    held_taken_running = 1'b0;
  realtime held_taken_time = 0.0;

  function automatic logic crossing_running();
    return model.core_state == model.X_RUN && model.fabric_state == model.X_RUN;
  endfunction

  // The old read stays offered until taken, and both halves of the crossing are RUN when it is
  always @(posedge fabric_strobe) begin
    if (held_watch) begin
      if (!dut_walk_arvalid)
        held_dropped = 1'b1;
      else if (walk_arready) begin
        held_taken = 1'b1;
        held_taken_running = crossing_running();
        held_taken_time = $realtime;
        held_watch = 1'b0;
      end
    end
  end

  task automatic held_read_case();
    logic [47:0] old_page;
    logic [47:0] new_va;
    logic [47:0] wrong_page;
    logic [39:0] old_read;
    logic [39:0] new_read;
    logic [39:0] new_level_two;
    int          mark;
    int          beats;
    int          tag;
    int          waited;

    // Level-one entries 3 and 5 of one stream. The old read's table maps the new page's
    // level-two index to another frame, so the old beat would give a wrong translation.
    memory_latency(1, 2);
    memory.ar_mode = 0;
    setup_paged_stream(HELD_STREAM, 1'b0);
    old_page = paged_base(HELD_STREAM) | (48'd3 << 21) | (48'd7 << 12);
    new_va = paged_base(HELD_STREAM) | (48'd5 << 21) | (48'd9 << 12);
    wrong_page = paged_base(HELD_STREAM) | (48'd3 << 21) | (48'd9 << 12);
    map_page(stream_root[HELD_STREAM], old_page, random_pte(2'b10));
    map_page(stream_root[HELD_STREAM], new_va, random_pte(2'b10));
    map_page(stream_root[HELD_STREAM], wrong_page, random_pte(2'b10));
    drain(500);
    remember_stream(HELD_STREAM);
    waited = 0;
    while (memory.outstanding() != 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (memory.outstanding() != 0)
      fail("bench error: reads still outstanding before the held read");
    cycles(10);

    // Every slot is idle, so the miss walks in slot 0 and its read waits for walk_arready
    memory.ar_mode = 2;
    mark = memory.ar_total();
    old_read = l1_of(HELD_STREAM, old_page);
    void'(access(HELD_STREAM, old_page, 1'b0, 1'b0));
    waited = 0;
    while (!dut_walk_arvalid && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (!dut_walk_arvalid || dut_walk_arid !== 3'd0 || dut_walk_araddr !== old_read)
      fail($sformatf("bench error: level-one read %010h not offered on ARID 0", old_read));
    held_dropped = 1'b0;
    held_taken = 1'b0;
    held_watch = 1'b1;

    // Core reset, then the crossing restarts with the read still in the AR register
    cycles(4);
    core_reset_at(0.36, 3, 0.44);
    restore_stream(HELD_STREAM);
    drain(500);
    waited = 0;
    while (!crossing_running() && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!crossing_running())
      fail("bench error: the crossing did not run again after the core reset");
    cycles(4);
    if (!held_watch || held_dropped)
      fail("walk_arvalid fell or the held read was taken before the crossing ran again");

    // A new miss walks in slot 0 again and queues its read on the same ARID
    new_read = l1_of(HELD_STREAM, new_va);
    new_level_two = l2_of(HELD_STREAM, new_va);
    tag = access(HELD_STREAM, new_va, 1'b0, 1'b0);
    cycles(30);
    if (done_egress.exists(tag) || !held_watch || held_dropped)
      fail("bench error: the new walk did not wait behind the held read");

    // The fabric takes the old read and answers it, then takes the next read
    beats = memory.beat_total();
    memory.ar_grants = 1;
    memory.ar_mode = 3;
    waited = 0;
    while ((memory.beat_total() == beats || memory.outstanding() != 0) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!held_taken || held_dropped || memory.beat_total() == beats)
      fail("bench error: the held read was not taken and answered");
    if (!held_taken_running)
      fail("bench error: the held read was taken before the crossing ran again");
    memory.ar_grants = 1;
    waited = 0;
    while ((memory.ar_total() < mark + 2 || memory.outstanding() != 0) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    memory.ar_mode = 0;
    wait_done(tag, 300);
    expect_result(tag, EGR_TRANSLATED, 3'd0, "walk after a read held across a core reset");

    // Old read, then the new walk's two reads, all on ARID 0
    if (memory.ar_total() != mark + 3 || memory.ar_at(mark) != {3'd0, old_read} ||
        memory.ar_at(mark + 1) != {3'd0, new_read} || memory.ar_at(mark + 2) != {3'd0, new_level_two})
      fail("held read: walk reads differ from the old read, then the new level-one and level-two reads on ARID 0");
    $display("held read: walk_arvalid high across the core reset, old read taken in RUN at %0.3f ns, its beat at %0.3f ns, new read at %0.3f ns",
             held_taken_time, memory.beat_time(old_read), memory.ar_time(mark + 1));
    memory_latency(2, 12);
  endtask

  // fabric_reset: held and short fabric resets, reused IDs, both resets in test mode

  task automatic test_fabric_reset();
    real fraction [5];
    real release_fraction [5];
    setup_world();
    remember_world();
    warm_pool();
    memory_latency(4, 30);
    fraction = '{0.06, 0.27, 0.44, 0.61, 0.88};
    release_fraction = '{0.7, 0.33, 0.05, 0.91, 0.58};

    // Long reset: misses abort, configuration and hits go on
    begin
      int mark;
      int tags [$];
      background_on = 1'b1;
      cycles(80);
      background_on = 1'b0;
      assert_fabric_reset(0.3);
      cycles(30);
      drain(600);
      mark = memory.ar_total();
      for (int i = 0; i < 60; i++) begin
        case (i % 6)
          0: void'(send('{KIND_TRANSLATE, BASE_5 | 48'h0001_2800_0000 | (48'(i) << 12) | 48'h18, 8'd5, 1'b0, 8'd7,
                          1'b0, 64'h0}, EXPECT_ABORT));
          1: void'(config_write(8'd9, REG_FAULT_STATUS, 64'h0));
          2: begin
            map_page(stream_root[8'd1], BASE_1 | 48'h0300_0000 | (48'(i) << 12), random_pte(2'b10));
            void'(send('{KIND_TRANSLATE, BASE_1 | 48'h0300_0000 | (48'(i) << 12) | 48'h20, 8'd1, 1'b1, 8'd3, 1'b1,
                        64'h0}, EXPECT_ABORT));
          end
          3: if (i == 15) restore_stream(8'd7);
             else void'(config_read(8'd7, REG_DESC_HI));
          default: tags.push_back(hit_request());
        endcase
      end
      drain(1500);
      if (memory.ar_total() != mark)
        fail("walk reads issued while the fabric was in reset");
      foreach (tags[i])
        if (done_egress[tags[i]].kind != EGR_TRANSLATED)
          fail($sformatf("a hit did not translate during the fabric reset: %s", egress_text(done_egress[tags[i]])));
      release_fabric_reset(0.6);
      factory.default_mode = EXPECT_ABORT_ALLOWED;
      background_on = 1'b1;
      cycles(80);
      background_on = 1'b0;
      drain(2000);
      factory.default_mode = EXPECT_EXACT;
      for (int i = 0; i < 10; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0310_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        void'(access(8'd1, page, 1'b0, 1'b0));
      end
      drain(1000);
    end

    // Short resets at several offsets, with reads in flight and a beat on the bus
    for (int i = 0; i < 5; i++) begin
      int waited;
      factory.default_mode = EXPECT_ABORT_ALLOWED;
      background_on = 1'b1;
      cycles(40);
      waited = 0;
      while (!(walk_rvalid && memory.pending.size() != 0) && waited < 3000) begin
        @(posedge fabric_clk);
        waited++;
      end
      if (waited >= 3000)
        fail("bench error: no beat on the bus before the fabric reset");
      assert_fabric_reset(fraction[i]);
      repeat (2 + 3 * i) @(posedge fabric_clk);
      release_fabric_reset(release_fraction[i]);

      // A miss waits at the request port as the reset ends, and the memory takes reads at once.
      // The queue head changes only just after a core edge, where the driver has not yet sampled it.
      @(posedge core_clk);
      begin
        logic [47:0] page;
        page = BASE_1 | 48'h0340_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        factory.queue.push_front('{factory.next_tag++, '{KIND_TRANSLATE, page | 48'h40, 8'd1, 1'b0, 8'd7, 1'b0,
                                                         64'h0}, EXPECT_ABORT_ALLOWED});
      end
      cycles(100);
      background_on = 1'b0;
      drain(2000);
      factory.default_mode = EXPECT_EXACT;
    end

    // A reset with every ID outstanding; new walks reuse the IDs at once
    begin
      int busy;
      memory_latency(slow_read_cycles(60), slow_read_cycles(80));
      for (int i = 0; i < 8; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0320_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        void'(access(8'd1, page, 1'b0, 1'b0));
      end
      cycles(40);
      busy = memory.outstanding();
      if (busy < 6)
        fail($sformatf("bench error: only %0d reads outstanding before the fabric reset", busy));
      fabric_reset_at(0.4, 4, 0.2);
      if (memory.dropped_on_reset == 0)
        fail("bench error: the memory dropped nothing on the fabric reset");
      drain(500);
      cycles(60);
      memory_latency(2, 6);
      for (int i = 0; i < 8; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0330_0000 | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        void'(access(8'd1, page, 1'b0, 1'b0));
      end
      drain(1000);
    end

    // Test mode: each reset reaches its domain straight from the pin
    drain(1000);
    test_mode = 1'b1;
    memory_latency(2, 10);
    for (int phase = 0; phase < 3; phase++) begin
      int tags [$];
      if (phase == 1) begin
        factory.default_mode = EXPECT_ABORT_ALLOWED;
        background_on = 1'b1;
        cycles(40);
        fabric_reset_at(0.35, 3, 0.6);
      end else if (phase == 2) begin
        factory.default_mode = EXPECT_ABORT_ALLOWED;
        background_on = 1'b1;
        cycles(40);
        core_reset_at(0.62, 2, 0.3);
        restore_world();
      end
      cycles(60);
      background_on = 1'b0;
      drain(2000);
      factory.default_mode = EXPECT_EXACT;
      for (int i = 0; i < 8; i++) begin
        logic [47:0] page;
        page = BASE_1 | 48'h0380_0000 | (48'(phase) << 20) | (48'(i) << 12);
        map_page(stream_root[8'd1], page, random_pte(2'b10));
        tags.push_back(access(8'd1, page, 1'b0, 1'b0));
      end
      random_traffic(60, 4, 2);
      drain(2000);
      foreach (tags[i])
        expect_result(tags[i], EGR_TRANSLATED, 3'd0, "walk in test mode");
    end
    test_mode = 1'b0;
  endtask

  // egress: egr_ready toggling, holds with misses in flight

  task automatic test_egress();
    setup_world();
    warm_pool();

    // Hits with egr_ready toggling
    stream_check = 1'b1;
    egress_mode = 1;
    egress_flip_pct = 30;
    for (int i = 0; i < 300; i++)
      void'(hit_request());
    drain(3000);
    egress_mode = 0;
    egress_ready_pct = 50;
    for (int i = 0; i < 200; i++)
      void'(hit_request());
    drain(3000);
    egress_mode = 1;
    egress_flip_pct = 6;
    for (int i = 0; i < 300; i++)
      void'(hit_request());
    drain(3000);
    stream_check = 1'b0;
    $display("one result per cycle checked in %0d cycles", stream_checked_cycles);
    if (stream_checked_cycles < 200)
      fail("the sustained egress check ran in too few cycles");

    // Misses and configuration with a slow egress
    egress_mode = 0;
    egress_ready_pct = 35;
    memory_latency(2, 16);
    random_traffic(300, 4, 2);
    drain(4000);

    // Egress held while traffic piles up
    egress_ready_pct = 100;
    fork
      begin
        egress_hold = 1'b1;
        cycles(150);
        egress_hold = 1'b0;
      end
    join_none
    random_traffic(120, 4, 2);
    drain(4000);
  endtask

  // random: everything mixed, with remapped pages and changed descriptors

  task automatic test_random();
    setup_world();
    remember_world();
    for (int round = 0; round < 3; round++) begin
      egress_ready_pct = random_range(55, 100);
      request_gap_pct = random_range(0, 30);
      memory.ar_mode = 1;
      memory.ar_ready_pct = random_range(40, 100);
      memory_latency(1, random_range(4, 50));
      memory.r_gap_pct = random_range(0, 40);
      random_traffic(250, 6, 3);
      if (round % 2 == 0)
        remap_pages(4);
      else begin
        logic [7:0] stream;
        stream = world_streams[random_range(0, world_streams.size() - 1)];
        drain(4000);
        world_word[stream][REG_DESC_LO][55:48] = 8'(random64());
        world_word[stream][REG_DESC_LO][57:56] = 2'(random64());
        restore_stream(stream);
        void'(invalidate(SCOPE_STREAM, stream, 48'h0));
      end
    end
    drain(4000);
  endtask

  initial begin
    for (int s = 0; s < 256; s++) begin
      shadow_valid[s] = 1'b0;
      shadow_mask[s] = '0;
      stream_root[s] = '0;
      for (int r = 0; r < 6; r++) begin
        shadow_word[s][r] = '0;
        shadow_written[s][r] = 1'b0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("miss_entries=%d", miss_entries));
    stimulus.reseed(seed);
    factory = new(stimulus, memory.store);
    memory.set_seed(seed + 1000);
    $display("run %s, seed %0d", test_name, seed);

    // Both domains start in reset
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    compare_on = 1'b1;
    #0.3 core_rst_n = 1'b1;
    #0.5 fabric_rst_n = 1'b1;
    cycles(20);

    case (test_name)
      "workload", "ordering", "merge", "faults", "config", "credits", "core_reset", "fabric_reset", "egress",
      "random": run_started = 1'b1;
      default: fail({"unknown test ", test_name});
    endcase
  end

  task automatic finish_run();
    drain(4000);
    final_reads = memory.ar_total();
    cycles(30);
    if (outstanding.size() != 0 || memory.ar_total() != final_reads)
      fail("activity after the final drain");
    $display("accepted %0d, results %0d, faults %0d, walk reads %0d, %0d core cycles", accepted_count,
             egress_count, fault_count, memory.ar_total(), core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // One process per run keeps the simulator's code for each of them apart
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "merge") begin
      test_merge();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "faults") begin
      test_faults();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      test_credits();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "egress") begin
      test_egress();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
