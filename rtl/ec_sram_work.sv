// Two-port workspace SRAM wrapper

module ec_sram_work (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_write_mask,
  output logic [31:0] b_read_data
);

  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_capture_clk;
  logic        b_capture_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_data),
    .A_BM        (a_write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_data),
    .B_BM        (b_write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture read data straight from the macro, one cycle after the read
  always_ff @(posedge clk) begin
    a_read_pending <= a_enable & ~a_write;
    b_read_pending <= b_enable & ~b_write;
  end

  ec_clock_gate u_a_capture_gate (
    .clk         (clk),
    .enable      (a_read_pending),
    .test_enable (scan_en),
    .gated_clk   (a_capture_clk)
  );

  ec_clock_gate u_b_capture_gate (
    .clk         (clk),
    .enable      (b_read_pending),
    .test_enable (scan_en),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_read_data <= a_macro_data;
  end

  always_ff @(posedge b_capture_clk) begin
    b_read_data <= b_macro_data;
  end

endmodule
