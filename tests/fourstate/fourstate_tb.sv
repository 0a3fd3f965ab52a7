// Four-state check of the port outputs through reset, release and a little traffic
`timescale 1ps/1ps

module fourstate_tb;

  localparam int CORE_HALF = 588;
  localparam int FABRIC_HALF = 625;
  localparam int FABRIC_PHASE = 300;
  localparam int CORE_RELEASE = 10_300;
  localparam int FABRIC_RELEASE = 8_100;
  localparam int SETTLE_CYCLES = 50;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int WATCHDOG = 1_000_000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #FABRIC_PHASE;
    forever #FABRIC_HALF fabric_clk = !fabric_clk;
  end

  // Handshake inputs idle at 0 and data inputs at X, as after power-up
  logic        req_valid = 1'b0;
  logic [1:0]  req_kind;
  logic [47:0] req_addr;
  logic [7:0]  req_stream;
  logic        req_write;
  logic [7:0]  req_len;
  logic        req_ordered;
  logic [63:0] req_data;
  logic        egr_ready = 1'b0;
  logic        walk_arready = 1'b0;
  logic        walk_rvalid = 1'b0;
  logic [63:0] walk_rdata;
  logic [2:0]  walk_rid;
  logic [1:0]  walk_rresp;
  logic        walk_rlast;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in;

  logic        req_ready;
  logic        egr_valid;
  logic [1:0]  egr_kind;
  logic [2:0]  egr_status;
  logic [39:0] egr_addr;
  logic [7:0]  egr_stash;
  logic [1:0]  egr_cache;
  logic [7:0]  egr_stream;
  logic        egr_write;
  logic [7:0]  egr_len;
  logic        egr_ordered;
  logic [63:0] egr_data;
  logic        walk_arvalid;
  logic [39:0] walk_araddr;
  logic [2:0]  walk_arid;
  logic [7:0]  walk_arlen;
  logic [2:0]  walk_arsize;
  logic [1:0]  walk_arburst;
  logic [3:0]  walk_arcache;
  logic [2:0]  walk_arprot;
  logic        walk_rready;
  logic        irq;
  logic [23:0] scan_out;

  iommu dut (.*);

  // Both resets are low from time 0 and released away from any clock edge
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  initial begin
    #FABRIC_RELEASE;
    fabric_rst_n = 1'b1;
  end

  initial begin
    #CORE_RELEASE;
    core_rst_n = 1'b1;
  end

  // The synchronous-reset flops of a domain clear at the first rising edge
  // at which its synchronized reset is low before the edge. We take that edge
  // as the point at which reset has acted, and check from the falling edge
  // after it.
  logic    core_acted = 1'b0;
  logic    fabric_acted = 1'b0;
  realtime core_acted_at;
  realtime fabric_acted_at;
  int      core_edge = 0;
  int      fabric_edge = 0;
  int      core_acted_edge;
  int      fabric_acted_edge;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (!core_acted && dut.core_rst_sync_n === 1'b0) begin
      core_acted = 1'b1;
      core_acted_at = $realtime;
      core_acted_edge = core_edge;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_edge = fabric_edge + 1;
    if (!fabric_acted && dut.fabric_rst_sync_n === 1'b0) begin
      fabric_acted = 1'b1;
      fabric_acted_at = $realtime;
      fabric_acted_edge = fabric_edge;
    end
  end

  // rising edges after each release, up to the first high ready output
  int core_edges_after = 0;
  int fabric_edges_after = 0;
  int req_ready_after = 0;
  int walk_rready_after = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_edges_after = core_edges_after + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b1) begin
      fabric_edges_after = fabric_edges_after + 1;
    end
  end

  always @(negedge core_clk) begin
    if (req_ready_after == 0 && req_ready === 1'b1) begin
      req_ready_after = core_edges_after;
    end
  end

  always @(negedge fabric_clk) begin
    if (walk_rready_after == 0 && walk_rready === 1'b1) begin
      walk_rready_after = fabric_edges_after;
    end
  end

  // output table
  localparam int OUTPUTS = 17;
  localparam int REQ_READY = 0;
  localparam int EGR_VALID = 1;
  localparam int IRQ = 2;
  localparam int WALK_ARVALID = 3;
  localparam int WALK_RREADY = 4;
  localparam int EGR_KIND = 5;
  localparam int EGR_STATUS = 6;
  localparam int EGR_ADDR = 7;
  localparam int EGR_STASH = 8;
  localparam int EGR_CACHE = 9;
  localparam int EGR_STREAM = 10;
  localparam int EGR_WRITE = 11;
  localparam int EGR_LEN = 12;
  localparam int EGR_ORDERED = 13;
  localparam int EGR_DATA = 14;
  localparam int WALK_ARADDR = 15;
  localparam int WALK_ARID = 16;

  string   name [OUTPUTS];
  string   kind [OUTPUTS];
  realtime known_from [OUTPUTS];
  int      failures [OUTPUTS];
  realtime first_failure [OUTPUTS];
  int      unknown_samples [OUTPUTS];
  int      core_samples = 0;
  int      fabric_samples = 0;
  realtime last_sample;

  initial begin
    name[REQ_READY] = "req_ready";
    name[EGR_VALID] = "egr_valid";
    name[IRQ] = "irq";
    name[WALK_ARVALID] = "walk_arvalid";
    name[WALK_RREADY] = "walk_rready";
    name[EGR_KIND] = "egr_kind";
    name[EGR_STATUS] = "egr_status";
    name[EGR_ADDR] = "egr_addr";
    name[EGR_STASH] = "egr_stash";
    name[EGR_CACHE] = "egr_cache";
    name[EGR_STREAM] = "egr_stream";
    name[EGR_WRITE] = "egr_write";
    name[EGR_LEN] = "egr_len";
    name[EGR_ORDERED] = "egr_ordered";
    name[EGR_DATA] = "egr_data";
    name[WALK_ARADDR] = "walk_araddr";
    name[WALK_ARID] = "walk_arid";
    for (int i = 0; i < OUTPUTS; i++) begin
      kind[i] = "payload";
      if (i <= WALK_RREADY) begin
        kind[i] = "control";
      end else if (i <= EGR_STATUS) begin
        kind[i] = "control with egr_valid";
      end
      known_from[i] = -1.0;
      failures[i] = 0;
      unknown_samples[i] = 0;
    end
  end

  // Icarus 13 returns 1 from $isunknown on some fully known concatenations,
  // so we test with the reduction XOR, which is X for any X or Z bit.
  function automatic logic unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  // One sample per output per cycle. A control output that is unknown once
  // reset has acted is a failure, a payload output is only counted.
  task automatic note(input int index, input logic unknown, input logic checking, input logic required);
    if (unknown) begin
      known_from[index] = -1.0;
      if (checking && required) begin
        if (failures[index] == 0) begin
          first_failure[index] = $realtime;
          $display("X/Z on %s at %0.3f ns", name[index], $realtime / 1000.0);
        end
        failures[index] = failures[index] + 1;
      end else if (checking) begin
        unknown_samples[index] = unknown_samples[index] + 1;
      end
    end else if (known_from[index] < 0.0) begin
      known_from[index] = $realtime;
    end
  endtask

  logic checking_on = 1'b1;

  always @(negedge core_clk) begin
    if (checking_on) begin
      if (core_acted) begin
        core_samples = core_samples + 1;
      end
      note(REQ_READY, unknown(req_ready), core_acted, 1'b1);
      note(EGR_VALID, unknown(egr_valid), core_acted, 1'b1);
      note(IRQ, unknown(irq), core_acted, 1'b1);
      note(EGR_KIND, unknown(egr_kind), core_acted, egr_valid !== 1'b0);
      note(EGR_STATUS, unknown(egr_status), core_acted, egr_valid !== 1'b0);
      note(EGR_ADDR, unknown(egr_addr), core_acted, 1'b0);
      note(EGR_STASH, unknown(egr_stash), core_acted, 1'b0);
      note(EGR_CACHE, unknown(egr_cache), core_acted, 1'b0);
      note(EGR_STREAM, unknown(egr_stream), core_acted, 1'b0);
      note(EGR_WRITE, unknown(egr_write), core_acted, 1'b0);
      note(EGR_LEN, unknown(egr_len), core_acted, 1'b0);
      note(EGR_ORDERED, unknown(egr_ordered), core_acted, 1'b0);
      note(EGR_DATA, unknown(egr_data), core_acted, 1'b0);
      last_sample = $realtime;
    end
  end

  always @(negedge fabric_clk) begin
    if (checking_on) begin
      if (fabric_acted) begin
        fabric_samples = fabric_samples + 1;
      end
      note(WALK_ARVALID, unknown(walk_arvalid), fabric_acted, 1'b1);
      note(WALK_RREADY, unknown(walk_rready), fabric_acted, 1'b1);
      note(WALK_ARADDR, unknown(walk_araddr), fabric_acted, 1'b0);
      note(WALK_ARID, unknown(walk_arid), fabric_acted, 1'b0);
    end
  end

  // requests, driven after a falling edge and held until req_ready was high
  task automatic send(input logic [1:0] request_kind, input logic [47:0] addr, input logic [7:0] stream,
                      input logic write, input logic [7:0] len, input logic [63:0] data);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_kind = request_kind;
    req_addr = addr;
    req_stream = stream;
    req_write = write;
    req_len = len;
    req_ordered = 1'b0;
    req_data = data;
    while (req_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b0;
    req_kind = 'x;
    req_addr = 'x;
    req_stream = 'x;
    req_write = 'x;
    req_len = 'x;
    req_ordered = 'x;
    req_data = 'x;
  endtask

  // results, taken at the falling edge before the transfer edge
  localparam int RESULTS = 5;

  logic [1:0]  result_kind [RESULTS];
  logic [2:0]  result_status [RESULTS];
  logic [39:0] result_addr [RESULTS];
  logic [7:0]  result_stash [RESULTS];
  logic [1:0]  result_cache [RESULTS];
  logic [7:0]  result_stream [RESULTS];
  logic [63:0] result_data [RESULTS];
  logic        result_payload_known [RESULTS];
  int          results = 0;

  always @(negedge core_clk) begin
    if (egr_valid === 1'b1 && egr_ready === 1'b1 && results < RESULTS) begin
      result_kind[results] = egr_kind;
      result_status[results] = egr_status;
      result_addr[results] = egr_addr;
      result_stash[results] = egr_stash;
      result_cache[results] = egr_cache;
      result_stream[results] = egr_stream;
      result_data[results] = egr_data;
      result_payload_known[results] = !(unknown(egr_kind) || unknown(egr_status) || unknown(egr_addr)
                                        || unknown(egr_stash) || unknown(egr_cache) || unknown(egr_stream)
                                        || unknown(egr_write) || unknown(egr_len) || unknown(egr_ordered)
                                        || unknown(egr_data));
      results = results + 1;
    end
  end

  // Stream 5 has a 1 MB window at VA 0x45600000 whose sub-window 1 maps
  // linearly to PA 0x1234000000 with stash 0x3c and cache level 2.
  localparam logic [7:0]  STREAM = 8'd5;
  localparam logic [63:0] DESC_LO = {6'd0, 2'd2, 8'h3c, 36'h000045600, 5'd0, 6'd20, 1'b0};
  localparam logic [63:0] DESC_HI = {8'd0, 28'h0000abc, 28'h1234000};
  localparam logic [63:0] SUBWIN = {60'd0, 2'b10, 1'b0, 1'b1};
  localparam logic [47:0] VA = 48'h0000_4564_1234;
  localparam logic [39:0] PA = 40'h12_3404_1234;

  string problem = "";

  task automatic expect_result(input int index, input logic [1:0] result_kind_expected, input logic [39:0] addr,
                               input logic [7:0] stash, input logic [1:0] cache, input logic [63:0] data);
    if (problem != "") begin
    end else if (!result_payload_known[index]) begin
      problem = $sformatf("result %0d has an unknown payload", index);
    end else if (result_kind[index] !== result_kind_expected || result_status[index] !== 3'd0
                 || result_addr[index] !== addr || result_stash[index] !== stash || result_cache[index] !== cache
                 || result_stream[index] !== STREAM || result_data[index] !== data) begin
      problem = $sformatf("result %0d is kind %0d status %0d addr %h stash %h cache %0d stream %0d data %h",
                          index, result_kind[index], result_status[index], result_addr[index],
                          result_stash[index], result_cache[index], result_stream[index], result_data[index]);
    end
    $display("result %0d kind %0d status %0d addr %h stash %h cache %0d data %h payload %s", index,
             result_kind[index], result_status[index], result_addr[index], result_stash[index],
             result_cache[index], result_data[index], result_payload_known[index] ? "known" : "UNKNOWN");
  endtask

  // sequence
  realtime traffic_at;

  initial begin
    fork
      begin
        wait (core_rst_n === 1'b1);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
      end
      begin
        wait (fabric_rst_n === 1'b1);
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
      end
    join
    traffic_at = $realtime;

    // configuration writes, a read back and one translation
    @(negedge core_clk);
    egr_ready = 1'b1;
    send(2'd1, 48'h0000_0000_0000, STREAM, 1'b0, 8'd0, DESC_LO);
    send(2'd1, 48'h0000_0000_0018, STREAM, 1'b0, 8'd0, SUBWIN);
    send(2'd1, 48'h0000_0000_0008, STREAM, 1'b0, 8'd0, DESC_HI);
    send(2'd2, 48'h0000_0000_0000, STREAM, 1'b0, 8'd0, 64'hx);
    send(2'd0, VA, STREAM, 1'b0, 8'd63, 64'hx);

    for (int cycle = 0; cycle < TRAFFIC_CYCLES && results < RESULTS; cycle++) begin
      @(posedge core_clk);
    end
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    checking_on = 1'b0;

    if (results < RESULTS) begin
      problem = $sformatf("%0d of %0d results after %0d cycles", results, RESULTS, TRAFFIC_CYCLES);
    end else begin
      expect_result(0, 2'd2, 40'h00_0000_0000, 8'd0, 2'd0, 64'd0);
      expect_result(1, 2'd2, 40'h00_0000_0018, 8'd0, 2'd0, 64'd0);
      expect_result(2, 2'd2, 40'h00_0000_0008, 8'd0, 2'd0, 64'd0);
      expect_result(3, 2'd2, 40'h00_0000_0000, 8'd0, 2'd0, DESC_LO);
      expect_result(4, 2'd0, PA, 8'h3c, 2'd2, 64'd0);
    end
    report();
    $finish;
  end

  // summary and verdict
  task automatic report();
    string failed;
    string where;
    string known;

    $display("core reset acted at rising edge %0d (%0.3f ns), released at %0.3f ns",
             core_acted_edge, core_acted_at / 1000.0, CORE_RELEASE / 1000.0);
    $display("fabric reset acted at rising edge %0d (%0.3f ns), released at %0.3f ns",
             fabric_acted_edge, fabric_acted_at / 1000.0, FABRIC_RELEASE / 1000.0);
    $display("req_ready first high after rising edge %0d of core_clk after the release", req_ready_after);
    $display("walk_rready first high after rising edge %0d of fabric_clk after the release", walk_rready_after);
    $display("traffic from %0.3f ns, checks to %0.3f ns, %0d core and %0d fabric samples",
             traffic_at / 1000.0, last_sample / 1000.0, core_samples, fabric_samples);
    $display("%-13s %-23s %-14s %-9s %s", "output", "class", "known from ns", "failures", "unknown samples after reset");
    for (int i = 0; i < OUTPUTS; i++) begin
      known = "never";
      if (known_from[i] >= 0.0) begin
        known = $sformatf("%0.3f", known_from[i] / 1000.0);
      end
      $display("%-13s %-23s %-14s %-9d %0d", name[i], kind[i], known, failures[i], unknown_samples[i]);
    end

    failed = "";
    where = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (failures[i] != 0 && failed == "") begin
        failed = name[i];
        where = $sformatf("%s at %0.3f ns", name[i], first_failure[i] / 1000.0);
      end else if (failures[i] != 0) begin
        failed = {failed, " ", name[i]};
        where = {where, ", ", $sformatf("%s at %0.3f ns", name[i], first_failure[i] / 1000.0)};
      end
    end

    if (!core_acted || !fabric_acted) begin
      $display("FOURSTATE FAIL a reset never reached its synchronizer output");
    end else if (failed != "") begin
      $display("FOURSTATE FAIL X/Z on control outputs: %s (first %s)", failed, where);
    end else if (problem != "") begin
      $display("FOURSTATE FAIL traffic: %s", problem);
    end else begin
      $display("FOURSTATE PASS control outputs known in %0d core and %0d fabric cycles from reset, 5 results with known payload",
               core_samples, fabric_samples);
    end
  endtask

  initial begin
    #WATCHDOG;
    $display("FOURSTATE FAIL watchdog at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
