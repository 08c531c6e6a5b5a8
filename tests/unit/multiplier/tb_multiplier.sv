// Complex multiplier against the four-product formula

module tb_multiplier;

  localparam int CORNER_SETS = 2 * 5 ** 4;
  localparam int RANDOM_OPERANDS = 1000000;
  localparam int PROGRESS_EVERY = 100000;
  localparam int MAX_CYCLES = 4 * RANDOM_OPERANDS;
  localparam int LATENCIES = 2;
  localparam int HISTORY = 4;
  localparam int REPORTED_MISMATCHES = 10;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic               enable = 1'b0;
  logic               separate = 1'b0;
  logic signed [23:0] a_re = '0;
  logic signed [23:0] a_im = '0;
  logic signed [15:0] b_re = '0;
  logic signed [15:0] b_im = '0;
  logic signed [40:0] p_re [LATENCIES];
  logic signed [40:0] p_im [LATENCIES];

  ec_complex_multiplier #(.LATENCY(2)) u_latency2 (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .separate (separate),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .p_re     (p_re[0]),
    .p_im     (p_im[0])
  );

  ec_complex_multiplier #(.LATENCY(3)) u_latency3 (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .separate (separate),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .p_re     (p_re[1]),
    .p_im     (p_im[1])
  );

  // Expected products of the last operand sets, by capture count
  typedef struct {
    longint re;
    longint im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    bit     separate;
  } expected_t;

  expected_t expected [HISTORY];
  longint    captured = 0;
  longint    checks = 0;
  longint    mismatches = 0;
  longint    cycles = 0;

  // Form the four-product reference of the current operands
  function automatic expected_t reference();
    expected_t result;
    longint re_re;
    longint im_im;
    longint re_im;
    longint im_re;
    re_re = longint'(a_re) * longint'(b_re);
    im_im = longint'(a_im) * longint'(b_im);
    re_im = longint'(a_re) * longint'(b_im);
    im_re = longint'(a_im) * longint'(b_re);
    result.re = separate ? re_re : re_re - im_im;
    result.im = separate ? im_im : re_im + im_re;
    result.a_re = a_re;
    result.a_im = a_im;
    result.b_re = b_re;
    result.b_im = b_im;
    result.separate = separate;
    return result;
  endfunction

  // Record each operand set on the edge that captures it
  always @(posedge clk) begin
    cycles++;
    if (enable) begin
      expected[captured % HISTORY] = reference();
      captured++;
    end
  end

  // Compare both pipelines with the operand set that each should hold
  task automatic compare();
    for (int index = 0; index < LATENCIES; index++) begin
      int        latency;
      expected_t want;
      latency = index + 2;
      if (captured < latency) continue;
      want = expected[(captured - latency) % HISTORY];
      checks++;
      if (longint'(p_re[index]) != want.re || longint'(p_im[index]) != want.im) begin
        string mode;
        mismatches++;
        mode = want.separate ? "separate" : "complex";
        if (mismatches <= REPORTED_MISMATCHES) begin
          $display("MISMATCH latency %0d, %s mode, a = (%0d, %0d), b = (%0d, %0d): got (%0d, %0d), expected (%0d, %0d)",
                   latency, mode, want.a_re, want.a_im, want.b_re, want.b_im,
                   p_re[index], p_im[index], want.re, want.im);
        end
      end
    end
  endtask

  // Apply one operand set, or a gap cycle with fresh operands that must be ignored
  task automatic apply(input bit          valid,
                       input bit          mode,
                       input logic [23:0] next_a_re,
                       input logic [23:0] next_a_im,
                       input logic [15:0] next_b_re,
                       input logic [15:0] next_b_im);
    @(negedge clk);
    compare();
    enable = valid;
    separate = mode;
    a_re = next_a_re;
    a_im = next_a_im;
    b_re = next_b_re;
    b_im = next_b_im;
  endtask

  // Push the last sets through both pipelines, then compare once more
  // The outputs advance only on enabled edges, so the drain sets must be enabled.
  task automatic drain();
    for (int step = 0; step < LATENCIES; step++) begin
      apply(1'b1, 1'b0, 24'($urandom()), 24'($urandom()), 16'($urandom()), 16'($urandom()));
    end
    apply(1'b0, 1'b0, '0, '0, '0, '0);
  endtask

  // Pick a corner value by index: most negative, most positive, 0, 1, -1
  function automatic logic [23:0] corner_a(input int index);
    case (index)
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'h000000;
      3: return 24'h000001;
      default: return 24'hffffff;
    endcase
  endfunction

  function automatic logic [15:0] corner_b(input int index);
    case (index)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'h0001;
      default: return 16'hffff;
    endcase
  endfunction

  // Draw a random operand, a corner value one time in eight
  function automatic logic [23:0] random_a();
    if ($urandom_range(0, 7) == 0) begin
      return corner_a($urandom_range(0, 4));
    end
    return 24'($urandom());
  endfunction

  function automatic logic [15:0] random_b();
    if ($urandom_range(0, 7) == 0) begin
      return corner_b($urandom_range(0, 4));
    end
    return 16'($urandom());
  endfunction

  longint corner_checks;
  longint corner_mismatches;
  longint applied = 0;
  int     seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Run every corner combination in both modes, back to back
    $display("corners: %0d operand sets, 5 values on each input in both modes", CORNER_SETS);
    for (int mode = 0; mode < 2; mode++) begin
      for (int ar = 0; ar < 5; ar++) begin
        for (int ai = 0; ai < 5; ai++) begin
          for (int br = 0; br < 5; br++) begin
            for (int bi = 0; bi < 5; bi++) begin
              apply(1'b1, mode[0], corner_a(ar), corner_a(ai), corner_b(br), corner_b(bi));
            end
          end
        end
      end
    end
    drain();
    corner_checks = checks;
    corner_mismatches = mismatches;
    $display("corners: %0d operand sets, %0d checks, %0d mismatches", CORNER_SETS, corner_checks, corner_mismatches);

    // Run random operands in mixed modes with random enable gaps
    $display("random: %0d operand sets, about one cycle in four a gap", RANDOM_OPERANDS);
    while (applied < RANDOM_OPERANDS && cycles < MAX_CYCLES) begin
      bit valid;
      valid = $urandom_range(0, 3) != 0;
      apply(valid, 1'($urandom_range(0, 1)), random_a(), random_a(), random_b(), random_b());
      if (valid) begin
        applied++;
        if (applied % PROGRESS_EVERY == 0) begin
          $display("random: %0d operand sets, %0d checks, %0d mismatches",
                   applied, checks - corner_checks, mismatches - corner_mismatches);
        end
      end
    end
    drain();
    $display("random: %0d operand sets in %0d cycles, %0d checks, %0d mismatches",
             applied, cycles, checks - corner_checks, mismatches - corner_mismatches);

    $display("total: %0d checks, %0d mismatches", checks, mismatches);
    if (applied < RANDOM_OPERANDS) begin
      $fatal(1, "FAIL: only %0d random operand sets in %0d cycles", applied, cycles);
    end
    if (mismatches != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d checks", mismatches, checks);
    end
    $display("PASS: %0d checks, %0d operand sets at latencies 2 and 3", checks, captured);
    $finish;
  end

endmodule
