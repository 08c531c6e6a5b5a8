// Workload activity monitor

// Count the cycles in which a clock gate is enabled
module power_gate_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) open <= open + 1;
  end

  final $display("POWER gate %m cycles %0d open %0d", cycles, open);

endmodule

// Count the enabled, read and written cycles of each SRAM port
module power_sram_probe #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic [PORTS-1:0] enable,
  input logic [PORTS-1:0] write
);

  longint unsigned cycles = 0;
  longint unsigned enabled [PORTS];
  longint unsigned reads [PORTS];
  longint unsigned writes [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      enabled[port] = 0;
      reads[port] = 0;
      writes[port] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int port = 0; port < PORTS; port++) begin
      if (enable[port]) enabled[port] <= enabled[port] + 1;
      if (enable[port] && !write[port]) reads[port] <= reads[port] + 1;
      if (enable[port] && write[port]) writes[port] <= writes[port] + 1;
    end
  end

  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("POWER sram %m port %0d cycles %0d enabled %0d read %0d written %0d",
               port, cycles, enabled[port], reads[port], writes[port]);
    end
  end

endmodule

// Count the enabled cycles of a multiplier and the cycles in which any operand bit
// differs from the cycle before
module power_multiplier_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] operands
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned changed = 0;
  logic [WIDTH-1:0] previous = '0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) enabled <= enabled + 1;
    if (cycles != 0 && operands != previous) changed <= changed + 1;
    previous <= operands;
  end

  final $display("POWER multiplier %m cycles %0d enabled %0d changed %0d", cycles, enabled, changed);

endmodule

// Count the cycles in which each consumer takes a product, and those in which any does
module power_use_probe #(
  parameter int USERS = 1
) (
  input logic             clk,
  input logic [USERS-1:0] used
);

  longint unsigned cycles = 0;
  longint unsigned either = 0;
  longint unsigned taken [USERS];

  initial for (int user = 0; user < USERS; user++) taken[user] = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (|used) either <= either + 1;
    for (int user = 0; user < USERS; user++) begin
      if (used[user]) taken[user] <= taken[user] + 1;
    end
  end

  final begin
    for (int user = 0; user < USERS; user++) begin
      $display("POWER use %m user %0d cycles %0d used %0d", user, cycles, taken[user]);
    end
    $display("POWER use %m any cycles %0d used %0d", cycles, either);
  end

endmodule

// Bind the probes by module, so that every instance of a clock gate, SRAM wrapper or
// multiplier is counted, whatever the RTL adds. A signal named here that the RTL no
// longer has stops the build.
bind ec_clock_gate power_gate_probe u_power_probe (.clk(clk), .enable(enable));

bind ec_sram_coef power_sram_probe #(.PORTS(1)) u_power_probe (
  .clk(clk), .enable(enable), .write(write));
bind ec_sram_spectrum power_sram_probe #(.PORTS(1)) u_power_probe (
  .clk(clk), .enable(enable), .write(write));
bind ec_sram_work power_sram_probe #(.PORTS(2)) u_power_probe (
  .clk(clk), .enable({b_enable, a_enable}), .write({b_write, a_write}));

bind ec_complex_multiplier power_multiplier_probe #(.WIDTH(81)) u_power_probe (
  .clk(clk), .enable(enable), .operands({separate, a_re, a_im, b_re, b_im}));
bind ec_engine_multiplier power_multiplier_probe #(.WIDTH(122)) u_power_probe (
  .clk(clk), .enable(product_enable),
  .operands({data_re, data_im, data_sum, twiddle_re, twiddle_im, twiddle_sum}));

// Product use: user 0 is the MAC's product step flag, user 1 the transform's output
// bank enable, and the engine's product is used when its sum stage result is valid.
bind ec_channel power_use_probe #(.USERS(2)) u_power_use_probe (
  .clk(clk), .used({u_transform.out_enable, u_mac.product_valid}));
bind ec_engine_datapath power_use_probe #(.USERS(1)) u_power_use_probe (
  .clk(clk), .used(valid_c));
