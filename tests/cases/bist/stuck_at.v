// Stuck-at fault: one cell of the target macro holds 0 whatever is written
module sram_fault;

  localparam ADDRESS = `FAULT_DEPTH / 2 + 3;
  localparam BIT = `FAULT_WIDTH / 2 + 1;

  // The macro writes on its clock's rising edge, so the cell is fixed at the falling edge,
  // before the next read.
  always @(negedge `FAULT_CORE.CLK_MUX)
    `FAULT_CORE.memory[ADDRESS][BIT] = 1'b0;

endmodule
