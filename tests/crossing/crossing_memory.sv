// AXI4 read subordinate for the walk master, reset with the fabric
`timescale 1ns/1ps

module crossing_memory
  import iommu_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_strobe,
  input  logic        fabric_rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [39:0] araddr,
  input  logic [2:0]  arid,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [2:0]  rid,
  output logic [1:0]  rresp,
  output logic        rlast
);

  typedef struct {
    logic [2:0]  id;
    logic [63:0] data;
    longint      due;
  } read_t;

  // Table contents, shared with the stimulus
  sparse_memory store;

  random_source source = new(7);
  int           ar_ready_pct = 80;
  int           latency_min = 3;
  int           latency_max = 24;

  read_t  pending [$];
  read_t  beat;
  logic   beat_valid = 1'b0;
  longint fabric_cycle = 0;

  function automatic void set_seed(longint seed);
    source.reseed(seed);
  endfunction

  // Sample just before the rising edge
  always @(posedge fabric_strobe) begin
    fabric_cycle++;
    if (fabric_rst_n) begin
      if (arvalid && arready) begin
        automatic read_t read;
        read.id = arid;
        read.data = store.read_word(araddr);
        read.due = fabric_cycle + source.range(latency_min, latency_max);
        pending.push_back(read);
      end
      if (rvalid && rready)
        beat_valid = 1'b0;
    end
  end

  // The read path is reset with the fabric, so no response survives it. The
  // response bus may take any value once rvalid is low.
  always @(negedge fabric_rst_n) begin
    pending.delete();
    beat_valid = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = source.next();
    rid = 3'(source.next());
    rresp = 2'(source.next());
    rlast = 1'(source.next());
  end

  // Drive after the falling edge
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      arready = 1'b0;
      rvalid = 1'b0;
    end else begin
      arready = source.chance(ar_ready_pct);

      // any due read with nothing older on its ID
      if (!beat_valid) begin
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
          pick = candidates[source.range(0, candidates.size() - 1)];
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
      rresp = RESP_OKAY;
      rlast = 1'b1;
    end else begin
      rdata = source.next();
      rid = 3'(source.next());
      rresp = 2'(source.next());
      rlast = 1'(source.next());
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
