// Behavioural channel partition for the spine tests

module ec_channel #(
  parameter int COMPLEX_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        link_fetch,
  input  logic [2:0]  link_block,
  input  logic        link_dn_valid,
  input  logic [47:0] link_dn_data,
  output logic        link_up_valid,
  output logic [47:0] link_up_data,

  input  logic        chain_in_valid,
  input  logic [20:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [20:0] chain_out_data,

  output logic        cancel_valid,
  output logic [13:0] cancel_sample,

  input  logic        tx_valid,
  input  logic [11:0] tx_sample,
  input  logic        rx_valid,
  input  logic [11:0] rx_sample
);

  localparam int LINK_LATENCY = 4;
  localparam int CANCEL_DELAY = 700;

  assign scan_out = 2'b00;

  // Every output word changes in every cycle without its valid, so that a held
  // spine register shows itself.
  int          up_sent;
  int          up_wait;
  int          dn_received;
  int          cancel_sent;
  int          cancel_wait;
  logic        chain_valid_q;
  logic [20:0] chain_data_q;
  logic [13:0] cancel_next;
  logic [15:0] register_value;

  initial begin
    up_sent = 64;
    up_wait = 0;
    dn_received = 0;
    cancel_sent = 64;
    cancel_wait = 0;
    register_value = 16'($urandom());
  end

  // Answer a fetch with 64 words and random gaps
  always @(posedge clk) begin
    link_up_valid <= 1'b0;
    link_up_data <= {$urandom(), $urandom()};
    if (!rst_n) begin
      up_sent = 64;
    end else if (link_fetch) begin
      up_sent = 0;
      up_wait = LINK_LATENCY;
    end else if (up_wait > 0) begin
      up_wait--;
    end else if ((up_sent < 64) && ($urandom() % 4 != 0)) begin
      link_up_valid <= 1'b1;
      up_sent++;
    end
    if (rst_n && link_dn_valid) begin
      dn_received++;
    end
  end

  // Send a burst of 64 cancelled samples some time after each frame start
  always @(posedge clk) begin
    cancel_valid <= 1'b0;
    cancel_sample <= 14'($urandom());
    if (!rst_n) begin
      cancel_sent = 64;
      cancel_wait = 0;
    end else if (frame_start) begin
      cancel_wait = CANCEL_DELAY;
    end else if (cancel_wait > 1) begin
      cancel_wait--;
    end else if (cancel_wait == 1) begin
      cancel_wait = 0;
      cancel_sent = 0;
    end else if (cancel_sent < 64) begin
      cancel_valid <= 1'b1;
      cancel_sample <= cancel_next;
      cancel_sent++;
    end
  end

  assign cancel_next = 14'(cancel_sent * 3 + 1);

  // Pass chain messages on with the hop decremented, answering reads at hop 0
  always @(posedge clk) begin
    chain_valid_q <= rst_n & chain_in_valid;
    chain_data_q <= chain_in_data;
    chain_out_valid <= chain_valid_q;
    chain_out_data <= 21'($urandom());
    if (chain_valid_q) begin
      chain_out_data <= {chain_data_q[20], chain_data_q[19:18] - 2'd1, chain_data_q[17:0]};
      if (chain_data_q[19:18] == 2'd0) begin
        if (chain_data_q[20]) begin
          register_value <= chain_data_q[15:0];
        end else begin
          chain_out_data[15:0] <= register_value;
        end
      end
    end
  end

endmodule
