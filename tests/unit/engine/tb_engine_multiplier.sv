// Engine multiplier testbench

module tb_engine_multiplier;

  localparam int RANDOM_PRODUCTS = 1000000;
  localparam int PROGRESS_EVERY = 100000;
  localparam int REPORTED_ERRORS = 8;

  localparam int CORNERS = 5;
  localparam logic signed [23:0] DATA_CORNERS [CORNERS] = '{-24'sd8388608, 24'sd8388607, 24'sd0, 24'sd1, -24'sd1};
  localparam logic signed [15:0] TWIDDLE_CORNERS [CORNERS] = '{-16'sd32768, 16'sd32767, 16'sd0, 16'sd1, -16'sd1};

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               product_enable;
  logic               sum_enable;
  logic signed [23:0] data_re;
  logic signed [23:0] data_im;
  logic signed [24:0] data_sum;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [16:0] twiddle_sum;
  logic signed [40:0] product_re;
  logic signed [40:0] product_im;

  ec_engine_multiplier u_multiplier (
    .clk            (clk),
    .scan_en        (1'b0),
    .product_enable (product_enable),
    .sum_enable     (sum_enable),
    .data_re        (data_re),
    .data_im        (data_im),
    .data_sum       (data_sum),
    .twiddle_re     (twiddle_re),
    .twiddle_im     (twiddle_im),
    .twiddle_sum    (twiddle_sum),
    .product_re     (product_re),
    .product_im     (product_im)
  );

  // Expected contents of the two stages
  longint expected_b_re;
  longint expected_b_im;
  longint expected_c_re;
  longint expected_c_im;
  logic   stage_b_valid;
  logic   stage_c_known;

  int     seed;
  int     gap_percent;
  int     products;
  int     checked;
  int     held;
  int     errors;

  function automatic logic signed [23:0] random_data();
    case ($urandom_range(7))
      0: return DATA_CORNERS[$urandom_range(CORNERS - 1)];
      1: return 24'($signed($urandom_range(255)) - 128);
      default: return 24'($urandom());
    endcase
  endfunction

  function automatic logic signed [15:0] random_twiddle();
    case ($urandom_range(7))
      0: return TWIDDLE_CORNERS[$urandom_range(CORNERS - 1)];
      1: return 16'($signed($urandom_range(255)) - 128);
      default: return 16'($urandom());
    endcase
  endfunction

  // Apply one product, or random inputs with the product stage off
  task automatic step(input logic enable, input logic signed [23:0] d_re, input logic signed [23:0] d_im,
                      input logic signed [15:0] w_re, input logic signed [15:0] w_im);
    product_enable = enable;
    sum_enable = stage_b_valid;
    if (enable) begin
      data_re = d_re;
      data_im = d_im;
      data_sum = 25'(d_re) + 25'(d_im);
      twiddle_re = w_re;
      twiddle_im = w_im;
      twiddle_sum = 17'(w_re) + 17'(w_im);
    end else begin
      data_re = 24'($urandom());
      data_im = 24'($urandom());
      data_sum = 25'($urandom());
      twiddle_re = 16'($urandom());
      twiddle_im = 16'($urandom());
      twiddle_sum = 17'($urandom());
    end
    @(posedge clk);
    #1;

    if (sum_enable) begin
      expected_c_re = expected_b_re;
      expected_c_im = expected_b_im;
      stage_c_known = 1'b1;
      checked++;
    end else if (stage_c_known) begin
      held++;
    end
    if (enable) begin
      expected_b_re = longint'(d_re) * longint'(w_re) - longint'(d_im) * longint'(w_im);
      expected_b_im = longint'(d_re) * longint'(w_im) + longint'(d_im) * longint'(w_re);
      products++;
    end
    stage_b_valid = enable;

    // Check the output every cycle, so that a disabled stage must hold it
    if (stage_c_known && (longint'(product_re) != expected_c_re || longint'(product_im) != expected_c_im)) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $display("  product %0d: re %0d im %0d, expected re %0d im %0d", checked,
                 product_re, product_im, expected_c_re, expected_c_im);
      end
    end
  endtask

  // Leave the enable off for a random stretch
  task automatic gap();
    while ($urandom_range(99) < gap_percent) begin
      step(1'b0, '0, '0, '0, '0);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stage_b_valid = 1'b0;
    stage_c_known = 1'b0;
    gap_percent = 25;

    // Every combination of the corner operands
    for (int a = 0; a < CORNERS; a++) begin
      for (int b = 0; b < CORNERS; b++) begin
        for (int c = 0; c < CORNERS; c++) begin
          for (int d = 0; d < CORNERS; d++) begin
            gap();
            step(1'b1, DATA_CORNERS[a], DATA_CORNERS[b], TWIDDLE_CORNERS[c], TWIDDLE_CORNERS[d]);
          end
        end
      end
    end
    $display("multiplier: %0d corner products, %0d errors", products, errors);

    // Random operands, corners and small values among them
    for (int i = 1; i <= RANDOM_PRODUCTS; i++) begin
      gap();
      step(1'b1, random_data(), random_data(), random_twiddle(), random_twiddle());
      if (i % PROGRESS_EVERY == 0) begin
        $display("multiplier: %0d of %0d random products, %0d errors", i, RANDOM_PRODUCTS, errors);
      end
    end

    // Drain both stages
    repeat (3) begin
      step(1'b0, '0, '0, '0, '0);
    end

    if (errors != 0 || checked != products) begin
      $display("FAIL: multiplier, %0d errors, %0d of %0d products checked", errors, checked, products);
      $fatal(1, "multiplier results differ from the four-product formula");
    end
    $display("PASS: multiplier, %0d products and %0d held cycles match the four-product formula", checked, held);
    $finish;
  end

endmodule
