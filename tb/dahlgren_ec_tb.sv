// Dahlgren-EC top-level testbench

module dahlgren_ec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Frame timing of the top
  localparam int BLOCK_CYCLES = 2048;
  localparam int SLOT_CYCLES = 1536;
  localparam int FETCH_OFFSET = 896;
  localparam int SUPERFRAME_START = 512;
  localparam int CANCEL_OFFSET = 1360;
  localparam int BURST_LENGTH = 64;
  localparam int RESET_CYCLES_MIN = 8;

  // Allowances for the pipeline latencies of the design
  localparam int BURST_LATENCY_MAX = 40;
  localparam int EDGE_WINDOW = 24;
  localparam int CONFIG_WINDOW = 48;
  localparam int RESET_OUTPUT_EDGES = 4;
  localparam int QUIET_CYCLES = SUPERFRAME_START - 8;
  localparam int JOB_DONE_CYCLES = 1100;

  // Latencies of the design that only the same-cycle STATUS test relies on: from the
  // acceptance of a data word to the write of channel 0's register, per further channel,
  // and from the overrange set to the last cancelled sample of its burst at the port
  localparam int CHAIN_DELAY = 4;
  localparam int CHAIN_HOP = 3;
  localparam int OVERRANGE_LEAD = 2;

  // Scoring times within a frame
  localparam int EVALUATE_OFFSET = CANCEL_OFFSET + BURST_LATENCY_MAX + BURST_LENGTH + 16;
  localparam int WINDOW_OFFSET = EVALUATE_OFFSET + 80;
  localparam int WINDOW_END = BLOCK_CYCLES - CONFIG_WINDOW - 24;

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_PRINTED = 40;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] tx_valid = '0, rx_valid = '0;
  logic [11:0] tx_sample[4], rx_sample[4];
  wire [3:0] cancel_valid;
  wire [13:0] cancel_sample[4];
  logic cfg_valid = 1'b0;
  logic [15:0] cfg_data = '0;
  wire cfg_ready;
  wire rsp_valid;
  wire [15:0] rsp_data;
  logic rsp_ready = 1'b1;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  dahlgren_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_valid      (rx_valid[0]),
    .rx0_sample     (rx_sample[0]),
    .rx1_valid      (rx_valid[1]),
    .rx1_sample     (rx_sample[1]),
    .rx2_valid      (rx_valid[2]),
    .rx2_sample     (rx_sample[2]),
    .rx3_valid      (rx_valid[3]),
    .rx3_sample     (rx_sample[3]),
    .tx0_valid      (tx_valid[0]),
    .tx0_sample     (tx_sample[0]),
    .tx1_valid      (tx_valid[1]),
    .tx1_sample     (tx_sample[1]),
    .tx2_valid      (tx_valid[2]),
    .tx2_sample     (tx_sample[2]),
    .tx3_valid      (tx_valid[3]),
    .tx3_sample     (tx_sample[3]),
    .cancel0_valid  (cancel_valid[0]),
    .cancel0_sample (cancel_sample[0]),
    .cancel1_valid  (cancel_valid[1]),
    .cancel1_sample (cancel_sample[1]),
    .cancel2_valid  (cancel_valid[2]),
    .cancel2_sample (cancel_sample[2]),
    .cancel3_valid  (cancel_valid[3]),
    .cancel3_sample (cancel_sample[3]),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name = "";
  string case_root = "tests/cases";
  real period_ns = 7.35;
  int seed = 1;
  int errors = 0;
  int printed = 0;
  int compared_samples = 0;
  int compared_words = 0;
  longint watchdog_edges = 200000;
  event tick;

  // Time base; cycle counts edges since the last reset release
  longint edge_count = 0;
  int cycle = -1;
  int next_cycle = -1;
  int reset_request = 0;
  int reset_low_edges = 0;
  bit reset_started = 1'b0;
  bit judging = 1'b0;
  bit quiet_required = 1'b0;
  int epoch = 0;

  // Stimulus mode
  bit chaos = 1'b0;
  bit case_mode = 1'b0;
  bit model_reference = 1'b0;
  bit model_enabled[4] = '{default: 1'b0};
  int model_next_frame[4] = '{default: 0};
  bit cfg_gaps = 1'b0;
  int rsp_mode = 0;
  int rsp_hold_cycles = 0;

  // Sample plan of the current reset epoch
  int tx_time[4][MAX_SAMPLES], rx_time[4][MAX_SAMPLES];
  logic [11:0] tx_value[4][MAX_SAMPLES], rx_value[4][MAX_SAMPLES];
  int tx_count[4] = '{default: 0}, rx_count[4] = '{default: 0};
  int tx_next[4] = '{default: 0}, rx_next[4] = '{default: 0};
  int junk_cycle[64];
  int junk_count = 0;
  bit [31:0] random_state = 32'h2545_f491;

  // Configuration packets
  typedef struct packed {
    int          earliest;
    logic [15:0] header;
    logic [15:0] data;
    logic        given;
    logic [15:0] expect0;
    logic [15:0] expect1;
    logic [15:0] mask1;
  } packet_t;

  typedef struct packed {
    logic [15:0] value;
    logic [15:0] mask;
    logic [15:0] header;
    logic        last;
    int          packet;
  } word_t;

  localparam int CFG_IDLE = 0, CFG_HEADER = 1, CFG_GAP = 2, CFG_DATA = 3;
  packet_t packet_queue[$];
  packet_t current_packet;
  word_t expected_words[$];
  int cfg_state = CFG_IDLE;
  int cfg_gap_left = 0;
  bit cfg_busy = 1'b0;
  int packets_sent = 0;
  int packets_done = 0;
  int header_cycle = 0;
  int last_response_cycle = 0;
  bit rsp_was_held = 1'b0;
  logic [15:0] rsp_held_data = '0;
  int rsp_valid_edges = 0;
  logic [15:0] last_response = '0;

  // Register shadows and their write times
  logic [4:0] control_staging[4];
  int control_time[4][MAX_EVENTS], w1c_time[4][MAX_EVENTS], schedule_time[MAX_EVENTS];
  logic [4:0] control_value[4][MAX_EVENTS];
  logic [2:0] w1c_bits[4][MAX_EVENTS];
  logic [3:0] schedule_value[MAX_EVENTS];
  int control_count[4] = '{default: 0}, control_applied[4] = '{default: 0};
  int w1c_count[4] = '{default: 0}, w1c_applied[4] = '{default: 0}, overrange_applied[4] = '{default: 0};
  int schedule_count = 0;
  logic [3:0] schedule_mask = 4'hf;

  // Cancel burst monitor
  bit in_burst[4] = '{default: 1'b0};
  int burst_length[4] = '{default: 0};
  int burst_start[4] = '{default: 0};
  int burst_frame[4] = '{default: -1};
  int completed_burst_frame[4] = '{default: -1};
  int previous_burst_start[4] = '{default: -1};
  int burst_distance[4] = '{default: 0};
  int burst_latency[4] = '{default: -1};
  int burst_total[4] = '{default: 0};
  logic [13:0] burst_data[4][BURST_LENGTH];
  int case_cancel_index[4] = '{default: 0};
  int reference_index[4] = '{default: 0};
  int channel_phase[4];

  // Differential record of the cancel bursts, by channel and frame
  localparam int DIFFERENTIAL_FRAMES = 16;
  bit differential = 1'b0;
  int differential_next_frame = 0;
  bit differential_seen[4][DIFFERENTIAL_FRAMES];
  logic [13:0] differential_burst[4][DIFFERENTIAL_FRAMES][BURST_LENGTH];

  `include "dahlgren_ec_tb_model.svh"
  `include "dahlgren_ec_tb_cases.svh"
  `include "dahlgren_ec_tb_runs.svh"

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (printed < MAX_PRINTED) $display("BENCH FAIL cycle %0d (edge %0d): %s", next_cycle, edge_count, message);
    else if (printed == MAX_PRINTED) $display("BENCH FAIL: further failures are counted but not printed");
    printed++;
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int frame_start(int channel, int frame);
    return SUPERFRAME_START + channel_phase[channel] + BLOCK_CYCLES * frame;
  endfunction

  // Offset of a cycle in the channel's frame, negative before its first frame
  function automatic int frame_offset(int channel, int when);
    int relative;
    relative = when - frame_start(channel, 0);
    return (relative < 0) ? relative : relative % BLOCK_CYCLES;
  endfunction

  // Sample plan
  function automatic void add_tx(int channel, int when, logic [11:0] value);
    if (tx_count[channel] >= MAX_SAMPLES) begin
      fail($sformatf("bench: transmit plan of channel %0d is full", channel));
      return;
    end
    tx_time[channel][tx_count[channel]] = when;
    tx_value[channel][tx_count[channel]] = value;
    tx_count[channel]++;
  endfunction

  function automatic void add_rx(int channel, int when, logic [11:0] value);
    if (rx_count[channel] >= MAX_SAMPLES) begin
      fail($sformatf("bench: receive plan of channel %0d is full", channel));
      return;
    end
    rx_time[channel][rx_count[channel]] = when;
    rx_value[channel][rx_count[channel]] = value;
    rx_count[channel]++;
  endfunction

  // Count complete blocks whose last sample is driven at or before a cycle
  function automatic int blocks_done(bit receive, int channel, int limit);
    int low, high, middle, count;
    count = receive ? rx_count[channel] : tx_count[channel];
    low = 0;
    high = count;
    while (low < high) begin
      middle = (low + high) / 2;
      if ((receive ? rx_time[channel][middle] : tx_time[channel][middle]) <= limit) low = middle + 1;
      else high = middle;
    end
    return low / 64;
  endfunction

  function automatic void add_junk(int when);
    if (junk_count < 64) begin
      junk_cycle[junk_count] = when;
      junk_count++;
    end
  endfunction

  // Start a reset epoch; nothing of the previous one survives
  function automatic void begin_reset();
    epoch++;
    for (int c = 0; c < 4; c++) begin
      tx_count[c] = 0;
      rx_count[c] = 0;
      tx_next[c] = 0;
      rx_next[c] = 0;
      in_burst[c] = 0;
      burst_length[c] = 0;
      burst_frame[c] = -1;
      completed_burst_frame[c] = -1;
      previous_burst_start[c] = -1;
      model_next_frame[c] = 0;
      control_staging[c] = 5'h08;
      control_count[c] = 0;
      control_applied[c] = 0;
      w1c_count[c] = 0;
      w1c_applied[c] = 0;
      overrange_applied[c] = 0;
      model_reset(c);
    end
    junk_count = 0;
    packet_queue.delete();
    expected_words.delete();
    cfg_state = CFG_IDLE;
    cfg_busy = 0;
    packets_sent = 0;
    packets_done = 0;
    rsp_was_held = 0;
    rsp_valid_edges = 0;
    schedule_count = 0;
    schedule_mask = 4'hf;
  endfunction

  // Drive the inputs for the coming edge
  function automatic void drive_step();
    if (reset_request > 0) begin
      if (!reset_started || rst_n) begin_reset();
      reset_started = 1;
      rst_n = 0;
      reset_request--;
      next_cycle = -1;
    end else begin
      next_cycle = (!rst_n && reset_started) ? 0 : cycle + 1;
      rst_n = 1;
    end
    drive_samples();
    drive_config();
  endfunction

  function automatic void drive_samples();
    bit junk;
    junk = 0;
    for (int j = 0; j < junk_count; j++) if (junk_cycle[j] == next_cycle) junk = 1;
    for (int c = 0; c < 4; c++) begin
      tx_valid[c] = 0;
      rx_valid[c] = 0;
      tx_sample[c] = 12'(next_random());
      rx_sample[c] = 12'(next_random());
      if (chaos) begin
        tx_valid[c] = (random_below(8) == 0);
        rx_valid[c] = (random_below(8) == 0);
      end else if (rst_n && junk) begin
        tx_valid[c] = 1;
        rx_valid[c] = 1;
      end else if (rst_n) begin
        while (tx_next[c] < tx_count[c] && tx_time[c][tx_next[c]] < next_cycle) begin
          fail($sformatf("bench: transmit sample %0d of channel %0d planned in the past", tx_next[c], c));
          tx_next[c]++;
        end
        while (rx_next[c] < rx_count[c] && rx_time[c][rx_next[c]] < next_cycle) begin
          fail($sformatf("bench: receive sample %0d of channel %0d planned in the past", rx_next[c], c));
          rx_next[c]++;
        end
        if (tx_next[c] < tx_count[c] && tx_time[c][tx_next[c]] == next_cycle) begin
          tx_valid[c] = 1;
          tx_sample[c] = tx_value[c][tx_next[c]];
          tx_next[c]++;
        end
        if (rx_next[c] < rx_count[c] && rx_time[c][rx_next[c]] == next_cycle) begin
          rx_valid[c] = 1;
          rx_sample[c] = rx_value[c][rx_next[c]];
          rx_next[c]++;
        end
      end
    end
  endfunction

  function automatic void drive_config();
    // Drive random traffic while the design is not judged
    if (chaos) begin
      cfg_valid = (random_below(4) == 0);
      cfg_data = 16'(next_random());
      rsp_ready = next_random() & 1;
      return;
    end

    // Hold cfg_valid low in reset; the packet in flight is dropped
    if (!rst_n) begin
      cfg_valid = 0;
      cfg_data = 16'(next_random());
      rsp_ready = 1;
      return;
    end

    case (cfg_state)
      CFG_IDLE: begin
        if (cfg_gap_left > 0) cfg_gap_left--;
        if (packet_queue.size() > 0 && cfg_gap_left == 0 && next_cycle >= packet_queue[0].earliest) begin
          current_packet = packet_queue.pop_front();
          cfg_state = CFG_HEADER;
        end
      end
      CFG_GAP: begin
        if (cfg_gap_left > 0) cfg_gap_left--;
        if (cfg_gap_left == 0) cfg_state = CFG_DATA;
      end
      default: ;
    endcase
    if (cfg_state == CFG_HEADER) begin
      cfg_valid = 1;
      cfg_data = current_packet.header;
    end else if (cfg_state == CFG_DATA) begin
      cfg_valid = 1;
      cfg_data = current_packet.data;
    end else begin
      cfg_valid = 0;
      cfg_data = 16'(next_random());
    end

    // Choose the response back-pressure
    case (rsp_mode)
      1: rsp_ready = (random_below(10) < 6);
      2: rsp_ready = 0;
      3: rsp_ready = (rsp_valid_edges >= rsp_hold_cycles);
      default: rsp_ready = 1;
    endcase
  endfunction

  // Decode a packet as the register block must; writes take effect here
  function automatic void decode_packet(input logic [15:0] header, input logic [15:0] data, input int when,
                                        input bit computed, output logic [15:0] word0, output logic [15:0] word1);
    logic [1:0] opcode, address, status;
    logic [2:0] target;
    bit write;
    opcode = header[15:14];
    target = header[13:11];
    address = header[1:0];
    write = (opcode == 2'b00);
    if (opcode[1]) status = 2'b01;
    else if (target > 3'd4) status = 2'b10;
    else if (target < 3'd4 && address == 2'd3) status = 2'b10;
    else if (target < 3'd4 && write && address == 2'd2) status = 2'b10;
    else if (target == 3'd4 && address >= 2'd2) status = 2'b10;
    else if (target == 3'd4 && write && address == 2'd1) status = 2'b10;
    else if (header[10:2] != 0) status = 2'b11;
    else status = 2'b00;
    word0 = {status, header[13:0]};
    word1 = 16'h0000;
    if (status != 2'b00) return;

    if (write) begin
      if (target < 3'd4 && address == 2'd0) begin
        control_staging[target] = data[4:0];
        if (control_count[target] < MAX_EVENTS) begin
          control_time[target][control_count[target]] = when;
          control_value[target][control_count[target]] = data[4:0];
          control_count[target]++;
        end
      end else if (target < 3'd4 && address == 2'd1) begin
        if (w1c_count[target] < MAX_EVENTS) begin
          w1c_time[target][w1c_count[target]] = when;
          w1c_bits[target][w1c_count[target]] = data[2:0];
          w1c_count[target]++;
        end
      end else if (target == 3'd4 && address == 2'd0) begin
        schedule_mask = data[3:0];
        if (schedule_count < MAX_EVENTS) begin
          schedule_time[schedule_count] = when;
          schedule_value[schedule_count] = data[3:0];
          schedule_count++;
        end
      end
      return;
    end

    if (target < 3'd4 && address == 2'd0) word1 = {11'd0, control_staging[target]};
    else if (target < 3'd4) begin
      if (computed) check_read_window(target, when);
      if (address == 2'd1) word1 = {13'd0, status_at(target, when)};
      else word1 = 16'(frame_count[target]);
    end else if (address == 2'd0) word1 = {12'd0, schedule_mask};
    else word1 = 16'(jobs_at(when, computed));
  endfunction

  function automatic void check_read_window(int channel, int when);
    int offset;
    offset = frame_offset(channel, when);
    if (!model_enabled[channel])
      fail($sformatf("bench: computed read of channel %0d whose model is off", channel));
    else if (offset < 0 ? offset > -CONFIG_WINDOW : (offset < WINDOW_OFFSET - 40 || offset > WINDOW_END))
      fail($sformatf("bench: read of channel %0d at frame offset %0d, outside its window", channel, offset));
  endfunction

  function automatic logic [2:0] status_at(int channel, int when);
    logic [2:0] flags;
    flags = {overrange_flag[channel], overflow_flag[channel], underrun_flag[channel]};
    for (int e = w1c_applied[channel]; e < w1c_count[channel]; e++)
      if (w1c_time[channel][e] < when) flags[1:0] &= ~w1c_bits[channel][e][1:0];
    for (int e = overrange_applied[channel]; e < w1c_count[channel]; e++)
      if (w1c_time[channel][e] < when) flags[2] &= ~w1c_bits[channel][e][2];
    return flags;
  endfunction

  // Cycle in which the error step of a frame sets overrange, from the channel's burst offset
  function automatic int overrange_set_cycle(int channel, int frame);
    return frame_start(channel, frame) + CANCEL_OFFSET + burst_latency[channel] + BURST_LENGTH - 1 - OVERRANGE_LEAD;
  endfunction

  // Apply the overrange clears that reach the channel's register by a cycle
  function automatic void clear_overrange(int channel, int last);
    while (overrange_applied[channel] < w1c_count[channel]
           && w1c_time[channel][overrange_applied[channel]] + CHAIN_DELAY + CHAIN_HOP * channel <= last) begin
      if (w1c_bits[channel][overrange_applied[channel]][2]) overrange_flag[channel] = 0;
      overrange_applied[channel]++;
    end
  endfunction

  // Set overrange after the clears up to its own cycle, so a set wins over a clear
  function automatic void set_overrange(int channel, int frame);
    clear_overrange(channel, overrange_set_cycle(channel, frame));
    overrange_flag[channel] = 1;
    overrange_frame[channel] = frame;
  endfunction

  function automatic logic [3:0] schedule_at(int when);
    logic [3:0] mask;
    mask = 4'hf;
    for (int e = 0; e < schedule_count; e++) begin
      if (schedule_time[e] < when) mask = schedule_value[e];
      if (schedule_time[e] > when - CONFIG_WINDOW && schedule_time[e] < when + CONFIG_WINDOW)
        fail($sformatf("bench: SCHEDULE write at cycle %0d too close to the slot at %0d", schedule_time[e], when));
    end
    return mask;
  endfunction

  function automatic int jobs_at(int when, bit computed);
    int count, slot_time, offset;
    logic [3:0] mask;
    count = 0;
    if (computed && when >= SUPERFRAME_START - CONFIG_WINDOW) begin
      offset = (when - SUPERFRAME_START) % SLOT_CYCLES;
      if (offset < JOB_DONE_CYCLES || offset > SLOT_CYCLES - CONFIG_WINDOW)
        fail($sformatf("bench: JOBS read at slot offset %0d, outside its window", offset));
    end
    for (int s = 0; SUPERFRAME_START + SLOT_CYCLES * s + JOB_DONE_CYCLES <= when; s++) begin
      slot_time = SUPERFRAME_START + SLOT_CYCLES * s;
      mask = schedule_at(slot_time);
      if (mask[s % 4]) count++;
    end
    return count;
  endfunction

  // Evaluate the coming edge
  function automatic void sample_step();
    if (!rst_n) reset_low_edges++;
    else reset_low_edges = 0;
    if (reset_low_edges >= RESET_OUTPUT_EDGES) begin
      judging = 1;
      quiet_required = 1;
    end
    if (rst_n && next_cycle >= QUIET_CYCLES) quiet_required = 0;
    if (!judging) return;
    if (quiet_required) check_quiet();
    if (!rst_n) return;

    monitor_responses();
    monitor_config();
    monitor_cancel();
    for (int c = 0; c < 4; c++) begin
      while (model_enabled[c] && next_cycle == frame_start(c, model_next_frame[c]) + EVALUATE_OFFSET) begin
        evaluate_frame(c, model_next_frame[c]);
        model_next_frame[c]++;
      end
    end
    while (differential && differential_next_frame < DIFFERENTIAL_FRAMES
           && next_cycle == latest_frame_start(differential_next_frame) + EVALUATE_OFFSET) begin
      compare_channels(differential_next_frame);
      differential_next_frame++;
    end
  endfunction

  function automatic void check_quiet();
    if (cfg_ready !== 1'b0) fail("cfg_ready is not low while reset or the SRAM clear is active");
    if (rsp_valid !== 1'b0) fail("rsp_valid is not low while reset or the SRAM clear is active");
    for (int c = 0; c < 4; c++)
      if (cancel_valid[c] !== 1'b0) fail($sformatf("cancel%0d_valid is not low while reset or the SRAM clear is active", c));
  endfunction

  function automatic void monitor_responses();
    word_t expected;
    if (rsp_was_held && (rsp_valid !== 1'b1 || rsp_data !== rsp_held_data))
      fail($sformatf("response word changed while held by rsp_ready: was %04h, now valid %b data %04h",
                     rsp_held_data, rsp_valid, rsp_data));
    if (rsp_valid === 1'b1) begin
      if (expected_words.size() == 0) fail($sformatf("response word %04h with no packet pending", rsp_data));
      else if (rsp_ready) begin
        expected = expected_words.pop_front();
        compared_words++;
        if ((rsp_data & expected.mask) !== (expected.value & expected.mask))
          fail($sformatf("response %0d word %0d to header %04h: expected %04h (mask %04h), got %04h",
                         expected.packet, expected.last, expected.header, expected.value, expected.mask, rsp_data));
        if (expected.last) begin
          cfg_busy = 0;
          packets_done++;
          last_response = rsp_data;
          last_response_cycle = next_cycle;
        end
      end
    end else if (rsp_valid !== 1'b0) fail("rsp_valid is unknown");
    rsp_was_held = (rsp_valid === 1'b1) && !rsp_ready;
    rsp_held_data = rsp_data;
    rsp_valid_edges = (rsp_valid === 1'b1 && !rsp_ready) ? rsp_valid_edges + 1 : 0;
  endfunction

  function automatic void monitor_config();
    logic [15:0] word0, word1;
    word_t expected;
    if (cfg_busy && cfg_ready === 1'b1) fail("cfg_ready high before the response of the last packet was accepted");
    if (!(cfg_valid && cfg_ready === 1'b1)) return;
    if (cfg_state == CFG_HEADER) begin
      header_cycle = next_cycle;
      cfg_gap_left = cfg_gaps ? random_below(3) : 0;
      cfg_state = (cfg_gap_left > 0) ? CFG_GAP : CFG_DATA;
    end else if (cfg_state == CFG_DATA) begin
      if (!(model_reference && current_packet.given))
        decode_packet(current_packet.header, current_packet.data, next_cycle, !current_packet.given, word0, word1);
      packets_sent++;
      expected.header = current_packet.header;
      expected.packet = packets_sent;
      expected.last = 0;
      expected.value = current_packet.given ? current_packet.expect0 : word0;
      expected.mask = 16'hffff;
      expected_words.push_back(expected);
      expected.last = 1;
      expected.value = current_packet.given ? current_packet.expect1 : word1;
      expected.mask = current_packet.given ? current_packet.mask1 : 16'hffff;
      expected_words.push_back(expected);
      cfg_busy = 1;
      cfg_state = CFG_IDLE;
      cfg_gap_left = cfg_gaps ? random_below(4) : 0;
    end
  endfunction

  function automatic void monitor_cancel();
    int relative, offset;
    logic [13:0] expected;
    for (int c = 0; c < 4; c++) begin
      if (cancel_valid[c] === 1'b1) begin
        if (!in_burst[c]) begin
          in_burst[c] = 1;
          burst_length[c] = 0;
          burst_start[c] = next_cycle;
          relative = next_cycle - frame_start(c, 0);
          offset = (relative < 0) ? relative : relative % BLOCK_CYCLES;
          burst_frame[c] = (relative < 0) ? -1 : relative / BLOCK_CYCLES;
          if (offset < CANCEL_OFFSET || offset > CANCEL_OFFSET + BURST_LATENCY_MAX)
            fail($sformatf("cancel burst of channel %0d starts at frame offset %0d, expected %0d to %0d",
                           c, offset, CANCEL_OFFSET, CANCEL_OFFSET + BURST_LATENCY_MAX));
          else if (burst_latency[c] < 0) begin
            burst_latency[c] = offset - CANCEL_OFFSET;
            $display("channel %0d: first cancel burst at cycle %0d, frame offset %0d", c, next_cycle, offset);
          end else if (burst_latency[c] != offset - CANCEL_OFFSET)
            fail($sformatf("cancel burst of channel %0d at frame offset %0d, earlier bursts at %0d",
                           c, offset, CANCEL_OFFSET + burst_latency[c]));
          if (previous_burst_start[c] >= 0) burst_distance[c] = next_cycle - previous_burst_start[c];
          previous_burst_start[c] = next_cycle;
        end
        if (burst_length[c] < BURST_LENGTH) burst_data[c][burst_length[c]] = cancel_sample[c];
        burst_length[c]++;
        burst_total[c]++;
        if (burst_length[c] == BURST_LENGTH + 1)
          fail($sformatf("cancel burst of channel %0d longer than %0d cycles", c, BURST_LENGTH));
        if (case_mode) begin
          if (case_cancel_index[c] >= case_cancel_count)
            fail($sformatf("channel %0d: cancelled sample %0d beyond the %0d of the case", c, case_cancel_index[c], case_cancel_count));
          else begin
            expected = 14'(case_cancel[4 * case_cancel_index[c] + c]);
            compared_samples++;
            if (cancel_sample[c] !== expected)
              fail($sformatf("channel %0d cancelled sample %0d (block %0d): expected %04h, got %04h",
                             c, case_cancel_index[c], case_cancel_index[c] / 64, expected, cancel_sample[c]));
          end
          case_cancel_index[c]++;
        end
      end else begin
        if (cancel_valid[c] !== 1'b0) fail($sformatf("cancel%0d_valid is unknown", c));
        if (in_burst[c]) begin
          if (burst_length[c] < BURST_LENGTH)
            fail($sformatf("cancel burst of channel %0d lasted %0d cycles, expected %0d", c, burst_length[c], BURST_LENGTH));
          else begin
            completed_burst_frame[c] = burst_frame[c];
            if (differential) keep_burst(c);
          end
          in_burst[c] = 0;
        end
      end
    end
  endfunction

  // Apply the configuration writes that precede a frame start
  function automatic void apply_configuration(int channel, int start);
    while (control_applied[channel] < control_count[channel] && control_time[channel][control_applied[channel]] < start) begin
      active_step[channel] = control_value[channel][control_applied[channel]][3:0];
      active_freeze[channel] = control_value[channel][control_applied[channel]][4];
      control_applied[channel]++;
    end
    while (w1c_applied[channel] < w1c_count[channel] && w1c_time[channel][w1c_applied[channel]] < start) begin
      if (w1c_bits[channel][w1c_applied[channel]][0]) underrun_flag[channel] = 0;
      if (w1c_bits[channel][w1c_applied[channel]][1]) overflow_flag[channel] = 0;
      w1c_applied[channel]++;
    end
    clear_overrange(channel, start - 1);
    for (int e = 0; e < control_count[channel]; e++)
      if (control_time[channel][e] > start - CONFIG_WINDOW && control_time[channel][e] < start + CONFIG_WINDOW)
        fail($sformatf("bench: CONTROL write of channel %0d at cycle %0d too close to its frame start", channel, control_time[channel][e]));
  endfunction

  // Score one frame of a channel against the model
  function automatic void evaluate_frame(int channel, int frame);
    int start, low, high, next_block, block, slot_start, slot;
    bit processed;
    logic [3:0] mask;
    start = frame_start(channel, frame);
    apply_configuration(channel, start);
    low = blocks_done(0, channel, start - EDGE_WINDOW);
    if (blocks_done(1, channel, start - EDGE_WINDOW) < low) low = blocks_done(1, channel, start - EDGE_WINDOW);
    high = blocks_done(0, channel, start + EDGE_WINDOW);
    if (blocks_done(1, channel, start + EDGE_WINDOW) < high) high = blocks_done(1, channel, start + EDGE_WINDOW);
    next_block = last_block[channel] + 1;
    if (high - low > 1) fail($sformatf("bench: two block boundaries of channel %0d near frame %0d", channel, frame));
    if (model_reference) begin
      if (high != low) fail($sformatf("bench: block boundary of channel %0d too close to frame %0d", channel, frame));
      processed = (low - 1 >= next_block);
    end else processed = (completed_burst_frame[channel] == frame);

    if (processed) begin
      if (high - 1 < next_block)
        fail($sformatf("channel %0d: cancel burst in frame %0d with no unprocessed complete block", channel, frame));
      else begin
        block = (low - 1 > next_block) ? low - 1 : next_block;
        if (block > next_block) overflow_flag[channel] = 1;
        process_block(channel, block);
        if (model_overrange) set_overrange(channel, frame);
        compare_block(channel, block);
        last_block[channel] = block;
        frame_count[channel]++;
      end
    end else begin
      if (low - 1 >= next_block)
        fail($sformatf("channel %0d: no cancel burst in frame %0d although block %0d was complete", channel, frame, next_block));
      if (last_block[channel] >= 0) begin
        underrun_flag[channel] = 1;
        $display("channel %0d: frame %0d at cycle %0d finds no new block, underrun", channel, frame, start);
      end
    end

    // Apply the constraint job of a slot that opens in this frame
    slot_start = BLOCK_CYCLES * frame + channel_phase[channel] + FETCH_OFFSET;
    if (slot_start % SLOT_CYCLES == 0) begin
      slot = slot_start / SLOT_CYCLES;
      if (slot % 4 != channel) fail($sformatf("bench: slot %0d found in a frame of channel %0d", slot, channel));
      mask = schedule_at(SUPERFRAME_START + slot_start);
      if (mask[channel] && !active_freeze[channel])
        constrain_block(channel, (slot / 4) % 8);
    end
  endfunction

  function automatic void compare_block(int channel, int block);
    int mismatches;
    logic [13:0] reference;
    mismatches = 0;
    for (int i = 0; i < bin_count; i++) begin
      if (model_reference) begin
        reference = 14'(case_cancel[4 * reference_index[channel] + channel]);
        if (reference_index[channel] >= case_cancel_count || reference !== model_cancel[i]) begin
          if (mismatches == 0)
            fail($sformatf("model: channel %0d block %0d sample %0d: model %04h, case %04h",
                           channel, block, i, model_cancel[i], reference));
          mismatches++;
        end
        reference_index[channel]++;
      end else begin
        compared_samples++;
        if (burst_data[channel][i] !== model_cancel[i]) begin
          if (mismatches == 0)
            fail($sformatf("channel %0d block %0d cancelled sample %0d: expected %04h, got %04h",
                           channel, block, i, model_cancel[i], burst_data[channel][i]));
          mismatches++;
        end
      end
    end
    if (mismatches > 1) fail($sformatf("channel %0d block %0d: %0d of 64 samples differ", channel, block, mismatches));
  endfunction

  // Close the edge that was just evaluated
  function automatic void finish_edge();
    edge_count++;
    cycle = next_cycle;
  endfunction

  task automatic finish_run();
    $display("%0d cycles simulated, %0d cancelled samples and %0d response words compared",
             edge_count, compared_samples, compared_words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
    $finish;
  endtask

  // Drive on the falling edge and sample just before the rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int c = 0; c < 4; c++) channel_phase[c] = ((SLOT_CYCLES * c - FETCH_OFFSET) % BLOCK_CYCLES + BLOCK_CYCLES) % BLOCK_CYCLES;
    for (int c = 0; c < 4; c++) begin
      tx_sample[c] = '0;
      rx_sample[c] = '0;
      control_staging[c] = 5'h08;
    end
    build_twiddles();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    forever begin
      @(negedge clk);
      drive_step();
      #(period_ns / 4.0);
      sample_step();
      if (edge_count > watchdog_edges) begin
        printed = 0;
        fail($sformatf("watchdog: no verdict after %0d cycles", edge_count));
        finish_run();
      end
      @(posedge clk);
      finish_edge();
      ->tick;
    end
  end

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    model_reference = $test$plusargs("model_check");
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload", "phase_sweep", "config", "freeze", "underrun", "overflow": run_case(test_name);
      "frame_edge": run_frame_edge();
      "reconfigure": run_reconfigure();
      "reset_mid_traffic": run_reset_mid_traffic();
      "reset_minimum": run_reset_minimum();
      "reset_repeated": run_reset_repeated();
      "underrun_overflow": run_underrun_overflow();
      "random_start": run_random_start();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
