// Re-base shift and dump anchor of the decimator before and after commit 3c26532
module rebase_shift (
  input wire        at_dump,
  input wire [5:0]  anchor,
  input wire [33:0] window_sum
);

  // Cycle-6 lines taken from each version of decimator.v by rebase.sh
`include "rebase_before.vh"
`include "rebase_after.vh"

  always @(*) begin
    assert (after_anchor_shift == before_anchor_shift);
    assert (after_kept_anchor == before_kept_anchor);
  end

endmodule
