// Output ports of iommu at each rising edge of its two clocks
module output_trace (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        req_ready,
  input logic        egr_valid,
  input logic [1:0]  egr_kind,
  input logic [2:0]  egr_status,
  input logic [39:0] egr_addr,
  input logic [7:0]  egr_stash,
  input logic [1:0]  egr_cache,
  input logic [7:0]  egr_stream,
  input logic        egr_write,
  input logic [7:0]  egr_len,
  input logic        egr_ordered,
  input logic [63:0] egr_data,
  input logic        walk_arvalid,
  input logic [39:0] walk_araddr,
  input logic [2:0]  walk_arid,
  input logic [7:0]  walk_arlen,
  input logic [2:0]  walk_arsize,
  input logic [1:0]  walk_arburst,
  input logic [3:0]  walk_arcache,
  input logic [2:0]  walk_arprot,
  input logic        walk_rready,
  input logic        irq,
  input logic [23:0] scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct packed {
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
  } ports_t;

  ports_t ports;

  assign ports = '{req_ready, egr_valid, egr_kind, egr_status, egr_addr, egr_stash, egr_cache, egr_stream,
                   egr_write, egr_len, egr_ordered, egr_data, walk_arvalid, walk_araddr, walk_arid, walk_arlen,
                   walk_arsize, walk_arburst, walk_arcache, walk_arprot, walk_rready, irq, scan_out};

  // A format string built by concatenation comes out of Verilator as a number, so each part is one literal.
  function automatic string port_text(ports_t value);
    string request_text;
    string egress_text;
    string walk_text;
    string other_text;

    request_text = $sformatf("req_ready=%b", value.req_ready);
    egress_text = $sformatf(
      "egr_valid=%b egr_kind=%b egr_status=%b egr_addr=%h egr_stash=%h egr_cache=%b egr_stream=%h egr_write=%b egr_len=%h egr_ordered=%b egr_data=%h",
      value.egr_valid, value.egr_kind, value.egr_status, value.egr_addr, value.egr_stash, value.egr_cache,
      value.egr_stream, value.egr_write, value.egr_len, value.egr_ordered, value.egr_data);
    walk_text = $sformatf(
      "walk_arvalid=%b walk_araddr=%h walk_arid=%b walk_arlen=%h walk_arsize=%b walk_arburst=%b walk_arcache=%b walk_arprot=%b walk_rready=%b",
      value.walk_arvalid, value.walk_araddr, value.walk_arid, value.walk_arlen, value.walk_arsize,
      value.walk_arburst, value.walk_arcache, value.walk_arprot, value.walk_rready);
    other_text = $sformatf("irq=%b scan_out=%h", value.irq, value.scan_out);
    return {request_text, " ", egress_text, " ", walk_text, " ", other_text};
  endfunction

  // trace file
  int file = 0;
  string path;

  initial begin
    if ($value$plusargs("trace_file=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "output_trace: cannot open %s", path);
    end
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

  // Each line holds the values from just before the edge, as the flops behind the ports see them.
  // $sampled does not depend on the order in which the simulator runs the processes of that edge.
  // Two lines of one instant would come out in an order of the simulator's choosing, so a run
  // whose clocks rise together is stopped.
  int  core_edge = 0;
  int  fabric_edge = 0;
  time core_time = 0;
  time fabric_time = 0;

  always @(posedge core_clk) begin
    core_edge++;
    core_time = $time;
    if (file != 0)
      $fdisplay(file, "%0d ps core %0d %s", $time, core_edge, port_text($sampled(ports)));
    if (fabric_edge != 0 && fabric_time == core_time)
      $fatal(1, "output_trace: core_clk and fabric_clk rise together at %0d ps", $time);
  end

  always @(posedge fabric_clk) begin
    fabric_edge++;
    fabric_time = $time;
    if (file != 0)
      $fdisplay(file, "%0d ps fabric %0d %s", $time, fabric_edge, port_text($sampled(ports)));
    if (core_edge != 0 && core_time == fabric_time)
      $fatal(1, "output_trace: core_clk and fabric_clk rise together at %0d ps", $time);
  end

endmodule

bind iommu output_trace u_output_trace (.*);
