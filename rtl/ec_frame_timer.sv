// Superframe and frame start timer

module ec_frame_timer (
  input  logic       clk,
  input  logic       reset_n,

  output logic [3:0] frame_start,
  output logic       slot_start,
  output logic [1:0] slot_channel,
  output logic [2:0] slot_block,
  output logic       started
);

  localparam int COMPLEX_MULTIPLIERS = 2;
  localparam int BLOCK_CYCLES = (COMPLEX_MULTIPLIERS == 2) ? 2048 : 3072;
  localparam int FETCH_OFFSET = (COMPLEX_MULTIPLIERS == 2) ? 896 : 1152;
  localparam int SLOT_CYCLES = 1536;
  localparam int START_DELAY = 512;

  // The counters run from two cycles before T0: one cycle for the output
  // registers here, and one for the engine's fetch register, so that the
  // fetch leaves the engine at T0 + 1536 s in step with frame_start.
  localparam int LEAD_CYCLES = 2;

  function automatic logic [11:0] frame_start_position(input int channel);
    frame_start_position = 12'(((SLOT_CYCLES * channel - FETCH_OFFSET + 2 * BLOCK_CYCLES) % BLOCK_CYCLES + 1) % BLOCK_CYCLES);
  endfunction

  // Wait for the channels' SRAM clear
  logic [9:0] delay_count;
  logic       running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_count <= 10'd0;
      running <= 1'b0;
    end else if (!running) begin
      delay_count <= delay_count + 10'd1;
      running <= (delay_count == 10'(START_DELAY - LEAD_CYCLES - 1));
    end
  end

  // Slot and frame positions
  logic [10:0] slot_position;
  logic [4:0]  slot_index;
  logic [11:0] frame_position;

  always_ff @(posedge clk) begin
    if (!running) begin
      slot_position <= 11'd0;
      slot_index <= 5'd0;
      frame_position <= 12'd0;
    end else begin
      if (slot_position == 11'(SLOT_CYCLES - 1)) begin
        slot_position <= 11'd0;
        slot_index <= slot_index + 5'd1;
      end else begin
        slot_position <= slot_position + 11'd1;
      end
      if (frame_position == 12'(BLOCK_CYCLES - 1)) begin
        frame_position <= 12'd0;
      end else begin
        frame_position <= frame_position + 12'd1;
      end
    end
  end

  // Register the pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start <= 4'd0;
      slot_start <= 1'b0;
      slot_channel <= 2'd0;
      slot_block <= 3'd0;
      started <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        frame_start[c] <= running & (frame_position == frame_start_position(c));
      end
      slot_start <= running & (slot_position == 11'd0);
      slot_channel <= slot_index[1:0];
      slot_block <= slot_index[4:2];
      started <= started | (running & (slot_position == 11'(LEAD_CYCLES - 1)));
    end
  end

endmodule
