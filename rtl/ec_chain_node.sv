// Channel register chain node

module ec_chain_node (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        chain_in_valid,
  input  logic [20:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [20:0] chain_out_data,

  input  logic        underrun_set,
  input  logic        overflow_set,
  input  logic        overrange_set,
  input  logic        frame_processed,

  output logic [3:0]  step_shift_staging,
  output logic        freeze_staging
);

  localparam logic [1:0] CONTROL_ADDRESS = 2'd0;
  localparam logic [1:0] STATUS_ADDRESS  = 2'd1;
  localparam logic [1:0] FRAMES_ADDRESS  = 2'd2;

  logic        in_valid;
  logic [20:0] in_data;
  logic        message_write;
  logic [1:0]  message_hop;
  logic [1:0]  message_address;
  logic [15:0] message_data;
  logic        local_message;
  logic        control_write;
  logic        status_write;
  logic [2:0]  status;
  logic [2:0]  status_next;
  logic [15:0] frames;
  logic        frames_clk;
  logic [15:0] read_value;
  logic [15:0] forward_data;

  // Capture the chain input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= chain_in_data;
  end

  // Decode the message
  assign message_write   = in_data[20];
  assign message_hop     = in_data[19:18];
  assign message_address = in_data[17:16];
  assign message_data    = in_data[15:0];
  assign local_message   = in_valid & (message_hop == 2'd0);
  assign control_write   = local_message & message_write & (message_address == CONTROL_ADDRESS);
  assign status_write    = local_message & message_write & (message_address == STATUS_ADDRESS);

  // Control staging register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_shift_staging <= 4'd8;
      freeze_staging     <= 1'b0;
    end else if (control_write) begin
      step_shift_staging <= message_data[3:0];
      freeze_staging     <= message_data[4];
    end
  end

  // Sticky status flags, a set wins over a clear in the same cycle
  always_comb begin
    status_next = status;
    if (status_write) begin
      status_next = status & ~message_data[2:0];
    end
    status_next = status_next | {overrange_set, overflow_set, underrun_set};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 3'b000;
    end else begin
      status <= status_next;
    end
  end

  // Processed frame counter
  ec_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (frame_processed | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (!reset_n) begin
      frames <= 16'd0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  // Select the read value
  always_comb begin
    case (message_address)
      CONTROL_ADDRESS: read_value = {11'd0, freeze_staging, step_shift_staging};
      STATUS_ADDRESS:  read_value = {13'd0, status};
      FRAMES_ADDRESS:  read_value = frames;
      default:         read_value = 16'd0;
    endcase
  end

  assign forward_data = (local_message & ~message_write) ? read_value : message_data;

  // Forward every message with the hop count decremented
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data <= {message_write, message_hop - 2'd1, message_address, forward_data};
  end

endmodule
