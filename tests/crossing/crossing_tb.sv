`timescale 1ns/1ps

// Reset of one domain raced against a write edge of a crossing FIFO
module crossing_tb;
  import iommu_tb_pkg::*;

  localparam int CORE_HALF_PS = 588;
  localparam int FABRIC_HALF_PS = 625;
  localparam int LEAD_PS = 40;
  localparam int LAG_PS = 10;
  localparam int FORCE_PS = 300;
  localparam int POST_CYCLES = 150;
  localparam int LOG_LIMIT = 6;

  localparam logic [7:0] STREAM_A = 8'd3;
  localparam logic [7:0] STREAM_B = 8'd9;
  localparam int REGIONS = 12;

  // Run settings
  string  domain = "fabric";
  logic   core_race = 1'b0;
  int     race_edge = 300;
  longint seed = 1;
  int     phase_ps = 0;

  // Clocks with a strobe 1 ps before each rising edge
  logic   core_clk = 1'b0;
  logic   core_strobe = 1'b0;
  logic   fabric_clk = 1'b0;
  logic   fabric_strobe = 1'b0;
  longint core_cycle = 0;
  logic   settings_read = 1'b0;

  initial begin
    forever begin
      #((CORE_HALF_PS - 1) / 1000.0) core_strobe = 1'b1;
      #0.001 core_clk = 1'b1;
      core_strobe = 1'b0;
      #(CORE_HALF_PS / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (settings_read);
    #(phase_ps / 1000.0);
    forever begin
      #((FABRIC_HALF_PS - 1) / 1000.0) fabric_strobe = 1'b1;
      #0.001 fabric_clk = 1'b1;
      fabric_strobe = 1'b0;
      #(FABRIC_HALF_PS / 1000.0) fabric_clk = 1'b0;
    end
  end

  // Resets of each copy
  logic dut_core_rst_n = 1'b0;
  logic dut_fabric_rst_n = 1'b0;
  logic shadow_core_rst_n = 1'b0;
  logic shadow_fabric_rst_n = 1'b0;

  // Request and egress inputs, shared
  logic        req_valid = 1'b0;
  logic [1:0]  req_kind = '0;
  logic [47:0] req_addr = '0;
  logic [7:0]  req_stream = '0;
  logic        req_write = 1'b0;
  logic [7:0]  req_len = '0;
  logic        req_ordered = 1'b0;
  logic [63:0] req_data = '0;
  logic        egr_ready = 1'b0;

  // Subordinate outputs, and the shadow's copy of them
  logic        walk_arready;
  logic        walk_rvalid;
  logic [63:0] walk_rdata;
  logic [2:0]  walk_rid;
  logic [1:0]  walk_rresp;
  logic        walk_rlast;
  logic        shadow_cut = 1'b0;
  logic [63:0] cut_noise = '0;

  logic        shadow_arready;
  logic        shadow_rvalid;
  logic [63:0] shadow_rdata;
  logic [2:0]  shadow_rid;
  logic [1:0]  shadow_rresp;
  logic        shadow_rlast;

  assign shadow_arready = shadow_cut ? 1'b0 : walk_arready;
  assign shadow_rvalid = shadow_cut ? 1'b0 : walk_rvalid;
  assign shadow_rdata = shadow_cut ? ~cut_noise : walk_rdata;
  assign shadow_rid = shadow_cut ? cut_noise[2:0] : walk_rid;
  assign shadow_rresp = shadow_cut ? cut_noise[4:3] : walk_rresp;
  assign shadow_rlast = shadow_cut ? cut_noise[5] : walk_rlast;

  // Outputs of each copy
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

  logic        shadow_req_ready;
  logic        shadow_egr_valid;
  logic [1:0]  shadow_egr_kind;
  logic [2:0]  shadow_egr_status;
  logic [39:0] shadow_egr_addr;
  logic [7:0]  shadow_egr_stash;
  logic [1:0]  shadow_egr_cache;
  logic [7:0]  shadow_egr_stream;
  logic        shadow_egr_write;
  logic [7:0]  shadow_egr_len;
  logic        shadow_egr_ordered;
  logic [63:0] shadow_egr_data;
  logic        shadow_walk_arvalid;
  logic [39:0] shadow_walk_araddr;
  logic [2:0]  shadow_walk_arid;
  logic [7:0]  shadow_walk_arlen;
  logic [2:0]  shadow_walk_arsize;
  logic [1:0]  shadow_walk_arburst;
  logic [3:0]  shadow_walk_arcache;
  logic [2:0]  shadow_walk_arprot;
  logic        shadow_walk_rready;
  logic        shadow_irq;
  logic [23:0] shadow_scan_out;

  iommu dut (
    .core_clk     (core_clk),
    .core_rst_n   (dut_core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (dut_fabric_rst_n),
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
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (dut_scan_out)
  );

  iommu shadow (
    .core_clk     (core_clk),
    .core_rst_n   (shadow_core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (shadow_fabric_rst_n),
    .req_valid    (req_valid),
    .req_ready    (shadow_req_ready),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_stream   (req_stream),
    .req_write    (req_write),
    .req_len      (req_len),
    .req_ordered  (req_ordered),
    .req_data     (req_data),
    .egr_valid    (shadow_egr_valid),
    .egr_ready    (egr_ready),
    .egr_kind     (shadow_egr_kind),
    .egr_status   (shadow_egr_status),
    .egr_addr     (shadow_egr_addr),
    .egr_stash    (shadow_egr_stash),
    .egr_cache    (shadow_egr_cache),
    .egr_stream   (shadow_egr_stream),
    .egr_write    (shadow_egr_write),
    .egr_len      (shadow_egr_len),
    .egr_ordered  (shadow_egr_ordered),
    .egr_data     (shadow_egr_data),
    .walk_arvalid (shadow_walk_arvalid),
    .walk_arready (shadow_arready),
    .walk_araddr  (shadow_walk_araddr),
    .walk_arid    (shadow_walk_arid),
    .walk_arlen   (shadow_walk_arlen),
    .walk_arsize  (shadow_walk_arsize),
    .walk_arburst (shadow_walk_arburst),
    .walk_arcache (shadow_walk_arcache),
    .walk_arprot  (shadow_walk_arprot),
    .walk_rvalid  (shadow_rvalid),
    .walk_rready  (shadow_walk_rready),
    .walk_rdata   (shadow_rdata),
    .walk_rid     (shadow_rid),
    .walk_rresp   (shadow_rresp),
    .walk_rlast   (shadow_rlast),
    .irq          (shadow_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (shadow_scan_out)
  );

  crossing_memory memory (
    .fabric_clk    (fabric_clk),
    .fabric_strobe (fabric_strobe),
    .fabric_rst_n  (dut_fabric_rst_n),
    .arvalid       (dut_walk_arvalid),
    .arready       (walk_arready),
    .araddr        (dut_walk_araddr),
    .arid          (dut_walk_arid),
    .rvalid        (walk_rvalid),
    .rready        (dut_walk_rready),
    .rdata         (walk_rdata),
    .rid           (walk_rid),
    .rresp         (walk_rresp),
    .rlast         (walk_rlast)
  );

  // Ports compared in lock-step
  logic [204:0] dut_ports;
  logic [204:0] shadow_ports;

  assign dut_ports = {dut_req_ready, dut_egr_valid, dut_egr_kind, dut_egr_status, dut_egr_addr, dut_egr_stash,
                      dut_egr_cache, dut_egr_stream, dut_egr_write, dut_egr_len, dut_egr_ordered, dut_egr_data,
                      dut_walk_arvalid, dut_walk_araddr, dut_walk_arid, dut_walk_arlen, dut_walk_arsize,
                      dut_walk_arburst, dut_walk_arcache, dut_walk_arprot, dut_walk_rready, dut_irq};
  assign shadow_ports = {shadow_req_ready, shadow_egr_valid, shadow_egr_kind, shadow_egr_status, shadow_egr_addr,
                         shadow_egr_stash, shadow_egr_cache, shadow_egr_stream, shadow_egr_write, shadow_egr_len,
                         shadow_egr_ordered, shadow_egr_data, shadow_walk_arvalid, shadow_walk_araddr,
                         shadow_walk_arid, shadow_walk_arlen, shadow_walk_arsize, shadow_walk_arburst,
                         shadow_walk_arcache, shadow_walk_arprot, shadow_walk_rready, shadow_irq};

  // Word gates of both FIFOs. The race forces the latch inside each of the
  // main copy's gate cells, not the enable net, because a released net here
  // keeps its forced value until its driver changes. A released latch keeps
  // the value until the clock falls, as the cell would.
  logic [7:0] dut_addr_gates;
  logic [7:0] dut_data_gates;
  logic [7:0] shadow_addr_gates;
  logic [7:0] shadow_data_gates;
  logic [7:0] shadow_addr_latches;
  logic [7:0] shadow_data_latches;
  logic       force_addr_gates = 1'b0;
  logic       force_data_gates = 1'b0;

  for (genvar i = 0; i < 8; i++) begin : g_gate
    assign dut_addr_gates[i] = dut.u_addr_fifo.g_word[i].u_word_cg.enable;
    assign dut_data_gates[i] = dut.u_data_fifo.g_word[i].u_word_cg.enable;
    assign shadow_addr_gates[i] = shadow.u_addr_fifo.g_word[i].u_word_cg.enable;
    assign shadow_data_gates[i] = shadow.u_data_fifo.g_word[i].u_word_cg.enable;
    assign shadow_addr_latches[i] = shadow.u_addr_fifo.g_word[i].u_word_cg.u_icg.enable_latched;
    assign shadow_data_latches[i] = shadow.u_data_fifo.g_word[i].u_word_cg.u_icg.enable_latched;

    // A force in Verilator 5 does not follow later changes of its right-hand
    // side, so we force again at every change of the shadow's latch.
    initial begin
      wait (force_addr_gates);
      while (force_addr_gates) begin
        force dut.u_addr_fifo.g_word[i].u_word_cg.u_icg.enable_latched = shadow_addr_latches[i];
        @(shadow_addr_latches[i] or force_addr_gates);
      end
      release dut.u_addr_fifo.g_word[i].u_word_cg.u_icg.enable_latched;
    end

    initial begin
      wait (force_data_gates);
      while (force_data_gates) begin
        force dut.u_data_fifo.g_word[i].u_word_cg.u_icg.enable_latched = shadow_data_latches[i];
        @(shadow_data_latches[i] or force_data_gates);
      end
      release dut.u_data_fifo.g_word[i].u_word_cg.u_icg.enable_latched;
    end
  end

  // Stimulus and page tables
  random_source   stimulus = new(1);
  sparse_memory   store = new;
  request_factory factory;
  logic [39:0]    stream_root [2];
  logic [63:0]    stream_low [2];
  logic [63:0]    stream_high [2];
  logic           configured [2];
  int             region_pages [REGIONS];
  logic [7:0]     recent_stream [$];
  logic [47:0]    recent_page [$];
  logic           traffic_on = 1'b0;

  function automatic int stream_index(logic [7:0] stream);
    return (stream == STREAM_B) ? 1 : 0;
  endfunction

  function automatic logic [7:0] stream_of(int index);
    return (index == 1) ? STREAM_B : STREAM_A;
  endfunction

  function automatic logic [47:0] stream_base(int index);
    return 48'(stream_of(index)) << 32;
  endfunction

  // Descriptors in the order software writes them
  function automatic void configure_world();
    for (int s = 0; s < 2; s++)
      factory.configure_stream(stream_of(s), stream_low[s][0], 30, stream_base(s), stream_low[s][55:48],
                               stream_low[s][57:56], 40'h0, stream_root[s], subwin(1, 1, 2'b00),
                               subwin(1, 1, 2'b00), subwin(1, 1, 2'b00), subwin(1, 1, 2'b00));
  endfunction

  // Level-one entries spread over the four sub-windows
  function automatic logic [47:0] region_base(int region);
    return 48'((region * 41 + 5) % 512) << 21;
  endfunction

  // Mostly a page never used before, with its own entry, else a recent one
  function automatic void new_request();
    int          index;
    logic [47:0] page;
    if (recent_page.size() > 8 && stimulus.chance(20)) begin
      int pick;
      pick = stimulus.range(0, recent_page.size() - 1);
      void'(factory.access(recent_stream[pick], recent_page[pick], stimulus.chance(40), 1'b0));
      return;
    end
    index = stimulus.range(0, 1);
    begin
      int region;
      region = stimulus.range(0, REGIONS - 1);
      page = stream_base(index) | region_base(region) | (48'(region_pages[region] % 512) << 12);
      region_pages[region]++;
    end
    factory.map_page(stream_root[index], page, factory.random_pte(stimulus.chance(75) ? 2'b10 : 2'(stimulus.next())));
    recent_stream.push_back(stream_of(index));
    recent_page.push_back(page);
    if (recent_page.size() > 32) begin
      void'(recent_stream.pop_front());
      void'(recent_page.pop_front());
    end
    void'(factory.access(stream_of(index), page, stimulus.chance(40), 1'b0));
  endfunction

  always @(posedge core_clk) begin
    if (traffic_on && factory.queue.size() < 3)
      new_request();
  end

  // Failures
  int   failures = 0;
  int   case1_failures = 0;
  int   case2_failures = 0;
  int   word_failures = 0;
  logic race_started = 1'b0;

  function automatic void fail(string check, string message);
    failures++;
    case (check)
      "CASE 1": case1_failures++;
      "CASE 2": case2_failures++;
      "WORD": word_failures++;
      default: ;
    endcase
    if (failures <= LOG_LIMIT)
      $display("crossing: %s FAIL %s edge %0d seed %0d at %0.3f ns: %s", check, domain, race_edge, seed, $realtime,
               message);
  endfunction

  // Scoreboard

  typedef struct {
    int          tag;
    request_t    request;
    egress_t     expected;
    logic        walk_path;
    logic [39:0] level_one;
    logic [39:0] level_two;
  } entry_t;

  entry_t outstanding [$];
  int     asked [logic [39:0]];
  logic   dropped_read [logic [39:0]];
  logic   abort_allowed = 1'b0;
  int     accepted = 0;
  int     left = 0;
  int     aborted = 0;
  int     translated = 0;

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

  // Outcome that the descriptors and page tables give
  function automatic entry_t expectation(request_t request);
    entry_t      entry;
    int          index;
    logic [47:0] va;
    logic [63:0] level_one;
    logic [63:0] level_two;
    entry.request = request;
    entry.walk_path = 1'b0;
    entry.level_one = '0;
    entry.level_two = '0;
    index = stream_index(request.stream);
    va = request.addr;
    if (!configured[index]) begin
      entry.expected = fault_result(request, CAUSE_WINDOW);
      return entry;
    end
    entry.walk_path = 1'b1;
    entry.level_one = {stream_high[index][55:28], va[29:21], 3'b000};
    level_one = store.read_word(entry.level_one);
    if (!level_one[0]) begin
      entry.expected = fault_result(request, CAUSE_INVALID);
      return entry;
    end
    entry.level_two = {level_one[39:12], va[20:12], 3'b000};
    level_two = store.read_word(entry.level_two);
    if (!level_two[0]) begin
      entry.expected = fault_result(request, CAUSE_INVALID);
      return entry;
    end
    if (!key_allows(level_two[41:40], stream_low[index][0], request.write)) begin
      entry.expected = fault_result(request, CAUSE_KEY);
      return entry;
    end
    entry.expected = echo(request);
    entry.expected.kind = EGR_TRANSLATED;
    entry.expected.addr = {level_two[39:12], va[11:0]};
    entry.expected.stash = level_two[53] ? level_two[52:45] : stream_low[index][55:48];
    entry.expected.cache = level_two[44] ? level_two[43:42] : stream_low[index][57:56];
    return entry;
  endfunction

  function automatic void accept(send_item_t item);
    entry_t entry;
    int     index;
    index = stream_index(item.request.stream);
    if (item.request.kind == KIND_TRANSLATE) begin
      entry = expectation(item.request);
      if (entry.walk_path) begin
        asked[entry.level_one]++;
        if (entry.level_two != '0)
          asked[entry.level_two]++;
      end
    end else begin
      entry.request = item.request;
      entry.walk_path = 1'b0;
      entry.level_one = '0;
      entry.level_two = '0;
      entry.expected = echo(item.request);
      entry.expected.kind = EGR_CONFIG;
      entry.expected.addr = item.request.addr[39:0];
      if (item.request.addr[5:3] == 3'(REG_DESC_LO))
        configured[index] = 1'b0;
      if (item.request.addr[5:3] == 3'(REG_DESC_HI))
        configured[index] = 1'b1;
    end
    entry.tag = item.tag;
    outstanding.push_back(entry);
    accepted++;
  endfunction

  function automatic void forget_reads(entry_t entry);
    if (!entry.walk_path)
      return;
    asked[entry.level_one]--;
    if (asked[entry.level_one] == 0)
      asked.delete(entry.level_one);
    if (entry.level_two == '0)
      return;
    asked[entry.level_two]--;
    if (asked[entry.level_two] == 0)
      asked.delete(entry.level_two);
  endfunction

  function automatic void check_egress(egress_t egress);
    int found;
    found = -1;
    foreach (outstanding[i])
      if (found < 0 && egress == outstanding[i].expected)
        found = i;
    if (found < 0 && abort_allowed)
      foreach (outstanding[i])
        if (found < 0 && outstanding[i].walk_path && egress == fault_result(outstanding[i].request, CAUSE_ABORT))
          found = i;

    // A wrong result is dropped with the request that it most likely answers
    if (found < 0) begin
      fail((race_started && !core_race) ? "CASE 1" : "EGRESS",
           $sformatf("egress %s is neither the outcome of the tables nor cause 7 of a request in flight",
                     egress_text(egress)));
      foreach (outstanding[i])
        if (found < 0 && outstanding[i].request.stream == egress.stream && outstanding[i].request.len == egress.len &&
            outstanding[i].request.addr[11:0] == egress.addr[11:0])
          found = i;
      if (found >= 0 && failures <= LOG_LIMIT)
        $display("  request tag %0d %s expects %s", outstanding[found].tag, request_text(outstanding[found].request),
                 egress_text(outstanding[found].expected));
      if (found < 0)
        return;
    end

    if (egress.kind == EGR_FAULTED && egress.status == CAUSE_ABORT)
      aborted++;
    if (egress.kind == EGR_TRANSLATED)
      translated++;
    forget_reads(outstanding[found]);
    outstanding.delete(found);
    left++;
  endfunction

  // A core reset loses every request in flight and the descriptors. Reads
  // of those walks may still be issued after the crossing runs again.
  always @(negedge dut_core_rst_n) begin
    foreach (outstanding[i])
      if (outstanding[i].walk_path) begin
        dropped_read[outstanding[i].level_one] = 1'b1;
        if (outstanding[i].level_two != '0)
          dropped_read[outstanding[i].level_two] = 1'b1;
      end
    outstanding.delete();
    asked.delete();
    factory.queue.delete();
    configured[0] = 1'b0;
    configured[1] = 1'b0;
    if (race_started)
      traffic_on = 1'b0;
  end

  // Walk reads: IDs outstanding at the subordinate
  logic        id_busy [8];
  logic [39:0] id_address [8];
  int          walk_reads = 0;

  always @(negedge dut_fabric_rst_n) begin
    for (int i = 0; i < 8; i++)
      id_busy[i] = 1'b0;
  end

  // FIFO words pushed and not yet popped, in order, as the ports show them
  logic [68:0] pushed [2][$];
  string       fifo_name [2] = '{"address FIFO", "data FIFO"};

  function automatic void word_write(int fifo, logic clear, logic push, logic [68:0] word);
    if (clear)
      pushed[fifo].delete();
    else if (push)
      pushed[fifo].push_back(word);
  endfunction

  function automatic void word_read(int fifo, logic clear, logic pop, logic [68:0] word);
    if (clear)
      pushed[fifo].delete();
    else if (pop) begin
      if (pushed[fifo].size() == 0)
        fail("WORD", $sformatf("%s popped %018h with no push left to pop", fifo_name[fifo], word));
      else begin
        if (word !== pushed[fifo][0])
          fail("WORD", $sformatf("%s popped %018h where the oldest push not yet popped is %018h", fifo_name[fifo],
                                 word, pushed[fifo][0]));
        void'(pushed[fifo].pop_front());
      end
    end
  endfunction

  // Main and shadow agree until the race
  logic lockstep_on = 1'b0;
  int   lockstep_checks = 0;

  function automatic void check_lockstep();
    if (!lockstep_on)
      return;
    lockstep_checks++;
    if (dut_ports !== shadow_ports || dut_addr_gates !== shadow_addr_gates || dut_data_gates !== shadow_data_gates)
      fail("TB", $sformatf("main and shadow differ before the race: ports %h / %h, gates %h%h / %h%h", dut_ports,
                           shadow_ports, dut_addr_gates, dut_data_gates, shadow_addr_gates, shadow_data_gates));
  endfunction

  // Core side, 1 ps before the rising edge
  always @(posedge core_strobe) begin
    core_cycle++;
    check_lockstep();
    if (req_valid && dut_req_ready && dut_core_rst_n && factory.queue.size() != 0)
      accept(factory.queue.pop_front());
    if (dut_egr_valid && egr_ready && dut_core_rst_n)
      check_egress({dut_egr_kind, dut_egr_status, dut_egr_addr, dut_egr_stash, dut_egr_cache, dut_egr_stream,
                    dut_egr_write, dut_egr_len, dut_egr_ordered, dut_egr_data});
    word_write(0, dut.u_addr_fifo.w_clear, dut.u_addr_fifo.w_push, 69'(dut.u_addr_fifo.w_data));
    word_read(1, dut.u_data_fifo.r_clear, dut.u_data_fifo.r_pop, dut.u_data_fifo.r_data);
  end

  // Fabric side, 1 ps before the rising edge
  always @(posedge fabric_strobe) begin
    check_lockstep();
    if (dut_fabric_rst_n) begin
      if (dut_walk_arvalid && walk_arready) begin
        walk_reads++;
        if (id_busy[dut_walk_arid])
          fail("CASE 2", $sformatf("walk_arid %0d read of %010h while the read of %010h on that ID is outstanding",
                                   dut_walk_arid, dut_walk_araddr, id_address[dut_walk_arid]));
        if (!asked.exists(dut_walk_araddr) && !dropped_read.exists(dut_walk_araddr))
          fail("CASE 2", $sformatf("walk_araddr %010h on walk_arid %0d is no read that a walk asked for",
                                   dut_walk_araddr, dut_walk_arid));
        id_busy[dut_walk_arid] = 1'b1;
        id_address[dut_walk_arid] = dut_walk_araddr;
      end
      if (walk_rvalid && dut_walk_rready)
        id_busy[walk_rid] = 1'b0;
    end
    word_read(0, dut.u_addr_fifo.r_clear, dut.u_addr_fifo.r_pop, 69'(dut.u_addr_fifo.r_data));
    word_write(1, dut.u_data_fifo.w_clear, dut.u_data_fifo.w_push, dut.u_data_fifo.w_data);
  end

  // Inputs after the falling edge
  always @(negedge core_clk) begin
    if (factory != null && factory.queue.size() != 0) begin
      req_valid = 1'b1;
      req_kind = factory.queue[0].request.kind;
      req_addr = factory.queue[0].request.addr;
      req_stream = factory.queue[0].request.stream;
      req_write = factory.queue[0].request.write;
      req_len = factory.queue[0].request.len;
      req_ordered = factory.queue[0].request.ordered;
      req_data = factory.queue[0].request.data;
    end else
      req_valid = 1'b0;
    egr_ready = stimulus.chance(90);
  end

  // Race at one edge of the raced clock. The shadow sees the reset pin (and
  // for a fabric reset, the subordinate's R response) fall LEAD_PS before the
  // edge, and the main copy sees it LAG_PS after, so the main copy's pointer
  // flops take the push as it stood before the fall. Its word gates follow
  // the shadow's across the edge, as gates that see the fall first would.
  logic       push_in_flight = 1'b0;
  logic       gates_changed = 1'b0;
  logic       race_released = 1'b0;

  initial begin
    longint edge_ps;
    longint release_ps;
    wait (settings_read);
    if (core_race) begin
      edge_ps = longint'(race_edge) * 2 * CORE_HALF_PS - CORE_HALF_PS;
      release_ps = 3 * 2 * CORE_HALF_PS + 400;
    end else begin
      edge_ps = longint'(phase_ps) + longint'(race_edge) * 2 * FABRIC_HALF_PS - FABRIC_HALF_PS;
      release_ps = 4 * 2 * FABRIC_HALF_PS + 300;
    end
    #((edge_ps - LEAD_PS - 10) / 1000.0);

    // gates of the main copy follow the shadow's across the edge
    lockstep_on = 1'b0;
    if (core_race)
      force_addr_gates = 1'b1;
    else
      force_data_gates = 1'b1;
    #0.010;

    // the shadow sees the fall first
    cut_noise = stimulus.next();
    if (core_race)
      shadow_core_rst_n = 1'b0;
    else begin
      shadow_fabric_rst_n = 1'b0;
      shadow_cut = 1'b1;
    end
    #((LEAD_PS - 1) / 1000.0);
    push_in_flight = core_race ? dut.u_addr_fifo.w_push : dut.u_data_fifo.w_push;
    gates_changed = core_race ? dut_addr_gates != shadow_addr_gates : dut_data_gates != shadow_data_gates;
    #((1 + LAG_PS) / 1000.0);

    // the main copy sees it after the edge
    race_started = 1'b1;
    abort_allowed = 1'b1;
    if (core_race)
      dut_core_rst_n = 1'b0;
    else
      dut_fabric_rst_n = 1'b0;
    #((FORCE_PS - LAG_PS) / 1000.0);
    force_addr_gates = 1'b0;
    force_data_gates = 1'b0;
    shadow_core_rst_n = 1'b0;
    shadow_fabric_rst_n = 1'b0;
    #((release_ps - FORCE_PS) / 1000.0);
    if (core_race)
      dut_core_rst_n = 1'b1;
    else
      dut_fabric_rst_n = 1'b1;
    race_released = 1'b1;
  end

  // Sequence

  task automatic drain(int limit, string what);
    longint deadline;
    deadline = core_cycle + limit;
    while ((factory.queue.size() != 0 || outstanding.size() != 0) && core_cycle < deadline)
      @(posedge core_clk);
    if (factory.queue.size() != 0 || outstanding.size() != 0)
      fail("DRAIN", $sformatf("%0d requests %s did not leave within %0d cycles (%0d not accepted)",
                              outstanding.size(), what, limit, factory.queue.size()));
  endtask

  task automatic finish_run();
    $display("crossing: %s edge %0d seed %0d phase %0d ps: push %0d, gates changed %0d, %0d accepted, %0d left (%0d translated, %0d aborted), %0d walk reads, %0d lock-step checks",
             domain, race_edge, seed, phase_ps, push_in_flight, gates_changed, accepted, left, translated, aborted,
             walk_reads, lockstep_checks);
    $display("TRIAL %s domain=%s edge=%0d seed=%0d push=%0d changed=%0d failures=%0d case1=%0d case2=%0d word=%0d",
             failures == 0 ? "PASS" : "FAIL", domain, race_edge, seed, push_in_flight, gates_changed, failures,
             case1_failures, case2_failures, word_failures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("domain=%s", domain));
    void'($value$plusargs("edge=%d", race_edge));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    if (domain != "core" && domain != "fabric") begin
      $display("crossing: TB FAIL unknown domain %s", domain);
      $display("TRIAL FAIL domain=%s", domain);
      $finish;
    end
    core_race = domain == "core";
    stimulus.reseed(seed);
    factory = new(stimulus, store);
    memory.store = store;
    memory.set_seed(seed + 1000);
    for (int s = 0; s < 2; s++) begin
      stream_root[s] = factory.new_table();
      stream_low[s] = desc_lo(1'(s), 30, stream_base(s), 8'(stimulus.next()), 2'(stimulus.next()));
      stream_high[s] = desc_hi(40'h0, stream_root[s]);
      configured[s] = 1'b0;
    end
    for (int r = 0; r < REGIONS; r++)
      region_pages[r] = 0;
    for (int i = 0; i < 8; i++)
      id_busy[i] = 1'b0;
    settings_read = 1'b1;

    // both domains start in reset
    repeat (12) @(posedge core_clk);
    lockstep_on = 1'b1;
    #0.3;
    dut_core_rst_n = 1'b1;
    shadow_core_rst_n = 1'b1;
    #0.5;
    dut_fabric_rst_n = 1'b1;
    shadow_fabric_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    configure_world();
    traffic_on = 1'b1;

    // after the race, the descriptors again if the core was reset
    wait (race_released);
    if (core_race) begin
      repeat (4) @(posedge core_clk);
      configure_world();
      traffic_on = 1'b1;
    end
    repeat (POST_CYCLES) @(posedge core_clk);
    traffic_on = 1'b0;
    drain(3000, "in flight at the reset");

    // the crossing runs again, so new walks translate exactly
    abort_allowed = 1'b0;
    for (int i = 0; i < 6; i++)
      new_request();
    drain(1000, "sent after the reset");
    finish_run();
  end

  // watchdog
  initial begin
    wait (settings_read);
    wait (core_cycle > 64'(race_edge) * 2 + 8000);
    fail("TB", "watchdog: the run did not finish");
    finish_run();
  end

endmodule
