// Configuration decoder testbench

module tb_config_decoder;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        reset_n;
  logic        started;
  logic        cfg_valid;
  logic [15:0] cfg_data;
  logic        cfg_ready;
  logic        rsp_valid;
  logic [15:0] rsp_data;
  logic        rsp_ready;
  logic        chain_out_valid;
  logic [20:0] chain_out_data;
  logic        chain_in_valid;
  logic [20:0] chain_in_data;
  logic [3:0]  schedule;
  logic [15:0] jobs;

  ec_config_decoder u_config_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .started         (started),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .schedule        (schedule),
    .jobs            (jobs)
  );

  // Ring of four chain nodes, each with an input and an output register,
  // and a spine register on every hop
  logic        hop_valid [5];
  logic [20:0] hop_data [5];
  logic        node_in_valid [4];
  logic [20:0] node_in_data [4];
  logic        node_out_valid [4];
  logic [20:0] node_out_data [4];
  logic [4:0]  node_control [4];
  logic [1:0]  node_status [4];
  logic [15:0] node_frames [4];

  // Change the returned word in every cycle without its valid
  logic [20:0] chain_noise;

  always @(posedge clk) begin
    chain_noise <= 21'($urandom());
  end

  assign chain_in_valid = hop_valid[4];
  assign chain_in_data = hop_valid[4] ? hop_data[4] : chain_noise;

  // Check the gated chain return register
  int chain_return_failures;

  gate_check #(.NAME("u_config_decoder.chain_return_data"), .WIDTH(16)) u_chain_return_check (
    .clk      (clk),
    .armed    (reset_n === 1'b1),
    .load     (chain_in_valid),
    .enable   (u_config_decoder.u_chain_return_gate.enable),
    .data_in  (chain_in_data[15:0]),
    .data_out (u_config_decoder.chain_return_data),
    .failures (chain_return_failures)
  );

  always @(posedge clk) begin
    hop_valid[0] <= chain_out_valid;
    hop_data[0] <= chain_out_data;
    for (int n = 0; n < 4; n++) begin
      node_in_valid[n] <= hop_valid[n];
      node_in_data[n] <= hop_data[n];
      node_out_valid[n] <= node_in_valid[n];
      node_out_data[n] <= {node_in_data[n][20], node_in_data[n][19:18] - 2'd1, node_in_data[n][17:0]};
      if (node_in_valid[n] && (node_in_data[n][19:18] == 2'd0)) begin
        if (node_in_data[n][20]) begin
          case (node_in_data[n][17:16])
            2'd0: node_control[n] <= node_in_data[n][4:0];
            2'd1: node_status[n] <= node_status[n] & ~node_in_data[n][1:0];
            default: begin
              $error("chain write to channel %0d address %0d", n, node_in_data[n][17:16]);
              errors = errors + 1;
            end
          endcase
        end else begin
          case (node_in_data[n][17:16])
            2'd0: node_out_data[n][15:0] <= {11'd0, node_control[n]};
            2'd1: node_out_data[n][15:0] <= {14'd0, node_status[n]};
            2'd2: node_out_data[n][15:0] <= node_frames[n];
            default: begin
              $error("chain read of channel %0d address 3", n);
              errors = errors + 1;
            end
          endcase
        end
      end
      hop_valid[n + 1] <= node_out_valid[n];
      hop_data[n + 1] <= node_out_data[n];
    end
  end

  // Reference registers
  logic [4:0]  model_control [4];
  logic [1:0]  model_status [4];
  logic [3:0]  model_schedule;

  int errors;
  int cycle;
  int gap_percent;
  int stall_percent;
  int packets_sent;
  int responses_checked;
  int chain_messages;
  int status_counts [4];

  logic [15:0] cfg_queue [$];
  logic [15:0] expected_queue [$];
  logic [15:0] pending_header;
  bit          header_taken;
  bit          response_pending;
  int          response_words;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [1:0] expected_status(input logic [15:0] header);
    logic [2:0] target;
    logic [1:0] address;
    logic       write;
    bit         bad;
    target = header[13:11];
    address = header[1:0];
    write = (header[15:14] == 2'b00);
    if (target < 3'd4) begin
      bad = (address == 2'd3) || (write && (address == 2'd2));
    end else if (target == 3'd4) begin
      bad = (address >= 2'd2) || (write && (address == 2'd1));
    end else begin
      bad = 1'b1;
    end
    if (header[15]) begin
      return 2'b01;
    end else if (bad) begin
      return 2'b10;
    end else if (header[10:2] != 9'd0) begin
      return 2'b11;
    end
    return 2'b00;
  endfunction

  // Predict the response and apply the packet to the reference registers
  task automatic predict(input logic [15:0] header, input logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] value;
    logic [2:0]  target;
    logic [1:0]  address;
    status = expected_status(header);
    target = header[13:11];
    address = header[1:0];
    value = 16'd0;
    status_counts[status] = status_counts[status] + 1;
    if (status == 2'b00) begin
      if (header[14]) begin
        if (target == 3'd4) begin
          value = (address == 2'd0) ? {12'd0, model_schedule} : jobs;
        end else if (address == 2'd0) begin
          value = {11'd0, model_control[target]};
        end else if (address == 2'd1) begin
          value = {14'd0, model_status[target]};
        end else begin
          value = node_frames[target];
        end
      end else begin
        if (target == 3'd4) begin
          model_schedule = data[3:0];
        end else if (address == 2'd0) begin
          model_control[target] = data[4:0];
        end else begin
          model_status[target] = model_status[target] & ~data[1:0];
        end
      end
    end
    expected_queue.push_back({status, header[13:0]});
    expected_queue.push_back(value);
  endtask

  // Drive the configuration stream with gaps
  logic [16:0] cfg_word;
  logic [15:0] idle_data;

  always @(negedge clk) begin
    idle_data = 16'($urandom);
    if ((cfg_queue.size() != 0) && (($urandom % 100) >= gap_percent)) begin
      cfg_word = {1'b1, cfg_queue[0]};
    end else begin
      cfg_word = {1'b0, idle_data};
    end
    {cfg_valid, cfg_data} <= cfg_word;
    rsp_ready <= (($urandom % 100) >= stall_percent);
  end

  // Watch both streams and the ring
  logic        last_rsp_valid;
  logic        last_rsp_ready;
  logic [15:0] last_rsp_data;

  always @(posedge clk) begin
    if (reset_n) begin
      if (cfg_ready && !started) begin
        $error("cfg_ready before the start");
        errors = errors + 1;
      end
      if (cfg_ready && response_pending) begin
        $error("cfg_ready while a response is pending");
        errors = errors + 1;
      end
      if (cfg_valid && cfg_ready) begin
        if (cfg_data !== cfg_queue[0]) begin
          $error("accepted word %h, driven %h", cfg_data, cfg_queue[0]);
          errors = errors + 1;
        end
        void'(cfg_queue.pop_front());
        if (!header_taken) begin
          pending_header = cfg_data;
          header_taken = 1'b1;
        end else begin
          predict(pending_header, cfg_data);
          header_taken = 1'b0;
          response_pending = 1'b1;
          response_words = 0;
        end
      end

      if (last_rsp_valid && !last_rsp_ready && (!rsp_valid || (rsp_data !== last_rsp_data))) begin
        $error("response word changed before it was taken");
        errors = errors + 1;
      end
      if (rsp_valid && rsp_ready) begin
        if (expected_queue.size() == 0) begin
          $error("response word %h with none expected", rsp_data);
          errors = errors + 1;
        end else begin
          if (rsp_data !== expected_queue[0]) begin
            $error("response word %0d: %h, expected %h", response_words, rsp_data, expected_queue[0]);
            errors = errors + 1;
          end
          void'(expected_queue.pop_front());
          responses_checked = responses_checked + 1;
        end
        response_words = response_words + 1;
        if (response_words == 2) begin
          response_pending = 1'b0;
        end
      end

      if (chain_out_valid) begin
        chain_messages = chain_messages + 1;
        if (expected_status(pending_header) != 2'b00) begin
          $error("failed packet %h sent into the ring", pending_header);
          errors = errors + 1;
        end
        if (chain_out_data[19:18] != pending_header[12:11]) begin
          $error("chain hop %0d for target %0d", chain_out_data[19:18], pending_header[13:11]);
          errors = errors + 1;
        end
      end
    end else if (cfg_ready || rsp_valid || chain_out_valid) begin
      $error("outputs active in reset");
      errors = errors + 1;
    end
    last_rsp_valid <= rsp_valid;
    last_rsp_ready <= rsp_ready;
    last_rsp_data <= rsp_data;
  end

  task automatic send(input logic [15:0] header, input logic [15:0] data);
    cfg_queue.push_back(header);
    cfg_queue.push_back(data);
    packets_sent = packets_sent + 1;
  endtask

  // Wait on the rising edge, so that new words never meet the driver's update
  task automatic drain();
    int timeout;
    timeout = 0;
    while (((cfg_queue.size() != 0) || response_pending || header_taken) && (timeout < 100000)) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    if (timeout >= 100000) begin
      $error("stream stalled with %0d words queued", cfg_queue.size());
      errors = errors + 1;
    end
  endtask

  function automatic logic [15:0] header_of(input int opcode, input int target, input int reserved,
                                            input int address);
    return {2'(opcode), 3'(target), 9'(reserved), 2'(address)};
  endfunction

  initial begin
    int messages_before;

    errors = 0;
    cycle = 0;
    packets_sent = 0;
    responses_checked = 0;
    chain_messages = 0;
    header_taken = 1'b0;
    response_pending = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    reset_n = 1'b0;
    started = 1'b0;
    jobs = 16'h1234;
    model_schedule = 4'hf;
    for (int n = 0; n < 4; n++) begin
      status_counts[n] = 0;
      model_control[n] = 5'h08;
      model_status[n] = 2'(n);
      node_control[n] = 5'h08;
      node_status[n] = 2'(n);
      node_frames[n] = 16'(16'h1000 * (n + 1) + n);
    end
    for (int n = 0; n < 5; n++) begin
      hop_valid[n] = 1'b0;
    end

    // Hold cfg_ready low in reset and until the start
    $display("reset and start");
    send(header_of(1, 4, 0, 0), 16'h0);
    repeat (8) @(negedge clk);
    reset_n <= 1'b1;
    repeat (40) @(posedge clk);
    if (cfg_queue.size() != 2) begin
      $error("words accepted before the start");
      errors = errors + 1;
    end
    started <= 1'b1;
    drain();

    // Read and write every register
    $display("register access");
    for (int t = 0; t < 4; t++) begin
      send(header_of(0, t, 0, 0), 16'(16'hffe0 | (t + 3)));
      send(header_of(1, t, 0, 0), 16'h0);
      send(header_of(1, t, 0, 1), 16'h0);
      send(header_of(0, t, 0, 1), 16'hfffe);
      send(header_of(1, t, 0, 1), 16'h0);
      send(header_of(1, t, 0, 2), 16'h5a5a);
    end
    send(header_of(0, 4, 0, 0), 16'hfff5);
    send(header_of(1, 4, 0, 0), 16'h0);
    send(header_of(1, 4, 0, 1), 16'h0);
    drain();
    if (schedule != model_schedule) begin
      $error("schedule %h, expected %h", schedule, model_schedule);
      errors = errors + 1;
    end

    // Reject malformed packets in priority order
    $display("malformed packets");
    messages_before = chain_messages;
    for (int opcode = 2; opcode < 4; opcode++) begin
      send(header_of(opcode, 0, 0, 0), 16'h1);
      send(header_of(opcode, 4, 0, 0), 16'h0);
      send(header_of(opcode, 6, 3, 3), 16'h1);
    end
    for (int t = 5; t < 8; t++) begin
      send(header_of(0, t, 0, 0), 16'h3);
      send(header_of(1, t, 16, 1), 16'h0);
    end
    for (int t = 0; t < 4; t++) begin
      send(header_of(0, t, 0, 3), 16'h1f);
      send(header_of(1, t, 0, 3), 16'h0);
      send(header_of(0, t, 0, 2), 16'h1f);
      send(header_of(0, t, 1, 2), 16'h1f);
    end
    send(header_of(0, 4, 0, 1), 16'h0);
    send(header_of(0, 4, 0, 2), 16'h0);
    send(header_of(1, 4, 0, 3), 16'h0);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      send(header_of(0, 1, 1 << bit_index, 0), 16'h1);
      send(header_of(1, 4, 1 << bit_index, 1), 16'h0);
    end
    send(header_of(1, 0, 0, 0), 16'h0);
    send(header_of(1, 4, 0, 0), 16'h0);
    drain();
    if (chain_messages - messages_before != 1) begin
      $error("%0d chain messages for malformed packets", chain_messages - messages_before - 1);
      errors = errors + 1;
    end

    // Random packets under back-pressure and stream gaps
    $display("random packets with gaps and back-pressure");
    gap_percent = 30;
    stall_percent = 60;
    for (int n = 0; n < 3000; n++) begin
      int choice;
      choice = $urandom % 8;
      if (choice < 5) begin
        send(header_of($urandom % 2, $urandom % 5, 0, $urandom % 3), 16'($urandom));
      end else begin
        send(16'($urandom), 16'($urandom));
      end
      if (n % 500 == 0) begin
        drain();
        jobs = 16'($urandom);
      end
    end
    drain();

    $display("%0d packets, %0d response words checked, %0d chain messages", packets_sent,
             responses_checked, chain_messages);
    $display("statuses: ok %0d, opcode %0d, address %0d, reserved %0d", status_counts[0],
             status_counts[1], status_counts[2], status_counts[3]);
    if ((responses_checked != 2 * packets_sent) || (expected_queue.size() != 0)) begin
      $error("%0d response words for %0d packets", responses_checked, packets_sent);
      errors = errors + 1;
    end
    $display("power checks: chain_return_data %0d failures", chain_return_failures);
    errors = errors + chain_return_failures;
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "config decoder test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
