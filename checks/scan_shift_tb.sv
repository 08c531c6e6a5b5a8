// Scan shift through every chain

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `CHAINS;
  localparam int WINDOW = 256;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int flops;
  int cycles;
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];
  logic [31:0] state[CHAINS];

  // Return the first delay at which a chain's output repeats its input over the last window
  function automatic int chain_delay(int chain);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      bit match = 1'b1;
      for (int t = cycles - WINDOW; t < cycles && match; t++) begin
        if (seen[t][chain] !== sent[t - delay][chain]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "scan shift: no +flops given");
    cycles = flops + WINDOW + 8;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    $display("scan shift: %0d chains, %0d scan flops, %0d cycles", CHAINS, flops, cycles);

    // Shift a pseudo-random pattern into every chain, sampling each output before the next edge
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
      end
      sent[t] = scan_in;
      #(PERIOD - 2);
      seen[t] = scan_out;
      if (t % 2000 == 0) $display("scan shift: cycle %0d", t);
    end

    // Find each chain's length and check the total
    begin
      int total = 0;
      int broken = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay = chain_delay(chain);
        if (delay < 0) begin
          $display("scan shift: chain %0d FAIL, the pattern never comes out", chain);
          broken++;
        end else begin
          $display("scan shift: chain %0d passes the pattern after %0d cycles", chain, delay);
          total += delay;
        end
      end
      $display("scan shift: chains hold %0d of %0d scan flops", total, flops);
      if (broken != 0 || total != flops) begin
        $error("scan shift: FAIL, %0d broken chains, %0d flops found against %0d", broken, total, flops);
      end else begin
        $display("scan shift: PASS");
      end
    end
    $finish;
  end

endmodule
