// Egress buffer of three entries toward the coherency fabric. egr_ready
// reaches only the read pointer, the count and the egr_valid flop, and the
// payload leaves through a 3:1 AND-OR mux on the one-hot read pointer. The
// hold that stalls the pipeline is derived from the registered count and
// the op in sel, so it never sees egr_ready.
module iommu_egress
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  // ORD
  input  logic        push,
  input  egress_t     push_word,
  input  logic        sel_valid,
  output logic        hold_next,

  // egress port
  input  logic        egr_ready,
  output logic        egr_valid,
  output logic [1:0]  egr_kind,
  output logic [2:0]  egr_status,
  output logic [39:0] egr_addr,
  output logic [7:0]  egr_stash,
  output logic [1:0]  egr_cache,
  output logic [7:0]  egr_stream,
  output logic        egr_write,
  output logic [7:0]  egr_len,
  output logic        egr_ordered,
  output logic [63:0] egr_data
);

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       valid;
  logic       pop;
  egress_t    entry [3];
  logic [2:0] entry_clk;
  egress_t    head;

  // entries
  for (genvar i = 0; i < 3; i++) begin : g_entry
    egress_t word;

    // the payload is visible at the port, so it clears with the domain
    clock_gate u_entry_cg (
      .clk         (clk),
      .enable      ((push && write_ptr[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_word;
      end
    end

    assign entry[i] = word;
  end

  // pointers and count
  assign pop = valid && egr_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'b001;
      read_ptr <= 3'b001;
      count <= 2'd0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[1:0], write_ptr[2]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[1:0], read_ptr[2]};
      end
      count <= count_next;
      valid <= count_next != 2'd0;
    end
  end

  assign hold_next = count == 2'd3 || (count == 2'd2 && sel_valid);

  // port
  assign head = ({$bits(egress_t){read_ptr[0]}} & entry[0])
              | ({$bits(egress_t){read_ptr[1]}} & entry[1])
              | ({$bits(egress_t){read_ptr[2]}} & entry[2]);

  assign egr_valid = valid && rst_pin_n && rst_n;
  assign egr_kind = head.kind;
  assign egr_status = head.status;
  assign egr_addr = head.addr;
  assign egr_stash = head.stash;
  assign egr_cache = head.cache;
  assign egr_stream = head.stream;
  assign egr_write = head.write;
  assign egr_len = head.len;
  assign egr_ordered = head.ordered;
  assign egr_data = head.data;

endmodule
