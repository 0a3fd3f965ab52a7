// Eight-entry asynchronous FIFO with Gray pointers. Each side clears its
// own pointer only on request of its crossing state machine, never on a
// domain reset, and reports whether the other side's synchronized pointer
// reads zero so that both halves can restart from a common empty state.
//
// Pointers and words have no reset, and the other side keeps reading them
// while this side's domain is reset, so each edge must move a pointer and
// write its word on one decision. With LATE_PUBLISH = 0, w_push, w_clear,
// r_pop and r_clear must come from registers of their own domain alone.
// With LATE_PUBLISH = 1, w_push may hold port inputs and reset terms that
// change between edges. Each edge then writes the next free word whenever
// w_write, a registered superset of w_push, is high and the pushes taken
// leave a word free. A single flop takes w_push, and a second flop takes its output at the
// next edge only while w_keep is high. Only that second flop moves the
// pointer that the read side sees, one edge later still. w_keep must be
// low at the edge after any edge at which w_push may have changed, so a
// push whose inputs a reset may have changed is never shown.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter bit LATE_PUBLISH = 0
) (
  input  logic             scan_en,

  // write side
  input  logic             wclk,
  input  logic             w_rst_n,
  input  logic             w_clear,
  input  logic             w_push,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             w_write,
  input  logic             w_keep,
  // verilator lint_on UNUSEDSIGNAL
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
  logic [3:0]       r_bin_next;
  logic [3:0]       r_gray_synced;
  logic [3:0]       w_gray_synced;
  logic [3:0]       r_bin_synced;
  logic [WIDTH-1:0] storage [8];
  logic [7:0]       word_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]       w_free;
  // verilator lint_on UNUSEDSIGNAL
  logic             w_word_enable;

  if (LATE_PUBLISH) begin : g_late
    // w_bin counts the pushes taken up to the edge before last, w_taken
    // says whether the last edge took one, and w_kept whether that push
    // is to be shown; w_pub_bin and w_gray are the pointer shown
    logic       w_taken;
    logic       w_kept;
    logic [3:0] w_pub_bin;
    logic [3:0] w_pub_next;

    assign w_free = w_bin + 4'(w_taken);
    assign w_pub_next = w_pub_bin + 4'd1;

    always_ff @(posedge wclk) begin
      w_taken <= w_push && !w_clear;
      w_kept <= w_taken && w_keep && !w_clear;
    end

    always_ff @(posedge wclk) begin
      if (w_clear) begin
        w_bin <= 4'd0;
        w_pub_bin <= 4'd0;
        w_gray <= 4'd0;
      end else begin
        w_bin <= w_free;
        if (w_kept) begin
          w_pub_bin <= w_pub_next;
          w_gray <= w_pub_next ^ (w_pub_next >> 1);
        end
      end
    end

    assign w_level = w_free - r_bin_synced;
    assign w_full = w_level[3];
    assign w_word_enable = w_write && !w_full;
  end else begin : g_direct
    logic [3:0] w_bin_next;

    assign w_free = w_bin;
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

    assign w_word_enable = w_push;
    assign w_level = w_bin - r_bin_synced;
    assign w_full = w_gray == {~r_gray_synced[3:2], r_gray_synced[1:0]};
  end

  // storage words
  for (genvar i = 0; i < 8; i++) begin : g_word
    clock_gate u_word_cg (
      .clk         (wclk),
      .enable      (w_word_enable && w_free[2:0] == i[2:0]),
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

  // level and empty
  assign r_bin_synced[3] = r_gray_synced[3];
  assign r_bin_synced[2] = r_bin_synced[3] ^ r_gray_synced[2];
  assign r_bin_synced[1] = r_bin_synced[2] ^ r_gray_synced[1];
  assign r_bin_synced[0] = r_bin_synced[1] ^ r_gray_synced[0];

  assign w_remote_zero = r_gray_synced == 4'd0;

  assign r_empty = r_gray == w_gray_synced;
  assign r_remote_zero = w_gray_synced == 4'd0;

endmodule
