// Larvikite-IOMMU top: unit instances, reset synchronizers and the two
// asynchronous FIFOs of the walk crossing.
module iommu
  import iommu_pkg::*;
#(
  parameter int MISS_ENTRIES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [47:0] req_addr,
  input  logic [7:0]  req_stream,
  input  logic        req_write,
  input  logic [7:0]  req_len,
  input  logic        req_ordered,
  input  logic [63:0] req_data,

  // egress port
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [1:0]  egr_kind,
  output logic [2:0]  egr_status,
  output logic [39:0] egr_addr,
  output logic [7:0]  egr_stash,
  output logic [1:0]  egr_cache,
  output logic [7:0]  egr_stream,
  output logic        egr_write,
  output logic [7:0]  egr_len,
  output logic        egr_ordered,
  output logic [63:0] egr_data,

  // walk master
  output logic        walk_arvalid,
  input  logic        walk_arready,
  output logic [39:0] walk_araddr,
  output logic [2:0]  walk_arid,
  output logic [7:0]  walk_arlen,
  output logic [2:0]  walk_arsize,
  output logic [1:0]  walk_arburst,
  output logic [3:0]  walk_arcache,
  output logic [2:0]  walk_arprot,
  input  logic        walk_rvalid,
  output logic        walk_rready,
  input  logic [63:0] walk_rdata,
  input  logic [2:0]  walk_rid,
  input  logic [1:0]  walk_rresp,
  input  logic        walk_rlast,

  // interrupt
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0] scan_out
);

  // scan chains are stitched in the netlist
  assign scan_out = 24'd0;

  // single 8-byte INCR beats
  assign walk_arlen = 8'd0;
  assign walk_arsize = 3'd3;
  assign walk_arburst = 2'd1;
  assign walk_arcache = 4'b0011;
  assign walk_arprot = 3'b001;

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_sync_n)
  );

  // pipeline
  logic                  hold_next;
  logic                  rd_want;
  logic                  rd_load;
  op_t                   rd_next;
  op_t                   rd_op;
  op_t                   cmp_op;
  op_t                   sel_op;
  sel_result_t           sel_result;

  // window results
  logic [2:0]            check_cause;
  logic                  paged;
  logic [1:0]            linear_key;
  logic                  stream_key;
  logic [7:0]            desc_stash;
  logic [1:0]            desc_cache;
  logic [27:0]           desc_root;
  logic [27:0]           linear_ppn;
  logic [63:0]           config_data;

  // miss buffer
  logic                  replay_issue;
  logic                  replay_valid;
  op_t                   replay_op;
  logic [ENTRY_BITS-1:0] free_count;
  logic                  missbuf_empty;
  logic                  egress_push;
  egress_t               egress_word;
  logic                  fault_event;

  // walker
  logic                  assign_valid;
  logic [2:0]            assign_slot;
  walk_request_t         assign_request;
  logic [WALK_SLOTS-1:0] slot_linked;
  logic [WALK_SLOTS-1:0] slot_idle;
  logic [WALK_SLOTS-1:0] slot_completing;
  logic                  walk_idle;
  logic                  fill_valid;
  logic [2:0]            fill_slot;
  logic [7:0]            fill_set;
  tlb_word_t             fill_word;
  logic                  fill_issue;
  logic                  fill_pass;
  logic [2:0]            fill_pass_slot;
  walk_result_t          walk_result;
  logic                  pc_clear_config;
  logic                  pc_clear_all;
  logic                  pc_clear_set_valid;
  logic [6:0]            pc_clear_set;

  // configuration
  logic                  sweep_start;
  logic                  sweep_issue;
  logic                  sweep_active;
  logic [7:0]            sweep_step;
  logic [63:0]           fault_status_word;
  logic [63:0]           fault_addr_word;
  logic                  status_clear;

  // crossing
  logic                  ar_push;
  logic [42:0]           ar_push_data;
  logic                  ar_full;
  logic                  ar_core_remote_zero;
  logic                  ar_core_clear;
  logic                  ar_pop;
  logic [42:0]           ar_head;
  logic                  ar_empty;
  logic                  ar_fabric_remote_zero;
  logic                  ar_fabric_clear;
  logic                  r_push;
  logic                  r_write;
  logic                  r_keep;
  logic [3:0]            r_level;
  logic                  r_fabric_remote_zero;
  logic                  r_fabric_clear;
  logic                  r_pop;
  logic [68:0]           r_head;
  logic                  r_empty;
  logic                  r_core_remote_zero;
  logic                  r_core_clear;
  logic [1:0]            core_state;
  logic [1:0]            fabric_state;

  iommu_intake u_intake (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .rst_pin_n         (core_rst_n),
    .scan_en           (scan_en),
    .hold_next         (hold_next),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_stream        (req_stream),
    .req_write         (req_write),
    .req_len           (req_len),
    .req_ordered       (req_ordered),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .cmp_op            (cmp_op),
    .sel_op            (sel_op),
    .replay_op         (replay_op),
    .replay_valid      (replay_valid),
    .free_count        (free_count),
    .missbuf_empty     (missbuf_empty),
    .replay_issue      (replay_issue),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_set          (fill_set),
    .walk_idle         (walk_idle),
    .fill_issue        (fill_issue),
    .sweep_active      (sweep_active),
    .sweep_step        (sweep_step),
    .fault_status_word (fault_status_word),
    .fault_addr_word   (fault_addr_word),
    .sweep_start       (sweep_start),
    .sweep_issue       (sweep_issue),
    .rd_want           (rd_want),
    .rd_next           (rd_next),
    .rd_load           (rd_load),
    .rd_op             (rd_op)
  );

  iommu_window u_window (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .hold_next   (hold_next),
    .rd_want     (rd_want),
    .rd_next     (rd_next),
    .rd_op       (rd_op),
    .check_cause (check_cause),
    .paged       (paged),
    .linear_key  (linear_key),
    .stream_key  (stream_key),
    .desc_stash  (desc_stash),
    .desc_cache  (desc_cache),
    .desc_root   (desc_root),
    .linear_ppn  (linear_ppn),
    .config_data (config_data)
  );

  iommu_tlb u_tlb (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .hold_next          (hold_next),
    .rd_want            (rd_want),
    .rd_next            (rd_next),
    .rd_op              (rd_op),
    .check_cause        (check_cause),
    .paged              (paged),
    .linear_key         (linear_key),
    .stream_key         (stream_key),
    .desc_stash         (desc_stash),
    .desc_cache         (desc_cache),
    .desc_root          (desc_root),
    .linear_ppn         (linear_ppn),
    .config_data        (config_data),
    .fill_set           (fill_set),
    .fill_word          (fill_word),
    .walk_result        (walk_result),
    .pc_clear_set_valid (pc_clear_set_valid),
    .pc_clear_set       (pc_clear_set),
    .pc_clear_all       (pc_clear_all),
    .cmp_op             (cmp_op),
    .sel_op             (sel_op),
    .sel_result         (sel_result)
  );

  iommu_missbuf #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_missbuf (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hold_next       (hold_next),
    .cmp_op          (cmp_op),
    .sel_op          (sel_op),
    .sel_result      (sel_result),
    .replay_issue    (replay_issue),
    .replay_valid    (replay_valid),
    .replay_op       (replay_op),
    .free_count      (free_count),
    .empty           (missbuf_empty),
    .slot_idle       (slot_idle),
    .slot_completing (slot_completing),
    .assign_valid    (assign_valid),
    .assign_slot     (assign_slot),
    .assign_request  (assign_request),
    .slot_linked     (slot_linked),
    .fill_pass       (fill_pass),
    .fill_pass_slot  (fill_pass_slot),
    .egress_push     (egress_push),
    .egress_word     (egress_word),
    .fault_event     (fault_event)
  );

  iommu_egress u_egress (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .push        (egress_push),
    .push_word   (egress_word),
    .sel_valid   (sel_op.valid),
    .hold_next   (hold_next),
    .egr_ready   (egr_ready),
    .egr_valid   (egr_valid),
    .egr_kind    (egr_kind),
    .egr_status  (egr_status),
    .egr_addr    (egr_addr),
    .egr_stash   (egr_stash),
    .egr_cache   (egr_cache),
    .egr_stream  (egr_stream),
    .egr_write   (egr_write),
    .egr_len     (egr_len),
    .egr_ordered (egr_ordered),
    .egr_data    (egr_data)
  );

  assign status_clear = rd_load && rd_next.cfg_write && rd_next.addr[5:3] == 3'd6;

  iommu_config u_config (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fault_event       (fault_event),
    .fault_stream      (sel_op.stream),
    .fault_addr        (sel_op.addr),
    .fault_cause       (sel_result.word.status),
    .status_clear      (status_clear),
    .sweep_start       (sweep_start),
    .sweep_issue       (sweep_issue),
    .sweep_active      (sweep_active),
    .sweep_step        (sweep_step),
    .fault_status_word (fault_status_word),
    .fault_addr_word   (fault_addr_word),
    .irq               (irq)
  );

  assign pc_clear_config = rd_load && rd_next.cfg_write && rd_next.addr[5:4] == 2'd0;

  iommu_walker u_walker (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .assign_valid       (assign_valid),
    .assign_slot        (assign_slot),
    .assign_request     (assign_request),
    .slot_linked        (slot_linked),
    .slot_idle          (slot_idle),
    .slot_completing    (slot_completing),
    .walk_idle          (walk_idle),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_set           (fill_set),
    .fill_word          (fill_word),
    .fill_issue         (fill_issue),
    .fill_pass          (fill_pass),
    .fill_pass_slot     (fill_pass_slot),
    .result_slot        (rd_op.slot),
    .result             (walk_result),
    .pc_clear_config    (pc_clear_config),
    .pc_clear_all       (pc_clear_all),
    .pc_clear_set_valid (pc_clear_set_valid),
    .pc_clear_set       (pc_clear_set),
    .ar_push            (ar_push),
    .ar_data            (ar_push_data),
    .ar_full            (ar_full),
    .ar_remote_zero     (ar_core_remote_zero),
    .ar_clear           (ar_core_clear),
    .r_pop              (r_pop),
    .r_data             (r_head),
    .r_empty            (r_empty),
    .r_remote_zero      (r_core_remote_zero),
    .r_clear            (r_core_clear),
    .fabric_state       (fabric_state),
    .core_state         (core_state)
  );

  // read addresses, core to fabric
  // verilator lint_off PINCONNECTEMPTY
  async_fifo #(.WIDTH(43)) u_addr_fifo (
    .scan_en       (scan_en),
    .wclk          (core_clk),
    .w_rst_n       (core_rst_sync_n),
    .w_clear       (ar_core_clear),
    .w_push        (ar_push),
    .w_write       (ar_push),
    .w_keep        (1'b1),
    .w_data        (ar_push_data),
    .w_full        (ar_full),
    .w_level       (),
    .w_remote_zero (ar_core_remote_zero),
    .rclk          (fabric_clk),
    .r_rst_n       (fabric_rst_sync_n),
    .r_clear       (ar_fabric_clear),
    .r_pop         (ar_pop),
    .r_empty       (ar_empty),
    .r_data        (ar_head),
    .r_remote_zero (ar_fabric_remote_zero)
  );

  // read data, fabric to core, loaded straight from the port
  async_fifo #(.WIDTH(69), .LATE_PUBLISH(1)) u_data_fifo (
    .scan_en       (scan_en),
    .wclk          (fabric_clk),
    .w_rst_n       (fabric_rst_sync_n),
    .w_clear       (r_fabric_clear),
    .w_push        (r_push),
    .w_write       (r_write),
    .w_keep        (r_keep),
    .w_data        ({walk_rid, walk_rdata, walk_rresp}),
    .w_full        (),
    .w_level       (r_level),
    .w_remote_zero (r_fabric_remote_zero),
    .rclk          (core_clk),
    .r_rst_n       (core_rst_sync_n),
    .r_clear       (r_core_clear),
    .r_pop         (r_pop),
    .r_empty       (r_empty),
    .r_data        (r_head),
    .r_remote_zero (r_core_remote_zero)
  );
  // verilator lint_on PINCONNECTEMPTY

  iommu_walk_bridge u_walk_bridge (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .rst_pin_n      (fabric_rst_n),
    .walk_arvalid   (walk_arvalid),
    .walk_arready   (walk_arready),
    .walk_araddr    (walk_araddr),
    .walk_arid      (walk_arid),
    .walk_rvalid    (walk_rvalid),
    .walk_rready    (walk_rready),
    .walk_rid       (walk_rid),
    .walk_rlast     (walk_rlast),
    .ar_pop         (ar_pop),
    .ar_data        (ar_head),
    .ar_empty       (ar_empty),
    .ar_remote_zero (ar_fabric_remote_zero),
    .ar_clear       (ar_fabric_clear),
    .r_push         (r_push),
    .r_write        (r_write),
    .r_keep         (r_keep),
    .r_level        (r_level),
    .r_remote_zero  (r_fabric_remote_zero),
    .r_clear        (r_fabric_clear),
    .core_state     (core_state),
    .fabric_state   (fabric_state)
  );

endmodule
