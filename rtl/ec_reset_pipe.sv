// Reset pipeline with test bypass

module ec_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Select the port in test so that reset pins never follow a shifting flop
  assign reset_n = test_mode ? rst_n : stage[1];

endmodule
