// Spine and output stage testbench

module tb_dahlgren_ec;

  localparam int RUN_CYCLES = 8200;
  localparam int SLOT_CYCLES = 1536;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        cancel_valid [4];
  logic [13:0] cancel_sample [4];
  logic        cfg_valid;
  logic [15:0] cfg_data;
  logic        cfg_ready;
  logic        rsp_valid;
  logic [15:0] rsp_data;
  logic        rsp_ready;
  logic [7:0]  scan_out;

  dahlgren_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_valid      (1'b0),
    .rx0_sample     (12'd0),
    .rx1_valid      (1'b0),
    .rx1_sample     (12'd0),
    .rx2_valid      (1'b0),
    .rx2_sample     (12'd0),
    .rx3_valid      (1'b0),
    .rx3_sample     (12'd0),
    .tx0_valid      (1'b0),
    .tx0_sample     (12'd0),
    .tx1_valid      (1'b0),
    .tx1_sample     (12'd0),
    .tx2_valid      (1'b0),
    .tx2_sample     (12'd0),
    .tx3_valid      (1'b0),
    .tx3_sample     (12'd0),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  logic armed;
  int   errors;
  int   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RUN_CYCLES + 4000) begin
      $display("FAIL: no end after %0d cycles", cycle);
      $fatal(1, "spine test stopped by its watchdog");
    end
  end

  // Check every gated spine register against an ungated copy
  int link_dn_failures [4];
  int link_up_failures [4];
  int chain_failures [4];
  int cancel_failures [4];
  int output_failures [4];
  int chain_return_failures;

  for (genvar c = 0; c < 4; c++) begin : g_check
    gate_check #(.NAME($sformatf("spine_link_dn_data[%0d]", c)), .WIDTH(48)) u_link_dn (
      .clk      (clk),
      .armed    (armed),
      .load     (dut.engine_link_dn_valid[c]),
      .enable   (dut.g_spine[c].u_link_dn_gate.enable),
      .data_in  (dut.engine_link_dn_data),
      .data_out (dut.spine_link_dn_data[c]),
      .failures (link_dn_failures[c])
    );

    gate_check #(.NAME($sformatf("spine_link_up_data[%0d]", c)), .WIDTH(48)) u_link_up (
      .clk      (clk),
      .armed    (armed),
      .load     (dut.channel_link_up_valid[c]),
      .enable   (dut.g_spine[c].u_link_up_gate.enable),
      .data_in  (dut.channel_link_up_data[c]),
      .data_out (dut.spine_link_up_data[c]),
      .failures (link_up_failures[c])
    );

    gate_check #(.NAME($sformatf("spine_chain_data[%0d]", c)), .WIDTH(21)) u_chain (
      .clk      (clk),
      .armed    (armed),
      .load     (dut.chain_source_valid[c]),
      .enable   (dut.g_spine[c].u_chain_gate.enable),
      .data_in  (dut.chain_source_data[c]),
      .data_out (dut.spine_chain_data[c]),
      .failures (chain_failures[c])
    );

    gate_check #(.NAME($sformatf("spine_cancel_sample[%0d]", c)), .WIDTH(14)) u_cancel (
      .clk      (clk),
      .armed    (armed),
      .load     (dut.channel_cancel_valid[c]),
      .enable   (dut.g_spine[c].u_cancel_gate.enable),
      .data_in  (dut.channel_cancel_sample[c]),
      .data_out (dut.spine_cancel_sample[c]),
      .failures (cancel_failures[c])
    );

    gate_check #(.NAME($sformatf("u_output_stage.cancel_sample[%0d]", c)), .WIDTH(14)) u_output (
      .clk      (clk),
      .armed    (armed),
      .load     (dut.spine_cancel_valid[c]),
      .enable   (dut.u_output_stage.g_sample[c].u_sample_gate.enable),
      .data_in  (dut.spine_cancel_sample[c]),
      .data_out (dut.u_output_stage.cancel_sample[c]),
      .failures (output_failures[c])
    );
  end

  gate_check #(.NAME("spine_chain_return_data"), .WIDTH(21)) u_chain_return_check (
    .clk      (clk),
    .armed    (armed),
    .load     (dut.channel_chain_valid[3]),
    .enable   (dut.u_chain_return_gate.enable),
    .data_in  (dut.channel_chain_data[3]),
    .data_out (dut.spine_chain_return_data),
    .failures (chain_return_failures)
  );

  // Check the cancelled samples at the ports against the stand-ins' count
  int samples_seen [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (armed && cancel_valid[c]) begin
        if (cancel_sample[c] !== 14'((samples_seen[c] % 64) * 3 + 1)) begin
          $display("channel %0d sample %0d: %0d", c, samples_seen[c], cancel_sample[c]);
          errors++;
        end
        samples_seen[c]++;
      end
    end
  end

  // Send one packet and return the second response word, driving between edges
  task automatic packet(input logic [15:0] header, input logic [15:0] data, output logic [15:0] response);
    for (int word = 0; word < 2; word++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_data = (word == 0) ? header : data;
      while (!cfg_ready) @(negedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    rsp_ready = 1'b1;
    while (!rsp_valid) @(negedge clk);
    @(negedge clk);
    response = rsp_data;
    @(negedge clk);
    rsp_ready = 1'b0;
  endtask

  initial begin
    logic [15:0] response;
    logic [15:0] value;

    errors = 0;
    armed = 1'b0;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = 16'd0;
    rsp_ready = 1'b0;
    for (int c = 0; c < 4; c++) begin
      samples_seen[c] = 0;
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    armed = 1'b1;

    // Write and read back each channel's register over the chain
    wait (cfg_ready);
    $display("spine test: T0 reached, chain packets");
    for (int c = 0; c < 4; c++) begin
      value = 16'(16'h0a50 + c);
      packet({2'b00, 3'(c), 11'd0}, value, response);
      packet({2'b01, 3'(c), 11'd0}, 16'd0, response);
      if (response !== value) begin
        $display("channel %0d read %h, wrote %h", c, response, value);
        errors++;
      end
    end

    // Let the engine run a job for each channel and the bursts come out
    $display("spine test: constraint jobs and cancelled samples");
    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end

    for (int c = 0; c < 4; c++) begin
      errors += link_dn_failures[c] + link_up_failures[c] + chain_failures[c] + cancel_failures[c]
                + output_failures[c];
      $display("channel %0d: %0d cancelled samples, %0d down link words", c, samples_seen[c],
               c == 0 ? dut.u_channel0.dn_received : c == 1 ? dut.u_channel1.dn_received
               : c == 2 ? dut.u_channel2.dn_received : dut.u_channel3.dn_received);
      if (samples_seen[c] < 64) begin
        $display("channel %0d: no complete burst", c);
        errors++;
      end
    end
    errors += chain_return_failures;
    if ((dut.u_channel0.dn_received != 128) || (dut.u_channel1.dn_received != 64)
        || (dut.u_channel2.dn_received != 64) || (dut.u_channel3.dn_received != 64)) begin
      $display("down link words short of the jobs");
      errors++;
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "spine test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
