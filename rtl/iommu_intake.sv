// Request intake and op select. Requests land in a two-entry skid whose
// storage loads straight from the port, and the skid head is the IN stage.
// In every cycle without hold one op enters rd, in the priority fill, replay,
// sweep step, skid head, with translations limited by miss-buffer credits and
// configuration packets issued only into an empty pipeline and miss buffer.
module iommu_intake
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,
  input  logic                  scan_en,
  input  logic                  hold_next,

  // request port
  input  logic                  req_valid,
  input  logic [1:0]            req_kind,
  input  logic [47:0]           req_addr,
  input  logic [7:0]            req_stream,
  input  logic                  req_write,
  input  logic [7:0]            req_len,
  input  logic                  req_ordered,
  input  logic [63:0]           req_data,
  output logic                  req_ready,

  // later stages
  // verilator lint_off UNUSEDSIGNAL
  input  op_t                   cmp_op,
  input  op_t                   sel_op,
  input  op_t                   replay_op,
  // verilator lint_on UNUSEDSIGNAL

  // miss buffer
  input  logic                  replay_valid,
  input  logic [ENTRY_BITS-1:0] free_count,
  input  logic                  missbuf_empty,
  output logic                  replay_issue,

  // walker
  input  logic                  fill_valid,
  input  logic [2:0]            fill_slot,
  input  logic [7:0]            fill_set,
  input  logic                  walk_idle,
  output logic                  fill_issue,

  // configuration
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_step,
  input  logic [63:0]           fault_status_word,
  input  logic [63:0]           fault_addr_word,
  output logic                  sweep_start,
  output logic                  sweep_issue,

  // rd stage
  output logic                  rd_want,
  output op_t                   rd_next,
  output logic                  rd_load,
  output op_t                   rd_op
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] addr;
    logic [7:0]  stream;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [63:0] data;
  } request_t;

  (* keep = "true" *) logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // skid
  request_t   skid [2];
  logic [1:0] skid_clk;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_ptr;
  logic       read_ptr;
  logic       ready;
  logic       accept;
  logic       pop;
  request_t   head;
  logic       head_valid;

  assign accept = req_valid && ready && rst_n;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    request_t word;

    clock_gate u_skid_cg (
      .clk         (clk),
      .enable      (accept && write_ptr == i[0]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      word.kind <= req_kind;
      word.addr <= req_addr;
      word.stream <= req_stream;
      word.write <= req_write;
      word.len <= req_len;
      word.ordered <= req_ordered;
      word.data <= req_data;
    end

    assign skid[i] = word;
  end

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      ready <= count_next < 2'd2;
    end
  end

  // no transfer at an edge at which the synchronized reset clears the skid
  assign req_ready = ready && rst_pin_n && rst_n;
  assign head = skid[read_ptr];
  assign head_valid = count != 2'd0;

  // issue conditions
  logic       config_busy;
  logic [1:0] new_in_flight;
  logic       credit_ok;
  logic       pipe_empty;
  logic       head_is_sweep;
  logic       xlate_ok;
  logic       config_ok;
  logic       pick_fill;
  logic       pick_replay;
  logic       pick_sweep;
  logic       pick_head;
  logic       last_step;

  assign config_busy = (rd_op.valid && (rd_op.cfg_write || rd_op.cfg_read || rd_op.inv_page || rd_op.sweep))
                    || (cmp_op.valid && (cmp_op.cfg_write || cmp_op.cfg_read || cmp_op.inv_page || cmp_op.sweep))
                    || (sel_op.valid && (sel_op.cfg_write || sel_op.cfg_read || sel_op.inv_page || sel_op.sweep));
  assign new_in_flight = 2'(rd_op.valid && rd_op.xlate && !rd_op.replay)
                       + 2'(cmp_op.valid && cmp_op.xlate && !cmp_op.replay)
                       + 2'(sel_op.valid && sel_op.xlate && !sel_op.replay);
  assign credit_ok = {3'd0, new_in_flight} < free_count;
  assign pipe_empty = !rd_op.valid && !cmp_op.valid && !sel_op.valid;
  assign head_is_sweep = head.kind == 2'd3 && head.data[1:0] != 2'd0;
  assign xlate_ok = head_valid && head.kind == 2'd0 && !sweep_active && !config_busy && credit_ok;
  assign config_ok = head_valid && head.kind != 2'd0 && !sweep_active && pipe_empty && missbuf_empty && walk_idle && !fill_valid;
  assign last_step = sweep_step == 8'd255;

  assign pick_fill = fill_valid;
  assign pick_replay = !fill_valid && replay_valid;
  assign pick_sweep = !fill_valid && !replay_valid && sweep_active;
  assign pick_head = !fill_valid && !replay_valid && !sweep_active && (xlate_ok || config_ok);

  assign rd_want = pick_fill || pick_replay || pick_sweep || pick_head;
  assign rd_load = rd_want && !hold && rst_n;

  assign pop = (rd_load && pick_head && !head_is_sweep) || (rd_load && pick_sweep && last_step);
  assign replay_issue = rd_load && pick_replay;
  assign fill_issue = rd_load && pick_fill;
  assign sweep_start = rd_load && pick_head && head_is_sweep;
  assign sweep_issue = rd_load && pick_sweep;

  // op entering rd
  always_comb begin
    rd_next = '0;
    rd_next.valid = 1'b1;
    if (pick_fill) begin
      rd_next.fill = 1'b1;
      rd_next.set = fill_set;
      rd_next.slot = fill_slot;
    end else if (pick_replay) begin
      rd_next = replay_op;
      rd_next.valid = 1'b1;
      rd_next.set = replay_op.addr[19:12] ^ replay_op.stream;
    end else begin
      rd_next.addr = head.addr;
      rd_next.stream = head.stream;
      rd_next.write = head.write;
      rd_next.len = head.len;
      rd_next.ordered = head.ordered;
      rd_next.data = head.data;
      rd_next.set = head.addr[19:12] ^ head.stream;
      if (pick_sweep) begin
        rd_next.sweep = 1'b1;
        rd_next.sweep_all = head.data[1];
        rd_next.sweep_last = last_step;
        rd_next.set = sweep_step;
      end else begin
        case (head.kind)
          2'd0: begin
            rd_next.xlate = 1'b1;
          end
          2'd1: begin
            rd_next.cfg_write = 1'b1;
          end
          2'd2: begin
            rd_next.cfg_read = 1'b1;
            if (head.addr[5:3] == 3'd6) begin
              rd_next.data = fault_status_word;
            end else if (head.addr[5:3] == 3'd7) begin
              rd_next.data = fault_addr_word;
            end
          end
          default: begin
            if (head_is_sweep) begin
              rd_next.sweep = 1'b1;
              rd_next.sweep_first = 1'b1;
              rd_next.sweep_all = head.data[1];
              rd_next.set = 8'd0;
            end else begin
              rd_next.inv_page = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // rd register
  logic rd_valid;
  op_t  rd_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (!hold) begin
      rd_valid <= rd_want;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_body <= rd_next;
    end
  end

  always_comb begin
    rd_op = rd_body;
    rd_op.valid = rd_valid;
  end

endmodule
