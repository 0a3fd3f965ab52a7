// Fault record, interrupt and the invalidation sweep counter.
module iommu_config (
  input  logic        clk,
  input  logic        rst_n,

  // fault to egress at ORD
  input  logic        fault_event,
  input  logic [7:0]  fault_stream,
  input  logic [47:0] fault_addr,
  input  logic [2:0]  fault_cause,

  // configuration write of FAULT_STATUS at rd
  input  logic        status_clear,

  // sweep
  input  logic        sweep_start,
  input  logic        sweep_issue,
  output logic        sweep_active,
  output logic [7:0]  sweep_step,

  output logic [63:0] fault_status_word,
  output logic [63:0] fault_addr_word,
  output logic        irq
);

  logic        record_valid;
  logic        overflow;
  logic [2:0]  cause;
  logic [7:0]  stream;
  logic [47:0] addr;

  // fault record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      overflow <= 1'b0;
    end else if (status_clear) begin
      record_valid <= 1'b0;
      overflow <= 1'b0;
    end else if (fault_event) begin
      record_valid <= 1'b1;
      overflow <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause <= 3'd0;
      stream <= 8'd0;
      addr <= 48'd0;
    end else if (status_clear) begin
      cause <= 3'd0;
      stream <= 8'd0;
      addr <= 48'd0;
    end else if (fault_event && !record_valid) begin
      cause <= fault_cause;
      stream <= fault_stream;
      addr <= fault_addr;
    end
  end

  assign irq = record_valid;
  assign fault_status_word = {48'd0, stream, 3'd0, cause, overflow, record_valid};
  assign fault_addr_word = {16'd0, addr};

  // sweep steps 0 to 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_step <= 8'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_step <= 8'd1;
    end else if (sweep_issue) begin
      sweep_active <= sweep_step != 8'd255;
      sweep_step <= sweep_step + 8'd1;
    end
  end

endmodule
