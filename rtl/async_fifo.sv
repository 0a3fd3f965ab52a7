// Eight-entry asynchronous FIFO with Gray pointers. Each side clears its
// own pointer only on request of its crossing state machine, never on a
// domain reset, and reports whether the other side's synchronized pointer
// reads zero so that both halves can restart from a common empty state.
module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  // write side
  input  logic             wclk,
  input  logic             w_rst_n,
  input  logic             w_clear,
  input  logic             w_push,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_full,
  output logic [3:0]       w_level,
  output logic             w_remote_zero,

  // read side
  input  logic             rclk,
  input  logic             r_rst_n,
  input  logic             r_clear,
  input  logic             r_pop,
  output logic             r_empty,
  output logic [WIDTH-1:0] r_data,
  output logic             r_remote_zero
);

  logic [3:0]       w_bin;
  logic [3:0]       w_gray;
  logic [3:0]       r_bin;
  logic [3:0]       r_gray;
  logic [3:0]       w_bin_next;
  logic [3:0]       r_bin_next;
  logic [3:0]       r_gray_synced;
  logic [3:0]       w_gray_synced;
  logic [3:0]       r_bin_synced;
  logic [WIDTH-1:0] storage [8];
  logic [7:0]       word_clk;

  // write pointer
  assign w_bin_next = w_bin + 4'd1;

  always_ff @(posedge wclk) begin
    if (w_clear) begin
      w_bin <= 4'd0;
      w_gray <= 4'd0;
    end else if (w_push) begin
      w_bin <= w_bin_next;
      w_gray <= w_bin_next ^ (w_bin_next >> 1);
    end
  end

  // storage words
  for (genvar i = 0; i < 8; i++) begin : g_word
    clock_gate u_word_cg (
      .clk         (wclk),
      .enable      (w_push && w_bin[2:0] == i[2:0]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk[i]) begin
      word <= w_data;
    end

    assign storage[i] = word;
  end

  // read pointer
  assign r_bin_next = r_bin + 4'd1;

  always_ff @(posedge rclk) begin
    if (r_clear) begin
      r_bin <= 4'd0;
      r_gray <= 4'd0;
    end else if (r_pop) begin
      r_bin <= r_bin_next;
      r_gray <= r_bin_next ^ (r_bin_next >> 1);
    end
  end

  assign r_data = storage[r_bin[2:0]];

  // pointer crossings
  sync_2ff #(.WIDTH(4)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (w_rst_n),
    .d     (r_gray),
    .q     (r_gray_synced)
  );

  sync_2ff #(.WIDTH(4)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (r_rst_n),
    .d     (w_gray),
    .q     (w_gray_synced)
  );

  // full, level and empty
  assign r_bin_synced[3] = r_gray_synced[3];
  assign r_bin_synced[2] = r_bin_synced[3] ^ r_gray_synced[2];
  assign r_bin_synced[1] = r_bin_synced[2] ^ r_gray_synced[1];
  assign r_bin_synced[0] = r_bin_synced[1] ^ r_gray_synced[0];

  assign w_full = w_gray == {~r_gray_synced[3:2], r_gray_synced[1:0]};
  assign w_level = w_bin - r_bin_synced;
  assign w_remote_zero = r_gray_synced == 4'd0;

  assign r_empty = r_gray == w_gray_synced;
  assign r_remote_zero = w_gray_synced == 4'd0;

endmodule
