// Types and field formats shared by the testbench files
`timescale 1ns/1ps

package iommu_tb_pkg;

  // Request and egress kinds
  localparam logic [1:0] KIND_TRANSLATE  = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE  = 2'd1;
  localparam logic [1:0] KIND_CFG_READ   = 2'd2;
  localparam logic [1:0] KIND_INVALIDATE = 2'd3;

  localparam logic [1:0] EGR_TRANSLATED = 2'd0;
  localparam logic [1:0] EGR_FAULTED    = 2'd1;
  localparam logic [1:0] EGR_CONFIG     = 2'd2;

  // Configuration registers
  localparam int REG_DESC_LO      = 0;
  localparam int REG_DESC_HI      = 1;
  localparam int REG_SUBWIN0      = 2;
  localparam int REG_FAULT_STATUS = 6;
  localparam int REG_FAULT_ADDR   = 7;

  // Invalidation scopes
  localparam logic [1:0] SCOPE_PAGE   = 2'd0;
  localparam logic [1:0] SCOPE_STREAM = 2'd1;
  localparam logic [1:0] SCOPE_ALL    = 2'd2;

  // Fault causes
  localparam logic [2:0] CAUSE_WINDOW   = 3'd1;
  localparam logic [2:0] CAUSE_SUBWIN   = 3'd2;
  localparam logic [2:0] CAUSE_CROSSING = 3'd3;
  localparam logic [2:0] CAUSE_KEY      = 3'd4;
  localparam logic [2:0] CAUSE_INVALID  = 3'd5;
  localparam logic [2:0] CAUSE_AXI      = 3'd6;
  localparam logic [2:0] CAUSE_ABORT    = 3'd7;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // How a walk outcome is judged around a fabric reset
  typedef enum logic [1:0] {
    EXPECT_EXACT,
    EXPECT_ABORT_ALLOWED,
    EXPECT_ABORT
  } expect_mode_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] addr;
    logic [7:0]  stream;
    logic        write;
    logic [7:0]  len;
    logic        ordered;
    logic [63:0] data;
  } request_t;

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

  // Xorshift source. A class keeps Verilator from copying it into every caller.
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      reseed(seed);
    endfunction

    function void reseed(longint seed);
      state = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'h8cb9_2ba7_2f3d_8dd7;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function logic chance(int percent);
      return int'(next() % 64'd100) < percent;
    endfunction
  endclass

  // Key table: page key against stream key, DMA read as load, write as store
  function automatic logic key_allows(logic [1:0] page_key, logic stream_key, logic write);
    case (page_key)
      2'b00: return !stream_key;
      2'b01: return !stream_key || !write;
      2'b10: return 1'b1;
      default: return !write;
    endcase
  endfunction

  // Descriptor low word
  function automatic logic [63:0] desc_lo(logic key, int size, logic [47:0] base, logic [7:0] stash,
                                          logic [1:0] cache);
    logic [63:0] word;
    word = '0;
    word[0] = key;
    word[6:1] = 6'(size);
    word[47:12] = base[47:12];
    word[55:48] = stash;
    word[57:56] = cache;
    return word;
  endfunction

  // Descriptor high word
  function automatic logic [63:0] desc_hi(logic [39:0] translated_base, logic [39:0] root);
    logic [63:0] word;
    word = '0;
    word[27:0] = translated_base[39:12];
    word[55:28] = root[39:12];
    return word;
  endfunction

  // Sub-window word
  function automatic logic [63:0] subwin(logic enable, logic paged, logic [1:0] key);
    logic [63:0] word;
    word = '0;
    word[0] = enable;
    word[1] = paged;
    word[3:2] = key;
    return word;
  endfunction

  // Level-two entry
  function automatic logic [63:0] pte(logic [39:0] pa, logic [1:0] key, logic cache_override,
                                      logic [1:0] cache, logic stash_override, logic [7:0] stash);
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[39:12] = pa[39:12];
    word[41:40] = key;
    word[43:42] = cache;
    word[44] = cache_override;
    word[52:45] = stash;
    word[53] = stash_override;
    return word;
  endfunction

  typedef struct {
    int           tag;
    request_t     request;
    expect_mode_t mode;
  } send_item_t;

  // Sparse table memory by 8-byte word, with injected error responses
  class sparse_memory;
    logic [63:0] words [logic [36:0]];
    logic [1:0]  inject [logic [36:0]];

    function void write_word(logic [39:0] address, logic [63:0] data);
      words[address[39:3]] = data;
    endfunction

    function logic [63:0] read_word(logic [39:0] address);
      if (words.exists(address[39:3]))
        return words[address[39:3]];
      return '0;
    endfunction

    function logic [1:0] response_of(logic [39:0] address);
      if (inject.exists(address[39:3]))
        return inject[address[39:3]];
      return RESP_OKAY;
    endfunction

    function void set_inject(logic [39:0] address, logic [1:0] resp);
      if (resp == RESP_OKAY)
        inject.delete(address[39:3]);
      else
        inject[address[39:3]] = resp;
    endfunction
  endclass

  // Requests for the driver queue, and the page tables they walk
  class request_factory;
    random_source random;
    sparse_memory memory;
    send_item_t   queue [$];
    int           next_tag = 1;
    int           offset_counter = 0;
    logic [39:0]  table_next = 40'h00_8000_0000;
    expect_mode_t default_mode = EXPECT_EXACT;

    function new(random_source random, sparse_memory memory);
      this.random = random;
      this.memory = memory;
    endfunction

    function int send(request_t request, expect_mode_t mode);
      send_item_t item;
      item.tag = next_tag++;
      item.request = request;
      item.mode = mode;
      queue.push_back(item);
      return item.tag;
    endfunction

    // A fresh offset within the page keeps outstanding requests apart
    function logic [11:0] fresh_offset();
      offset_counter = (offset_counter + 1) % 512;
      return 12'(offset_counter * 8);
    endfunction

    function int translate(logic [7:0] stream, logic [47:0] va, logic write, logic ordered, int len);
      request_t request;
      request.kind = KIND_TRANSLATE;
      request.addr = va;
      request.stream = stream;
      request.write = write;
      request.ordered = ordered;
      request.len = 8'(len);
      request.data = random.next();
      return send(request, default_mode);
    endfunction

    function int access(logic [7:0] stream, logic [47:0] page, logic write, logic ordered);
      return translate(stream, {page[47:12], fresh_offset()}, write, ordered, random.range(0, 7));
    endfunction

    // Unused fields carry noise
    function request_t config_request(logic [1:0] kind, logic [7:0] stream, int index);
      request_t    request;
      logic [63:0] noise;
      noise = random.next();
      request.kind = kind;
      request.addr = {noise[47:6], 3'(index), noise[50:48]};
      request.stream = stream;
      request.write = noise[51];
      request.ordered = noise[52];
      request.len = noise[60:53];
      request.data = random.next();
      return request;
    endfunction

    function int config_write(logic [7:0] stream, int index, logic [63:0] data);
      request_t request;
      request = config_request(KIND_CFG_WRITE, stream, index);
      request.data = data;
      return send(request, EXPECT_EXACT);
    endfunction

    function int config_read(logic [7:0] stream, int index);
      return send(config_request(KIND_CFG_READ, stream, index), EXPECT_EXACT);
    endfunction

    function int invalidate(logic [1:0] scope, logic [7:0] stream, logic [47:0] page);
      request_t request;
      request = config_request(KIND_INVALIDATE, stream, 0);
      request.data[1:0] = (scope == SCOPE_ALL) ? 2'(random.range(2, 3)) : scope;
      if (scope == SCOPE_PAGE)
        request.addr[47:12] = page[47:12];
      return send(request, EXPECT_EXACT);
    endfunction

    function logic [39:0] new_table();
      table_next += 40'h1000;
      return table_next;
    endfunction

    // Level-one entry with noise in the ignored bits
    function logic [63:0] level_one_entry(logic [39:0] table_address, logic valid);
      logic [63:0] noise;
      noise = random.next();
      return {noise[63:40], table_address[39:12], noise[11:1], valid};
    endfunction

    function logic [39:0] level_two_address(logic [39:0] root, logic [47:0] va);
      logic [63:0] level_one;
      level_one = memory.read_word({root[39:12], va[29:21], 3'b000});
      return {level_one[39:12], va[20:12], 3'b000};
    endfunction

    // Map a page, creating its level-two table when needed
    function void map_page(logic [39:0] root, logic [47:0] va, logic [63:0] entry);
      logic [63:0] level_one;
      logic [63:0] noise;
      level_one = memory.read_word({root[39:12], va[29:21], 3'b000});
      if (!level_one[0]) begin
        level_one = level_one_entry(new_table(), 1'b1);
        memory.write_word({root[39:12], va[29:21], 3'b000}, level_one);
      end
      noise = random.next();
      entry[63:54] = noise[63:54];
      entry[11:1] = noise[11:1];
      memory.write_word({level_one[39:12], va[20:12], 3'b000}, entry);
    endfunction

    // Descriptor words in the order software writes them
    function void configure_stream(logic [7:0] stream, logic key, int size, logic [47:0] base, logic [7:0] stash,
                                   logic [1:0] cache, logic [39:0] translated_base, logic [39:0] root,
                                   logic [63:0] sub0, logic [63:0] sub1, logic [63:0] sub2, logic [63:0] sub3);
      void'(config_write(stream, REG_DESC_LO, desc_lo(key, size, base, stash, cache)));
      void'(config_write(stream, REG_SUBWIN0, sub0));
      void'(config_write(stream, REG_SUBWIN0 + 1, sub1));
      void'(config_write(stream, REG_SUBWIN0 + 2, sub2));
      void'(config_write(stream, REG_SUBWIN0 + 3, sub3));
      void'(config_write(stream, REG_DESC_HI, desc_hi(translated_base, root)));
    endfunction

    // Page number of the index-th pool page, in distinct cache sets of its stream
    function logic [47:0] pool_address(logic [47:0] base, int size, int sub_mask, int index);
      logic [47:0] va;
      int          sub;
      do
        sub = random.range(0, 3);
      while (!sub_mask[sub]);
      va = base | (48'(sub) << (size - 2));
      if (size >= 26) begin
        va[22:21] = 2'(random.range(0, 3));
        va[20] = 1'(random.range(0, 1));
        va[19:12] = 8'(index * 5 + 3);
      end else if (size >= 22)
        va[19:12] = 8'(index * 5 + 3);
      else
        va[17:12] = 6'(index * 7 + 1);
      return va;
    endfunction

    function logic [63:0] random_pte(logic [1:0] key);
      logic [63:0] noise;
      noise = random.next();
      return pte({noise[27:0], 12'b0}, key, noise[30], noise[32:31], noise[33], noise[41:34]);
    endfunction
  endclass

  // Messages for failed checks, empty when the check holds
  class judge;
    static function string result(logic exists, egress_t egress, logic [1:0] kind, logic [2:0] status, string what,
                                  int tag);
      if (!exists)
        return $sformatf("%s: tag %0d has no result", what, tag);
      if (egress.kind != kind || egress.status != status)
        return $sformatf("%s: tag %0d left with kind %0d status %0d, expected kind %0d status %0d", what, tag,
                         egress.kind, egress.status, kind, status);
      return "";
    endfunction

    static function string reads(int seen, int expected, logic [39:0] address, string what);
      if (seen != expected)
        return $sformatf("%s: %0d reads of %010h, expected %0d", what, seen, address, expected);
      return "";
    endfunction
  endclass

  function automatic string egress_text(egress_t egress);
    return $sformatf("kind %0d status %0d addr %010h stash %02h cache %0d stream %0d write %0d len %0d ordered %0d data %016h",
                     egress.kind, egress.status, egress.addr, egress.stash, egress.cache, egress.stream,
                     egress.write, egress.len, egress.ordered, egress.data);
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("kind %0d addr %012h stream %0d write %0d len %0d ordered %0d data %016h",
                     request.kind, request.addr, request.stream, request.write, request.len,
                     request.ordered, request.data);
  endfunction

endpackage
