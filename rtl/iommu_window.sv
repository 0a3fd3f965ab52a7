// Window descriptors and sub-windows. The six 256x64 words of a stream are
// read in parallel in RD and checked in CMP against the descriptor valid bit
// and the written mask of the sub-windows, which live in flops because the
// SRAMs are not reset. A linear sub-window is translated here by a bitwise
// OR, since its translated base is aligned to the window.
module iommu_window
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_next,

  // rd stage
  input  logic        rd_want,
  // verilator lint_off UNUSEDSIGNAL
  input  op_t         rd_next,
  input  op_t         rd_op,
  // verilator lint_on UNUSEDSIGNAL

  // CMP results
  output logic [2:0]  check_cause,
  output logic        paged,
  output logic [1:0]  linear_key,
  output logic        stream_key,
  output logic [7:0]  desc_stash,
  output logic [1:0]  desc_cache,
  output logic [27:0] desc_root,
  output logic [27:0] linear_ppn,
  output logic [63:0] config_data
);

  (* keep = "true" *) logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // SRAM access at rd
  logic        load;
  logic [2:0]  next_reg;
  logic [5:0]  ce;
  logic [5:0]  we;
  logic [63:0] rdata [6];

  assign load = rd_want && !hold && rst_n;
  assign next_reg = rd_next.addr[5:3];

  for (genvar i = 0; i < 6; i++) begin : g_enable
    assign ce[i] = load && (rd_next.xlate || ((rd_next.cfg_write || rd_next.cfg_read) && next_reg == 3'(i)));
    assign we[i] = load && rd_next.cfg_write && next_reg == 3'(i);
  end

  sram_256x64 u_desc_lo (
    .clk   (clk),
    .ce    (ce[0]),
    .test_enable (scan_en),
    .we    (we[0]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[0])
  );

  sram_256x64 u_desc_hi (
    .clk   (clk),
    .ce    (ce[1]),
    .test_enable (scan_en),
    .we    (we[1]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[1])
  );

  sram_256x64 u_subwin0 (
    .clk   (clk),
    .ce    (ce[2]),
    .test_enable (scan_en),
    .we    (we[2]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[2])
  );

  sram_256x64 u_subwin1 (
    .clk   (clk),
    .ce    (ce[3]),
    .test_enable (scan_en),
    .we    (we[3]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[3])
  );

  sram_256x64 u_subwin2 (
    .clk   (clk),
    .ce    (ce[4]),
    .test_enable (scan_en),
    .we    (we[4]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[4])
  );

  sram_256x64 u_subwin3 (
    .clk   (clk),
    .ce    (ce[5]),
    .test_enable (scan_en),
    .we    (we[5]),
    .addr  (rd_next.stream),
    .wdata (rd_next.data),
    .rdata (rdata[5])
  );

  // qualifying flops, written with the SRAM word
  logic [255:0] desc_valid;
  logic [3:0]   written [256];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else if (load && rd_next.cfg_write && next_reg == 3'd0) begin
      desc_valid[rd_next.stream] <= 1'b0;
    end else if (load && rd_next.cfg_write && next_reg == 3'd1) begin
      desc_valid[rd_next.stream] <= 1'b1;
    end
  end

  for (genvar s = 0; s < 256; s++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[s] <= 4'd0;
      end else if (load && rd_next.cfg_write && rd_next.stream == 8'(s)) begin
        case (next_reg)
          3'd0: written[s] <= 4'd0;
          3'd2: written[s][0] <= 1'b1;
          3'd3: written[s][1] <= 1'b1;
          3'd4: written[s][2] <= 1'b1;
          3'd5: written[s][3] <= 1'b1;
          default: written[s] <= written[s];
        endcase
      end
    end
  end

  // CMP checks
  // reserved bits of the words are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] desc_lo;
  logic [63:0] desc_hi;
  logic [63:0] subwin;
  // verilator lint_on UNUSEDSIGNAL
  logic [47:0] va;
  logic [5:0]  size;
  logic        size_ok;
  logic [47:12] above_size;
  logic        outside;
  logic [1:0]  sub_index;
  logic [3:0]  mask;
  logic        enabled;
  logic        crosses;
  logic [2:0]  cmp_reg;

  assign desc_lo = rdata[0];
  assign desc_hi = rdata[1];
  assign va = rd_op.addr;
  assign size = desc_lo[6:1];
  assign size_ok = size >= 6'd14 && size <= 6'd40;

  for (genvar i = 12; i < 48; i++) begin : g_above
    assign above_size[i] = 6'(i) >= size;
  end

  assign outside = !desc_valid[rd_op.stream] || !size_ok || (|((va[47:12] ^ desc_lo[47:12]) & above_size[47:12]));

  always_comb begin
    sub_index = 2'd0;
    for (int s = 14; s <= 40; s++) begin
      if (size == 6'(s)) begin
        sub_index = va[s-1 -: 2];
      end
    end
  end

  assign subwin = rdata[2 + int'(sub_index)];
  assign mask = written[rd_op.stream];
  assign enabled = subwin[0] && mask[sub_index];
  assign crosses = ({1'b0, va[11:0]} + {5'd0, rd_op.len}) > 13'd4095;

  always_comb begin
    if (outside) begin
      check_cause = CAUSE_WINDOW;
    end else if (!enabled) begin
      check_cause = CAUSE_SUBWINDOW;
    end else if (crosses) begin
      check_cause = CAUSE_PAGE_CROSS;
    end else begin
      check_cause = 3'd0;
    end
  end

  assign paged = subwin[1];
  assign linear_key = subwin[3:2];
  assign stream_key = desc_lo[0];
  assign desc_stash = desc_lo[55:48];
  assign desc_cache = desc_lo[57:56];
  assign desc_root = desc_hi[55:28];

  // linear translation
  assign linear_ppn = desc_hi[27:0] | (va[39:12] & ~above_size[39:12]);

  // configuration read data
  assign cmp_reg = rd_op.addr[5:3];

  always_comb begin
    config_data = rd_op.data;
    if (rd_op.cfg_read && cmp_reg < 3'd6) begin
      config_data = rdata[cmp_reg];
    end
  end

endmodule
