// Self-checking testbench of the fiber partition
`timescale 1ns / 1ps

module fiber_tb;

  // 200 ns, the specification's minimum core reset, at 7.5 ns
  localparam int RESET_CYCLES = 27;
  localparam int STATUS_DELAY = 200;
  localparam int ACK_TIMEOUT = 3000;

  // event kinds of the case files
  localparam int EVENT_RECONFIGURE = 1;
  localparam int EVENT_RESET = 2;
  localparam int EVENT_BIST = 3;
  localparam int EVENT_FRAME_DELAY = 4;
  localparam int EVENT_BIST_PULSE = 5;
  localparam int EVENTS = 32;

  // parameter words
  localparam int P_FREQUENCY = 0;
  localparam int P_GAIN = 1;
  localparam int P_NOISE = 2;
  localparam int P_SEED = 3;
  localparam int P_LAG = 4;
  localparam int P_SLOT_STEP = 5;
  localparam int P_DRIFT_BASE = 6;
  localparam int P_DRIFT_STEP = 7;
  localparam int P_FRAME_DELAY = 8;
  localparam int P_LENGTH = 9;
  localparam int P_STROBES = 10;
  localparam int P_LATENCY = 11;
  localparam int P_RESULTS = 12;
  localparam int P_SETS = 13;
  localparam int P_END_STATUS = 14;
  localparam int P_STATUS_READS = 15;
  localparam int P_EVENTS = 16;
  localparam int P_FIRST = 127;

  // pins
  logic        core_clk;
  logic        core_rst_n;
  logic [13:0] adc_data;
  logic        adc_frame;
  wire         track_valid;
  wire  [5:0]  track_slot;
  wire  [23:0] track_phase;
  logic        cfg_req;
  logic        cfg_write;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        bist_en;
  logic [1:0]  bist_op;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_background;
  logic        bist_invert;
  wire  [2:0]  bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  fiber dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .track_valid(track_valid),
    .track_slot(track_slot),
    .track_phase(track_phase),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string       test_name;
  string       prefix;
  bit [31:0]   param [0:127];
  bit [31:0]   strobe_at [0:255];
  bit [63:0]   slots [0:1023];
  bit [63:0]   expect_word [0:8191];
  bit [63:0]   final_state [0:127];
  bit [31:0]   status_word [0:255];
  bit [15:0]   theta [0:8191];
  int          sine_table [0:127];

  // clock and cycle count
  real period_ns;
  int  cyc;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial cyc = 0;

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
  end

  // failures
  int errors;

  initial errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %s (cycle %0d, run %s)", message, cyc, test_name);
    end
  endtask

  // state shared by the threads
  int  base;
  bit  traffic_on;
  bit  in_reset;
  bit  seen_reset;
  bit  extra_strobe;
  bit  scoreboard_mode;
  bit  probes_finished;
  int  frames_started;
  int  latency;
  int  frame_delay;
  int  expect_count;
  int  expect_index;
  int  max_latency;
  int  max_interval;
  int  last_result_cycle;
  int  result_count;

  // slot contents as the bench wrote them, and the loop state that follows
  bit [63:0] config_word [0:63];
  bit [63:0] state_a [0:63];
  bit [63:0] state_b [0:63];

  // threads drive a quarter period after the falling edge, where the checks sample
  task automatic tick();
    @(negedge core_clk);
    #(period_ns / 4.0);
  endtask

  function automatic int current();
    return cyc - base;
  endfunction

  // ADC recipe, the same integer steps as the model's Stimulus
  function automatic int sine(input bit [15:0] phase);
    bit [8:0] p;
    int k;
    p = phase[15:7];
    k = p[6:0];
    case (p[8:7])
      2'd0: return sine_table[k];
      2'd1: return sine_table[127 - k];
      2'd2: return -sine_table[k];
      default: return -sine_table[127 - k];
    endcase
  endfunction

  function automatic int adc_value(input int n, input bit [31:0] noise_state);
    bit [31:0] u;
    bit [31:0] block;
    bit [31:0] frame;
    bit [31:0] phi;
    bit [31:0] phase;
    int noise;
    int value;
    u = n + 1024 - param[P_LAG];
    block = (u >> 4) & 63;
    frame = u >> 10;
    phi = block * param[P_SLOT_STEP] + frame * (param[P_DRIFT_BASE] + block * param[P_DRIFT_STEP]);
    phase = param[P_FREQUENCY] * n + phi;
    noise = 0;
    if (param[P_NOISE] != 0) begin
      noise = int'(noise_state & ((32'd1 << param[P_NOISE]) - 1)) - (1 << (param[P_NOISE] - 1));
    end
    value = ((sine(phase[15:0]) * int'(param[P_GAIN])) >>> 4) + noise;
    if (value > 8191) value = 8191;
    if (value < -8192) value = -8192;
    return value;
  endfunction

  // tracking loop, used to follow the state through register accesses
  function automatic void loop_update(input bit [63:0] word_a, input bit [63:0] word_b, input bit [15:0] angle,
                                      input int kp, input int ki, output bit [23:0] phase,
                                      output bit [63:0] next_a, output bit [63:0] next_b);
    bit [47:0] pred;
    bit [15:0] e;
    bit signed [31:0] big_e;
    bit signed [31:0] integ;
    bit signed [31:0] freq;
    pred = word_a[47:0] + {{16{word_b[31]}}, word_b[31:0]};
    e = angle - pred[23:8];
    big_e = {{16{e[15]}}, e} << 8;
    integ = $signed(word_b[63:32]) + (big_e >>> ki);
    freq = integ + (big_e >>> kp);
    phase = pred[31:8] + {{8{e[15]}}, e};
    next_a = {e, pred};
    next_b = {integ, freq};
  endfunction

  function automatic int field_kp(input bit [63:0] word);
    return word[51:48];
  endfunction

  function automatic int field_ki(input bit [63:0] word);
    return word[55:52];
  endfunction

  // register port access, four-phase handshake
  task automatic cfg_access(input bit write, input bit [8:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output int request_cycle, output int ack_cycle);
    int waited;
    while (cfg_ack) tick();
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_cycle = cyc;
    waited = 0;
    do begin
      tick();
      if (!bist_en && !in_reset) waited++;
    end while (!cfg_ack && waited < ACK_TIMEOUT);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for %s of address %0d", write ? "write" : "read", address));
    end
    ack_cycle = cyc;
    read_data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write32(input bit [8:0] address, input bit [31:0] data);
    bit [31:0] unused;
    int request_cycle;
    int ack_cycle;
    cfg_access(1'b1, address, data, unused, request_cycle, ack_cycle);
  endtask

  task automatic cfg_read32(input bit [8:0] address, output bit [31:0] data);
    int request_cycle;
    int ack_cycle;
    cfg_access(1'b0, address, 32'd0, data, request_cycle, ack_cycle);
  endtask

  task automatic cfg_write64(input bit [8:0] address, input bit [63:0] data);
    cfg_write32(address, data[31:0]);
    cfg_write32(address + 9'd1, data[63:32]);
  endtask

  task automatic cfg_read64(input bit [8:0] address, output bit [63:0] data);
    bit [31:0] low;
    bit [31:0] high;
    cfg_read32(address, low);
    cfg_read32(address + 9'd1, high);
    data = {high, low};
  endtask

  task automatic check_read64(input bit [8:0] address, input bit [63:0] expected, input string what);
    bit [63:0] data;
    cfg_read64(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
    end
  endtask

  // slot contents
  task automatic load_set(input int index);
    cfg_write32(9'd6, frame_delay);
    for (int s = 0; s < 64; s++) begin
      config_word[s] = slots[192 * index + s];
      state_a[s] = slots[192 * index + 64 + s];
      state_b[s] = slots[192 * index + 128 + s];
      cfg_write64(9'(8 * s), config_word[s]);
      cfg_write64(9'(8 * s + 2), state_a[s]);
      cfg_write64(9'(8 * s + 4), state_b[s]);
    end
  endtask

  task automatic check_set_sample();
    bit [31:0] data;
    check_read64(9'd0, config_word[0], "config of slot 0");
    check_read64(9'(8 * 37), config_word[37], "config of slot 37");
    check_read64(9'(8 * 63 + 2), state_a[63], "state_a of slot 63");
    check_read64(9'(8 * 20 + 4), state_b[20], "state_b of slot 20");
    cfg_read32(9'd6, data);
    if (data !== frame_delay) fail($sformatf("frame_delay reads %h, expected %h", data, frame_delay));
  endtask

  // outputs during and after reset, handshake rules
  bit        request_seen;
  bit        ack_before;
  bit [31:0] rdata_before;
  int        release_wait;

  always @(posedge core_clk) begin
    request_seen <= cfg_req;
  end

  // A reset held from time zero acts only at the first clock edge, so outputs are judged from then on
  bit reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_acted <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n && reset_acted) begin
      if (cfg_ack !== 1'b0) fail("cfg_ack high during reset");
      if (track_valid !== 1'b0) fail("track_valid high during reset");
    end else if (seen_reset) begin
      if ($isunknown({track_valid, cfg_ack, bist_fail, scan_out})) fail("control output unknown after reset");
      if (track_valid && $isunknown({track_slot, track_phase})) fail("result unknown");
      if (cfg_ack && $isunknown(cfg_rdata)) fail("cfg_rdata unknown while acknowledged");
      if (cfg_ack && !ack_before && !request_seen) fail("cfg_ack rose without a request");
      if (!cfg_ack && ack_before && request_seen && cfg_req) fail("cfg_ack fell while the request was held");
      if (cfg_ack && ack_before && cfg_rdata !== rdata_before) fail("cfg_rdata changed while acknowledged");
      if (cfg_ack && !cfg_req) begin
        release_wait++;
        if (release_wait == 16) fail("cfg_ack stays high after the request fell");
      end else begin
        release_wait = 0;
      end
    end
    ack_before <= cfg_ack && core_rst_n;
    rdata_before <= cfg_rdata;
  end

  // strobe list
  function automatic int next_strobe(input int n);
    for (int i = 0; i < int'(param[P_STROBES]); i++) begin
      if (int'(strobe_at[i]) >= n) return strobe_at[i];
    end
    return 32'h7fffffff;
  endfunction

  // samples, strobes and core resets on the sample schedule
  task automatic traffic();
    bit [31:0] noise_state;
    int strobe_index;
    int reset_until;
    noise_state = param[P_SEED];
    strobe_index = 0;
    reset_until = -1;
    base = cyc + 1;
    traffic_on = 1'b1;
    tick();
    for (int n = 0; n < int'(param[P_LENGTH]); n++) begin
      if (scoreboard_mode && probes_finished && n >= int'(param[P_FIRST]) + 1024 * frames_started + 40) break;
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      adc_data = 14'(adc_value(n, noise_state));
      adc_frame = extra_strobe;
      if (scoreboard_mode) begin
        if (!probes_finished && n >= int'(param[P_FIRST]) && (n - int'(param[P_FIRST])) % 1024 == 0) begin
          adc_frame = 1'b1;
          frames_started++;
        end
      end else if (strobe_index < int'(param[P_STROBES]) && int'(strobe_at[strobe_index]) == n) begin
        adc_frame = 1'b1;
        strobe_index++;
      end
      for (int e = 0; e < EVENTS; e++) begin
        if (param[P_EVENTS + 3 * e] == EVENT_RESET && int'(param[P_EVENTS + 3 * e + 1]) == n) begin
          in_reset = 1'b1;
          core_rst_n = 1'b0;
          reset_until = n + RESET_CYCLES;
        end
      end
      if (n == reset_until) begin
        core_rst_n = 1'b1;
        in_reset = 1'b0;
      end
      tick();
    end
    adc_frame = 1'b0;
  endtask

  // result checks against the model
  task automatic loop_cross_check(input int slot, input bit [23:0] phase);
    bit [23:0] predicted;
    bit [63:0] next_a;
    bit [63:0] next_b;
    loop_update(state_a[slot], state_b[slot], phase[15:0], field_kp(config_word[slot]), field_ki(config_word[slot]),
                predicted, next_a, next_b);
    if (predicted !== phase) begin
      fail($sformatf("bench loop and model disagree on slot %0d: %h against %h", slot, predicted, phase));
    end
    state_a[slot] = next_a;
    state_b[slot] = next_b;
  endtask

  function automatic int last_sample_of(input int slot, input int now);
    int best;
    int offset;
    best = -1;
    offset = config_word[slot][9:0];
    for (int i = 0; i < int'(param[P_STROBES]); i++) begin
      int last;
      last = int'(strobe_at[i]) + frame_delay + offset + 15;
      if (last < now) best = last;
    end
    return best;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && seen_reset && !scoreboard_mode) begin
      int now;
      now = current();
      if (traffic_on && expect_index < expect_count && int'(expect_word[expect_index][63:32]) == now) begin
        bit [5:0] slot;
        bit [23:0] phase;
        slot = expect_word[expect_index][29:24];
        phase = expect_word[expect_index][23:0];
        if (!track_valid) begin
          fail($sformatf("missing result of slot %0d at %0d (phase %h)", slot, now, phase));
        end else if (track_slot !== slot || track_phase !== phase) begin
          fail($sformatf("result at %0d: slot %0d phase %h, expected slot %0d phase %h", now, track_slot,
                         track_phase, slot, phase));
        end
        loop_cross_check(slot, phase);
        if (track_valid) begin
          int last;
          last = last_sample_of(slot, now);
          if (now - last > max_latency) max_latency = now - last;
          if (result_count > 0 && now - last_result_cycle > max_interval) max_interval = now - last_result_cycle;
          last_result_cycle = now;
          result_count++;
        end
        expect_index++;
      end else if (track_valid) begin
        fail($sformatf("unexpected result at %0d: slot %0d phase %h", traffic_on ? now : -1, track_slot, track_phase));
      end
    end
  end

  // strobe_drop status after every frame
  task automatic status_reads();
    bit [31:0] data;
    for (int i = 0; i < int'(param[P_STATUS_READS]); i++) begin
      while (current() < int'(strobe_at[i]) + STATUS_DELAY) tick();
      cfg_read32(9'd7, data);
      if (data !== status_word[i]) begin
        fail($sformatf("status after strobe %0d reads %h, expected %h", i, data, status_word[i]));
      end
      if (data[0]) begin
        cfg_write32(9'd7, 32'd0);
        cfg_read32(9'd7, data);
        if (data !== 32'd1) fail("status bit cleared by a write of zero");
        cfg_write32(9'd7, 32'd1);
        cfg_read32(9'd7, data);
        if (data !== 32'd0) fail("status bit not cleared by a write of one");
      end
      if (current() >= next_strobe(int'(strobe_at[i]) + 1)) fail("status check overran the next frame");
    end
  endtask

  // memory test on the BIST bus
  task automatic bist_pass(input bit [1:0] background, input bit invert, input int first, input int last,
                           input bit [1:0] op);
    for (int a = first; a <= last; a++) begin
      bist_op = op;
      bist_addr = 8'(a);
      bist_background = background;
      bist_invert = invert;
      tick();
    end
    bist_op = 2'd0;
  endtask

  task automatic bist_idle(input int count);
    bist_op = 2'd0;
    repeat (count) tick();
  endtask

  function automatic bit [63:0] pattern(input bit [1:0] background, input bit invert, input int address);
    bit [63:0] word;
    for (int b = 0; b < 64; b++) begin
      case (background)
        2'd0: word[b] = 1'b0;
        2'd1: word[b] = address[0] ^ b[0];
        2'd2: word[b] = address[0];
        default: word[b] = b[0];
      endcase
    end
    return invert ? ~word : word;
  endfunction

  task automatic bist_sequence(input int reload);
    bit [31:0] held_data;
    int held_request;
    int held_ack;
    int fall_cycle;
    int state_wait;
    bit held_done;

    // entry A: march on solid, then a forced miscompare, with a state read waiting
    bist_en = 1'b1;
    bist_idle(3);
    held_done = 1'b0;
    fork
      begin
        cfg_access(1'b0, 9'(8 * 20 + 4), 32'd0, held_data, held_request, held_ack);
        held_done = 1'b1;
      end
    join_none
    bist_pass(2'd0, 1'b0, 0, 63, 2'd1);
    bist_pass(2'd0, 1'b1, 64, 255, 2'd1);
    bist_pass(2'd0, 1'b0, 0, 63, 2'd2);
    bist_idle(6);
    if (bist_fail !== 3'b000) fail($sformatf("bist_fail %b on a clean solid background", bist_fail));
    bist_pass(2'd0, 1'b1, 0, 63, 2'd2);
    bist_idle(6);
    if (bist_fail !== 3'b111) fail($sformatf("bist_fail %b after a forced miscompare", bist_fail));
    bist_idle(2);
    bist_en = 1'b0;
    fall_cycle = cyc;
    while (!held_done) tick();
    state_wait = held_ack - fall_cycle;
    if (held_data !== 32'd0) fail($sformatf("state_b of slot 20 after the test reads %h", held_data));

    // A delayed strobe pending at entry must have been cleared. Slot 0 is enabled again through its
    // flops, so a strobe that survived would start a frame with a result.
    cfg_write64(9'd0, config_word[0]);
    repeat (800) tick();
    if (bist_fail !== 3'b111) fail("bist_fail not sticky after the test ended");

    // entry B: the other backgrounds, a request waiting and a strobe ignored
    // Its march is the power window of the BIST run, as all three macros take one access a cycle.
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    bist_en = 1'b1;
    bist_idle(3);
    if (bist_fail !== 3'b000) fail($sformatf("bist_fail %b not cleared when bist_en rose", bist_fail));
    held_done = 1'b0;
    fork
      begin
        cfg_access(1'b0, 9'd16, 32'd0, held_data, held_request, held_ack);
        held_done = 1'b1;
      end
    join_none
    bist_pass(2'd2, 1'b1, 0, 63, 2'd1);
    bist_pass(2'd2, 1'b1, 0, 63, 2'd2);
    extra_strobe = 1'b1;
    bist_pass(2'd3, 1'b0, 0, 63, 2'd1);
    extra_strobe = 1'b0;
    bist_pass(2'd3, 1'b0, 0, 63, 2'd2);
    bist_pass(2'd1, 1'b1, 0, 63, 2'd1);
    bist_pass(2'd1, 1'b0, 64, 127, 2'd1);
    bist_pass(2'd1, 1'b1, 0, 63, 2'd2);
    bist_idle(6);
    if (bist_fail !== 3'b000) fail($sformatf("bist_fail %b on clean backgrounds", bist_fail));
    // a write of part of the address range only, which shows where each address lands
    bist_pass(2'd0, 1'b0, 0, 15, 2'd1);
    bist_pass(2'd0, 1'b0, 0, 15, 2'd2);
    bist_pass(2'd1, 1'b1, 16, 63, 2'd2);
    bist_idle(6);
    if (bist_fail !== 3'b000) fail($sformatf("bist_fail %b after a partial write", bist_fail));
    if (held_done) fail("register access served while bist_en was high");
    bist_idle(2);
    bist_en = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    fall_cycle = cyc;
    while (!held_done) tick();
    if (held_ack <= fall_cycle) fail("register access acknowledged before bist_en fell");
    // Nothing runs after a memory test, so a waiting access to any SRAM takes the first free cycle.
    if (held_ack - fall_cycle != state_wait) begin
      fail($sformatf("config read acknowledged %0d cycles after bist_en fell, a state read %0d",
                     held_ack - fall_cycle, state_wait));
    end
    if (held_data !== 32'd0) fail($sformatf("config of slot 2 after the test reads %h", held_data));

    // the last backgrounds through the register port
    check_read64(9'd16, 64'd0, "config of slot 2 after the memory test");
    check_read64(9'(8 * 3), 64'd0, "config of slot 3 after the memory test");
    check_read64(9'(8 * 19), pattern(2'd1, 1'b1, 19), "config of slot 19 after the memory test");
    check_read64(9'(8 * 20), pattern(2'd1, 1'b1, 20), "config of slot 20 after the memory test");
    check_read64(9'(8 * 22 + 2), pattern(2'd1, 1'b1, 22), "state_a of slot 22 after the memory test");
    check_read64(9'(8 * 5 + 2), 64'd0, "state_a of slot 5 after the memory test");
    check_read64(9'(8 * 21 + 2), pattern(2'd1, 1'b1, 21), "state_a of slot 21 after the memory test");
    check_read64(9'(8 * 5 + 4), 64'd0, "state_b of slot 5 after the memory test");
    check_read64(9'(8 * 18 + 4), pattern(2'd1, 1'b1, 18), "state_b of slot 18 after the memory test");
    check_read64(9'(8 * 62 + 4), pattern(2'd1, 1'b1, 62), "state_b of slot 62 after the memory test");

    load_set(reload);
  endtask

  // run of the sample schedule with its events
  task automatic schedule_events();
    bit [31:0] data;
    for (int e = 0; e < EVENTS; e++) begin
      int kind;
      int at;
      int argument;
      kind = param[P_EVENTS + 3 * e];
      at = param[P_EVENTS + 3 * e + 1];
      argument = param[P_EVENTS + 3 * e + 2];
      if (kind == 0) continue;
      if (kind == EVENT_RESET && argument[8] == 1'b0) begin
        // a read held through the reset
        while (current() < at - 1) tick();
        cfg_read32(9'(8 * 5), data);
        if (current() <= at + RESET_CYCLES) fail("read acknowledged inside the reset");
        if (data !== config_word[5][31:0]) fail($sformatf("read held through reset gives %h", data));
      end else if (kind == EVENT_RESET) begin
        // a read in the first cycle after release
        while (current() < at + RESET_CYCLES) tick();
        cfg_read32(9'(8 * 9), data);
        if (data !== config_word[9][31:0]) fail($sformatf("read after reset gives %h", data));
      end else begin
        while (current() < at) tick();
      end
      case (kind)
        EVENT_RECONFIGURE: load_set(argument);
        EVENT_RESET: begin
          cfg_read32(9'd6, data);
          if (data !== 32'd0) fail($sformatf("frame_delay reads %h after reset", data));
          cfg_read32(9'd7, data);
          if (data !== 32'd0) fail($sformatf("status reads %h after reset", data));
          load_set(argument & 255);
        end
        EVENT_BIST: bist_sequence(argument);
        EVENT_FRAME_DELAY: begin
          frame_delay = argument;
          cfg_write32(9'd6, argument);
          frame_delay = param[P_FRAME_DELAY];
        end
        EVENT_BIST_PULSE: begin
          // bist_en alone, in mid-traffic: the datapath stops and the slot 0 flops and frame_delay clear
          bist_en = 1'b1;
          repeat (argument) tick();
          bist_en = 1'b0;
          cfg_read32(9'd6, data);
          if (data !== 32'd0) fail($sformatf("frame_delay reads %h after bist_en", data));
          cfg_write64(9'd0, config_word[0]);
          cfg_write32(9'd6, frame_delay);
        end
        default: fail("unknown event");
      endcase
      if (current() >= next_strobe(at)) fail($sformatf("event at %0d overran the next strobe", at));
    end
  endtask

  task automatic final_checks();
    bit [31:0] data;
    for (int s = 0; s < 64; s++) begin
      check_read64(9'(8 * s + 2), final_state[2 * s], $sformatf("final state_a of slot %0d", s));
      check_read64(9'(8 * s + 4), final_state[2 * s + 1], $sformatf("final state_b of slot %0d", s));
    end
    cfg_read32(9'd7, data);
    if (data !== param[P_END_STATUS]) fail($sformatf("status reads %h at the end", data));
  endtask

  task automatic standard_run();
    expect_count = param[P_RESULTS];
    load_set(0);
    check_set_sample();
    if (test_name != "bist") $display("FIGURE window_start_ns %0d", longint'($realtime));
    fork
      traffic();
      schedule_events();
      begin
        if (param[P_STATUS_READS] != 0) status_reads();
      end
    join
    if (test_name != "bist") $display("FIGURE window_end_ns %0d", longint'($realtime));
    repeat (4) tick();
    if (expect_index != expect_count) begin
      fail($sformatf("%0d of %0d results seen", expect_index, expect_count));
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // register accesses at every cycle of a frame, against a scoreboard

  localparam int PROBE_NONE = 0;
  localparam int PROBE_WRITE = 1;
  localparam int PROBE_READ = 2;

  // state probe per slot
  int        state_probe [0:63];
  bit        state_probe_b [0:63];
  bit [63:0] state_probe_value [0:63];
  int        state_probe_request [0:63];
  int        state_probe_ack [0:63];
  bit        state_probe_done [0:63];
  bit        read_deferred [0:63];
  bit [63:0] read_before [0:63];
  bit [63:0] read_after [0:63];
  int        read_choice [0:63];
  int        read_edge [0:63];
  // configuration write per slot
  bit        config_probe [0:63];
  bit [63:0] config_before [0:63];
  int        config_probe_request [0:63];
  int        config_probe_ack [0:63];
  // figures of the run
  int        probe_count;
  int        either_count;
  int        positions_covered [0:3];
  int        frames_used [0:3];

  function automatic int frame_start(input int frame);
    return int'(param[P_FIRST]) + 1024 * frame;
  endfunction

  function automatic int frame_count();
    return frames_started;
  endfunction

  // outcome of an access against a datapath edge: 1 before, 0 after, -1 either
  function automatic int before_edge(input int request_cycle, input int ack_cycle, input int edge_cycle);
    if (ack_cycle >= 0 && ack_cycle + 3 < edge_cycle) return 1;
    if (request_cycle + 1 > edge_cycle + 3) return 0;
    return -1;
  endfunction

  task automatic check_state_read(input int slot);
    bit [63:0] value;
    value = state_probe_value[slot];
    if (read_choice[slot] == 1 && value !== read_before[slot]) begin
      fail($sformatf("state read of slot %0d gives %h, expected %h before the write-back at %0d", slot, value,
                     read_before[slot], read_edge[slot]));
    end else if (read_choice[slot] == 0 && value !== read_after[slot]) begin
      fail($sformatf("state read of slot %0d gives %h, expected %h after the write-back", slot, value,
                     read_after[slot]));
    end else if (value !== read_before[slot] && value !== read_after[slot]) begin
      fail($sformatf("state read of slot %0d gives %h, neither %h nor %h", slot, value, read_before[slot],
                     read_after[slot]));
    end
    read_deferred[slot] = 1'b0;
  endtask

  task automatic slot_due(input int slot, input int frame);
    int last;
    int config_read;
    int state_read;
    int writeback;
    int config_choice;
    int state_choice;
    bit [63:0] used_config;
    bit [63:0] old_config;
    bit on_old;
    bit on_new;
    bit on;
    bit [63:0] old_a;
    bit [63:0] old_b;
    bit [63:0] written_a;
    bit [63:0] written_b;
    bit [23:0] phase_old;
    bit [23:0] phase_new;
    bit [63:0] next_a_old;
    bit [63:0] next_b_old;
    bit [63:0] next_a_new;
    bit [63:0] next_b_new;
    bit [15:0] angle;

    last = frame_start(frame) + 16 * slot + 15;
    config_read = base + (slot == 0 ? frame_start(frame) : frame_start(frame) + 16 * (slot - 1)) + 2;
    state_read = base + last + 5;
    writeback = base + last + latency + 1;
    angle = theta[slot];

    // configuration in effect
    used_config = config_word[slot];
    config_choice = 1;
    if (config_probe[slot]) begin
      config_choice = before_edge(config_probe_request[slot], config_probe_ack[slot], config_read);
      old_config = config_before[slot];
      on_old = old_config[10];
      on_new = config_word[slot][10];
      if (config_choice == -1) begin
        either_count++;
        if (on_old == on_new) config_choice = 1;
        else config_choice = (track_valid == on_new) ? 1 : 0;
      end
      if (config_choice == 0) used_config = old_config;
      else config_probe[slot] = 1'b0;
    end
    on = used_config[10];

    // loop state in effect
    old_a = state_a[slot];
    old_b = state_b[slot];
    written_a = old_a;
    written_b = old_b;
    state_choice = 0;
    if (state_probe[slot] == PROBE_WRITE) begin
      if (state_probe_b[slot]) written_b = state_probe_value[slot];
      else written_a = state_probe_value[slot];
      state_choice = before_edge(state_probe_request[slot], state_probe_ack[slot], state_read);
    end
    loop_update(old_a, old_b, angle, field_kp(used_config), field_ki(used_config), phase_old, next_a_old, next_b_old);
    loop_update(written_a, written_b, angle, field_kp(used_config), field_ki(used_config), phase_new, next_a_new,
                next_b_new);
    if (state_probe[slot] == PROBE_WRITE && state_choice == -1) begin
      either_count++;
      if (on && phase_old == phase_new) fail($sformatf("bench cannot tell the state used by slot %0d", slot));
      state_choice = (on && track_valid && track_phase == phase_new) ? 1 : 0;
    end

    if (debug_slot == slot) begin
      $display("slot %0d frame %0d at %0d: config %0d enable %0d, access %0d state_b %0d value %h", slot, frame, cyc,
               config_choice, on, state_probe[slot], state_probe_b[slot], state_probe_value[slot]);
      $display("  request %0d ack %0d read %0d write-back %0d choice %0d, state %h %h, written %h %h",
               state_probe_request[slot], state_probe_ack[slot], state_read, writeback, state_choice, old_a, old_b,
               written_a, written_b);
      $display("  phases %h %h, seen %0d %h", phase_old, phase_new, track_valid, track_phase);
    end

    // result
    if (on) begin
      bit [23:0] expected;
      expected = (state_choice == 1) ? phase_new : phase_old;
      if (!track_valid) begin
        fail($sformatf("missing result of slot %0d in frame %0d", slot, frame));
      end else if (track_slot !== 6'(slot) || track_phase !== expected) begin
        fail($sformatf("slot %0d frame %0d: slot %0d phase %h, expected %h", slot, frame, track_slot, track_phase,
                       expected));
      end
    end else if (track_valid) begin
      fail($sformatf("result of disabled slot %0d in frame %0d", track_slot, frame));
    end

    // state after the write-back
    if (state_probe[slot] == PROBE_WRITE) begin
      if (state_choice == 1 && on) begin
        state_a[slot] = next_a_new;
        state_b[slot] = next_b_new;
      end else begin
        // the write-back lands first and the held word then replaces its half of the state
        if (on) begin
          state_a[slot] = next_a_old;
          state_b[slot] = next_b_old;
        end
        if (state_probe_b[slot]) state_b[slot] = state_probe_value[slot];
        else state_a[slot] = state_probe_value[slot];
      end
      state_probe[slot] = PROBE_NONE;
    end else if (state_probe[slot] == PROBE_READ) begin
      read_before[slot] = state_probe_b[slot] ? old_b : old_a;
      read_after[slot] = on ? (state_probe_b[slot] ? next_b_old : next_a_old) : read_before[slot];
      read_choice[slot] = before_edge(state_probe_request[slot], state_probe_ack[slot], writeback);
      read_edge[slot] = writeback;
      if (read_choice[slot] == -1) either_count++;
      if (state_probe_done[slot]) check_state_read(slot);
      else read_deferred[slot] = 1'b1;
      state_probe[slot] = PROBE_NONE;
      if (on) begin
        state_a[slot] = next_a_old;
        state_b[slot] = next_b_old;
      end
    end else if (on) begin
      state_a[slot] = next_a_old;
      state_b[slot] = next_b_old;
    end
  endtask

  // results are due on a fixed grid: frame f, slot s at first + 1024 f + 16 s + 15 + latency
  always @(negedge core_clk) begin
    if (core_rst_n && seen_reset && scoreboard_mode) begin
      int now;
      int offset;
      bit due;
      now = current();
      offset = now - int'(param[P_FIRST]) - 15 - latency;
      due = traffic_on && offset >= 0 && offset % 16 == 0 && offset / 1024 < frame_count();
      if (due) begin
        slot_due((offset % 1024) / 16, offset / 1024);
      end else if (track_valid) begin
        fail($sformatf("result of slot %0d off the slot grid at %0d", track_slot, now));
      end
    end
  end

  bit [31:0] probe_noise;

  function automatic bit [31:0] probe_random();
    probe_noise ^= probe_noise << 13;
    probe_noise ^= probe_noise >> 17;
    probe_noise ^= probe_noise << 5;
    return probe_noise;
  endfunction

  // a written state moves the prediction by whole turns, so the result tells which state was used
  function automatic bit [63:0] random_state(input bit is_b, input int slot);
    bit [63:0] word;
    bit [31:0] turns;
    turns = ((probe_random() % 7) + 1) << 24;
    if (probe_random() % 2 == 1) turns = -turns;
    if (is_b) begin
      word[31:0] = state_b[slot][31:0] + turns + (probe_random() % 32'h0000_ffff) - 32'h0000_7fff;
      word[63:32] = 32'($signed(probe_random() % 32'h0007_ffff) - 32'sh0003_ffff);
    end else begin
      word[47:0] = state_a[slot][47:0] + {{16{turns[31]}}, turns} + (probe_random() % 32'h0000_ffff) - 32'h0000_7fff;
      word[63:48] = 16'(probe_random());
    end
    return word;
  endfunction

  function automatic bit [63:0] toggled_config(input bit [63:0] word, input int slot);
    bit [63:0] next;
    int kp;
    next = word;
    next[10] = ~word[10];
    if (slot != 0 && next[10]) begin
      kp = probe_random() % 5;
      next[51:48] = 4'(kp);
      next[55:52] = 4'(kp + 1 + probe_random() % 5);
    end
    return next;
  endfunction

  // a slot whose datapath access lies near a frame position: the state read or the configuration read
  function automatic int probe_slot(input int kind, input int position, input bit other);
    int slot;
    if (kind >= 2) slot = ((position - 2 + 14 + 1024) >> 4) + 1 - other;
    else slot = ((position - 20 + 14 + 1024) >> 4) - other;
    return slot % 64;
  endfunction

  function automatic bit slot_busy(input int kind, input int slot);
    if (kind >= 2) return config_probe[slot];
    return state_probe[slot] != PROBE_NONE || read_deferred[slot];
  endfunction

  function automatic int frame_position();
    return (current() - int'(param[P_FIRST]) + 1024) % 1024;
  endfunction

  // four sweeps: state writes, state reads, configuration writes, configuration reads, each until the
  // access that meets the datapath has started at every position of the frame
  task automatic probes();
    int lead;
    int request_cycle;
    int ack_cycle;
    bit [31:0] low;
    bit [31:0] high;
    probe_noise = 32'h2545F491;
    while (current() < int'(param[P_FIRST]) + 8) tick();
    lead = 8;
    for (int kind = 0; kind < 4; kind++) begin
      bit covered [0:1023];
      int covered_count;
      int kind_start;
      covered_count = 0;
      kind_start = frames_started;
      for (int p = 0; p < 1024; p++) covered[p] = 1'b0;
      while (covered_count < 1024) begin
        int target;
        int slot;
        int wait_cycles;
        int position;
        int delay;
        bit found;
        if (frames_started - kind_start > 80) begin
          fail($sformatf("access kind %0d reached %0d of 1024 frame positions", kind, covered_count));
          break;
        end

        // next uncovered position that a free slot can take
        found = 1'b0;
        slot = 0;
        target = 0;
        delay = 0;
        for (int d = 2; d < 1024 && !found; d++) begin
          target = (frame_position() + (kind == 0 || kind == 2 ? lead : 0) + d) % 1024;
          if (!covered[target]) begin
            for (int other = 0; other < 2 && !found; other++) begin
              slot = probe_slot(kind, target, other[0] ^ probe_noise[3]);
              if (!slot_busy(kind, slot)) begin
                found = 1'b1;
                delay = d;
              end
            end
          end
        end
        if (!found) begin
          tick();
          continue;
        end
        repeat (delay) tick();
        probe_count++;

        case (kind)
          0: begin
            bit is_b;
            bit [63:0] value;
            is_b = probe_random() % 2;
            value = random_state(is_b, slot);
            wait_cycles = cyc;
            cfg_write32(9'(8 * slot + (is_b ? 4 : 2)), value[31:0]);
            while (cfg_ack) tick();
            lead = cyc - wait_cycles;
            state_probe[slot] = PROBE_WRITE;
            state_probe_b[slot] = is_b;
            state_probe_value[slot] = value;
            state_probe_request[slot] = cyc;
            state_probe_ack[slot] = -1;
            position = frame_position();
            cfg_access(1'b1, 9'(8 * slot + (is_b ? 5 : 3)), value[63:32], high, request_cycle, ack_cycle);
            state_probe_ack[slot] = ack_cycle;
          end
          1: begin
            bit is_b;
            is_b = probe_random() % 2;
            while (cfg_ack) tick();
            state_probe[slot] = PROBE_READ;
            state_probe_b[slot] = is_b;
            state_probe_request[slot] = cyc;
            state_probe_ack[slot] = -1;
            state_probe_done[slot] = 1'b0;
            position = frame_position();
            cfg_access(1'b0, 9'(8 * slot + (is_b ? 4 : 2)), 32'd0, low, request_cycle, ack_cycle);
            state_probe_ack[slot] = ack_cycle;
            cfg_read32(9'(8 * slot + (is_b ? 5 : 3)), high);
            state_probe_value[slot] = {high, low};
            state_probe_done[slot] = 1'b1;
            if (read_deferred[slot]) check_state_read(slot);
          end
          2: begin
            bit [63:0] value;
            value = toggled_config(config_word[slot], slot);
            wait_cycles = cyc;
            cfg_write32(9'(8 * slot), value[31:0]);
            while (cfg_ack) tick();
            lead = cyc - wait_cycles;
            config_before[slot] = config_word[slot];
            config_word[slot] = value;
            config_probe[slot] = 1'b1;
            config_probe_request[slot] = cyc;
            config_probe_ack[slot] = -1;
            position = frame_position();
            cfg_access(1'b1, 9'(8 * slot + 1), value[63:32], high, request_cycle, ack_cycle);
            config_probe_ack[slot] = ack_cycle;
          end
          default: begin
            bit [63:0] value;
            while (cfg_ack) tick();
            position = frame_position();
            cfg_read64(9'(8 * slot), value);
            if (value !== config_word[slot]) begin
              fail($sformatf("config of slot %0d reads %h, expected %h", slot, value, config_word[slot]));
            end
          end
        endcase
        if (!covered[position]) begin
          covered[position] = 1'b1;
          covered_count++;
        end
      end
      positions_covered[kind] = covered_count;
      frames_used[kind] = frames_started - kind_start;
    end
    probes_finished = 1'b1;
  endtask

  task automatic state_access_run();
    scoreboard_mode = 1'b1;
    load_set(0);
    check_set_sample();

    // words 6 and 7 of other slots, and the snapshot shared by every high half
    begin
      bit [31:0] data;
      cfg_write32(9'(8 * 3 + 6), 32'h3ff);
      cfg_read32(9'(8 * 3 + 6), data);
      if (data !== 32'd0) fail("word 6 of slot 3 is not zero");
      cfg_read32(9'(8 * 63 + 7), data);
      if (data !== 32'd0) fail("word 7 of slot 63 is not zero");
      cfg_read32(9'd6, data);
      if (data !== 32'd0) fail("frame_delay changed by a write to slot 3");
      cfg_read32(9'(8 * 11 + 2), data);
      cfg_read32(9'(8 * 40 + 1), data);
      if (data !== state_a[11][63:32]) fail("a high-half read does not return the last snapshot");
    end
    fork
      traffic();
      probes();
    join
    repeat (4) tick();
    scoreboard_mode = 1'b0;
    for (int s = 0; s < 64; s++) begin
      check_read64(9'(8 * s), config_word[s], $sformatf("final config of slot %0d", s));
      check_read64(9'(8 * s + 2), state_a[s], $sformatf("final state_a of slot %0d", s));
      check_read64(9'(8 * s + 4), state_b[s], $sformatf("final state_b of slot %0d", s));
    end
    $display("accesses %0d, either outcome %0d; frame positions and frames for state write %0d/%0d, state read %0d/%0d, config write %0d/%0d, config read %0d/%0d",
             probe_count, either_count, positions_covered[0], frames_used[0], positions_covered[1], frames_used[1],
             positions_covered[2], frames_used[2], positions_covered[3], frames_used[3]);
  endtask

  // ------------------------------------------------------------------

  int watchdog_cycles;
  int debug_slot = -1;

  initial begin
    core_rst_n = 1'b0;
    adc_data = 14'd0;
    adc_frame = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 9'd0;
    cfg_wdata = 32'd0;
    bist_en = 1'b0;
    bist_op = 2'd0;
    bist_addr = 8'd0;
    bist_background = 2'd0;
    bist_invert = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    traffic_on = 1'b0;
    in_reset = 1'b1;
    seen_reset = 1'b0;
    extra_strobe = 1'b0;
    scoreboard_mode = 1'b0;
    expect_index = 0;
    max_latency = 0;
    max_interval = 0;
    result_count = 0;
    probe_count = 0;
    probes_finished = 1'b0;
    frames_started = 0;
    either_count = 0;
    release_wait = 0;
    for (int s = 0; s < 64; s++) begin
      state_probe[s] = PROBE_NONE;
      config_probe[s] = 1'b0;
      read_deferred[s] = 1'b0;
      state_probe_done[s] = 1'b0;
    end

    for (int k = 0; k < 128; k++) begin
      sine_table[k] = $rtoi($floor(2047.0 * $sin(2.0 * 3.141592653589793 * (k + 0.5) / 512.0) + 0.5));
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("debug_slot=%d", debug_slot));
    prefix = {"tests/cases/fiber_", test_name};
    $readmemh({prefix, "_param.hex"}, param);
    $readmemh({prefix, "_slots.hex"}, slots);
    if (test_name == "state_access") begin
      $readmemh({prefix, "_theta.hex"}, theta);
    end else begin
      $readmemh({prefix, "_strobe.hex"}, strobe_at);
      $readmemh({prefix, "_expect.hex"}, expect_word);
      $readmemh({prefix, "_final.hex"}, final_state);
    end
    if (param[P_STATUS_READS] != 0) $readmemh({prefix, "_status.hex"}, status_word);
    latency = param[P_LATENCY];
    frame_delay = param[P_FRAME_DELAY];

    watchdog_cycles = param[P_LENGTH] + 40000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge core_clk);
        fail("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // reset from the start, checked on every falling edge
    repeat (2) tick();
    seen_reset = 1'b1;
    repeat (RESET_CYCLES) tick();
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (3) tick();

    if (test_name == "state_access") state_access_run();
    else standard_run();

    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", max_interval);
      $display("FIGURE slot_latency %0d", max_latency);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
