// Old shared change product in cycle 4 against the new upper product, low 27 bits
module change_product (
  input wire [24:0] factor,
  input wire [9:0]  previous_time
);

  wire [15:0]        multiplier = {6'd0, previous_time};
  wire signed [40:0] shared_full = $signed(multiplier) * $signed(factor);
  wire signed [27:0] upper_full = $signed(factor[16:0]) * $signed({1'b0, previous_time});

  always @(*) begin
    if (factor[24:16] == {9{factor[16]}})
      assert (upper_full[26:0] == shared_full[26:0]);
  end

endmodule
