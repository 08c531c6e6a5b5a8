// Four-state reset check of the top

module xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 10000;
  localparam int SAMPLE_CYCLES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] sample = '0;
  logic sample_valid = 1'b0;
  logic cfg_valid = 1'b0;
  logic [15:0] cfg_data = '0;
  logic rsp_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire [3:0] cancel_valid;
  wire [13:0] cancel_sample[4];
  wire cfg_ready;
  wire rsp_valid;
  wire [15:0] rsp_data;
  wire [7:0] scan_out;

  dahlgren_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_valid      (sample_valid),
    .rx0_sample     (sample),
    .rx1_valid      (sample_valid),
    .rx1_sample     (sample),
    .rx2_valid      (sample_valid),
    .rx2_sample     (sample),
    .rx3_valid      (sample_valid),
    .rx3_sample     (sample),
    .tx0_valid      (sample_valid),
    .tx0_sample     (sample),
    .tx1_valid      (sample_valid),
    .tx1_sample     (sample),
    .tx2_valid      (sample_valid),
    .tx2_sample     (sample),
    .tx3_valid      (sample_valid),
    .tx3_sample     (sample),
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

  always #3.675 clk = ~clk;

  // Drive a sample ramp at the converter rate
  int sample_timer = 0;
  always @(posedge clk) begin
    sample_timer <= (sample_timer == SAMPLE_CYCLES - 1) ? 0 : sample_timer + 1;
    sample_valid <= rst_n && sample_timer == 0;
    if (sample_valid) sample <= sample + 12'd37;
  end

  // Send one word on the configuration stream, from a falling edge
  // Driving the word and sampling cfg_ready at the falling edge keeps the bench half a
  // cycle away from the netlist's zero-delay flops.
  task automatic send_word(input logic [15:0] word);
    cfg_data = word;
    cfg_valid = 1'b1;
    while (cfg_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Read one register and check both response words
  localparam int RESPONSE_CYCLES = 200;
  localparam int READS = 6;
  int reads_done = 0;
  int read_faults = 0;

  task automatic read_register(input logic [2:0] target, input logic [1:0] address, input string name);
    logic [15:0] header;
    logic [15:0] response[2];
    int waited;
    header = {2'b01, target, 9'd0, address};
    send_word(header);
    send_word(16'h0000);

    // Take each word at the falling edge before the rising edge that accepts it
    for (int word = 0; word < 2; word++) begin
      waited = 0;
      while (rsp_valid !== 1'b1 && waited < RESPONSE_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      if (rsp_valid !== 1'b1) begin
        $display("xstate: %s, response word %0d did not come within %0d cycles (rsp_valid=%b)",
                 name, word, RESPONSE_CYCLES, rsp_valid);
        return;
      end
      response[word] = rsp_data;
      @(negedge clk);
    end

    $display("xstate: %s = %h (response %h %h)", name, response[1], response[0], response[1]);
    if ($isunknown(response[0]) || $isunknown(response[1])) begin
      $display("xstate: %s, unknown response bits in %b %b", name, response[0], response[1]);
      read_faults++;
    end else if (response[0] !== {2'b00, header[13:0]}) begin
      $display("xstate: %s, response word 0 is %h, expected %h", name, response[0], {2'b00, header[13:0]});
      read_faults++;
    end
    reads_done++;
  endtask

  // Read CONTROL of channel 0, STATUS of every channel and JOBS once the stream opens
  initial begin
    wait (rst_n);
    @(negedge clk);
    read_register(3'd0, 2'd0, "CONTROL of channel 0");
    for (int channel = 0; channel < 4; channel++) begin
      read_register(3'(channel), 2'd1, $sformatf("STATUS of channel %0d", channel));
    end
    read_register(3'd4, 2'd1, "JOBS");
    $display("xstate: %0d register reads answered", reads_done);
  end

  // Gather the control outputs
  logic [5:0] controls;
  assign controls = {cfg_ready, rsp_valid, cancel_valid};

  int response_words = 0;
  int cancel_words = 0;
  int unknown_cycles = 0;
  int first_unknown = -1;
  logic [5:0] unknown_bits = '0;

  initial begin
    $display("xstate: reset for %0d cycles, then %0d cycles", RESET_CYCLES, RUN_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;

    // Check every cycle after reset
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("xstate: cycle %0d cfg_ready=%b rsp_valid=%b cancel_valid=%b", cycle, cfg_ready, rsp_valid, cancel_valid);
        end
        unknown_cycles++;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          if ($isunknown(controls[bit_index])) unknown_bits[bit_index] = 1'b1;
        end
      end
      if (rsp_valid === 1'b1) response_words++;
      if (cancel_valid[0] === 1'b1) cancel_words++;
      if (cycle % 1000 == 0) $display("xstate: cycle %0d", cycle);
    end

    // Report the activity, the figure and the verdict
    $display("xstate: %0d response cycles, %0d cancelled samples of channel 0", response_words, cancel_words);
    $display("xstate: %0d of %0d cycles with an unknown control output (cfg_ready rsp_valid cancel3..0 = %b)",
             unknown_cycles, RUN_CYCLES, unknown_bits);
    $display("xstate: %0d of %0d register reads answered, %0d of them with an unknown or wrong response",
             reads_done, READS, read_faults);
    if (unknown_cycles != 0) begin
      $error("xstate: FAIL, first unknown at cycle %0d after reset", first_unknown);
    end else if (reads_done != READS || read_faults != 0) begin
      $error("xstate: FAIL, %0d register reads unanswered, %0d answered with a fault", READS - reads_done, read_faults);
    end else begin
      $display("xstate: PASS");
    end
    $finish;
  end

endmodule
