// Complex multiplier testbench

module tb_complex_multiplier;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic               enable = 1'b0;
  logic               separate = 1'b0;
  logic signed [23:0] a_re = '0;
  logic signed [23:0] a_im = '0;
  logic signed [15:0] b_re = '0;
  logic signed [15:0] b_im = '0;
  logic signed [40:0] short_re;
  logic signed [40:0] short_im;
  logic signed [40:0] long_re;
  logic signed [40:0] long_im;

  ec_complex_multiplier #(.LATENCY(2)) u_short (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .separate (separate),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .p_re     (short_re),
    .p_im     (short_im)
  );

  ec_complex_multiplier #(.LATENCY(3)) u_long (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .separate (separate),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .p_re     (long_re),
    .p_im     (long_im)
  );

  // Reference products, advanced on enabled edges like the pipelines
  longint expected_re [3];
  longint expected_im [3];
  int     filled = 0;
  int     errors = 0;
  int     checked = 0;

  function automatic longint reference_re();
    longint re_re;
    longint im_im;
    re_re = longint'(a_re) * longint'(b_re);
    im_im = longint'(a_im) * longint'(b_im);
    return separate ? re_re : re_re - im_im;
  endfunction

  function automatic longint reference_im();
    longint re_im;
    longint im_re;
    longint im_im;
    re_im = longint'(a_re) * longint'(b_im);
    im_re = longint'(a_im) * longint'(b_re);
    im_im = longint'(a_im) * longint'(b_im);
    return separate ? im_im : re_im + im_re;
  endfunction

  always @(posedge clk) begin
    if (enable) begin
      expected_re[0] <= reference_re();
      expected_im[0] <= reference_im();
      expected_re[1] <= expected_re[0];
      expected_im[1] <= expected_im[0];
      expected_re[2] <= expected_re[1];
      expected_im[2] <= expected_im[1];
      filled <= filled + 1;
    end
  end

  // Pick an operand, often an extreme one
  function automatic logic signed [23:0] pick_a();
    case ($urandom_range(0, 7))
      0: return 24'sh800000;
      1: return 24'sh7fffff;
      2: return -24'sd1;
      3: return 24'(signed'(17'($urandom())));
      default: return 24'($urandom());
    endcase
  endfunction

  function automatic logic signed [15:0] pick_b();
    case ($urandom_range(0, 7))
      0: return 16'sh8000;
      1: return 16'sh7fff;
      2: return -16'sd1;
      3: return 16'sh0080;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic compare(input string name, input longint got_re, input longint got_im, input int stage);
    if (got_re != expected_re[stage] || got_im != expected_im[stage]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: %s got (%0d, %0d) expected (%0d, %0d)", name, got_re, got_im,
                 expected_re[stage], expected_im[stage]);
      end
    end
  endtask

  initial begin
    $display("running %0d cycles on the 2- and 3-cycle multipliers", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (filled >= 3) begin
        compare("latency 2", short_re, short_im, 1);
        compare("latency 3", long_re, long_im, 2);
        checked++;
      end
      enable = $urandom_range(0, 3) != 0;
      separate = $urandom_range(0, 3) == 0;
      a_re = pick_a();
      a_im = pick_a();
      b_re = pick_b();
      b_im = pick_b();
    end
    if (errors != 0 || checked < CYCLES / 2) begin
      $fatal(1, "FAIL: %0d errors in %0d checks", errors, checked);
    end
    $display("PASS: %0d checks", checked);
    $finish;
  end

endmodule
