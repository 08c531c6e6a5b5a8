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
  output logic [7:0]  rx_blocks,
  output logic        overflow_set
);

  logic        tx_ready;
  logic [7:0]  tx_address;
  logic [11:0] tx_head;
  logic [2:0]  tx_position;
  logic        tx_taken;
  logic        tx_dropped;
  logic        rx_ready;
  logic [7:0]  rx_address;
  logic [11:0] rx_head;
  logic [2:0]  rx_position;
  logic        rx_taken;
  logic        rx_dropped;
  logic        prefer_rx;
  logic        select_rx;
  logic [11:0] head;
  logic [2:0]  position;
  logic [7:0]  carry;
  logic        carry_clk;
  logic [3:0]  tx_carry;
  logic        tx_carry_clk;

  // Transmit stream, four slots in the transform's pair order
  ec_sample_stream #(
    .RING_BASE  (8'd0),
    .PAIR_ORDER (1'b1)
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
    .write_address  (tx_address),
    .write_sample   (tx_head),
    .write_position (tx_position),
    .write_taken    (tx_taken),
    .blocks        (tx_blocks),
    .dropped       (tx_dropped)
  );

  // Receive stream, four slots in stream order
  ec_sample_stream #(
    .RING_BASE  (8'd96),
    .PAIR_ORDER (1'b0)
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
    .write_address  (rx_address),
    .write_sample   (rx_head),
    .write_position (rx_position),
    .write_taken    (rx_taken),
    .blocks        (rx_blocks),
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
  assign head          = select_rx ? rx_head : tx_head;
  assign position      = select_rx ? rx_position : tx_position;
  assign write_request = tx_ready | rx_ready;
  assign write_address = select_rx ? rx_address : tx_address;

  // Keep the high bits of a packed receive sample that straddles two words
  ec_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (rx_taken & ((rx_position == 3'd2) | (rx_position == 3'd5))),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= (rx_position == 3'd2) ? {4'd0, rx_head[11:8]} : rx_head[11:4];
  end

  // Keep the high bits of the first sample of a high transmit pair, which go
  // into the next word with its second sample
  ec_clock_gate u_tx_carry_gate (
    .clk         (clk),
    .enable      (tx_taken & (tx_position[2:1] == 2'b10)),
    .test_enable (scan_en),
    .gated_clk   (tx_carry_clk)
  );

  always_ff @(posedge tx_carry_clk) begin
    tx_carry <= tx_head[11:8];
  end

  always_comb begin
    write_data = 32'd0;
    write_mask = 32'd0;
    if (!select_rx) begin
      case (position)
        3'b000, 3'b001: begin
          write_data[11:0] = head;
          write_mask[11:0] = 12'hFFF;
        end
        3'b010, 3'b011: begin
          write_data[23:12] = head;
          write_mask[23:12] = 12'hFFF;
        end
        3'b100, 3'b101: begin
          write_data[31:24] = head[7:0];
          write_mask[31:24] = 8'hFF;
        end
        3'b110: begin
          write_data[15:0] = {head, tx_carry};
          write_mask[15:0] = 16'hFFFF;
        end
        default: begin
          write_data[31:16] = {head, tx_carry};
          write_mask[31:16] = 16'hFFFF;
        end
      endcase
    end else begin
      case (position)
        3'd0: begin
          write_data[11:0] = head;
          write_mask[11:0] = 12'hFFF;
        end
        3'd1: begin
          write_data[23:12] = head;
          write_mask[23:12] = 12'hFFF;
        end
        3'd2: begin
          write_data[31:24] = head[7:0];
          write_mask[31:24] = 8'hFF;
        end
        3'd3: begin
          write_data[15:0] = {head, carry[3:0]};
          write_mask[15:0] = 16'hFFFF;
        end
        3'd4: begin
          write_data[27:16] = head;
          write_mask[27:16] = 12'hFFF;
        end
        3'd5: begin
          write_data[31:28] = head[3:0];
          write_mask[31:28] = 4'hF;
        end
        3'd6: begin
          write_data[19:0] = {head, carry};
          write_mask[19:0] = 20'hFFFFF;
        end
        default: begin
          write_data[31:20] = head;
          write_mask[31:20] = 12'hFFF;
        end
      endcase
    end
  end

  assign overflow_set = tx_dropped | rx_dropped;

endmodule
