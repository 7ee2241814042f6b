// Static neighbourhood pattern-sensitive fault: the base cell is pulled to 1 while it holds 0,
// the adjacent bits of its own word hold 1 and the same bit of the words above and below
// holds 0. Only the column stripe background sets up that pattern.
module sram_fault;

  localparam ADDRESS = `FAULT_DEPTH / 2 + 4;
  localparam BIT = `FAULT_WIDTH / 2;

  reg base;
  reg north;
  reg south;
  reg west;
  reg east;

  always @(negedge `FAULT_CORE.CLK_MUX) begin
    base = `FAULT_CORE.memory[ADDRESS][BIT];
    north = `FAULT_CORE.memory[ADDRESS - 1][BIT];
    south = `FAULT_CORE.memory[ADDRESS + 1][BIT];
    west = `FAULT_CORE.memory[ADDRESS][BIT - 1];
    east = `FAULT_CORE.memory[ADDRESS][BIT + 1];
    if (base === 1'b0 && north === 1'b0 && south === 1'b0 && west === 1'b1 && east === 1'b1)
      `FAULT_CORE.memory[ADDRESS][BIT] = 1'b1;
  end

endmodule
