// Transmit and receive sample input

module ec_sample_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        tx_valid,
  input  logic [11:0] tx_sample,
  input  logic        rx_valid,
  input  logic [11:0] rx_sample,
  input  logic        accept,

  input  logic [7:0]  tx_free_block,
  input  logic        tx_partial_free,
  input  logic [5:0]  tx_words_read,
  input  logic [7:0]  rx_free_block,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,
  input  logic        write_grant,

  output logic [7:0]  tx_blocks,
  output logic [1:0]  tx_slot,
  output logic [7:0]  rx_blocks,
  output logic [1:0]  rx_slot,
  output logic        overflow_set
);

  logic        tx_ready;
  logic [7:0]  tx_address;
  logic [15:0] tx_word;
  logic        tx_odd;
  logic        tx_taken;
  logic        tx_dropped;
  logic        rx_ready;
  logic [7:0]  rx_address;
  logic [15:0] rx_word;
  logic        rx_odd;
  logic        rx_taken;
  logic        rx_dropped;
  logic        prefer_rx;
  logic        select_rx;
  logic        select_odd;
  logic [15:0] select_word;

  // Transmit stream
  ec_sample_stream #(
    .RING_BASE (8'd0)
  ) u_tx_stream (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sample_valid  (tx_valid),
    .sample        (tx_sample),
    .accept        (accept),
    .free_block    (tx_free_block),
    .partial_free  (tx_partial_free),
    .words_read    (tx_words_read),
    .write_ready   (tx_ready),
    .write_address (tx_address),
    .write_sample  (tx_word),
    .write_odd     (tx_odd),
    .write_taken   (tx_taken),
    .blocks        (tx_blocks),
    .slot          (tx_slot),
    .dropped       (tx_dropped)
  );

  // Receive stream
  ec_sample_stream #(
    .RING_BASE (8'd96)
  ) u_rx_stream (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sample_valid  (rx_valid),
    .sample        (rx_sample),
    .accept        (accept),
    .free_block    (rx_free_block),
    .partial_free  (1'b0),
    .words_read    (6'd0),
    .write_ready   (rx_ready),
    .write_address (rx_address),
    .write_sample  (rx_word),
    .write_odd     (rx_odd),
    .write_taken   (rx_taken),
    .blocks        (rx_blocks),
    .slot          (rx_slot),
    .dropped       (rx_dropped)
  );

  // Alternate between the streams when both are ready
  assign select_rx = rx_ready & (prefer_rx | ~tx_ready);
  assign tx_taken  = write_grant & ~select_rx;
  assign rx_taken  = write_grant & select_rx;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_rx <= 1'b0;
    end else if (write_grant) begin
      prefer_rx <= ~select_rx;
    end
  end

  // Form the masked ring write
  assign select_odd    = select_rx ? rx_odd : tx_odd;
  assign select_word   = select_rx ? rx_word : tx_word;
  assign write_request = tx_ready | rx_ready;
  assign write_address = select_rx ? rx_address : tx_address;
  assign write_data    = {select_word, select_word};
  assign write_mask    = select_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;

  assign overflow_set = tx_dropped | rx_dropped;

endmodule
