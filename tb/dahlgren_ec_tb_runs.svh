// Directed runs

  localparam int OP_WRITE = 0, OP_READ = 1;
  localparam int TARGET_TOP = 4;
  localparam int REG_CONTROL = 0, REG_STATUS = 1, REG_FRAMES = 2;
  localparam int REG_SCHEDULE = 0, REG_JOBS = 1;
  localparam int SAMPLE_PERIOD = 32;
  localparam int BLOCK_SPAN = 63 * SAMPLE_PERIOD;
  localparam int MID_FRAME = 1024;

  int packets_queued = 0;
  int queued_epoch = 0;

  task automatic wait_cycle(int when);
    while (cycle < when) @(tick);
  endtask

  // Hold rst_n low for a number of edges; returns just before the first edge out of reset
  task automatic apply_reset(int length);
    reset_request = length;
    while (reset_request > 0) @(tick);
  endtask

  function automatic logic [15:0] header_of(int opcode, int target, int address);
    return {2'(opcode), 3'(target), 9'd0, 2'(address)};
  endfunction

  // Queue a packet; expectations not given are computed at acceptance
  function automatic void queue_packet(int earliest, logic [15:0] header, logic [15:0] data, bit given = 0,
                                       logic [15:0] expect0 = 0, logic [15:0] expect1 = 0, logic [15:0] mask1 = 16'hffff);
    packet_t packet;
    if (queued_epoch != epoch) begin
      queued_epoch = epoch;
      packets_queued = 0;
    end
    packet.earliest = earliest;
    packet.header = header;
    packet.data = data;
    packet.given = given;
    packet.expect0 = expect0;
    packet.expect1 = expect1;
    packet.mask1 = mask1;
    packet_queue.push_back(packet);
    packets_queued++;
  endfunction

  task automatic wait_responses();
    int limit;
    limit = cycle + 4000;
    while (packets_done < packets_queued && cycle < limit && queued_epoch == epoch) @(tick);
    if (packets_done < packets_queued && queued_epoch == epoch)
      fail($sformatf("%0d of %0d packets answered after 4000 cycles", packets_done, packets_queued));
  endtask

  task automatic transact_at(int when, logic [15:0] header, logic [15:0] data);
    queue_packet(when, header, data);
    wait_responses();
  endtask

  task automatic transact(logic [15:0] header, logic [15:0] data);
    transact_at(cycle + 1, header, data);
  endtask

  task automatic transact_expect(int when, logic [15:0] header, logic [15:0] data, logic [15:0] expect1, logic [15:0] mask1);
    queue_packet(when, header, data, 1, {2'b00, header[13:0]}, expect1, mask1);
    wait_responses();
  endtask

  // First cycle of the channel's next read window, after the frame's scoring
  function automatic int next_window(int channel);
    int frame;
    frame = 0;
    while (frame_start(channel, frame) + WINDOW_OFFSET <= cycle + 2) frame++;
    return frame_start(channel, frame) + WINDOW_OFFSET;
  endfunction

  function automatic int next_slot_point(int offset);
    int slot;
    slot = 0;
    while (SUPERFRAME_START + SLOT_CYCLES * slot + offset <= cycle + 2) slot++;
    return SUPERFRAME_START + SLOT_CYCLES * slot + offset;
  endfunction

  task automatic read_channel(int channel);
    int when;
    when = next_window(channel);
    transact_at(when, header_of(OP_READ, channel, REG_STATUS), 16'h0);
    transact(header_of(OP_READ, channel, REG_FRAMES), 16'h0);
    $display("cycle %0d: channel %0d STATUS %03b FRAMES %0d (model)", cycle, channel,
             status_at(channel, cycle + 1), frame_count[channel]);
  endtask

  task automatic write_channel(int channel, int address, logic [15:0] data);
    transact_at(next_window(channel), header_of(OP_WRITE, channel, address), data);
  endtask

  task automatic read_jobs();
    transact_at(next_slot_point(JOB_DONE_CYCLES + 20), header_of(OP_READ, TARGET_TOP, REG_JOBS), 16'h0);
  endtask

  task automatic write_schedule(logic [3:0] mask);
    transact_at(next_slot_point(300), header_of(OP_WRITE, TARGET_TOP, REG_SCHEDULE), {12'd0, mask});
    transact(header_of(OP_READ, TARGET_TOP, REG_SCHEDULE), 16'h0);
  endtask

  // Read every register after a reset; all must hold their reset values
  task automatic check_reset_values();
    for (int c = 0; c < 4; c++) transact(header_of(OP_READ, c, REG_CONTROL), 16'h0);
    transact(header_of(OP_READ, TARGET_TOP, REG_SCHEDULE), 16'h0);
    for (int c = 0; c < 4; c++) begin
      if (control_staging[c] != 5'h08) fail("bench: CONTROL shadow not at its reset value");
    end
    if (schedule_mask != 4'hf) fail("bench: SCHEDULE shadow not at its reset value");
  endtask

  // Echo path of the stimulus, a short filter on the transmit samples plus noise
  function automatic logic [11:0] echo_of(int channel, int index);
    longint value;
    value = 0;
    if (index >= 2) value += (3 * longint'($signed(tx_value[channel][index - 2]))) >>> 2;
    if (index >= 7) value -= longint'($signed(tx_value[channel][index - 7])) >>> 2;
    if (index >= 40) value += longint'($signed(tx_value[channel][index - 40])) >>> 3;
    value += random_below(31) - 15;
    return 12'(saturate(value, 12));
  endfunction

  function automatic logic [11:0] random_sample();
    int range;
    range = (random_below(16) == 0) ? 2047 : 1200;
    return 12'(random_below(2 * range + 1) - range);
  endfunction

  // Plan samples at given spacing; the receive sample follows by rx_shift cycles
  function automatic void plan_samples(int channel, int first, int period, int count, int rx_shift = 0);
    int index;
    for (int i = 0; i < count; i++) begin
      index = tx_count[channel];
      add_tx(channel, first + i * period, random_sample());
      add_rx(channel, first + i * period + rx_shift, echo_of(channel, index));
    end
  endfunction

  // First sample cycle, no earlier than a bound, for blocks ending at a frame offset
  function automatic int aligned_start(int channel, int boundary_offset, int earliest);
    int start;
    start = frame_start(channel, 0) + boundary_offset - BLOCK_SPAN;
    while (start < earliest) start += BLOCK_CYCLES;
    while (start - BLOCK_CYCLES >= earliest) start -= BLOCK_CYCLES;
    return start;
  endfunction

  function automatic int last_sample_cycle();
    int last;
    last = 0;
    for (int c = 0; c < 4; c++) begin
      if (tx_count[c] > 0 && tx_time[c][tx_count[c] - 1] > last) last = tx_time[c][tx_count[c] - 1];
      if (rx_count[c] > 0 && rx_time[c][rx_count[c] - 1] > last) last = rx_time[c][rx_count[c] - 1];
    end
    return last;
  endfunction

  task automatic run_traffic(int blocks, int reads_every);
    int end_cycle, next_read;
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      plan_samples(c, aligned_start(c, MID_FRAME, cycle + 64), SAMPLE_PERIOD, 64 * blocks);
    end
    end_cycle = last_sample_cycle() + BLOCK_CYCLES;
    next_read = cycle + reads_every * BLOCK_CYCLES;
    while (cycle < end_cycle) begin
      if (cycle >= next_read) begin
        for (int c = 0; c < 4; c++) read_channel(c);
        next_read += reads_every * BLOCK_CYCLES;
      end
      @(tick);
    end
    for (int c = 0; c < 4; c++) read_channel(c);
  endtask

  // Run the design from its random power-up state with random inputs
  task automatic random_power_up(int cycles);
    rst_n = 1;
    chaos = 1;
    wait_cycle(cycles);
    chaos = 0;
  endtask

  // Sweep block ends across the frame start, one cycle later per block
  task automatic run_frame_edge();
    int start, rx_shift[4], end_cycle;
    watchdog_edges = 70000;
    rx_shift = '{0, 0, 1, -1};
    apply_reset(16);
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      start = frame_start(c, 1) - 6 - BLOCK_SPAN;
      for (int i = 0; i < 24 * 64; i++) begin
        int index;
        index = tx_count[c];
        add_tx(c, start + SAMPLE_PERIOD * i + i / 64, random_sample());
        add_rx(c, start + SAMPLE_PERIOD * i + i / 64 + rx_shift[c], echo_of(c, index));
      end
    end
    $display("block b of every channel ends at frame offset b - 6 of frame b + 1, from -6 to 17");
    for (int frame = 4; frame <= 24; frame += 5) begin
      wait_cycle(frame_start(0, frame));
      for (int c = 0; c < 4; c++) read_channel(c);
    end
    end_cycle = last_sample_cycle() + 2 * BLOCK_CYCLES;
    wait_cycle(end_cycle);
    for (int c = 0; c < 4; c++) begin
      read_channel(c);
      if (overflow_flag[c]) fail($sformatf("bench: model sets overflow on channel %0d", c));
      if (last_block[c] != 23) fail($sformatf("channel %0d: last processed block %0d, expected 23", c, last_block[c]));
    end
  endtask

  // Change step shift, freeze and schedule in mid-traffic, with malformed packets between
  task automatic run_reconfigure();
    logic [15:0] bad[14];
    watchdog_edges = 70000;
    apply_reset(16);
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      plan_samples(c, aligned_start(c, MID_FRAME, 560), SAMPLE_PERIOD, 64 * 22);
    end
    check_reset_values();
    read_jobs();

    // Malformed and unknown packets change nothing
    bad = '{16'h8000, 16'hc801, 16'h4000 | 16'(5 << 11), 16'h0000 | 16'(7 << 11), 16'h4003, 16'h0002,
            16'h0000 | 16'(4 << 11) | 16'h1, 16'h4000 | 16'(4 << 11) | 16'h2, 16'h0000 | 16'(4 << 11) | 16'h3,
            16'h4000 | 16'h0554, 16'h0000 | 16'h0004, 16'h0000 | 16'(4 << 11) | 16'h0100,
            16'h8000 | 16'(6 << 11) | 16'h0010, 16'h0000 | 16'(6 << 11) | 16'h0040 | 16'h3};
    foreach (bad[i]) transact(bad[i], 16'h001f);

    wait_cycle(frame_start(0, 2));
    write_channel(0, REG_CONTROL, 16'h0004);
    write_channel(1, REG_CONTROL, 16'h000c);
    write_channel(3, REG_CONTROL, 16'h000f);
    for (int c = 0; c < 4; c++) transact(header_of(OP_READ, c, REG_CONTROL), 16'h0);
    wait_cycle(frame_start(0, 4));
    write_channel(2, REG_CONTROL, 16'h0018);
    write_schedule(4'h5);
    read_jobs();
    for (int c = 0; c < 4; c++) read_channel(c);

    wait_cycle(frame_start(0, 8));
    write_channel(0, REG_CONTROL, 16'h0001);
    wait_cycle(frame_start(0, 10));
    write_channel(2, REG_CONTROL, 16'h0008);
    write_schedule(4'ha);
    read_jobs();
    wait_cycle(frame_start(0, 13));
    write_channel(1, REG_CONTROL, 16'h0010);
    write_channel(3, REG_CONTROL, 16'h0000);
    for (int c = 0; c < 4; c++) read_channel(c);
    wait_cycle(frame_start(0, 16));
    write_schedule(4'h0);
    write_channel(1, REG_CONTROL, 16'h0007);
    read_jobs();
    wait_cycle(frame_start(0, 19));
    write_schedule(4'hf);
    read_jobs();
    wait_cycle(last_sample_cycle() + BLOCK_CYCLES);
    for (int c = 0; c < 4; c++) read_channel(c);
    read_jobs();
  endtask

  // Reset in the middle of a burst with a response held; then the design must work again
  task automatic run_reset_mid_traffic();
    int limit;
    watchdog_edges = 60000;
    apply_reset(16);
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      plan_samples(c, aligned_start(c, MID_FRAME, 560), SAMPLE_PERIOD, 64 * 12);
    end
    wait_cycle(frame_start(0, 1));
    write_channel(1, REG_CONTROL, 16'h0005);
    write_schedule(4'h3);
    read_channel(2);

    // Hold a response and wait for a burst of channel 2
    wait_cycle(frame_start(2, 6) + CANCEL_OFFSET - 80);
    rsp_mode = 2;
    queue_packet(cycle + 1, header_of(OP_READ, 1, REG_CONTROL), 16'h0);
    limit = cycle + 400;
    while (!(rsp_valid_edges >= 3 && in_burst[2]) && cycle < limit) @(tick);
    if (cycle >= limit) fail("no held response during a burst of channel 2");
    $display("cycle %0d: reset with a response held and channel 2 at burst sample %0d", cycle, burst_length[2]);
    apply_reset(RESET_CYCLES_MIN);
    rsp_mode = 0;

    // Offer a packet and samples in the first cycle after reset; both must be ignored
    add_junk(0);
    add_junk(1);
    add_junk(37);
    add_junk(120);
    add_junk(250);
    queue_packet(0, header_of(OP_READ, 1, REG_CONTROL), 16'h0);
    wait_responses();
    if (header_cycle < QUIET_CYCLES) fail($sformatf("packet offered at cycle 0 was accepted at cycle %0d", header_cycle));
    check_reset_values();
    run_traffic(9, 3);
    read_jobs();
  endtask

  // Reset of minimum length from a random state and in every cycle of a transfer
  task automatic run_reset_minimum();
    int start, length, channel;
    logic [15:0] header, data;
    watchdog_edges = 90000;
    random_power_up(40 + random_below(60));
    apply_reset(RESET_CYCLES_MIN);
    check_reset_values();

    // Measure one held transfer
    rsp_mode = 3;
    rsp_hold_cycles = 4;
    transact(header_of(OP_WRITE, 1, REG_CONTROL), 16'h001b);
    length = last_response_cycle - header_cycle;
    $display("a transfer with back-pressure lasts %0d cycles", length);
    transact(header_of(OP_READ, 1, REG_CONTROL), 16'h0);

    for (int k = 1; k <= length + 1; k++) begin
      channel = k % 4;
      case (k % 3)
        0: begin header = header_of(OP_WRITE, channel, REG_CONTROL); data = 16'h001b; end
        1: begin header = header_of(OP_WRITE, TARGET_TOP, REG_SCHEDULE); data = 16'h0006; end
        default: begin header = header_of(OP_READ, channel, REG_CONTROL); data = 16'h0; end
      endcase
      rsp_mode = 3;
      start = cycle + 2;
      queue_packet(start, header, data);
      wait_cycle(start + k - 1);
      apply_reset(RESET_CYCLES_MIN);
      rsp_mode = 0;
      transact(header_of(OP_READ, channel, REG_CONTROL), 16'h0);
      transact(header_of(OP_READ, TARGET_TOP, REG_SCHEDULE), 16'h0);
    end
    $display("cycle %0d: reset at each of %0d cycles of a transfer", cycle, length + 1);
    read_jobs();
    run_traffic(6, 3);
  endtask

  // Resets back to back with short gaps of random inputs
  task automatic run_reset_repeated();
    int gaps[8];
    int limit;
    watchdog_edges = 70000;
    gaps = '{1, 2, 3, 5, 9, 40, 250, 300};
    random_power_up(30 + random_below(60));
    foreach (gaps[g]) begin
      apply_reset(RESET_CYCLES_MIN);
      chaos = 1;
      wait_cycle(gaps[g] - 1);
      chaos = 0;
    end
    apply_reset(RESET_CYCLES_MIN);
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      plan_samples(c, aligned_start(c, MID_FRAME, 560), SAMPLE_PERIOD, 64 * 6);
    end
    limit = frame_start(0, 6);
    while (!(in_burst[0] && burst_frame[0] >= 2) && cycle < limit) @(tick);
    if (cycle >= limit) fail("no cancel burst of channel 0 before the reset");
    $display("cycle %0d: two resets two cycles apart during a burst", cycle);
    apply_reset(RESET_CYCLES_MIN);
    wait_cycle(1);
    apply_reset(RESET_CYCLES_MIN);
    add_junk(0);
    add_junk(2);
    add_junk(100);
    check_reset_values();
    run_traffic(7, 3);
    read_jobs();
  endtask

  // A pause sets underrun, too many samples set overflow, and W1C clears them
  task automatic run_underrun_overflow();
    int start, boundary, fast_end;
    watchdog_edges = 60000;
    apply_reset(16);
    for (int c = 0; c < 4; c++) model_enabled[c] = 1;

    // Channel 0 starts late and pauses for two frames
    start = aligned_start(0, MID_FRAME, frame_start(0, 2));
    plan_samples(0, start, SAMPLE_PERIOD, 64 * 4);
    plan_samples(0, start + 6 * BLOCK_CYCLES, SAMPLE_PERIOD, 64 * 6);

    // Channel 1 gets three blocks at four times the rate
    start = aligned_start(1, MID_FRAME, 560);
    plan_samples(1, start, SAMPLE_PERIOD, 64 * 3);
    boundary = start + 2 * BLOCK_CYCLES + BLOCK_SPAN;
    plan_samples(1, boundary + SAMPLE_PERIOD, SAMPLE_PERIOD / 4, 64 * 3);
    fast_end = boundary + SAMPLE_PERIOD + (SAMPLE_PERIOD / 4) * (64 * 3 - 1);
    plan_samples(1, boundary + 2 * BLOCK_CYCLES - BLOCK_SPAN, SAMPLE_PERIOD, 64 * 6);

    // Channel 2 runs steadily and channel 3 gets nothing
    plan_samples(2, aligned_start(2, MID_FRAME, 560), SAMPLE_PERIOD, 64 * 13);

    // No underrun before the first complete block
    read_channel(0);
    read_channel(3);
    wait_cycle(boundary);
    model_enabled[1] = 0;
    $display("cycle %0d: channel 1 samples every %0d cycles until cycle %0d", cycle, SAMPLE_PERIOD / 4, fast_end);

    // Channel 1 after its fast blocks
    wait_cycle(fast_end + BLOCK_CYCLES);
    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0002, 16'h0006);
    wait_cycle(fast_end + 3 * BLOCK_CYCLES);
    write_channel(1, REG_STATUS, 16'h0003);
    wait_cycle(cycle + BLOCK_CYCLES);
    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0000, 16'h0007);

    // Channel 0 after its pause; W1C clears only the bits written as 1
    wait_cycle(frame_start(0, 9));
    read_channel(0);
    if (!underrun_flag[0]) fail("bench: model did not set underrun on channel 0");
    write_channel(0, REG_STATUS, 16'h0002);
    read_channel(0);
    wait_cycle(frame_start(0, 11));
    write_channel(0, REG_STATUS, 16'h0001);
    read_channel(0);
    read_channel(2);
    read_channel(3);
    wait_cycle(last_sample_cycle() + BLOCK_CYCLES);
    read_channel(0);
    read_channel(2);
    read_channel(3);
    if (frame_count[3] != 0) fail("bench: model processed a frame on channel 3");

    run_stream_stress();
    run_echo_turn();
  endtask

  // Stress of both sample streams, the same in every channel's own frames

  localparam int STRESS_FIRST_FRAME = 1;
  localparam int STRESS_BLOCKS = 8;
  localparam int STRESS_SAMPLES = 48;
  localparam int STRESS_LAST_FRAME = STRESS_FIRST_FRAME + STRESS_BLOCKS + 2;

  // Frames, offsets and spacings of the two stress windows: transmit and inverse transforms
  localparam int STRESS_FRAME[2] = '{3, 5};
  localparam int STRESS_OFFSET[2] = '{160, 896};
  localparam int STRESS_STEP[2] = '{1, 2};

  int planned_block = -1;
  int frame_order[4];

  // Find the latest start of a frame over the four channels
  function automatic int latest_frame_start(int frame);
    int latest;
    latest = frame_start(0, frame);
    for (int c = 1; c < 4; c++) if (frame_start(c, frame) > latest) latest = frame_start(c, frame);
    return latest;
  endfunction

  // Keep a finished burst by channel and frame
  function automatic void keep_burst(int channel);
    int frame;
    frame = burst_frame[channel];
    if (frame < 0 || frame >= DIFFERENTIAL_FRAMES) begin
      fail($sformatf("channel %0d: cancel burst in frame %0d, outside the stress phase", channel, frame));
      return;
    end
    if (differential_seen[channel][frame]) fail($sformatf("channel %0d: two cancel bursts in frame %0d", channel, frame));
    differential_seen[channel][frame] = 1;
    differential_burst[channel][frame] = burst_data[channel];
  endfunction

  // Compare each channel's burst of a frame with channel 0's
  function automatic void compare_channels(int frame);
    int mismatches, first;
    for (int c = 1; c < 4; c++) begin
      if (differential_seen[c][frame] != differential_seen[0][frame]) begin
        fail($sformatf("frame %0d: channel %0d %s a cancel burst and channel 0 %s", frame, c,
                       differential_seen[c][frame] ? "has" : "lacks", differential_seen[0][frame] ? "has" : "lacks"));
        continue;
      end
      if (!differential_seen[0][frame]) continue;
      mismatches = 0;
      first = -1;
      for (int i = 0; i < BURST_LENGTH; i++) begin
        compared_samples++;
        if (differential_burst[c][frame][i] !== differential_burst[0][frame][i]) begin
          if (first < 0) first = i;
          mismatches++;
        end
      end
      if (mismatches > 0)
        fail($sformatf("frame %0d: %0d of 64 cancelled samples of channel %0d differ from channel 0, first sample %0d: %04h, channel 0 %04h",
                       frame, mismatches, c, first, differential_burst[c][frame][first], differential_burst[0][frame][first]));
    end
    if (frame <= STRESS_FRAME[0]) check_planned_burst(frame);
    if (differential_seen[0][frame]) $display("frame %0d: cancel bursts of all four channels compared", frame);
  endfunction

  // Before the first stress, channel 0 must return each planned receive block unchanged
  function automatic void check_planned_burst(int frame);
    int block, mismatches;
    logic [13:0] expected;
    block = blocks_done(1, 0, frame_start(0, frame)) - 1;
    if (block <= planned_block) begin
      if (differential_seen[0][frame]) fail($sformatf("frame %0d: channel 0 has a cancel burst and no new block", frame));
      return;
    end
    if (!differential_seen[0][frame]) begin
      fail($sformatf("frame %0d: channel 0 has no cancel burst although block %0d was complete", frame, block));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < BURST_LENGTH; i++) begin
      expected = {{2{rx_value[0][64 * block + i][11]}}, rx_value[0][64 * block + i]};
      if (differential_burst[0][frame][i] !== expected) begin
        if (mismatches == 0)
          fail($sformatf("frame %0d: channel 0 block %0d cancelled sample %0d: expected the receive sample %04h, got %04h",
                         frame, block, i, expected, differential_burst[0][frame][i]));
        mismatches++;
      end
    end
    planned_block = block;
  endfunction

  // Read STATUS of every channel at the same offset of one frame; all must agree
  task automatic compare_status(int frame, logic [2:0] expected, logic [2:0] mask, bit clear);
    logic [2:0] status[4];
    string action;
    foreach (frame_order[i]) begin
      int c;
      c = frame_order[i];
      wait_cycle(frame_start(c, frame) + WINDOW_OFFSET - 1);
      transact_expect(frame_start(c, frame) + WINDOW_OFFSET, header_of(OP_READ, c, REG_STATUS), 16'h0,
                      {13'd0, expected}, {13'd0, mask});
      status[c] = last_response[2:0];
      if (clear) begin
        transact_expect(cycle + 1, header_of(OP_WRITE, c, REG_STATUS), 16'h0003, 16'h0000, 16'hffff);
        transact_expect(cycle + 1, header_of(OP_READ, c, REG_STATUS), 16'h0, 16'h0000, 16'h0007);
      end
    end
    for (int c = 1; c < 4; c++)
      if (status[c] !== status[0])
        fail($sformatf("frame %0d: channel %0d STATUS %03b, channel 0 %03b", frame, c, status[c], status[0]));
    action = clear ? ", then cleared" : "";
    $display("frame %0d: STATUS of channels 0 to 3 %03b %03b %03b %03b%s", frame,
             status[0], status[1], status[2], status[3], action);
  endtask

  // Frozen channels cancel nothing, so each burst shows the receive samples that reached the ring.
  // The design may drop samples of either stream when a FIFO is full, so the channels are
  // compared with each other instead of with the model.
  task automatic run_stream_stress();
    int relative, first, last, window;
    logic [11:0] tx, rx;
    bit taken[logic [11:0]];
    int shared_time[$];
    logic [11:0] shared_tx[$], shared_rx[$];

    // Reset with the model off and start the comparison
    for (int c = 0; c < 4; c++) model_enabled[c] = 0;
    watchdog_edges = edge_count + 30000;
    apply_reset(16);
    planned_block = -1;
    differential_next_frame = 0;
    foreach (differential_seen[c, f]) differential_seen[c][f] = 0;
    differential = 1;

    // Order the channels by their frame starts
    frame_order = '{0, 1, 2, 3};
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        if (channel_phase[frame_order[j]] < channel_phase[frame_order[i]]) begin
          int swap;
          swap = frame_order[i];
          frame_order[i] = frame_order[j];
          frame_order[j] = swap;
        end

    // Plan samples every 32 cycles, replaced by bursts of distinct samples in the stress windows
    first = BLOCK_CYCLES * STRESS_FIRST_FRAME + MID_FRAME - BLOCK_SPAN;
    last = first + 64 * STRESS_BLOCKS * SAMPLE_PERIOD;
    for (relative = first; relative < last; relative++) begin
      window = -1;
      for (int s = 0; s < 2; s++) begin
        int start;
        start = BLOCK_CYCLES * STRESS_FRAME[s] + STRESS_OFFSET[s];
        if (relative >= start && relative < start + STRESS_STEP[s] * STRESS_SAMPLES) window = s;
      end
      if (window >= 0) begin
        int start;
        start = BLOCK_CYCLES * STRESS_FRAME[window] + STRESS_OFFSET[window];
        if ((relative - start) % STRESS_STEP[window] != 0) continue;
        do tx = random_sample(); while (taken.exists(tx));
        taken[tx] = 1;
        do rx = random_sample(); while (taken.exists(rx));
        taken[rx] = 1;
      end else if ((relative - first) % SAMPLE_PERIOD == 0) begin
        tx = random_sample();
        rx = random_sample();
      end else continue;
      shared_time.push_back(relative);
      shared_tx.push_back(tx);
      shared_rx.push_back(rx);
    end

    // Give every channel the plan at its own frame starts
    for (int c = 0; c < 4; c++) begin
      foreach (shared_time[i]) begin
        add_tx(c, frame_start(c, 0) + shared_time[i], shared_tx[i]);
        add_rx(c, frame_start(c, 0) + shared_time[i], shared_rx[i]);
      end
    end
    $display("stream stress: %0d samples for each channel, both streams stressed in frames %0d and %0d",
             shared_time.size(), STRESS_FRAME[0], STRESS_FRAME[1]);

    // Freeze every channel before its first block
    foreach (frame_order[i])
      queue_packet(frame_start(frame_order[i], 0) + WINDOW_OFFSET, header_of(OP_WRITE, frame_order[i], REG_CONTROL), 16'h0018);
    wait_responses();

    // Check overflow and its W1C after each stress, and STATUS at the end
    compare_status(STRESS_FRAME[0], 3'b010, 3'b110, 1);
    compare_status(STRESS_FRAME[1], 3'b010, 3'b110, 1);
    compare_status(STRESS_LAST_FRAME - 1, 3'b000, 3'b100, 0);

    // Wait for the comparison of the last frame
    wait_cycle(latest_frame_start(STRESS_LAST_FRAME) + EVALUATE_OFFSET + 1);
    if (differential_next_frame <= STRESS_LAST_FRAME) fail("bench: stress frames not all compared");
    if (planned_block < 0) fail("bench: no planned block was checked before the stress");
    differential = 0;
  endtask

  // Echo path that turns its sign: overrange, its clears and a reset

  localparam int TURN_STEP_SHIFT = 3;
  localparam int TURN_ADAPT_BLOCKS = 10;
  localparam int TURN_BLOCKS = 18;
  localparam int TURN_SHORT_BLOCKS = 15;
  localparam int TURN_FRAME = TURN_ADAPT_BLOCKS + 2;

  // Strong echo, 7/8 of the transmit sample two samples back, with noise
  function automatic logic [11:0] strong_echo_of(int channel, int index, bit turned);
    longint value;
    value = 0;
    if (index >= 2) value = (7 * longint'($signed(tx_value[channel][index - 2]))) >>> 3;
    if (turned) value = -value;
    value += random_below(31) - 15;
    return 12'(saturate(value, 12));
  endfunction

  // Send a STATUS write of overrange that reaches the channel's register in a given cycle
  task automatic clear_overrange_at(int channel, int arrival);
    int accept;
    accept = arrival - CHAIN_DELAY - CHAIN_HOP * channel;
    if (accept - 1 <= cycle + 1) fail($sformatf("bench: clear of channel %0d planned too late", channel));
    queue_packet(accept - 1, header_of(OP_WRITE, channel, REG_STATUS), 16'h0004);
    wait_responses();
    if (w1c_count[channel] == 0 || w1c_time[channel][w1c_count[channel] - 1] != accept)
      fail($sformatf("bench: clear of channel %0d not accepted in cycle %0d", channel, accept));
  endtask

  function automatic void expect_overrange(int channel, int frame, bit flag);
    if (overrange_frame[channel] != frame)
      fail($sformatf("bench: model sets no overrange on channel %0d in frame %0d", channel, frame));
    if (status_at(channel, cycle + 1)[2] != flag)
      fail($sformatf("bench: model overrange of channel %0d is %0b after frame %0d", channel, !flag, frame));
  endfunction

  // The filter adapts to a strong echo whose sign then turns, so the error leaves the
  // receive range for some frames. Clears in those frames come before, in and after the
  // set; then a reset alone must clear the flag.
  task automatic run_echo_turn();
    int start, index, frame;
    bit turned;
    watchdog_edges = edge_count + 50000;
    apply_reset(16);
    for (int c = 0; c < 4; c++) begin
      model_enabled[c] = 1;
      start = aligned_start(c, MID_FRAME, frame_start(c, 0) + 64);
      for (int i = 0; i < 64 * (c == 3 ? TURN_SHORT_BLOCKS : TURN_BLOCKS); i++) begin
        index = tx_count[c];
        turned = (i >= 64 * TURN_ADAPT_BLOCKS);
        add_tx(c, start + SAMPLE_PERIOD * i, turned ? 12'(random_below(4095) - 2047) : random_sample());
        add_rx(c, start + SAMPLE_PERIOD * i, strong_echo_of(c, index, turned));
      end
    end
    foreach (frame_order[i])
      queue_packet(frame_start(frame_order[i], 0) + WINDOW_OFFSET, header_of(OP_WRITE, frame_order[i], REG_CONTROL),
                   16'(TURN_STEP_SHIFT));
    wait_responses();
    $display("echo turn: step shift %0d, the echo turns its sign in the block of frame %0d",
             TURN_STEP_SHIFT, TURN_FRAME);

    // Before the turn the flag stays clear
    foreach (frame_order[i]) begin
      int c;
      c = frame_order[i];
      wait_cycle(frame_start(c, TURN_FRAME - 1));
      read_channel(c);
      if (overrange_flag[c]) fail($sformatf("bench: model sets overrange on channel %0d before the turn", c));
    end

    // Set by the turned block, then cleared by a write
    foreach (frame_order[i]) begin
      int c;
      c = frame_order[i];
      wait_cycle(frame_start(c, TURN_FRAME));
      read_channel(c);
      expect_overrange(c, TURN_FRAME, 1);
      transact(header_of(OP_WRITE, c, REG_STATUS), 16'h0004);
      transact(header_of(OP_READ, c, REG_STATUS), 16'h0);
    end

    // A clear one cycle after the set clears it
    frame = TURN_FRAME + 1;
    foreach (frame_order[i]) begin
      int c;
      c = frame_order[i];
      clear_overrange_at(c, overrange_set_cycle(c, frame) + 1);
      read_channel(c);
      expect_overrange(c, frame, 0);
    end

    // A set wins over a clear in the same cycle
    frame = TURN_FRAME + 2;
    foreach (frame_order[i]) begin
      int c;
      c = frame_order[i];
      clear_overrange_at(c, overrange_set_cycle(c, frame));
      read_channel(c);
      expect_overrange(c, frame, 1);
    end

    // Channel 3 runs out of blocks first; clearing overrange alone keeps its underrun
    for (frame = TURN_FRAME + 3; frame < TURN_FRAME + 8 && !underrun_flag[3]; frame++)
      wait_cycle(frame_start(3, frame) + 64);
    if (!underrun_flag[3]) fail("bench: model sets no underrun on channel 3 after its last block");
    transact(header_of(OP_WRITE, 3, REG_STATUS), 16'h0004);
    read_channel(3);
    if (status_at(3, cycle + 1) != 3'b001) fail("bench: model STATUS of channel 3 is not underrun alone after clearing overrange");

    // Reset alone in mid-traffic; the first read after it finds the flag clear
    $display("cycle %0d: reset with overrange set in every channel and samples still arriving", cycle);
    apply_reset(RESET_CYCLES_MIN);
    transact_at(0, header_of(OP_READ, 0, REG_STATUS), 16'h0);
    $display("cycle %0d: STATUS of channel 0 read in cycle %0d, the first after the reset", cycle, header_cycle);
    for (int c = 1; c < 4; c++) transact(header_of(OP_READ, c, REG_STATUS), 16'h0);
  endtask

  // Random state and inputs before the first reset
  task automatic run_random_start();
    watchdog_edges = 60000;
    random_power_up(200 + random_below(100));
    apply_reset(RESET_CYCLES_MIN);
    add_junk(0);
    add_junk(3);
    check_reset_values();
    run_traffic(12, 4);
    read_jobs();
  endtask
