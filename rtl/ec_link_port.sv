// Constraint link port

module ec_link_port #(
  parameter int COMPLEX_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        link_fetch,
  input  logic [2:0]  link_block,
  input  logic        link_dn_valid,
  input  logic [47:0] link_dn_data,
  output logic        link_up_valid,
  output logic [47:0] link_up_data,

  input  logic        accept,
  input  logic        freeze,
  input  logic [11:0] frame_offset,
  input  logic        frame_valid,

  output logic        coef_enable,
  output logic        coef_write,
  output logic        coef_odd,
  output logic [7:0]  coef_address,
  output logic [47:0] coef_data,
  input  logic [47:0] even_read_data,
  input  logic [47:0] odd_read_data
);

  localparam int FETCH_OFFSET     = (COMPLEX_MULTIPLIERS == 1) ? 1152 : 896;
  localparam int WRITEBACK_END    = (COMPLEX_MULTIPLIERS == 1) ? 2160 : 1904;
  localparam int ROUND_TRIP_LIMIT = 1536;

  logic        fetch_q;
  logic [2:0]  block_q;
  logic        dn_valid_q;
  logic [47:0] dn_data_q;
  logic        fetch_start;
  logic        fetching;
  logic [5:0]  fetch_bin;
  logic [1:0]  read_delay;
  logic        up_clk;
  logic [2:0]  job_block;
  logic        job_active;
  logic [5:0]  writeback_bin;
  logic        writeback;
  logic [10:0] round_trip;
  logic        round_trip_clk;

  // Capture the link inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_q    <= 1'b0;
      dn_valid_q <= 1'b0;
    end else begin
      fetch_q    <= link_fetch;
      dn_valid_q <= link_dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_q   <= link_block;
    dn_data_q <= link_dn_data;
  end

  // Track the job from fetch to the last write-back
  assign fetch_start = fetch_q & accept;
  assign writeback   = dn_valid_q & accept & job_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetching      <= 1'b0;
      fetch_bin     <= 6'd0;
      job_active    <= 1'b0;
      job_block     <= 3'd0;
      writeback_bin <= 6'd0;
    end else begin
      if (fetch_start) begin
        fetching      <= 1'b1;
        fetch_bin     <= 6'd0;
        job_active    <= 1'b1;
        job_block     <= block_q;
        writeback_bin <= 6'd0;
      end else begin
        if (fetching) begin
          fetch_bin <= fetch_bin + 6'd1;
          if (fetch_bin == 6'd63) begin
            fetching <= 1'b0;
          end
        end
        if (writeback) begin
          writeback_bin <= writeback_bin + 6'd1;
          if (writeback_bin == 6'd63) begin
            job_active <= 1'b0;
          end
        end
      end
    end
  end

  // Read or write the filter block, dropping the write-back while frozen
  assign coef_enable  = fetching | (writeback & ~freeze);
  assign coef_write   = ~fetching;
  assign coef_odd     = job_block[0];
  assign coef_address = {job_block[2:1], fetching ? fetch_bin : writeback_bin};
  assign coef_data    = dn_data_q;

  // Send the fetched words as they leave the capture register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_delay    <= 2'd0;
      link_up_valid <= 1'b0;
    end else begin
      read_delay    <= {read_delay[0], fetching};
      link_up_valid <= read_delay[1];
    end
  end

  ec_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (read_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    link_up_data <= job_block[0] ? odd_read_data : even_read_data;
  end

  // Count the round trip from the first read
  ec_clock_gate u_round_trip_gate (
    .clk         (clk),
    .enable      (fetch_start | job_active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (round_trip_clk)
  );

  always_ff @(posedge round_trip_clk) begin
    if (!reset_n) begin
      round_trip <= 11'd0;
    end else if (fetch_start) begin
      round_trip <= 11'd1;
    end else if (round_trip != 11'h7FF) begin
      round_trip <= round_trip + 11'd1;
    end
  end

  // Check the fetch and write-back windows
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Slot 0 reaches channel 0 before its first frame start, while the channel idles after its clear.
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!fetch_start || !frame_valid || frame_offset == FETCH_OFFSET)
        else $error("link fetch outside its window (frame offset %0d)", frame_offset);
      assert (!fetch_start || !job_active)
        else $error("link fetch while a constraint job is open");
      assert (!(dn_valid_q && accept) || (job_active && !fetching))
        else $error("link write-back word outside a constraint job");
      assert (!writeback || !frame_valid || frame_offset < WRITEBACK_END)
        else $error("link write-back outside its window (frame offset %0d)", frame_offset);
      assert (!writeback || (round_trip <= ROUND_TRIP_LIMIT))
        else $error("constraint round trip longer than %0d cycles", ROUND_TRIP_LIMIT);
    end
  end

endmodule
