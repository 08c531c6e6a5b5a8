// Channel frame sequencer and SRAM arbiter

module ec_sequencer #(
  parameter int COMPLEX_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        frame_start,

  // Sample rings
  input  logic [7:0]  tx_blocks,
  input  logic [7:0]  rx_blocks,
  output logic [7:0]  tx_free_block,
  output logic        tx_partial_free,
  output logic [7:0]  rx_free_block,
  output logic        accept,

  // Configuration
  input  logic [3:0]  step_shift_staging,
  input  logic        freeze_staging,
  output logic [3:0]  step_shift,
  output logic        freeze,
  output logic        underrun_set,
  output logic        overflow_set,
  output logic        frame_processed,

  // Frame position
  output logic [11:0] frame_offset,
  output logic        frame_valid,
  output logic [2:0]  block_position,
  output logic [3:0]  block_parity,
  output logic [1:0]  rx_block_slot,

  // Phase control
  output logic        update_start,
  input  logic        update_done,
  output logic        mac_start,
  input  logic        mac_done,
  output logic        error_start,
  input  logic        error_done,
  output logic        sign_capture,
  output logic        transform_start,
  output logic [1:0]  transform_mode,
  output logic [1:0]  tx_slot_old,
  output logic [1:0]  tx_slot_new,
  input  logic        transform_busy,
  input  logic        transform_done,
  input  logic        transform_sample_slot,
  input  logic        result_valid,
  input  logic [5:0]  result_bin,
  input  logic [15:0] result_re,
  input  logic [15:0] result_im,

  // Coefficient requests
  input  logic        update_even_enable,
  input  logic        update_even_write,
  input  logic [7:0]  update_even_address,
  input  logic [47:0] update_even_data,
  input  logic        update_odd_enable,
  input  logic        update_odd_write,
  input  logic [7:0]  update_odd_address,
  input  logic [47:0] update_odd_data,
  input  logic        mac_even_read,
  input  logic [7:0]  mac_even_address,
  input  logic        mac_odd_read,
  input  logic [7:0]  mac_odd_address,
  input  logic        link_enable,
  input  logic        link_write,
  input  logic        link_odd,
  input  logic [7:0]  link_address,
  input  logic [47:0] link_data,

  // Spectrum requests
  input  logic        update_spectrum_read,
  input  logic [7:0]  update_spectrum_address,
  input  logic        mac_spectrum_read,
  input  logic [7:0]  mac_spectrum_address,

  // Workspace requests
  input  logic        transform_read_enable,
  input  logic [7:0]  transform_read_address,
  input  logic        transform_write_enable,
  input  logic [7:0]  transform_write_address,
  input  logic [31:0] transform_write_data,
  input  logic        mac_y_write,
  input  logic [7:0]  mac_y_address,
  input  logic [31:0] mac_y_data,
  input  logic        error_read,
  input  logic [7:0]  error_read_address,
  input  logic        error_write,
  input  logic [7:0]  error_write_address,
  input  logic [31:0] error_write_data,
  input  logic        sample_request,
  input  logic [7:0]  sample_address,
  input  logic [31:0] sample_data,
  input  logic [31:0] sample_mask,
  output logic        sample_grant,

  // SRAM pins
  output logic        coef_even_enable,
  output logic        coef_even_write,
  output logic [7:0]  coef_even_address,
  output logic [47:0] coef_even_data,
  output logic        coef_odd_enable,
  output logic        coef_odd_write,
  output logic [7:0]  coef_odd_address,
  output logic [47:0] coef_odd_data,
  output logic        spectrum_enable,
  output logic        spectrum_write,
  output logic [7:0]  spectrum_address,
  output logic [63:0] spectrum_data,
  output logic [63:0] spectrum_mask,
  output logic        work_a_enable,
  output logic        work_a_write,
  output logic [7:0]  work_a_address,
  output logic [31:0] work_a_data,
  output logic        work_b_enable,
  output logic        work_b_write,
  output logic [7:0]  work_b_address,
  output logic [31:0] work_b_data,
  output logic [31:0] work_b_mask
);

  // Frame table, earliest start of each phase in cycles after the registered
  // frame_start. A phase waits for its predecessor when that runs late. The
  // error transform always does, because it needs the normalization shift of
  // all 64 error words.
  localparam int MAC_OFFSET             = 608;
  localparam int INVERSE_OFFSET         = (COMPLEX_MULTIPLIERS == 1) ? 1136 : 880;
  localparam int ERROR_OFFSET           = (COMPLEX_MULTIPLIERS == 1) ? 1616 : 1360;
  localparam int ERROR_TRANSFORM_OFFSET = (COMPLEX_MULTIPLIERS == 1) ? 1680 : 1424;

  // Age at which the newer of two waiting blocks shows input faster than one
  // block a frame: four sample periods
  localparam int STALE_AGE = (COMPLEX_MULTIPLIERS == 1) ? 192 : 128;

  localparam logic [1:0] MODE_TRANSMIT = 2'd0;
  localparam logic [1:0] MODE_INVERSE  = 2'd1;
  localparam logic [1:0] MODE_ERROR    = 2'd2;

  typedef enum logic [3:0] {
    STAGE_IDLE,
    STAGE_TRANSMIT,
    STAGE_MAC_WAIT,
    STAGE_MAC,
    STAGE_INVERSE_WAIT,
    STAGE_INVERSE,
    STAGE_ERROR_WAIT,
    STAGE_ERROR,
    STAGE_ERROR_TRANSFORM_WAIT,
    STAGE_ERROR_TRANSFORM
  } stage_t;

  stage_t      stage;
  logic        frame_start_q;
  logic        frame_accepted;
  logic [8:0]  clear_count;
  logic        clear_clk;
  logic        clearing;
  logic        block_clk;
  logic [7:0]  block_difference;
  logic        tx_behind;
  logic [7:0]  newest_ready;
  logic [7:0]  backlog;
  logic        newest_parity;
  logic        newest_changed;
  logic [7:0]  newest_age;
  logic        stale;
  logic        age_clk;
  logic        behind;
  logic        skip;
  logic [7:0]  block_next;
  logic        new_block;
  logic        tx_reading;
  logic        rx_reading;
  logic        tx_release_clk;
  logic        rx_release_clk;
  logic [7:0]  last_processed;
  logic [7:0]  block_advance;
  logic        armed;
  logic        armed_next;
  logic        process_frame;
  logic        update_running;
  logic        store_pending;
  logic [5:0]  store_bin;
  logic [31:0] store_word;
  logic        store_clk;
  logic        store_load;
  logic        store_write;

  // Capture frame_start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
    end
  end

  // Clear all SRAMs after reset
  ec_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!reset_n) begin
      clear_count <= 9'd0;
    end else begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = ~clear_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept <= 1'b0;
    end else begin
      accept <= ~clearing;
    end
  end

  // Find the newest block that is complete in both rings. Counts are compared
  // modulo 256.
  assign block_difference = tx_blocks - rx_blocks;
  assign tx_behind        = block_difference[7];
  assign newest_ready     = (tx_behind ? tx_blocks : rx_blocks) - 8'd1;
  assign backlog          = newest_ready - last_processed;

  // Time the newest block since it became ready. It moves by one block at a
  // time, so its lowest bit shows every change.
  assign newest_changed = newest_ready[0] != newest_parity;
  assign stale          = ~newest_changed & (newest_age == 8'(STALE_AGE));

  ec_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (newest_changed | ~stale | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!reset_n) begin
      newest_parity <= 1'b1;
      newest_age    <= 8'd0;
    end else begin
      newest_parity <= newest_ready[0];
      newest_age    <= newest_changed ? 8'd0 : newest_age + 8'd1;
    end
  end

  // Take blocks in order. Skip to the newest when three wait, or two with the
  // newer one stale, since at the nominal rate the newer of two waiting blocks
  // is at most two sample periods old. behind keeps a skip decided until a
  // frame takes it, so that no count can wrap past it.
  assign skip = behind | (backlog > 8'd2) | ((backlog == 8'd2) & stale);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      behind <= 1'b0;
    end else begin
      behind <= (behind | (backlog > 8'd2)) & ~process_frame;
    end
  end

  // Register the choice, or the last block when none waits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_next <= 8'hFF;
    end else if (skip) begin
      block_next <= newest_ready;
    end else if (backlog != 8'd0) begin
      block_next <= last_processed + 8'd1;
    end else begin
      block_next <= last_processed;
    end
  end

  assign block_advance    = block_next - last_processed;
  assign armed_next       = armed | new_block;
  assign frame_accepted   = frame_start_q & accept & (stage == STAGE_IDLE);
  assign new_block        = block_next != last_processed;
  assign process_frame    = frame_accepted & armed_next & new_block;

  // Frame position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_offset <= 12'd0;
      frame_valid  <= 1'b0;
    end else if (frame_accepted) begin
      frame_offset <= 12'd1;
      frame_valid  <= 1'b1;
    end else if (frame_offset != 12'hFFF) begin
      frame_offset <= frame_offset + 12'd1;
    end
  end

  // Apply the staged configuration at every frame start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_shift <= 4'd8;
      freeze     <= 1'b0;
    end else if (frame_accepted) begin
      step_shift <= step_shift_staging;
      freeze     <= freeze_staging;
    end
  end

  // Decide between an idle and a processing frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed           <= 1'b0;
      underrun_set    <= 1'b0;
      overflow_set    <= 1'b0;
      frame_processed <= 1'b0;
    end else begin
      underrun_set    <= frame_accepted & armed_next & ~process_frame;
      overflow_set    <= process_frame & (block_advance > 8'd1);
      frame_processed <= process_frame;
      if (frame_accepted) begin
        armed <= armed_next;
      end
    end
  end

  // Block and ring slots of the processed frame
  ec_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (process_frame | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // block_parity holds four copies of the block's lowest bit, one for each
  // group of 16 operand selects in the MAC lanes.
  always_ff @(posedge block_clk) begin
    if (!reset_n) begin
      last_processed <= 8'hFF;
      block_parity   <= 4'hF;
      tx_slot_old    <= 2'd0;
      tx_slot_new    <= 2'd0;
    end else begin
      last_processed <= block_next;
      block_parity   <= {4{block_next[0]}};
      tx_slot_new    <= block_next[1:0];
      tx_slot_old    <= block_next[1:0] - 2'd1;
    end
  end

  // Take the processed block from the register above and its receive slot from
  // the receive release, which holds the block until the error step ends.
  // block_position reads 7 after reset, and no unit acts on it before the
  // first processing frame loads it.
  assign block_position = last_processed[2:0];
  assign rx_block_slot  = rx_free_block[1:0];

  // Release every ring block that no frame still to come can read. A later
  // frame takes block_next, or the one after it if that one is already
  // processed, and reads the transmit block before it. The running
  // frame keeps its transmit blocks until its transform has read them and its
  // receive block until its error step ends. The transmit release starts at
  // block -1 so that the first transform reads its old half as zeros.
  assign tx_reading = (stage == STAGE_TRANSMIT) & ~transform_done;
  assign rx_reading = (stage != STAGE_IDLE) & (stage != STAGE_ERROR_TRANSFORM_WAIT)
                    & (stage != STAGE_ERROR_TRANSFORM) & ~(stage == STAGE_ERROR && error_done);

  ec_clock_gate u_tx_release_gate (
    .clk         (clk),
    .enable      (~tx_reading | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (tx_release_clk)
  );

  always_ff @(posedge tx_release_clk) begin
    if (!reset_n) begin
      tx_free_block <= 8'hFF;
    end else begin
      tx_free_block <= block_next - {7'd0, new_block};
    end
  end

  ec_clock_gate u_rx_release_gate (
    .clk         (clk),
    .enable      (~rx_reading | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (rx_release_clk)
  );

  always_ff @(posedge rx_release_clk) begin
    if (!reset_n) begin
      rx_free_block <= 8'd0;
    end else begin
      rx_free_block <= block_next + {7'd0, ~new_block};
    end
  end

  assign tx_partial_free = (stage == STAGE_TRANSMIT) & transform_busy;

  // Step through the phase table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage           <= STAGE_IDLE;
      transform_start <= 1'b0;
      transform_mode  <= MODE_TRANSMIT;
      update_start    <= 1'b0;
      mac_start       <= 1'b0;
      error_start     <= 1'b0;
    end else begin
      transform_start <= 1'b0;
      update_start    <= 1'b0;
      mac_start       <= 1'b0;
      error_start     <= 1'b0;
      case (stage)
        STAGE_IDLE: begin
          if (process_frame) begin
            stage           <= STAGE_TRANSMIT;
            transform_start <= 1'b1;
            transform_mode  <= MODE_TRANSMIT;
            update_start    <= ~freeze_staging;
          end
        end
        STAGE_TRANSMIT: begin
          if (transform_done) begin
            stage <= STAGE_MAC_WAIT;
          end
        end
        STAGE_MAC_WAIT: begin
          if (frame_offset >= MAC_OFFSET && !store_pending && !update_running) begin
            stage     <= STAGE_MAC;
            mac_start <= 1'b1;
          end
        end
        STAGE_MAC: begin
          if (mac_done) begin
            stage <= STAGE_INVERSE_WAIT;
          end
        end
        STAGE_INVERSE_WAIT: begin
          if (frame_offset >= INVERSE_OFFSET) begin
            stage           <= STAGE_INVERSE;
            transform_start <= 1'b1;
            transform_mode  <= MODE_INVERSE;
          end
        end
        STAGE_INVERSE: begin
          if (transform_done) begin
            stage <= STAGE_ERROR_WAIT;
          end
        end
        STAGE_ERROR_WAIT: begin
          if (frame_offset >= ERROR_OFFSET) begin
            stage       <= STAGE_ERROR;
            error_start <= 1'b1;
          end
        end
        STAGE_ERROR: begin
          if (error_done) begin
            stage <= STAGE_ERROR_TRANSFORM_WAIT;
          end
        end
        STAGE_ERROR_TRANSFORM_WAIT: begin
          if (frame_offset >= ERROR_TRANSFORM_OFFSET) begin
            stage           <= STAGE_ERROR_TRANSFORM;
            transform_start <= 1'b1;
            transform_mode  <= MODE_ERROR;
          end
        end
        STAGE_ERROR_TRANSFORM: begin
          if (transform_done) begin
            stage <= STAGE_IDLE;
          end
        end
        default: begin
          stage <= STAGE_IDLE;
        end
      endcase
    end
  end

  assign sign_capture = (stage == STAGE_ERROR_TRANSFORM);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_running <= 1'b0;
    end else if (update_start) begin
      update_running <= 1'b1;
    end else if (update_done) begin
      update_running <= 1'b0;
    end
  end

  // Hold each transmit spectrum bin until the spectrum port is free. The update
  // reads on alternate cycles and results come at least two cycles apart, so
  // one holding register is enough.
  assign store_load  = result_valid & (stage == STAGE_TRANSMIT);
  assign store_write = store_pending & ~update_spectrum_read;

  ec_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bin  <= result_bin;
    store_word <= {result_im, result_re};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_pending <= 1'b0;
    end else if (store_load) begin
      store_pending <= 1'b1;
    end else if (store_write) begin
      store_pending <= 1'b0;
    end
  end

  // Coefficient SRAM ports
  always_comb begin
    coef_even_enable  = 1'b0;
    coef_even_write   = 1'b0;
    coef_even_address = 8'd0;
    coef_even_data    = 48'd0;
    if (clearing) begin
      coef_even_enable  = 1'b1;
      coef_even_write   = 1'b1;
      coef_even_address = clear_count[7:0];
    end else if (link_enable && !link_odd) begin
      coef_even_enable  = 1'b1;
      coef_even_write   = link_write;
      coef_even_address = link_address;
      coef_even_data    = link_data;
    end else if (update_even_enable) begin
      coef_even_enable  = 1'b1;
      coef_even_write   = update_even_write;
      coef_even_address = update_even_address;
      coef_even_data    = update_even_data;
    end else if (mac_even_read) begin
      coef_even_enable  = 1'b1;
      coef_even_address = mac_even_address;
    end
  end

  always_comb begin
    coef_odd_enable  = 1'b0;
    coef_odd_write   = 1'b0;
    coef_odd_address = 8'd0;
    coef_odd_data    = 48'd0;
    if (clearing) begin
      coef_odd_enable  = 1'b1;
      coef_odd_write   = 1'b1;
      coef_odd_address = clear_count[7:0];
    end else if (link_enable && link_odd) begin
      coef_odd_enable  = 1'b1;
      coef_odd_write   = link_write;
      coef_odd_address = link_address;
      coef_odd_data    = link_data;
    end else if (update_odd_enable) begin
      coef_odd_enable  = 1'b1;
      coef_odd_write   = update_odd_write;
      coef_odd_address = update_odd_address;
      coef_odd_data    = update_odd_data;
    end else if (mac_odd_read) begin
      coef_odd_enable  = 1'b1;
      coef_odd_address = mac_odd_address;
    end
  end

  // Spectrum SRAM port
  always_comb begin
    spectrum_enable  = 1'b0;
    spectrum_write   = 1'b0;
    spectrum_address = 8'd0;
    spectrum_data    = 64'd0;
    spectrum_mask    = 64'd0;
    if (clearing) begin
      spectrum_enable  = 1'b1;
      spectrum_write   = 1'b1;
      spectrum_address = clear_count[7:0];
      spectrum_mask    = {64{1'b1}};
    end else if (update_spectrum_read) begin
      spectrum_enable  = 1'b1;
      spectrum_address = update_spectrum_address;
    end else if (store_pending) begin
      spectrum_enable  = 1'b1;
      spectrum_write   = 1'b1;
      spectrum_address = {block_position[2:1], store_bin};
      spectrum_data    = {store_word, store_word};
      spectrum_mask    = block_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else if (mac_spectrum_read) begin
      spectrum_enable  = 1'b1;
      spectrum_address = mac_spectrum_address;
    end
  end

  // Workspace port A
  always_comb begin
    work_a_enable  = 1'b0;
    work_a_write   = 1'b0;
    work_a_address = 8'd0;
    work_a_data    = 32'd0;
    if (clearing) begin
      work_a_enable  = 1'b1;
      work_a_write   = 1'b1;
      work_a_address = clear_count[7:0];
    end else if (transform_read_enable) begin
      work_a_enable  = 1'b1;
      work_a_address = transform_read_address;
    end else if (mac_y_write) begin
      work_a_enable  = 1'b1;
      work_a_write   = 1'b1;
      work_a_address = mac_y_address;
      work_a_data    = mac_y_data;
    end else if (error_read) begin
      work_a_enable  = 1'b1;
      work_a_address = error_read_address;
    end
  end

  // Workspace port B, samples take the cycles nobody else uses
  assign sample_grant = sample_request & accept & transform_sample_slot & ~transform_write_enable & ~error_write;

  always_comb begin
    work_b_enable  = 1'b0;
    work_b_write   = 1'b0;
    work_b_address = 8'd0;
    work_b_data    = 32'd0;
    work_b_mask    = {32{1'b1}};
    if (transform_write_enable) begin
      work_b_enable  = 1'b1;
      work_b_write   = 1'b1;
      work_b_address = transform_write_address;
      work_b_data    = transform_write_data;
    end else if (error_write) begin
      work_b_enable  = 1'b1;
      work_b_write   = 1'b1;
      work_b_address = error_write_address;
      work_b_data    = error_write_data;
    end else if (sample_grant) begin
      work_b_enable  = 1'b1;
      work_b_write   = 1'b1;
      work_b_address = sample_address;
      work_b_data    = sample_data;
      work_b_mask    = sample_mask;
    end
  end

  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check one requester per single-port SRAM and per workspace port
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert ($countones({clearing, link_enable & ~link_odd, update_even_enable, mac_even_read}) <= 1)
        else $error("coefficient SRAM (even) has more than one access in a cycle");
      assert ($countones({clearing, link_enable & link_odd, update_odd_enable, mac_odd_read}) <= 1)
        else $error("coefficient SRAM (odd) has more than one access in a cycle");
      assert ($countones({clearing, update_spectrum_read, mac_spectrum_read, store_pending & ~update_spectrum_read}) <= 1)
        else $error("spectrum SRAM has more than one access in a cycle");
      assert ($countones({clearing, transform_read_enable, mac_y_write, error_read}) <= 1)
        else $error("workspace port A has more than one access in a cycle");
      assert ($countones({transform_write_enable, error_write}) <= 1)
        else $error("workspace port B has more than one access in a cycle");
      assert (!(transform_write_enable && transform_sample_slot))
        else $error("transform writes port B in a sample slot");
      assert (!(store_load && store_pending && !store_write))
        else $error("transmit spectrum bin overwritten before it was stored");
      assert (!(frame_start_q && accept && stage != STAGE_IDLE))
        else $error("frame_start while the previous frame is still running");
    end
  end

endmodule
