// Dahlgren-EC echo canceller top

module dahlgren_ec (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx0_valid,
  input  logic [11:0] rx0_sample,
  input  logic        rx1_valid,
  input  logic [11:0] rx1_sample,
  input  logic        rx2_valid,
  input  logic [11:0] rx2_sample,
  input  logic        rx3_valid,
  input  logic [11:0] rx3_sample,
  input  logic        tx0_valid,
  input  logic [11:0] tx0_sample,
  input  logic        tx1_valid,
  input  logic [11:0] tx1_sample,
  input  logic        tx2_valid,
  input  logic [11:0] tx2_sample,
  input  logic        tx3_valid,
  input  logic [11:0] tx3_sample,

  output logic        cancel0_valid,
  output logic [13:0] cancel0_sample,
  output logic        cancel1_valid,
  output logic [13:0] cancel1_sample,
  output logic        cancel2_valid,
  output logic [13:0] cancel2_sample,
  output logic        cancel3_valid,
  output logic [13:0] cancel3_sample,

  input  logic        cfg_valid,
  input  logic [15:0] cfg_data,
  output logic        cfg_ready,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  input  logic        rsp_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Top reset
  logic top_reset_n;

  ec_reset_pipe u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (top_reset_n)
  );

  // Frame timer
  logic [3:0] timer_frame_start;
  logic       slot_start;
  logic [1:0] slot_channel;
  logic [2:0] slot_block;
  logic       started;

  ec_frame_timer u_frame_timer (
    .clk          (clk),
    .reset_n      (top_reset_n),
    .frame_start  (timer_frame_start),
    .slot_start   (slot_start),
    .slot_channel (slot_channel),
    .slot_block   (slot_block),
    .started      (started)
  );

  // Constraint engine
  logic [3:0]       schedule;
  logic [15:0]      jobs;
  logic [3:0]       engine_link_fetch;
  logic [2:0]       engine_link_block;
  logic [3:0]       engine_link_dn_valid;
  logic [47:0]      engine_link_dn_data;
  logic [3:0]       spine_link_up_valid;
  logic [3:0][47:0] spine_link_up_data;

  ec_constraint_engine u_engine (
    .clk           (clk),
    .reset_n       (top_reset_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .slot_channel  (slot_channel),
    .slot_block    (slot_block),
    .schedule      (schedule),
    .link_fetch    (engine_link_fetch),
    .link_block    (engine_link_block),
    .link_up_valid (spine_link_up_valid),
    .link_up_data  (spine_link_up_data),
    .link_dn_valid (engine_link_dn_valid),
    .link_dn_data  (engine_link_dn_data),
    .jobs          (jobs)
  );

  // Configuration decoder
  logic        decoder_chain_valid;
  logic [20:0] decoder_chain_data;
  logic        spine_chain_return_valid;
  logic [20:0] spine_chain_return_data;

  ec_config_decoder u_config_decoder (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .scan_en         (scan_en),
    .started         (started),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .chain_out_valid (decoder_chain_valid),
    .chain_out_data  (decoder_chain_data),
    .chain_in_valid  (spine_chain_return_valid),
    .chain_in_data   (spine_chain_return_data),
    .schedule        (schedule),
    .jobs            (jobs)
  );

  // Partition outputs
  logic [3:0]       channel_link_up_valid;
  logic [3:0][47:0] channel_link_up_data;
  logic [3:0]       channel_chain_valid;
  logic [3:0][20:0] channel_chain_data;
  logic [3:0]       channel_cancel_valid;
  logic [3:0][13:0] channel_cancel_sample;
  logic [3:0][1:0]  channel_scan_out;

  // Spine registers beside each partition
  logic [3:0]       spine_frame_start;
  logic [3:0]       spine_link_fetch;
  logic [3:0][2:0]  spine_link_block;
  logic [3:0]       spine_link_dn_valid;
  logic [3:0][47:0] spine_link_dn_data;
  logic [3:0]       spine_chain_valid;
  logic [3:0][20:0] spine_chain_data;
  logic [3:0]       spine_cancel_valid;
  logic [3:0][13:0] spine_cancel_sample;

  // Keep these registers free of logic, because hold between the partition
  // taps and the spine is repaired on their inputs. The data words are clock
  // gated instead of enabled for the same reason.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      spine_frame_start[c] <= timer_frame_start[c];
      spine_link_fetch[c] <= engine_link_fetch[c];
      spine_link_block[c] <= engine_link_block;
      spine_link_dn_valid[c] <= engine_link_dn_valid[c];
      spine_link_up_valid[c] <= channel_link_up_valid[c];
      spine_cancel_valid[c] <= channel_cancel_valid[c];
    end
  end

  // Ring hops from the decoder through channels 0 to 3 and back
  logic [3:0]       chain_source_valid;
  logic [3:0][20:0] chain_source_data;

  assign chain_source_valid = {channel_chain_valid[2:0], decoder_chain_valid};
  assign chain_source_data = {channel_chain_data[2:0], decoder_chain_data};

  always_ff @(posedge clk) begin
    spine_chain_valid <= chain_source_valid;
    spine_chain_return_valid <= channel_chain_valid[3];
  end

  // Load each partition's data words only with their valid
  for (genvar c = 0; c < 4; c++) begin : g_spine
    logic link_dn_clk;
    logic link_up_clk;
    logic chain_clk;
    logic cancel_clk;

    ec_clock_gate u_link_dn_gate (
      .clk         (clk),
      .enable      (engine_link_dn_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (link_dn_clk)
    );

    ec_clock_gate u_link_up_gate (
      .clk         (clk),
      .enable      (channel_link_up_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (link_up_clk)
    );

    ec_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (chain_source_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    ec_clock_gate u_cancel_gate (
      .clk         (clk),
      .enable      (channel_cancel_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (cancel_clk)
    );

    always_ff @(posedge link_dn_clk) begin
      spine_link_dn_data[c] <= engine_link_dn_data;
    end

    always_ff @(posedge link_up_clk) begin
      spine_link_up_data[c] <= channel_link_up_data[c];
    end

    always_ff @(posedge chain_clk) begin
      spine_chain_data[c] <= chain_source_data[c];
    end

    always_ff @(posedge cancel_clk) begin
      spine_cancel_sample[c] <= channel_cancel_sample[c];
    end
  end

  // Return hop beside partition 3
  logic chain_return_clk;

  ec_clock_gate u_chain_return_gate (
    .clk         (clk),
    .enable      (channel_chain_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (chain_return_clk)
  );

  always_ff @(posedge chain_return_clk) begin
    spine_chain_return_data <= channel_chain_data[3];
  end

  // Channel partitions
  ec_channel u_channel0 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .frame_start     (spine_frame_start[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (2'b00),
    .scan_out        (channel_scan_out[0]),
    .link_fetch      (spine_link_fetch[0]),
    .link_block      (spine_link_block[0]),
    .link_dn_valid   (spine_link_dn_valid[0]),
    .link_dn_data    (spine_link_dn_data[0]),
    .link_up_valid   (channel_link_up_valid[0]),
    .link_up_data    (channel_link_up_data[0]),
    .chain_in_valid  (spine_chain_valid[0]),
    .chain_in_data   (spine_chain_data[0]),
    .chain_out_valid (channel_chain_valid[0]),
    .chain_out_data  (channel_chain_data[0]),
    .cancel_valid    (channel_cancel_valid[0]),
    .cancel_sample   (channel_cancel_sample[0]),
    .tx_valid        (tx0_valid),
    .tx_sample       (tx0_sample),
    .rx_valid        (rx0_valid),
    .rx_sample       (rx0_sample)
  );

  ec_channel u_channel1 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .frame_start     (spine_frame_start[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (2'b00),
    .scan_out        (channel_scan_out[1]),
    .link_fetch      (spine_link_fetch[1]),
    .link_block      (spine_link_block[1]),
    .link_dn_valid   (spine_link_dn_valid[1]),
    .link_dn_data    (spine_link_dn_data[1]),
    .link_up_valid   (channel_link_up_valid[1]),
    .link_up_data    (channel_link_up_data[1]),
    .chain_in_valid  (spine_chain_valid[1]),
    .chain_in_data   (spine_chain_data[1]),
    .chain_out_valid (channel_chain_valid[1]),
    .chain_out_data  (channel_chain_data[1]),
    .cancel_valid    (channel_cancel_valid[1]),
    .cancel_sample   (channel_cancel_sample[1]),
    .tx_valid        (tx1_valid),
    .tx_sample       (tx1_sample),
    .rx_valid        (rx1_valid),
    .rx_sample       (rx1_sample)
  );

  ec_channel u_channel2 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .frame_start     (spine_frame_start[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (2'b00),
    .scan_out        (channel_scan_out[2]),
    .link_fetch      (spine_link_fetch[2]),
    .link_block      (spine_link_block[2]),
    .link_dn_valid   (spine_link_dn_valid[2]),
    .link_dn_data    (spine_link_dn_data[2]),
    .link_up_valid   (channel_link_up_valid[2]),
    .link_up_data    (channel_link_up_data[2]),
    .chain_in_valid  (spine_chain_valid[2]),
    .chain_in_data   (spine_chain_data[2]),
    .chain_out_valid (channel_chain_valid[2]),
    .chain_out_data  (channel_chain_data[2]),
    .cancel_valid    (channel_cancel_valid[2]),
    .cancel_sample   (channel_cancel_sample[2]),
    .tx_valid        (tx2_valid),
    .tx_sample       (tx2_sample),
    .rx_valid        (rx2_valid),
    .rx_sample       (rx2_sample)
  );

  ec_channel u_channel3 (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .frame_start     (spine_frame_start[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (2'b00),
    .scan_out        (channel_scan_out[3]),
    .link_fetch      (spine_link_fetch[3]),
    .link_block      (spine_link_block[3]),
    .link_dn_valid   (spine_link_dn_valid[3]),
    .link_dn_data    (spine_link_dn_data[3]),
    .link_up_valid   (channel_link_up_valid[3]),
    .link_up_data    (channel_link_up_data[3]),
    .chain_in_valid  (spine_chain_valid[3]),
    .chain_in_data   (spine_chain_data[3]),
    .chain_out_valid (channel_chain_valid[3]),
    .chain_out_data  (channel_chain_data[3]),
    .cancel_valid    (channel_cancel_valid[3]),
    .cancel_sample   (channel_cancel_sample[3]),
    .tx_valid        (tx3_valid),
    .tx_sample       (tx3_sample),
    .rx_valid        (rx3_valid),
    .rx_sample       (rx3_sample)
  );

  // Cancelled samples at the south edge
  logic [3:0]       output_valid;
  logic [3:0][13:0] output_sample;

  ec_output_stage u_output_stage (
    .clk              (clk),
    .reset_n          (top_reset_n),
    .scan_en          (scan_en),
    .cancel_in_valid  (spine_cancel_valid),
    .cancel_in_sample (spine_cancel_sample),
    .cancel_valid     (output_valid),
    .cancel_sample    (output_sample)
  );

  assign cancel0_valid = output_valid[0];
  assign cancel1_valid = output_valid[1];
  assign cancel2_valid = output_valid[2];
  assign cancel3_valid = output_valid[3];
  assign cancel0_sample = output_sample[0];
  assign cancel1_sample = output_sample[1];
  assign cancel2_sample = output_sample[2];
  assign cancel3_sample = output_sample[3];

endmodule
