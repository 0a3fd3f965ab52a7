// Scan shift through every chain of the gate-level netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 100ps;

  `include "scan_chains.svh"

  // Each chain is loaded once and then shifted out in full
  localparam int SHIFTS = 2 * LONGEST + 1;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              fabric_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift clocks at 100 MHz
  // fabric_clk rises 2.5 ns after core_clk, so a chain that passes from a
  // core flop to a fabric flop loses a stage and fails.
  initial begin
    #5;
    forever begin
      core_clk = 1'b1;
      #5 core_clk = 1'b0;
      #5;
    end
  end

  initial begin
    #7.5;
    forever begin
      fabric_clk = 1'b1;
      #5 fabric_clk = 1'b0;
      #5;
    end
  end

  // Patterns
  // scan_in changes on about one shift in eight, so the flops and the logic
  // behind them toggle as seldom. That logic takes most of the simulation
  // time (54 s, against 129 s with a new random bit on every shift).
  logic [SHIFTS-1:0] sent [CHAINS];
  logic [31:0]       state [CHAINS];
  logic              level [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Results
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  // scan_in changes 5 ns before the core edge and scan_out is sampled 1 ns
  // before it, after both clocks' previous edges.
  initial begin
    logic expected;
    int   length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      level[chain] = 1'b0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        level[chain] = level[chain] ^ (state[chain][2:0] == 3'd0);
        sent[chain][shift] = level[chain];
        scan_in[chain] = level[chain];
      end

      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (length > 0 && shift >= length) begin
          expected = sent[chain][shift - length] ^ chain_invert(chain);
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
      #6;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (length > 0 && wrong[chain] == 0) begin
        $display("chain %0d: pass, %0d flops, %0d bits compared", chain, length, SHIFTS - length);
      end else if (length > 0) begin
        $display("chain %0d: FAIL, %0d of %0d bits wrong, the first after %0d shifts (expected %b, got %b)",
                 chain, wrong[chain], SHIFTS - length, first_wrong[chain], first_expected[chain],
                 first_seen[chain]);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
