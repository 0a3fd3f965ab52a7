// AXI4 read responder over a sparse memory, for the walk master
`timescale 1ns/1ps

module iommu_tb_memory
  import iommu_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_strobe,
  input  logic        fabric_rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [39:0] araddr,
  input  logic [2:0]  arid,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [2:0]  rid,
  output logic [1:0]  rresp,
  output logic        rlast
);

  typedef struct {
    logic [2:0]  id;
    logic [39:0] addr;
    logic [63:0] data;
    logic [1:0]  resp;
    longint      due;
  } read_t;

  typedef struct {
    logic [39:0] addr;
    logic [2:0]  id;
    longint      fabric_cycle;
    realtime     time_ns;
  } ar_record_t;

  // Contents and fault injection, shared with the stimulus
  sparse_memory store = new;
  int           extra_delay [logic [36:0]];

  // Handshake behaviour, set by the tests. Mode 3 accepts ar_grants more addresses, then holds walk_arready low.
  int ar_mode = 0;
  int ar_grants = 0;
  int ar_ready_pct = 100;
  int latency_min = 2;
  int latency_max = 12;
  int r_gap_pct = 0;

  read_t      pending [$];
  read_t      beat;
  logic       beat_valid = 1'b0;
  ar_record_t ar_log [$];
  ar_record_t r_log [$];
  longint     fabric_cycle = 0;
  int         dropped_on_reset = 0;

  random_source source = new(7);

  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [39:0] last_araddr = '0;
  logic [2:0]  last_arid = '0;
  logic        reset_seen = 1'b0;
  logic [39:0] taken_araddr = '0;
  logic [2:0]  taken_arid = '0;

  function automatic logic [63:0] random64();
    return source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return source.range(low, high);
  endfunction

  function automatic logic chance(int percent);
    return source.chance(percent);
  endfunction

  function automatic void set_seed(longint seed);
    source.reseed(seed);
  endfunction

  function automatic void write_word(logic [39:0] address, logic [63:0] data);
    store.write_word(address, data);
  endfunction

  function automatic logic [63:0] read_word(logic [39:0] address);
    return store.read_word(address);
  endfunction

  function automatic logic [1:0] response_of(logic [39:0] address);
    return store.response_of(address);
  endfunction

  function automatic void set_inject(logic [39:0] address, logic [1:0] resp);
    store.set_inject(address, resp);
  endfunction

  function automatic void set_delay(logic [39:0] address, int cycles);
    if (cycles == 0)
      extra_delay.delete(address[39:3]);
    else
      extra_delay[address[39:3]] = cycles;
  endfunction

  function automatic void clear_delays();
    extra_delay.delete();
  endfunction

  function automatic int ar_total();
    return ar_log.size();
  endfunction

  function automatic int count_ar(logic [39:0] address, int from_index);
    int count;
    count = 0;
    for (int i = from_index; i < ar_log.size(); i++)
      if (ar_log[i].addr == address)
        count++;
    return count;
  endfunction

  // Fields one by one, because the simulator truncates $realtime inside an assignment pattern
  function automatic ar_record_t record(logic [39:0] address, logic [2:0] id);
    ar_record_t entry;
    entry.addr = address;
    entry.id = id;
    entry.fabric_cycle = fabric_cycle;
    entry.time_ns = $realtime;
    return entry;
  endfunction

  function automatic logic [42:0] ar_at(int index);
    return {ar_log[index].id, ar_log[index].addr};
  endfunction

  function automatic realtime ar_time(int index);
    return ar_log[index].time_ns;
  endfunction

  function automatic int beat_total();
    return r_log.size();
  endfunction

  // Time of the last beat taken for an address
  function automatic realtime beat_time(logic [39:0] address);
    for (int i = r_log.size() - 1; i >= 0; i--)
      if (r_log[i].addr == address)
        return r_log[i].time_ns;
    return -1.0;
  endfunction

  function automatic int outstanding();
    return pending.size() + (beat_valid ? 1 : 0);
  endfunction

  function automatic logic id_busy(logic [2:0] id);
    if (beat_valid && beat.id == id)
      return 1'b1;
    foreach (pending[i])
      if (pending[i].id == id)
        return 1'b1;
    return 1'b0;
  endfunction

  logic trace = 1'b0;

  initial trace = $test$plusargs("trace");

  function automatic void fail(string message);
    $display("%0.3f ns memory: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Sample just before the rising edge
  always @(posedge fabric_strobe) begin
    fabric_cycle++;
    if (fabric_rst_n) begin

      // Address channel stays put until taken
      if (last_arvalid && !last_arready && !reset_seen) begin
        if (!arvalid)
          fail("walk_arvalid dropped before walk_arready");
        else if (araddr !== last_araddr || arid !== last_arid)
          fail($sformatf("walk_araddr/arid changed while waiting: %010h/%0d -> %010h/%0d",
                         last_araddr, last_arid, araddr, arid));
      end

      // With nothing offered, the AR register keeps the last address taken, or zero since the reset
      if (!arvalid && !reset_seen && (araddr !== taken_araddr || arid !== taken_arid))
        fail($sformatf("walk_araddr/arid %010h/%0d with walk_arvalid low, expected %010h/%0d", araddr, arid,
                       taken_araddr, taken_arid));

      // Address handshake
      if (arvalid && arready) begin
        automatic read_t read;
        if (arlen !== 8'd0 || arsize !== 3'd3 || arburst !== 2'd1 || arcache !== 4'b0011 || arprot !== 3'b001)
          fail($sformatf("AR attributes len %0d size %0d burst %0d cache %b prot %b", arlen, arsize, arburst,
                         arcache, arprot));
        if (araddr[2:0] !== 3'd0)
          fail($sformatf("unaligned walk read %010h", araddr));
        if (id_busy(arid))
          fail($sformatf("second read outstanding on ARID %0d (address %010h)", arid, araddr));
        read.id = arid;
        read.addr = araddr;
        read.resp = response_of(araddr);
        read.data = (read.resp == RESP_OKAY) ? read_word(araddr) : (random64() | 64'h1);
        read.due = fabric_cycle + random_range(latency_min, latency_max);
        if (extra_delay.exists(araddr[39:3]))
          read.due += extra_delay[araddr[39:3]];
        pending.push_back(read);
        taken_araddr = araddr;
        taken_arid = arid;
        if (ar_mode == 3 && ar_grants > 0)
          ar_grants--;
        ar_log.push_back(record(araddr, arid));
        if (trace)
          $display("%0.3f ns AR id %0d addr %010h resp %0d data %016h", $realtime, arid, araddr, read.resp, read.data);
      end

      // Data handshake
      if (rvalid && rready) begin
        r_log.push_back(record(beat.addr, beat.id));
        if (trace)
          $display("%0.3f ns R  id %0d addr %010h resp %0d data %016h", $realtime, beat.id, beat.addr, beat.resp,
                   beat.data);
        beat_valid = 1'b0;
      end
    end
    last_arvalid = arvalid && fabric_rst_n;
    last_arready = arready;
    last_araddr = araddr;
    last_arid = arid;
    reset_seen = 1'b0;
  end

  // The read path is reset with the fabric, so no response survives it
  always @(negedge fabric_rst_n) begin
    dropped_on_reset += outstanding();
    pending.delete();
    beat_valid = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    reset_seen = 1'b1;
    taken_araddr = '0;
    taken_arid = '0;
  end

  // Drive after the falling edge
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      arready = 1'b0;
      rvalid = 1'b0;
    end else begin
      case (ar_mode)
        0: arready = 1'b1;
        1: arready = chance(ar_ready_pct);
        3: arready = ar_grants > 0;
        default: arready = 1'b0;
      endcase

      // Any due read whose ID has nothing older pending, picked at random
      if (!beat_valid && !chance(r_gap_pct)) begin
        automatic int candidates [$];
        foreach (pending[i]) begin
          automatic logic older;
          older = 1'b0;
          for (int j = 0; j < i; j++)
            if (pending[j].id == pending[i].id)
              older = 1'b1;
          if (!older && pending[i].due <= fabric_cycle)
            candidates.push_back(i);
        end
        if (candidates.size() != 0) begin
          automatic int pick;
          pick = candidates[random_range(0, candidates.size() - 1)];
          beat = pending[pick];
          pending.delete(pick);
          beat_valid = 1'b1;
        end
      end
      rvalid = beat_valid;
    end

    if (beat_valid && fabric_rst_n) begin
      rdata = beat.data;
      rid = beat.id;
      rresp = beat.resp;
      rlast = 1'b1;
    end else begin
      rdata = random64();
      rid = 3'(random64());
      rresp = 2'(random64());
      rlast = 1'(random64());
    end
  end

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

endmodule
