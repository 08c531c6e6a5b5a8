// Cancelled sample output registers

module ec_output_stage (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [3:0]       cancel_in_valid,
  input  logic [3:0][13:0] cancel_in_sample,

  output logic [3:0]       cancel_valid,
  output logic [3:0][13:0] cancel_sample
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cancel_valid <= 4'd0;
    end else begin
      cancel_valid <= cancel_in_valid;
    end
  end

  // Load each channel's sample only with its valid
  for (genvar c = 0; c < 4; c++) begin : g_sample
    logic sample_clk;

    ec_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (cancel_in_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      cancel_sample[c] <= cancel_in_sample[c];
    end
  end

endmodule
