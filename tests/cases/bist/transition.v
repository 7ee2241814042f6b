// Transition fault: one cell of the target macro cannot rise from 0 to 1
module sram_fault;

  localparam ADDRESS = `FAULT_DEPTH / 2 - 5;
  localparam BIT = `FAULT_WIDTH / 2 - 2;

  reg held = 1'bx;

  always @(negedge `FAULT_CORE.CLK_MUX) begin
    if (held === 1'b0 && `FAULT_CORE.memory[ADDRESS][BIT] === 1'b1)
      `FAULT_CORE.memory[ADDRESS][BIT] = 1'b0;
    held = `FAULT_CORE.memory[ADDRESS][BIT];
  end

endmodule
