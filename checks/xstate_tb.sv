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

  // Send one word on the configuration stream
  task automatic send_word(input logic [15:0] word);
    cfg_data <= word;
    cfg_valid <= 1'b1;
    do @(posedge clk); while (cfg_ready !== 1'b1);
    cfg_valid <= 1'b0;
  endtask

  // Read a channel register and a top register once the stream opens
  initial begin
    wait (rst_n);
    send_word(16'h4000);
    send_word(16'h0000);
    send_word(16'h6001);
    send_word(16'h0000);
    $display("xstate: two register reads sent");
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
    if (unknown_cycles != 0) begin
      $error("xstate: FAIL, first unknown at cycle %0d after reset", first_unknown);
    end else begin
      $display("xstate: PASS");
    end
    $finish;
  end

endmodule
