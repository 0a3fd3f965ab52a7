// Fabric half of the walk crossing and the AXI4 read handshakes. The AR
// register loads from the address FIFO and the R beats are pushed into the
// data FIFO straight from the port. A per-ID tracker marks reads that were
// issued before the crossing last left RUN as stale, drops their beats and
// holds a new read on such an ID until the stale beat has arrived.
module iommu_walk_bridge
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  // AXI read address
  output logic        walk_arvalid,
  input  logic        walk_arready,
  output logic [39:0] walk_araddr,
  output logic [2:0]  walk_arid,

  // AXI read data
  input  logic        walk_rvalid,
  output logic        walk_rready,
  input  logic [2:0]  walk_rid,
  input  logic        walk_rlast,

  // address FIFO, read side
  output logic        ar_pop,
  input  logic [42:0] ar_data,
  input  logic        ar_empty,
  input  logic        ar_remote_zero,
  output logic        ar_clear,

  // data FIFO, write side
  output logic        r_push,
  output logic        r_write,
  output logic        r_keep,
  input  logic [3:0]  r_level,
  input  logic        r_remote_zero,
  output logic        r_clear,

  // crossing state
  input  logic [1:0]  core_state,
  output logic [1:0]  fabric_state
);

  // crossing state, fabric half
  logic [1:0] state;
  logic [1:0] state_next;
  logic [1:0] other;
  logic       run;

  // the synchronizer resets to RUN, so STOP is left only on the real state
  sync_2ff #(.WIDTH(2)) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_state),
    .q     (other)
  );

  assign ar_clear = state == CROSS_STOP && other != CROSS_RUN;
  assign r_clear = ar_clear;

  always_comb begin
    state_next = state;
    case (state)
      CROSS_STOP: begin
        if (other != CROSS_RUN) begin
          state_next = CROSS_CLR;
        end
      end
      CROSS_CLR: begin
        if ((other == CROSS_CLR || other == CROSS_READY) && ar_remote_zero && r_remote_zero) begin
          state_next = CROSS_READY;
        end
      end
      CROSS_READY: begin
        if (other == CROSS_READY || other == CROSS_RUN) begin
          state_next = CROSS_RUN;
        end
      end
      default: begin
        if (other == CROSS_STOP) begin
          state_next = CROSS_STOP;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CROSS_STOP;
    end else begin
      state <= state_next;
    end
  end

  assign fabric_state = state;
  assign run = state == CROSS_RUN;

  // stale-ID tracker
  logic [7:0] outstanding;
  logic [7:0] stale;
  logic [7:0] outstanding_next;
  logic [7:0] ar_sent;
  logic [7:0] r_done;
  logic       leaving_run;
  logic       ar_valid;
  logic       ar_marked;
  logic [39:0] ar_addr;
  logic [2:0] ar_id;
  logic       rready;
  logic       handshake;
  logic       r_accept;

  assign handshake = ar_valid && walk_arready;
  assign r_accept = walk_rvalid && rready;
  assign leaving_run = run && state_next != CROSS_RUN;

  for (genvar i = 0; i < 8; i++) begin : g_id
    assign ar_sent[i] = handshake && ar_id == 3'(i);
    assign r_done[i] = r_accept && walk_rlast && walk_rid == 3'(i);
  end

  assign outstanding_next = (outstanding & ~r_done) | ar_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
      stale <= 8'd0;
    end else begin
      outstanding <= outstanding_next;
      stale <= (stale & ~r_done) | (run && !ar_marked ? 8'd0 : ar_sent) | (leaving_run ? outstanding_next : 8'd0);
    end
  end

  // AR register
  logic load;

  assign load = run && !ar_empty && !ar_valid && !stale[ar_data[42:40]];
  assign ar_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (load) begin
      ar_valid <= 1'b1;
    end else if (handshake) begin
      ar_valid <= 1'b0;
    end
  end

  // stale mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_marked <= 1'b0;
    end else if (leaving_run && (load || (ar_valid && !handshake))) begin
      ar_marked <= 1'b1;
    end else if (handshake) begin
      ar_marked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_addr <= 40'd0;
      ar_id <= 3'd0;
    end else if (load) begin
      ar_addr <= ar_data[39:0];
      ar_id <= ar_data[42:40];
    end
  end

  assign walk_arvalid = ar_valid && rst_pin_n && rst_n;
  assign walk_araddr = ar_addr;
  assign walk_arid = ar_id;

  // R beats; outside RUN every beat is taken and dropped
  assign r_push = rst_n && run && r_accept && !stale[walk_rid];
  assign r_write = run && rready;
  assign r_keep = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready <= 1'b0;
    end else begin
      rready <= state_next != CROSS_RUN || (r_level + 4'(r_push)) < 4'd8;
    end
  end

  assign walk_rready = rready && rst_pin_n && rst_n;

endmodule
