// Case files from the system model

  localparam logic [31:0] UNREAD = 32'hdead_beef;

  logic [31:0] case_setup[8];
  logic [31:0] case_tx[4 * MAX_SAMPLES], case_rx[4 * MAX_SAMPLES], case_cancel[4 * MAX_SAMPLES];
  logic [31:0] case_events[3 * MAX_EVENTS + 1], case_responses[2 * MAX_EVENTS + 1];
  int case_cancel_count = 0;

  function automatic bit file_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    string files[6];
    int samples, events;
    folder = {case_root, "/", name};
    files = '{"setup.hex", "tx.hex", "rx.hex", "cancel.hex", "events.hex", "responses.hex"};
    foreach (files[f]) begin
      if (!file_readable({folder, "/", files[f]})) begin
        fail($sformatf("case file %s/%s cannot be read", folder, files[f]));
        return 0;
      end
    end

    // Fill every table with a marker so that short files are noticed
    foreach (case_setup[i]) case_setup[i] = UNREAD;
    foreach (case_tx[i]) begin
      case_tx[i] = UNREAD;
      case_rx[i] = UNREAD;
      case_cancel[i] = UNREAD;
    end
    foreach (case_events[i]) case_events[i] = UNREAD;
    foreach (case_responses[i]) case_responses[i] = UNREAD;

    $readmemh({folder, "/setup.hex"}, case_setup);
    for (int i = 0; i < 8; i++) begin
      if (case_setup[i] === UNREAD) begin
        fail($sformatf("%s/setup.hex has fewer than 8 lines", folder));
        return 0;
      end
    end
    samples = case_setup[2];
    case_cancel_count = case_setup[7];
    if (samples > MAX_SAMPLES || case_cancel_count > MAX_SAMPLES || case_setup[1] == 0) begin
      fail($sformatf("%s: %0d samples, %0d cancelled samples and period %0d exceed the testbench",
                     folder, samples, case_cancel_count, case_setup[1]));
      return 0;
    end

    $readmemh({folder, "/tx.hex"}, case_tx);
    $readmemh({folder, "/rx.hex"}, case_rx);
    $readmemh({folder, "/cancel.hex"}, case_cancel);
    $readmemh({folder, "/events.hex"}, case_events);
    events = case_events[0];
    if (case_events[0] === UNREAD || events > MAX_EVENTS) begin
      fail($sformatf("%s/events.hex: bad event count", folder));
      return 0;
    end
    $readmemh({folder, "/responses.hex"}, case_responses);
    if (case_responses[0] !== case_events[0]) begin
      fail($sformatf("%s: responses.hex counts %0d events, events.hex %0d", folder, case_responses[0], events));
      return 0;
    end

    // Check the sizes of the tables against the counts
    for (int i = 0; i < 4 * samples; i++) begin
      if (case_tx[i] === UNREAD || case_rx[i] === UNREAD || case_tx[i] > 32'hfff || case_rx[i] > 32'hfff) begin
        fail($sformatf("%s: sample line %0d missing or wider than 12 bits", folder, i));
        return 0;
      end
    end
    for (int i = 0; i < 4 * case_cancel_count; i++) begin
      if (case_cancel[i] === UNREAD || case_cancel[i] > 32'h3fff) begin
        fail($sformatf("%s/cancel.hex: line %0d missing or wider than 14 bits", folder, i));
        return 0;
      end
    end
    for (int i = 1; i <= 3 * events; i++) begin
      if (case_events[i] === UNREAD) begin
        fail($sformatf("%s/events.hex: line %0d missing", folder, i));
        return 0;
      end
    end
    for (int i = 1; i <= 2 * events; i++) begin
      if (case_responses[i] === UNREAD) begin
        fail($sformatf("%s/responses.hex: line %0d missing", folder, i));
        return 0;
      end
    end
    $display("case %s: %0d samples per channel every %0d cycles from cycle %0d, %0d cancelled samples, %0d packets",
             name, samples, case_setup[1], case_setup[0], case_cancel_count, events);
    return 1;
  endfunction

  // Replay a case and compare every cancelled sample and response
  task automatic run_case(string name);
    int samples, events, period, when, last_cycle;
    packet_t packet;
    logic [15:0] word0, word1;
    if (!load_case(name)) return;
    samples = case_setup[2];
    events = case_events[0];
    period = case_setup[1];

    apply_reset(16);
    case_mode = 1;
    if (model_reference) for (int c = 0; c < 4; c++) model_enabled[c] = 1;
    if (name == "config") begin
      rsp_mode = 1;
      cfg_gaps = 1;
    end

    // Plan the samples and packets of the case
    last_cycle = 0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < samples; i++) begin
        when = case_setup[0] + case_setup[3 + c] + i * period;
        add_tx(c, when, case_tx[4 * i + c][11:0]);
        add_rx(c, when, case_rx[4 * i + c][11:0]);
        if (when > last_cycle) last_cycle = when;
      end
    end
    for (int e = 0; e < events; e++) begin
      packet.earliest = case_events[1 + 3 * e];
      packet.header = case_events[2 + 3 * e][15:0];
      packet.data = case_events[3 + 3 * e][15:0];
      packet.given = 1;
      packet.expect0 = case_responses[1 + 2 * e][15:0];
      packet.expect1 = case_responses[2 + 2 * e][15:0];
      packet.mask1 = 16'hffff;
      packet_queue.push_back(packet);
      if (packet.earliest > last_cycle) last_cycle = packet.earliest;

      // Let the model see each write at its nominal cycle, whatever the design does
      if (model_reference) decode_packet(packet.header, packet.data, packet.earliest + 2, 0, word0, word1);
    end

    // Run past the last complete block and one more frame
    last_cycle += 2 * BLOCK_CYCLES + 1600;
    watchdog_edges = last_cycle + 20000;
    $display("replaying until cycle %0d", last_cycle);
    for (int progress = 20000; progress < last_cycle; progress += 20000) begin
      wait_cycle(progress);
      $display("cycle %0d: %0d/%0d/%0d/%0d cancelled samples, %0d responses", cycle,
               case_cancel_index[0], case_cancel_index[1], case_cancel_index[2], case_cancel_index[3], packets_done);
    end
    wait_cycle(last_cycle);
    while (packets_done < events && cycle < last_cycle + 8000) @(tick);

    // Check that nothing is missing
    for (int c = 0; c < 4; c++) begin
      if (case_cancel_index[c] != case_cancel_count)
        fail($sformatf("channel %0d: %0d cancelled samples received, the case expects %0d", c, case_cancel_index[c], case_cancel_count));
      if (model_reference && reference_index[c] != case_cancel_count)
        fail($sformatf("model: channel %0d produced %0d cancelled samples, the case expects %0d", c, reference_index[c], case_cancel_count));
    end
    if (packets_done != events) fail($sformatf("%0d of %0d responses received", packets_done, events));
    if (name == "workload") begin
      for (int c = 0; c < 4; c++)
        if (burst_distance[c] != BLOCK_CYCLES)
          fail($sformatf("channel %0d: last two cancel bursts %0d cycles apart, expected %0d", c, burst_distance[c], BLOCK_CYCLES));
      $display("FIGURE block_cycles %0d", burst_distance[0]);
    end
  endtask
