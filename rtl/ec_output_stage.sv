// Cancelled sample output registers

module ec_output_stage (
  input  logic             clk,
  input  logic             reset_n,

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

  always_ff @(posedge clk) begin
    cancel_sample <= cancel_in_sample;
  end

endmodule
