// Channel partition testbench

module tb_channel #(
  parameter int COMPLEX_MULTIPLIERS = 2
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        link_fetch = 1'b0;
  logic [2:0]  link_block = 3'd0;
  logic        link_dn_valid = 1'b0;
  logic [47:0] link_dn_data = 48'd0;
  logic        link_up_valid;
  logic [47:0] link_up_data;
  logic        chain_in_valid = 1'b0;
  logic [20:0] chain_in_data = 21'd0;
  logic        chain_out_valid;
  logic [20:0] chain_out_data;
  logic        cancel_valid;
  logic [13:0] cancel_sample;
  logic        tx_valid = 1'b0;
  logic [11:0] tx_sample = 12'd0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_sample = 12'd0;
  logic [1:0]  scan_out;

  always #5 clk = ~clk;

  ec_channel #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .link_fetch      (link_fetch),
    .link_block      (link_block),
    .link_dn_valid   (link_dn_valid),
    .link_dn_data    (link_dn_data),
    .link_up_valid   (link_up_valid),
    .link_up_data    (link_up_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .cancel_valid    (cancel_valid),
    .cancel_sample   (cancel_sample),
    .tx_valid        (tx_valid),
    .tx_sample       (tx_sample),
    .rx_valid        (rx_valid),
    .rx_sample       (rx_sample)
  );

  channel_power_checks #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_power_checks (
    .clk (clk)
  );

  int    vectors;
  int    observed;
  int    cycle = 0;
  int    fields;
  string directory;
  logic [63:0] value [12];
  logic        previous_cancel = 1'b0;
  logic        previous_up = 1'b0;
  int          cancel_count = 0;
  int          burst_length = 0;
  int          ring_waits = 0;
  int          partial_writes = 0;

  // Record one event
  task automatic note(input string name);
    $fdisplay(observed, "event %0d %s", cycle, name);
  endtask

  // Play the vectors, one line per cycle
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    vectors = $fopen({directory, "/vectors.txt"}, "r");
    observed = $fopen({directory, "/observed.txt"}, "w");
    if (vectors == 0 || observed == 0) begin
      $fatal(1, "cannot open the vector files in %s", directory);
    end
    $display("tb: playing %s/vectors.txt", directory);
    while (!$feof(vectors)) begin
      @(negedge clk);
      fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5],
                       value[6], value[7], value[8], value[9], value[10], value[11]);
      if (fields != 12) begin
        break;
      end
      rst_n          <= value[0][0];
      frame_start    <= value[1][0];
      tx_valid       <= value[2][0];
      tx_sample      <= value[3][11:0];
      rx_valid       <= value[4][0];
      rx_sample      <= value[5][11:0];
      link_fetch     <= value[6][0];
      link_block     <= value[7][2:0];
      link_dn_valid  <= value[8][0];
      link_dn_data   <= value[9][47:0];
      chain_in_valid <= value[10][0];
      chain_in_data  <= value[11][20:0];
      cycle++;
      if (cycle % 10000 == 0) begin
        $display("tb: cycle %0d, %0d cancelled samples", cycle, cancel_count);
      end
    end
    @(negedge clk);
    $display("tb: done after %0d cycles, %0d cancelled samples", cycle, cancel_count);
    $display("tb: %0d cycles of transmit samples waiting for the old ring slot, %0d written into a partly read slot",
             ring_waits, partial_writes);
    $fclose(observed);
    $finish;
  end

  // Collect the output streams
  always @(posedge clk) begin
    if (cancel_valid) begin
      $fdisplay(observed, "cancel %0d %04x", cycle, cancel_sample);
      cancel_count++;
      burst_length++;
    end
    if (cancel_valid && !previous_cancel) begin
      note("cancel_burst_first");
    end
    if (!cancel_valid && previous_cancel) begin
      note("cancel_burst_last");
      if (burst_length != 64) begin
        $error("cancel burst of %0d samples", burst_length);
      end
      burst_length = 0;
    end
    previous_cancel <= cancel_valid;
    if (link_up_valid) begin
      $fdisplay(observed, "up %0d %012x", cycle, link_up_data);
    end
    if (link_up_valid && !previous_up) begin
      note("link_up_first");
    end
    if (!link_up_valid && previous_up) begin
      note("link_up_last");
    end
    previous_up <= link_up_valid;
    if (chain_out_valid) begin
      $fdisplay(observed, "chain %0d %06x", cycle, chain_out_data);
    end
  end

  // Count transmit samples held back by the ring hazard
  always @(posedge clk) begin
    if (u_dut.u_sample_in.u_tx_stream.count != 3'd0 && !u_dut.u_sample_in.u_tx_stream.write_ready) begin
      ring_waits++;
    end
    if (u_dut.u_sample_in.tx_taken && !u_dut.u_sample_in.u_tx_stream.slot_free) begin
      partial_writes++;
    end
  end

  // Note the phase boundaries
  always @(posedge clk) begin
    if (u_dut.u_sequencer.frame_accepted) note("frame_start");
    if (u_dut.u_sample_in.overflow_set) note("sample_dropped");
    if (u_dut.u_sequencer.underrun_set) note("underrun");
    if (u_dut.u_sequencer.update_start) note("update_start");
    if (u_dut.u_sequencer.update_done) note("update_done");
    if (u_dut.u_sequencer.transform_start) begin
      case (u_dut.u_sequencer.transform_mode)
        2'd0: note("transmit_start");
        2'd1: note("inverse_start");
        default: note("error_transform_start");
      endcase
    end
    if (u_dut.u_sequencer.transform_done) begin
      case (u_dut.u_sequencer.transform_mode)
        2'd0: note("transmit_done");
        2'd1: note("inverse_done");
        default: note("error_transform_done");
      endcase
    end
    if (u_dut.u_sequencer.mac_start) note("mac_start");
    if (u_dut.u_sequencer.mac_done) note("mac_done");
    if (u_dut.u_sequencer.error_start) note("error_start");
    if (u_dut.u_sequencer.error_done) note("error_done");
    if (u_dut.u_link_port.fetch_start) note("link_fetch");
    if (u_dut.u_link_port.writeback && u_dut.u_link_port.writeback_bin == 6'd0) note("writeback_first");
    if (u_dut.u_link_port.writeback && u_dut.u_link_port.writeback_bin == 6'd63) note("writeback_last");
  end

endmodule
