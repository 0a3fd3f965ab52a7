// Access duty of each SRAM macro on a bench run, for the power plan
// (make power-duty). Bound into the macro wrappers and the translation
// cache, it counts every core_clk edge at which a macro's ce is high, and
// sorts the cache ways' accesses by the op that enables them and by the
// way's valid bit at that edge. Not part of the design or of the bench.
module macro_duty_count (
  input logic clk,
  input logic ce,
  input logic gated
);
  int unsigned edges;
  int unsigned enabled;
  int unsigned pulses;
  always @(posedge clk) begin
    edges++;
    if (ce) enabled++;
  end
  // rising edges that reach the macro's clock pin
  always @(posedge gated) pulses++;
  final $display("DUTY %m edges %0d ce %0d clock_edges %0d", edges, enabled, pulses);
endmodule

module tlb_duty_count
  import iommu_pkg::*;
(
  input logic       clk,
  input logic       load,
  input op_t        rd_next,
  input logic [3:0] way_ce,
  input logic [3:0] valid_next
);
  int unsigned ways_by_kind [8];
  int unsigned invalid_ways [8];
  int unsigned loads_by_kind [8];
  string names [8] = '{"xlate_new", "xlate_replay_walked", "xlate_replay_other", "inv_page",
                        "sweep_stream", "sweep_all", "fill", "other"};
  always @(posedge clk) begin
    int k;
    if (load) begin
      if (rd_next.xlate && !rd_next.replay) k = 0;
      else if (rd_next.xlate && rd_next.has_walk) k = 1;
      else if (rd_next.xlate) k = 2;
      else if (rd_next.inv_page) k = 3;
      else if (rd_next.sweep && !rd_next.sweep_all) k = 4;
      else if (rd_next.sweep) k = 5;
      else if (rd_next.fill) k = 6;
      else k = 7;
      loads_by_kind[k]++;
      for (int w = 0; w < 4; w++) begin
        if (way_ce[w]) begin
          ways_by_kind[k]++;
          if (!valid_next[w]) invalid_ways[k]++;
        end
      end
    end
  end
  final begin
    for (int k = 0; k < 8; k++)
      $display("TLBDUTY %s loads %0d way_accesses %0d of_which_way_invalid %0d",
               names[k], loads_by_kind[k], ways_by_kind[k], invalid_ways[k]);
  end
endmodule

bind sram_256x128 macro_duty_count u_duty (.clk(clk), .ce(ce), .gated(u_macro.clk));
bind sram_256x64  macro_duty_count u_duty (.clk(clk), .ce(ce), .gated(u_macro.clk));
bind sram_128x64  macro_duty_count u_duty (.clk(clk), .ce(ce), .gated(u_macro.clk));
bind iommu_tlb tlb_duty_count u_tlb_duty (.clk(clk), .load(load), .rd_next(rd_next), .way_ce(way_ce),
                                          .valid_next(valid[rd_next.set]));

// window reads whose data the CMP checks can use: a descriptor only where
// its valid bit is set, a sub-window only where it has been written
module window_duty_count
  import iommu_pkg::*;
(
  input logic       clk,
  input logic       load,
  input op_t        rd_next,
  input logic       desc_valid_next,
  input logic [3:0] written_next
);
  int unsigned xlate_loads, desc_unused, subwin_unused;
  always @(posedge clk) begin
    if (load && rd_next.xlate) begin
      xlate_loads++;
      if (!desc_valid_next) desc_unused++;
      for (int i = 0; i < 4; i++) if (!written_next[i] || !desc_valid_next) subwin_unused++;
    end
  end
  final $display("WINDUTY xlate_loads %0d descriptor_reads_unused %0d of %0d subwindow_reads_unused %0d of %0d",
                 xlate_loads, desc_unused, xlate_loads, subwin_unused, 4 * xlate_loads);
endmodule

bind iommu_window window_duty_count u_window_duty (.clk(clk), .load(load), .rd_next(rd_next),
                                                   .desc_valid_next(desc_valid[rd_next.stream]),
                                                   .written_next(written[rd_next.stream]));
