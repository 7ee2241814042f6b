// Idempotent coupling fault: a rise of the aggressor cell writes 0 into the victim, which
// sits in the same bit of the word below
module sram_fault;

  localparam VICTIM = `FAULT_DEPTH / 2 + 9;
  localparam AGGRESSOR = VICTIM + 1;
  localparam BIT = `FAULT_WIDTH / 2 + 3;

  reg held = 1'bx;

  always @(negedge `FAULT_CORE.CLK_MUX) begin
    if (held === 1'b0 && `FAULT_CORE.memory[AGGRESSOR][BIT] === 1'b1)
      `FAULT_CORE.memory[VICTIM][BIT] = 1'b0;
    held = `FAULT_CORE.memory[AGGRESSOR][BIT];
  end

endmodule
