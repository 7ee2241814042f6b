// Counts how far each restart entry runs ahead of its sensor's next result at the decimator, and
// the closest two results of one sensor
module restart_probe;

  demod_tb bench ();

  wire       lookup_valid = bench.dut.u_result_path.u_decimator.lookup_valid;
  wire       lookup_restart = bench.dut.u_result_path.u_decimator.lookup_restart;
  wire [7:0] lookup_sensor = bench.dut.u_result_path.u_decimator.lookup_sensor;

  longint entry_cycle [256];
  int     ahead [0:16];
  int     later = 0;
  longint result_cycle [256];
  longint closest = 1 << 30;

  initial begin
    for (int n = 0; n < 256; n++) begin
      entry_cycle[n] = -1;
      result_cycle[n] = -1;
    end
    for (int k = 0; k <= 16; k++)
      ahead[k] = 0;
  end

  always @(posedge bench.core_clk) begin
    if (lookup_valid && !lookup_restart) begin
      if (result_cycle[lookup_sensor] >= 0 && bench.core_cycle - result_cycle[lookup_sensor] < closest)
        closest = bench.core_cycle - result_cycle[lookup_sensor];
      result_cycle[lookup_sensor] = bench.core_cycle;
    end
    if (lookup_valid && lookup_restart) begin
      entry_cycle[lookup_sensor] = bench.core_cycle;
    end else if (lookup_valid && entry_cycle[lookup_sensor] >= 0) begin
      if (bench.core_cycle - entry_cycle[lookup_sensor] <= 16)
        ahead[bench.core_cycle - entry_cycle[lookup_sensor]]++;
      else
        later++;
      $display("RACE sensor %0d result %0d cycles after its restart entry", lookup_sensor,
               bench.core_cycle - entry_cycle[lookup_sensor]);
      entry_cycle[lookup_sensor] = -1;
    end
  end

  final begin
    for (int k = 1; k <= 16; k++) begin
      if (ahead[k] > 0)
        $display("RACE restart entries %0d cycles ahead of their sensor's result: %0d", k, ahead[k]);
    end
    $display("RACE restart entries more than 16 cycles ahead: %0d", later);
    $display("RACE COUNT k2=%0d k4=%0d", ahead[2], ahead[4]);
    $display("RACE SPACING %0d", closest);
  end

endmodule
