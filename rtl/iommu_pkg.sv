// Shared types of the translation pipeline
package iommu_pkg;

  localparam int WALK_SLOTS = 8;
  localparam int ENTRY_BITS = 5;

  // Pipeline op, one per stage register
  typedef struct packed {
    logic                  valid;
    logic                  xlate;
    logic                  replay;
    logic                  fill;
    logic                  cfg_write;
    logic                  cfg_read;
    logic                  inv_page;
    logic                  sweep;
    logic                  sweep_first;
    logic                  sweep_last;
    logic                  sweep_all;
    logic [7:0]            set;
    logic [47:0]           addr;
    logic [7:0]            stream;
    logic                  write;
    logic [7:0]            len;
    logic                  ordered;
    logic [63:0]           data;
    logic [ENTRY_BITS-1:0] entry;
    logic                  has_walk;
    logic [2:0]            slot;
  } op_t;

  // Egress buffer word
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  status;
    logic [39:0] addr;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [7:0]  stream;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [63:0] data;
  } egress_t;

  // Walk result kept in a slot
  typedef struct packed {
    logic [27:0] ppn;
    logic [1:0]  key;
    logic [7:0]  stash;
    logic [1:0]  cache;
    logic [2:0]  cause;
  } walk_result_t;

  // Request copied into a walk slot
  typedef struct packed {
    logic [7:0]  stream;
    logic [35:0] page;
    logic [27:0] root;
    logic [7:0]  stash;
    logic [1:0]  cache;
  } walk_request_t;

  // Translation cache word
  typedef struct packed {
    logic [43:0] zero;
    logic [1:0]  key;
    logic [1:0]  cache;
    logic [7:0]  stash;
    logic [27:0] ppn;
    logic [35:0] page;
    logic [7:0]  stream;
  } tlb_word_t;

  // SEL outcome of the op in sel
  typedef struct packed {
    logic        hit;
    logic        fault;
    logic        miss;
    egress_t     word;
    logic [27:0] root;
    logic [7:0]  stash;
    logic [1:0]  cache;
  } sel_result_t;

  // Egress kinds
  localparam logic [1:0] KIND_TRANSLATED = 2'd0;
  localparam logic [1:0] KIND_FAULTED = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Fault causes
  localparam logic [2:0] CAUSE_WINDOW = 3'd1;
  localparam logic [2:0] CAUSE_SUBWINDOW = 3'd2;
  localparam logic [2:0] CAUSE_PAGE_CROSS = 3'd3;
  localparam logic [2:0] CAUSE_KEY = 3'd4;
  localparam logic [2:0] CAUSE_INVALID = 3'd5;
  localparam logic [2:0] CAUSE_AXI_ERROR = 3'd6;
  localparam logic [2:0] CAUSE_ABORTED = 3'd7;

  // Crossing states, Gray coded
  localparam logic [1:0] CROSS_STOP = 2'b01;
  localparam logic [1:0] CROSS_CLR = 2'b11;
  localparam logic [1:0] CROSS_READY = 2'b10;
  localparam logic [1:0] CROSS_RUN = 2'b00;

  // Key check on the two-bit page key and the one-bit stream key
  function automatic logic key_allows(input logic [1:0] page_key, input logic stream_key, input logic write);
    logic read_ok;
    logic write_ok;
    read_ok = !(page_key == 2'b00 && stream_key);
    write_ok = (page_key == 2'b10) || (!stream_key && page_key != 2'b11);
    return write ? write_ok : read_ok;
  endfunction

endpackage
