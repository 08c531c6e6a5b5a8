// Configuration packet decoder

module ec_config_decoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        started,

  input  logic        cfg_valid,
  input  logic [15:0] cfg_data,
  output logic        cfg_ready,

  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  input  logic        rsp_ready,

  output logic        chain_out_valid,
  output logic [20:0] chain_out_data,
  input  logic        chain_in_valid,
  input  logic [20:0] chain_in_data,

  output logic [3:0]  schedule,
  input  logic [15:0] jobs
);

  localparam logic [2:0] STATE_HEADER    = 3'd0;
  localparam logic [2:0] STATE_DATA      = 3'd1;
  localparam logic [2:0] STATE_EXECUTE   = 3'd2;
  localparam logic [2:0] STATE_CHAIN     = 3'd3;
  localparam logic [2:0] STATE_RESPONSE0 = 3'd4;
  localparam logic [2:0] STATE_RESPONSE1 = 3'd5;

  localparam logic [1:0] STATUS_OK       = 2'b00;
  localparam logic [1:0] STATUS_OPCODE   = 2'b01;
  localparam logic [1:0] STATUS_ADDRESS  = 2'b10;
  localparam logic [1:0] STATUS_RESERVED = 2'b11;

  localparam logic [1:0] CHANNEL_FRAMES  = 2'd2;
  localparam logic [1:0] TOP_SCHEDULE    = 2'd0;
  localparam logic [1:0] TOP_JOBS        = 2'd1;

  logic [2:0]  state;
  logic        accept;
  logic [15:0] header;
  logic [15:0] data;

  assign accept = cfg_valid & cfg_ready;

  // Capture the packet words
  logic header_clk;
  logic data_clk;

  ec_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept & (state == STATE_HEADER)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  ec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept & (state == STATE_DATA)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= cfg_data;
  end

  always_ff @(posedge data_clk) begin
    data <= cfg_data;
  end

  // Check the header in priority order
  logic       opcode_write;
  logic       opcode_unknown;
  logic [2:0] target;
  logic [1:0] address;
  logic       target_channel;
  logic       target_top;
  logic       address_bad;
  logic [1:0] status;

  assign opcode_unknown = header[15];
  assign opcode_write = ~header[14];
  assign target = header[13:11];
  assign address = header[1:0];
  assign target_channel = ~target[2];
  assign target_top = (target == 3'd4);

  always_comb begin
    address_bad = 1'b1;
    if (target_channel) begin
      address_bad = (address == 2'd3) | ((address == CHANNEL_FRAMES) & opcode_write);
    end else if (target_top) begin
      address_bad = (address[1] != 1'b0) | ((address == TOP_JOBS) & opcode_write);
    end
    if (opcode_unknown) begin
      status = STATUS_OPCODE;
    end else if (address_bad) begin
      status = STATUS_ADDRESS;
    end else if (header[10:2] != 9'd0) begin
      status = STATUS_RESERVED;
    end else begin
      status = STATUS_OK;
    end
  end

  // Read the top registers
  logic [15:0] top_read_data;

  always_comb begin
    if (address == TOP_JOBS) begin
      top_read_data = jobs;
    end else begin
      top_read_data = {12'd0, schedule};
    end
  end

  // Registered chain input from the ring's last hop
  logic        chain_return_valid;
  logic [15:0] chain_return_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_return_valid <= 1'b0;
    end else begin
      chain_return_valid <= chain_in_valid;
    end
  end

  logic chain_return_clk;

  ec_clock_gate u_chain_return_gate (
    .clk         (clk),
    .enable      (chain_in_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_return_clk)
  );

  always_ff @(posedge chain_return_clk) begin
    chain_return_data <= chain_in_data[15:0];
  end

  // Handle one packet at a time
  logic chain_send;

  assign chain_send = (state == STATE_EXECUTE) & (status == STATUS_OK) & target_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_HEADER;
      cfg_ready <= 1'b0;
      rsp_valid <= 1'b0;
      chain_out_valid <= 1'b0;
      schedule <= 4'hf;
    end else begin
      chain_out_valid <= chain_send;
      case (state)
        STATE_HEADER: begin
          cfg_ready <= started;
          if (accept) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (accept) begin
            cfg_ready <= 1'b0;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (chain_send) begin
            state <= STATE_CHAIN;
          end else begin
            if ((status == STATUS_OK) && target_top && opcode_write && (address == TOP_SCHEDULE)) begin
              schedule <= data[3:0];
            end
            rsp_valid <= 1'b1;
            state <= STATE_RESPONSE0;
          end
        end
        STATE_CHAIN: begin
          if (chain_return_valid) begin
            rsp_valid <= 1'b1;
            state <= STATE_RESPONSE0;
          end
        end
        STATE_RESPONSE0: begin
          if (rsp_ready) begin
            state <= STATE_RESPONSE1;
          end
        end
        STATE_RESPONSE1: begin
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            cfg_ready <= started;
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  // Chain message
  logic chain_clk;

  ec_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_send),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_out_data <= {opcode_write, target[1:0], address, opcode_write ? data : 16'd0};
  end

  // Select the read data word
  logic [15:0] read_data;
  logic        read_clk;
  logic        read_load;
  logic [15:0] read_next;

  always_comb begin
    read_load = 1'b0;
    read_next = 16'd0;
    if (state == STATE_EXECUTE) begin
      read_load = 1'b1;
      if ((status == STATUS_OK) && target_top && !opcode_write) begin
        read_next = top_read_data;
      end
    end else if ((state == STATE_CHAIN) && chain_return_valid) begin
      read_load = 1'b1;
      if (!opcode_write) begin
        read_next = chain_return_data;
      end
    end
  end

  ec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

  // Present the response words, status first
  logic        response_clk;
  logic        response_load;
  logic [15:0] response_next;

  always_comb begin
    response_load = 1'b0;
    response_next = 16'd0;
    case (state)
      STATE_EXECUTE: begin
        response_load = ~chain_send;
        response_next = {status, header[13:0]};
      end
      STATE_CHAIN: begin
        response_load = chain_return_valid;
        response_next = {STATUS_OK, header[13:0]};
      end
      STATE_RESPONSE0: begin
        response_load = rsp_ready;
        response_next = read_data;
      end
      STATE_RESPONSE1: begin
        response_load = rsp_ready;
      end
      default: begin
      end
    endcase
    if (!reset_n) begin
      response_load = 1'b1;
      response_next = 16'd0;
    end
  end

  ec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= response_next;
  end

endmodule
