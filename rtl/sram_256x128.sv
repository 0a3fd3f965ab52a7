// Wrapper of the 256x128 macro
module sram_256x128 (
  input  logic        clk,
  input  logic        ce,
  input  logic        test_enable,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock pin draws its internal power on every edge, access or
  // not, so the clock reaches it only at edges with ce high (and throughout
  // scan shift). ce_in stays on ce, so the macro's own behaviour is as before.
  logic gated_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

endmodule
