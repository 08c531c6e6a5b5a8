// Sample FIFO and ring writer of one stream

module ec_sample_stream #(
  parameter logic [7:0] RING_BASE  = 8'd0,
  parameter bit         PAIR_ORDER = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [11:0] sample,
  input  logic        accept,

  input  logic [7:0]  free_block,
  input  logic        partial_free,
  input  logic [5:0]  words_read,

  output logic        write_ready,
  output logic [7:0]  write_address,
  output logic [11:0] write_sample,
  output logic [2:0]  write_position,
  input  logic        write_taken,

  output logic [7:0]  blocks,
  output logic        dropped
);

  logic        in_valid;
  logic [11:0] in_sample;
  logic [11:0] entry [4];
  logic [3:0]  entry_clk;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;
  logic        pop;
  logic [5:0]  index;
  logic [1:0]  slot;
  logic        position_clk;
  logic        partial_free_q;
  logic [5:0]  words_read_q;
  logic [7:0]  reuse_distance;
  logic        slot_free;
  logic        word_free;
  logic [11:0] head;

  // Capture the sample input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= sample;
  end

  // Push unless the FIFO stays full this cycle
  assign pop     = write_taken;
  assign push    = in_valid & accept & ((count != 3'd4) | pop);
  assign dropped = in_valid & accept & (count == 3'd4) & ~pop;

  // FIFO entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [11:0] value;

    ec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= in_sample;
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Ring position of the next sample
  ec_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!reset_n) begin
      index  <= 6'd0;
      blocks <= 8'd0;
    end else begin
      index <= index + 6'd1;
      if (index == 6'd63) begin
        blocks <= blocks + 8'd1;
      end
    end
  end

  // Four slots, so block b fills slot b mod 4
  assign slot = blocks[1:0];

  // Delay the transform read count by one cycle so that a freed word is never
  // written in the cycle of its last read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_free_q <= 1'b0;
    end else begin
      partial_free_q <= partial_free;
    end
  end

  always_ff @(posedge clk) begin
    words_read_q <= words_read;
  end

  // Check that the block a ring back in this slot is no longer needed
  assign reuse_distance = blocks - 8'd4 - free_block;
  assign slot_free      = reuse_distance[7];
  assign word_free      = (reuse_distance == 8'd0) & partial_free_q & ({1'b0, index[5:1]} < words_read_q);

  assign head        = entry[read_pointer];
  assign write_ready = (count != 3'd0) & (slot_free | word_free);

  // Both rings pack eight 12-bit samples into three words, 24 words a slot.
  // The receive ring keeps stream order. The transmit ring keeps pairs in the
  // order of the transform's first stage, which reads pairs u and u + 16
  // together: of the 4 pairs of unit pair v (2v, 2v + 1 and 16 above each),
  // words 3v and 3v + 2 hold the low pairs and the low byte of the high pair
  // above each, and word 3v + 1 holds the other 16 bits of both high pairs.
  if (PAIR_ORDER) begin : g_pair_order
    logic [2:0] unit_pair;
    logic       high_pair;
    logic       odd_unit;
    logic [4:0] word;

    assign unit_pair = index[4:2];
    assign odd_unit  = index[1];
    assign high_pair = index[5];
    assign word      = 5'(unit_pair) * 5'd3 + ((high_pair & index[0]) ? 5'd1 : odd_unit ? 5'd2 : 5'd0);

    assign write_address  = RING_BASE + 8'(slot) * 8'd24 + 8'(word);
    assign write_position = {high_pair, index[0], odd_unit};
  end else begin : g_stream_order
    logic [1:0] word;

    assign word           = (index[2:0] < 3'd3) ? 2'd0 : (index[2:0] < 3'd6) ? 2'd1 : 2'd2;
    assign write_address  = RING_BASE + 8'(slot) * 8'd24 + 8'(index[5:3]) * 8'd3 + 8'(word);
    assign write_position = index[2:0];
  end

  assign write_sample = head;

endmodule
