// Canceller and decimator before and after the cycle-6 and change-product retiming, side by side
//
// Both copies see the same inputs, and the SRAM read data are shared free inputs. That is sound
// because every memory access (request, write, address and the write data of a write) is
// compared, so real macros would return the same data to both copies.
module retiming_miter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        hold,
  input  wire        memory_blocked,
  input  wire [3:0]  track_valid,
  input  wire [23:0] track_slot,
  input  wire [95:0] track_phase,
  input  wire        restart_valid,
  input  wire [7:0]  restart_sensor,
  input  wire        ratio_req,
  input  wire        ratio_write,
  input  wire [7:0]  ratio_addr,
  input  wire [15:0] ratio_wdata,
  input  wire [15:0] ratio_read_data,
  input  wire [47:0] dec_a_read_data,
  input  wire [47:0] dec_b_read_data
);

  // Reset in the first cycle, free after it
  reg reset_done = 1'b0;

  always @(posedge clk)
    reset_done <= 1'b1;

  always @(*) begin
    if (!reset_done)
      assume (!rst_n);
  end

  // The bounded task resets once only, which lets its unrolling fold the reset away
`ifdef RESET_ONCE
  wire        design_rst_n = reset_done;
`else
  wire        design_rst_n = rst_n;
`endif

  // Before
  wire        before_canceller_busy;
  wire        before_lookup_valid;
  wire        before_lookup_restart;
  wire [7:0]  before_lookup_sensor;
  wire [5:0]  before_lookup_generation;
  wire [9:0]  before_lookup_time;
  wire [9:0]  before_previous_time;
  wire [23:0] before_result_phase;
  wire [26:0] before_result_remainder;
  wire        before_ratio_ack;
  wire [15:0] before_ratio_rdata;
  wire        before_ratio_request;
  wire        before_ratio_write_enable;
  wire [7:0]  before_ratio_address;
  wire [15:0] before_ratio_write_data;
  wire        before_decimator_busy;
  wire        before_word_valid;
  wire [31:0] before_word;
  wire        before_dec_a_request;
  wire        before_dec_a_write;
  wire [7:0]  before_dec_a_address;
  wire [47:0] before_dec_a_write_data;
  wire        before_dec_b_request;
  wire        before_dec_b_write;
  wire [7:0]  before_dec_b_address;
  wire [47:0] before_dec_b_write_data;

  ref_canceller_before u_canceller_before (
    .clk(clk),
    .rst_n(design_rst_n),
    .clear(clear),
    .hold(hold),
    .memory_blocked(memory_blocked),
    .busy(before_canceller_busy),
    .track_valid(track_valid),
    .track_slot(track_slot),
    .track_phase(track_phase),
    .restart_valid(restart_valid),
    .restart_sensor(restart_sensor),
    .lookup_valid(before_lookup_valid),
    .lookup_restart(before_lookup_restart),
    .lookup_sensor(before_lookup_sensor),
    .lookup_generation(before_lookup_generation),
    .lookup_time(before_lookup_time),
    .previous_time(before_previous_time),
    .result_phase(before_result_phase),
    .result_remainder(before_result_remainder),
    .ratio_req(ratio_req),
    .ratio_write(ratio_write),
    .ratio_addr(ratio_addr),
    .ratio_wdata(ratio_wdata),
    .ratio_ack(before_ratio_ack),
    .ratio_rdata(before_ratio_rdata),
    .ratio_request(before_ratio_request),
    .ratio_write_enable(before_ratio_write_enable),
    .ratio_address(before_ratio_address),
    .ratio_write_data(before_ratio_write_data),
    .ratio_read_data(ratio_read_data)
  );

  decimator_before u_decimator_before (
    .clk(clk),
    .rst_n(design_rst_n),
    .clear(clear),
    .busy(before_decimator_busy),
    .lookup_valid(before_lookup_valid),
    .lookup_restart(before_lookup_restart),
    .lookup_sensor(before_lookup_sensor),
    .lookup_generation(before_lookup_generation),
    .lookup_time(before_lookup_time),
    .previous_time(before_previous_time),
    .result_phase(before_result_phase),
    .result_remainder(before_result_remainder),
    .word_valid(before_word_valid),
    .word(before_word),
    .dec_a_request(before_dec_a_request),
    .dec_a_write(before_dec_a_write),
    .dec_a_address(before_dec_a_address),
    .dec_a_write_data(before_dec_a_write_data),
    .dec_a_read_data(dec_a_read_data),
    .dec_b_request(before_dec_b_request),
    .dec_b_write(before_dec_b_write),
    .dec_b_address(before_dec_b_address),
    .dec_b_write_data(before_dec_b_write_data),
    .dec_b_read_data(dec_b_read_data)
  );

  // After
  wire        after_canceller_busy;
  wire        after_lookup_valid;
  wire        after_lookup_restart;
  wire [7:0]  after_lookup_sensor;
  wire [5:0]  after_lookup_generation;
  wire [9:0]  after_lookup_time;
  wire [9:0]  after_previous_time;
  wire [23:0] after_result_phase;
  wire [26:0] after_result_remainder;
  wire        after_ratio_ack;
  wire [15:0] after_ratio_rdata;
  wire        after_ratio_request;
  wire        after_ratio_write_enable;
  wire [7:0]  after_ratio_address;
  wire [15:0] after_ratio_write_data;
  wire        after_decimator_busy;
  wire        after_word_valid;
  wire [31:0] after_word;
  wire        after_dec_a_request;
  wire        after_dec_a_write;
  wire [7:0]  after_dec_a_address;
  wire [47:0] after_dec_a_write_data;
  wire        after_dec_b_request;
  wire        after_dec_b_write;
  wire [7:0]  after_dec_b_address;
  wire [47:0] after_dec_b_write_data;

  ref_canceller u_canceller_after (
    .clk(clk),
    .rst_n(design_rst_n),
    .clear(clear),
    .hold(hold),
    .memory_blocked(memory_blocked),
    .busy(after_canceller_busy),
    .track_valid(track_valid),
    .track_slot(track_slot),
    .track_phase(track_phase),
    .restart_valid(restart_valid),
    .restart_sensor(restart_sensor),
    .lookup_valid(after_lookup_valid),
    .lookup_restart(after_lookup_restart),
    .lookup_sensor(after_lookup_sensor),
    .lookup_generation(after_lookup_generation),
    .lookup_time(after_lookup_time),
    .previous_time(after_previous_time),
    .result_phase(after_result_phase),
    .result_remainder(after_result_remainder),
    .ratio_req(ratio_req),
    .ratio_write(ratio_write),
    .ratio_addr(ratio_addr),
    .ratio_wdata(ratio_wdata),
    .ratio_ack(after_ratio_ack),
    .ratio_rdata(after_ratio_rdata),
    .ratio_request(after_ratio_request),
    .ratio_write_enable(after_ratio_write_enable),
    .ratio_address(after_ratio_address),
    .ratio_write_data(after_ratio_write_data),
    .ratio_read_data(ratio_read_data)
  );

  decimator u_decimator_after (
    .clk(clk),
    .rst_n(design_rst_n),
    .clear(clear),
    .busy(after_decimator_busy),
    .lookup_valid(after_lookup_valid),
    .lookup_restart(after_lookup_restart),
    .lookup_sensor(after_lookup_sensor),
    .lookup_generation(after_lookup_generation),
    .lookup_time(after_lookup_time),
    .previous_time(after_previous_time),
    .result_phase(after_result_phase),
    .result_remainder(after_result_remainder),
    .word_valid(after_word_valid),
    .word(after_word),
    .dec_a_request(after_dec_a_request),
    .dec_a_write(after_dec_a_write),
    .dec_a_address(after_dec_a_address),
    .dec_a_write_data(after_dec_a_write_data),
    .dec_a_read_data(dec_a_read_data),
    .dec_b_request(after_dec_b_request),
    .dec_b_write(after_dec_b_write),
    .dec_b_address(after_dec_b_address),
    .dec_b_write_data(after_dec_b_write_data),
    .dec_b_read_data(dec_b_read_data)
  );


`ifdef PRODUCTS_CUT
  // Products as cut points
  // The prove task makes every product a free value, because the SMT solver does not close on
  // two multipliers with equal but separate operands. Each is tied to its twin by equal operands,
  // and the old change product in cycle 4 to the new upper product by the lemma that
  // change_product.sv proves for all operands.
  wire [15:0] before_change_multiplier = u_canceller_before.change_multiplier;
  wire [24:0] before_change_factor = u_canceller_before.change_factor;

  always @(*) begin
    if (u_canceller_after.time_factor == u_canceller_before.time_factor &&
        u_canceller_after.time_multiplier == u_canceller_before.time_multiplier)
      assume (u_canceller_after.time_full == u_canceller_before.time_full);
    if (u_canceller_after.estimate_ratio == u_canceller_before.estimate_ratio &&
        u_canceller_after.estimate_factor == u_canceller_before.estimate_factor)
      assume (u_canceller_after.estimate_full == u_canceller_before.estimate_full);
    if (u_canceller_after.change_ratio == before_change_multiplier &&
        u_canceller_after.change_factor == before_change_factor)
      assume (u_canceller_after.change_full == u_canceller_before.change_full);
    if (before_change_multiplier == {6'd0, after_previous_time} &&
        u_canceller_after.change_upper == before_change_factor[16:0] &&
        before_change_factor[24:16] == {9{before_change_factor[16]}})
      assume (u_canceller_after.upper_full[26:0] == u_canceller_before.change_full[26:0]);
    if (u_decimator_after.stage7_index == u_decimator_before.stage7_index &&
        u_decimator_after.stage7_error == u_decimator_before.stage7_error)
      assume (u_decimator_after.weighted == u_decimator_before.weighted);
  end
`endif

  // Ports compared in every cycle, data only where the port qualifies them
  always @(*) begin
    assert (after_canceller_busy == before_canceller_busy);
    assert (after_decimator_busy == before_decimator_busy);

    assert (after_ratio_ack == before_ratio_ack);
    assert (after_ratio_rdata == before_ratio_rdata);
    assert (after_ratio_request == before_ratio_request);
    assert (after_ratio_write_enable == before_ratio_write_enable);
    if (before_ratio_request)
      assert (after_ratio_address == before_ratio_address);
    if (before_ratio_write_enable)
      assert (after_ratio_write_data == before_ratio_write_data);

    assert (after_word_valid == before_word_valid);
    if (before_word_valid)
      assert (after_word == before_word);

    assert (after_dec_a_request == before_dec_a_request);
    assert (after_dec_a_write == before_dec_a_write);
    if (before_dec_a_request)
      assert (after_dec_a_address == before_dec_a_address);
    if (before_dec_a_request && before_dec_a_write)
      assert (after_dec_a_write_data == before_dec_a_write_data);

    assert (after_dec_b_request == before_dec_b_request);
    assert (after_dec_b_write == before_dec_b_write);
    if (before_dec_b_request)
      assert (after_dec_b_address == before_dec_b_address);
    if (before_dec_b_request && before_dec_b_write)
      assert (after_dec_b_write_data == before_dec_b_write_data);
  end

  // Register correspondence
  // These hold in every state reachable from reset, and with them the comparison above closes
  // by induction. The retimed registers agree only in the cycles that read them.
  wire        serve_slot = u_canceller_before.serve_slot;
  wire        before_forced = u_decimator_before.restart_line[6] |
                              (u_decimator_before.written_restart &
                               (u_decimator_before.written_sensor == u_decimator_before.stage6_sensor));

  always @(*) begin
    assert (u_canceller_after.arrival_valid == u_canceller_before.arrival_valid);
    assert (u_canceller_after.arrival_reference == u_canceller_before.arrival_reference);
    assert (u_canceller_after.held_slot == u_canceller_before.held_slot);
    assert (u_canceller_after.held_phase == u_canceller_before.held_phase);
    assert (u_canceller_after.reference_seen == u_canceller_before.reference_seen);
    assert (u_canceller_after.generation == u_canceller_before.generation);
    assert (u_canceller_after.since_reference == u_canceller_before.since_reference);
    assert (u_canceller_after.unwrapped_current == u_canceller_before.unwrapped_current);
    assert (u_canceller_after.unwrapped_previous == u_canceller_before.unwrapped_previous);
    assert (u_canceller_after.delta_current == u_canceller_before.delta_current);
    assert (u_canceller_after.delta_previous == u_canceller_before.delta_previous);
    assert (u_canceller_after.change_current == u_canceller_before.change_current);
    assert (u_canceller_after.change_previous == u_canceller_before.change_previous);
    assert (u_canceller_after.restart_waiting == u_canceller_before.restart_waiting);
    assert (u_canceller_after.restart_target == u_canceller_before.restart_target);
    assert (u_canceller_after.serve_slot == u_canceller_before.serve_slot);
    assert (u_canceller_after.held_valid == u_canceller_before.held_valid);
    assert (u_canceller_after.held_generation == u_canceller_before.held_generation);
    assert (u_canceller_after.held_time == u_canceller_before.held_time);
    assert (u_canceller_after.select_valid == u_canceller_before.select_valid);
    assert (u_canceller_after.select_restart == u_canceller_before.select_restart);
    assert (u_canceller_after.select_fiber == u_canceller_before.select_fiber);
    assert (u_canceller_after.select_slot == u_canceller_before.select_slot);
    assert (u_canceller_after.select_phase == u_canceller_before.select_phase);
    assert (u_canceller_after.select_generation == u_canceller_before.select_generation);
    assert (u_canceller_after.select_time == u_canceller_before.select_time);
    assert (u_canceller_after.time_factor == u_canceller_before.time_factor);
    assert (u_canceller_after.time_value == u_canceller_before.time_value);
    assert (u_canceller_after.time_product == u_canceller_before.time_product);
    assert (u_canceller_after.stage1_unwrapped == u_canceller_before.stage1_unwrapped);
    assert (u_canceller_after.stage1_change == u_canceller_before.stage1_change);
    assert (u_canceller_after.stage1_phase == u_canceller_before.stage1_phase);
    assert (u_canceller_after.stage2_unwrapped == u_canceller_before.stage2_unwrapped);
    assert (u_canceller_after.stage2_change == u_canceller_before.stage2_change);
    assert (u_canceller_after.stage2_phase == u_canceller_before.stage2_phase);
    assert (u_canceller_after.estimate_ratio == u_canceller_before.estimate_ratio);
    assert (u_canceller_after.change_ratio == u_canceller_before.change_ratio);
    assert (u_canceller_after.estimate_factor == u_canceller_before.estimate_factor);
    assert (u_canceller_after.stage3_upper == u_canceller_before.stage3_upper);
    assert (u_canceller_after.stage3_phase == u_canceller_before.stage3_phase);
    assert (u_canceller_after.stage4_phase == u_canceller_before.stage4_phase);
    assert (u_canceller_after.estimate_product == u_canceller_before.estimate_product);
    assert (u_canceller_after.stage5_carry == u_canceller_before.stage5_carry);
    assert (u_canceller_after.stage5_phase == u_canceller_before.stage5_phase);
    assert (u_canceller_after.result_phase == u_canceller_before.result_phase);
    assert (u_canceller_after.ratio_busy == u_canceller_before.ratio_busy);
    assert (u_canceller_after.ratio_read_pending == u_canceller_before.ratio_read_pending);

    // Change product: the factor in cycles 1 and 3, the upper part of V in cycles 0, 2 and 4
    if (serve_slot) begin
      assert (u_canceller_after.change_factor == u_canceller_before.change_factor);
      assert (u_canceller_after.change_product == u_canceller_before.change_product);
    end else begin
      assert (u_canceller_after.change_upper == u_canceller_before.change_factor[16:0]);
      assert (u_canceller_before.change_factor[24:16] == {9{u_canceller_before.change_factor[16]}});
      assert (u_canceller_after.result_remainder == u_canceller_before.result_remainder);
    end

    // Results sit on the parity of their stage
    if (u_canceller_before.select_valid)
      assert (!serve_slot);
    for (int stage = 1; stage <= 7; stage++) begin
      if (u_decimator_before.stage_valid[stage])
        assert (serve_slot == stage[0]);
    end

    assert (u_decimator_after.stage_valid == u_decimator_before.stage_valid);
    assert (u_decimator_after.restart_line == u_decimator_before.restart_line);
    assert (u_decimator_after.sensor_line == u_decimator_before.sensor_line);
    assert (u_decimator_after.generation_line == u_decimator_before.generation_line);
    assert (u_decimator_after.time_line == u_decimator_before.time_line);
    assert (u_decimator_after.stage6_carry == u_decimator_before.stage6_carry);
    assert (u_decimator_after.stage6_index == u_decimator_before.stage6_index);
    assert (u_decimator_after.stage7_emit == u_decimator_before.stage7_emit);

    // Cycle-6 flags, except the expected generation in the cycle after reset
    assert (u_decimator_after.stage6_forced == before_forced);
    if (u_decimator_before.stage_valid[6])
      assert (u_decimator_after.stage6_expected == u_decimator_before.stage6_generation - 6'd1);

    if (u_decimator_before.stage_valid[7]) begin
      assert (u_decimator_after.stage7_primed == u_decimator_before.stage7_primed);
      assert (u_decimator_after.stage7_anchor == u_decimator_before.stage7_anchor);
      assert (u_decimator_after.stage7_word == u_decimator_before.stage7_word);
      assert (u_decimator_after.stage7_contribution == u_decimator_before.stage7_contribution);
      assert (u_decimator_after.stage7_error == u_decimator_before.stage7_error);
      assert (u_decimator_after.stage7_window == u_decimator_before.stage7_window);
      assert (u_decimator_after.stage7_carry == u_decimator_before.stage7_carry);
      assert (u_decimator_after.stage7_index == u_decimator_before.stage7_index);
    end
  end

  // Reachability of the changed paths
  always @(*) begin
    cover (before_word_valid);
    cover (before_dec_b_write && before_dec_b_write_data[46] && !before_dec_b_write_data[47]);
  end

endmodule
