// Echo canceller channel partition

module ec_channel #(
  parameter int COMPLEX_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        link_fetch,
  input  logic [2:0]  link_block,
  input  logic        link_dn_valid,
  input  logic [47:0] link_dn_data,
  output logic        link_up_valid,
  output logic [47:0] link_up_data,

  input  logic        chain_in_valid,
  input  logic [20:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [20:0] chain_out_data,

  output logic        cancel_valid,
  output logic [13:0] cancel_sample,

  input  logic        tx_valid,
  input  logic [11:0] tx_sample,
  input  logic        rx_valid,
  input  logic [11:0] rx_sample
);

  // Keep the multipliers at two stages, the transform schedule is built on it
  localparam int MULTIPLIER_LATENCY = 2;

  logic         reset_n;

  logic [3:0]   step_shift_staging;
  logic         freeze_staging;
  logic [3:0]   step_shift;
  logic         freeze;
  logic         underrun_set;
  logic         frame_overflow_set;
  logic         sample_overflow_set;
  logic         overrange_set;
  logic         frame_processed;

  logic         accept;
  logic [7:0]   tx_blocks;
  logic [7:0]   rx_blocks;
  logic [7:0]   tx_free_block;
  logic         tx_partial_free;
  logic [7:0]   rx_free_block;
  logic         sample_request;
  logic [7:0]   sample_address;
  logic [31:0]  sample_data;
  logic [31:0]  sample_mask;
  logic         sample_grant;

  logic [11:0]  frame_offset;
  logic         frame_valid;
  logic [2:0]   block_position;
  logic [3:0]   block_parity;
  logic [1:0]   rx_block_slot;

  logic         update_start;
  logic         update_done;
  logic         mac_start;
  logic         mac_busy;
  logic         mac_operand_valid;
  logic         mac_done;
  logic         error_start;
  logic         error_done;
  logic         sign_capture;
  logic [255:0] signs;
  logic [3:0]   error_shift;

  logic         transform_start;
  logic [1:0]   transform_mode;
  logic [1:0]   tx_slot_old;
  logic [1:0]   tx_slot_new;
  logic         transform_busy;
  logic         transform_done;
  logic [5:0]   tx_words_read;
  logic         transform_read_enable;
  logic [7:0]   transform_read_address;
  logic         transform_write_enable;
  logic [7:0]   transform_write_address;
  logic [31:0]  transform_write_data;
  logic         transform_sample_slot;
  logic         transform_mul_enable;
  logic         transform_mul_separate;
  logic [23:0]  transform_mul_a_re;
  logic [23:0]  transform_mul_a_im;
  logic [15:0]  transform_mul_b_re;
  logic [15:0]  transform_mul_b_im;
  logic         result_valid;
  logic [5:0]   result_bin;
  logic [15:0]  result_re;
  logic [15:0]  result_im;

  logic                                 mac_mul_enable;
  logic                                 mac_mul_separate;
  logic [COMPLEX_MULTIPLIERS-1:0][23:0] mac_mul_a_re;
  logic [COMPLEX_MULTIPLIERS-1:0][23:0] mac_mul_a_im;
  logic [COMPLEX_MULTIPLIERS-1:0][15:0] mac_mul_b_re;
  logic [COMPLEX_MULTIPLIERS-1:0][15:0] mac_mul_b_im;
  logic [COMPLEX_MULTIPLIERS-1:0][40:0] mul_p_re;
  logic [COMPLEX_MULTIPLIERS-1:0][40:0] mul_p_im;

  logic         update_even_enable;
  logic         update_even_write;
  logic [7:0]   update_even_address;
  logic [47:0]  update_even_data;
  logic         update_odd_enable;
  logic         update_odd_write;
  logic [7:0]   update_odd_address;
  logic [47:0]  update_odd_data;
  logic         update_spectrum_read;
  logic [7:0]   update_spectrum_address;
  logic         mac_even_read;
  logic [7:0]   mac_even_address;
  logic         mac_odd_read;
  logic [7:0]   mac_odd_address;
  logic         mac_spectrum_read;
  logic [7:0]   mac_spectrum_address;
  logic         mac_y_write;
  logic [7:0]   mac_y_address;
  logic [31:0]  mac_y_data;
  logic         link_enable;
  logic         link_write;
  logic         link_odd;
  logic [7:0]   link_address;
  logic [47:0]  link_data;
  logic         error_read;
  logic [7:0]   error_read_address;
  logic         error_write;
  logic [7:0]   error_write_address;
  logic [31:0]  error_write_data;

  logic         coef_even_enable;
  logic         coef_even_write;
  logic [7:0]   coef_even_address;
  logic [47:0]  coef_even_data;
  logic [47:0]  coef_even_read_data;
  logic         coef_odd_enable;
  logic         coef_odd_write;
  logic [7:0]   coef_odd_address;
  logic [47:0]  coef_odd_data;
  logic [47:0]  coef_odd_read_data;
  logic         spectrum_enable;
  logic         spectrum_write;
  logic [7:0]   spectrum_address;
  logic [63:0]  spectrum_data;
  logic [63:0]  spectrum_mask;
  logic [63:0]  spectrum_read_data;
  logic         work_a_enable;
  logic         work_a_write;
  logic [7:0]   work_a_address;
  logic [31:0]  work_a_data;
  logic [31:0]  work_a_read_data;
  logic         work_b_enable;
  logic         work_b_write;
  logic [7:0]   work_b_address;
  logic [31:0]  work_b_data;
  logic [31:0]  work_b_mask;
  logic [31:0]  work_b_read_data;

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // Partition reset
  ec_reset_pipe u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Registers and chain
  ec_chain_node u_chain_node (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .chain_in_valid     (chain_in_valid),
    .chain_in_data      (chain_in_data),
    .chain_out_valid    (chain_out_valid),
    .chain_out_data     (chain_out_data),
    .underrun_set       (underrun_set),
    .overflow_set       (frame_overflow_set | sample_overflow_set),
    .overrange_set      (overrange_set),
    .frame_processed    (frame_processed),
    .step_shift_staging (step_shift_staging),
    .freeze_staging     (freeze_staging)
  );

  // Sample FIFOs and rings
  ec_sample_in u_sample_in (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .tx_valid        (tx_valid),
    .tx_sample       (tx_sample),
    .rx_valid        (rx_valid),
    .rx_sample       (rx_sample),
    .accept          (accept),
    .tx_free_block   (tx_free_block),
    .tx_partial_free (tx_partial_free),
    .tx_words_read   (tx_words_read),
    .rx_free_block   (rx_free_block),
    .write_request   (sample_request),
    .write_address   (sample_address),
    .write_data      (sample_data),
    .write_mask      (sample_mask),
    .write_grant     (sample_grant),
    .tx_blocks       (tx_blocks),
    .rx_blocks       (rx_blocks),
    .overflow_set    (sample_overflow_set)
  );

  // Frame sequencer and SRAM arbiter
  ec_sequencer #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_sequencer (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .frame_start             (frame_start),
    .tx_blocks               (tx_blocks),
    .rx_blocks               (rx_blocks),
    .tx_free_block           (tx_free_block),
    .tx_partial_free         (tx_partial_free),
    .rx_free_block           (rx_free_block),
    .accept                  (accept),
    .step_shift_staging      (step_shift_staging),
    .freeze_staging          (freeze_staging),
    .step_shift              (step_shift),
    .freeze                  (freeze),
    .underrun_set            (underrun_set),
    .overflow_set            (frame_overflow_set),
    .frame_processed         (frame_processed),
    .frame_offset            (frame_offset),
    .frame_valid             (frame_valid),
    .block_position          (block_position),
    .block_parity            (block_parity),
    .rx_block_slot           (rx_block_slot),
    .update_start            (update_start),
    .update_done             (update_done),
    .mac_start               (mac_start),
    .mac_done                (mac_done),
    .error_start             (error_start),
    .error_done              (error_done),
    .sign_capture            (sign_capture),
    .transform_start         (transform_start),
    .transform_mode          (transform_mode),
    .tx_slot_old             (tx_slot_old),
    .tx_slot_new             (tx_slot_new),
    .transform_busy          (transform_busy),
    .transform_done          (transform_done),
    .transform_sample_slot   (transform_sample_slot),
    .result_valid            (result_valid),
    .result_bin              (result_bin),
    .result_re               (result_re),
    .result_im               (result_im),
    .update_even_enable      (update_even_enable),
    .update_even_write       (update_even_write),
    .update_even_address     (update_even_address),
    .update_even_data        (update_even_data),
    .update_odd_enable       (update_odd_enable),
    .update_odd_write        (update_odd_write),
    .update_odd_address      (update_odd_address),
    .update_odd_data         (update_odd_data),
    .mac_even_read           (mac_even_read),
    .mac_even_address        (mac_even_address),
    .mac_odd_read            (mac_odd_read),
    .mac_odd_address         (mac_odd_address),
    .link_enable             (link_enable),
    .link_write              (link_write),
    .link_odd                (link_odd),
    .link_address            (link_address),
    .link_data               (link_data),
    .update_spectrum_read    (update_spectrum_read),
    .update_spectrum_address (update_spectrum_address),
    .mac_spectrum_read       (mac_spectrum_read),
    .mac_spectrum_address    (mac_spectrum_address),
    .transform_read_enable   (transform_read_enable),
    .transform_read_address  (transform_read_address),
    .transform_write_enable  (transform_write_enable),
    .transform_write_address (transform_write_address),
    .transform_write_data    (transform_write_data),
    .mac_y_write             (mac_y_write),
    .mac_y_address           (mac_y_address),
    .mac_y_data              (mac_y_data),
    .error_read              (error_read),
    .error_read_address      (error_read_address),
    .error_write             (error_write),
    .error_write_address     (error_write_address),
    .error_write_data        (error_write_data),
    .sample_request          (sample_request),
    .sample_address          (sample_address),
    .sample_data             (sample_data),
    .sample_mask             (sample_mask),
    .sample_grant            (sample_grant),
    .coef_even_enable        (coef_even_enable),
    .coef_even_write         (coef_even_write),
    .coef_even_address       (coef_even_address),
    .coef_even_data          (coef_even_data),
    .coef_odd_enable         (coef_odd_enable),
    .coef_odd_write          (coef_odd_write),
    .coef_odd_address        (coef_odd_address),
    .coef_odd_data           (coef_odd_data),
    .spectrum_enable         (spectrum_enable),
    .spectrum_write          (spectrum_write),
    .spectrum_address        (spectrum_address),
    .spectrum_data           (spectrum_data),
    .spectrum_mask           (spectrum_mask),
    .work_a_enable           (work_a_enable),
    .work_a_write            (work_a_write),
    .work_a_address          (work_a_address),
    .work_a_data             (work_a_data),
    .work_b_enable           (work_b_enable),
    .work_b_write            (work_b_write),
    .work_b_address          (work_b_address),
    .work_b_data             (work_b_data),
    .work_b_mask             (work_b_mask)
  );

  // Coefficient update
  ec_update u_update (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .start            (update_start),
    .block_position   (block_position),
    .step_shift       (step_shift),
    .signs            (signs),
    .done             (update_done),
    .spectrum_read    (update_spectrum_read),
    .spectrum_address (update_spectrum_address),
    .spectrum_data    (spectrum_read_data),
    .even_enable      (update_even_enable),
    .even_write       (update_even_write),
    .even_address     (update_even_address),
    .even_data        (update_even_data),
    .even_read_data   (coef_even_read_data),
    .odd_enable       (update_odd_enable),
    .odd_write        (update_odd_write),
    .odd_address      (update_odd_address),
    .odd_data         (update_odd_data),
    .odd_read_data    (coef_odd_read_data)
  );

  // Echo estimate
  ec_mac #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS),
    .MULTIPLIER_LATENCY  (MULTIPLIER_LATENCY)
  ) u_mac (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .start            (mac_start),
    .block_position   (block_position),
    .block_parity     (block_parity),
    .busy             (mac_busy),
    .operand_valid    (mac_operand_valid),
    .done             (mac_done),
    .spectrum_read    (mac_spectrum_read),
    .spectrum_address (mac_spectrum_address),
    .spectrum_data    (spectrum_read_data),
    .even_read        (mac_even_read),
    .even_address     (mac_even_address),
    .even_read_data   (coef_even_read_data),
    .odd_read         (mac_odd_read),
    .odd_address      (mac_odd_address),
    .odd_read_data    (coef_odd_read_data),
    .mul_enable       (mac_mul_enable),
    .mul_separate     (mac_mul_separate),
    .mul_a_re         (mac_mul_a_re),
    .mul_a_im         (mac_mul_a_im),
    .mul_b_re         (mac_mul_b_re),
    .mul_b_im         (mac_mul_b_im),
    .mul_p_re         (mul_p_re),
    .mul_p_im         (mul_p_im),
    .y_write          (mac_y_write),
    .y_address        (mac_y_address),
    .y_data           (mac_y_data)
  );

  // Error block and signs
  ec_error u_error (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (error_start),
    .rx_block_slot (rx_block_slot),
    .done          (error_done),
    .read_enable   (error_read),
    .read_address  (error_read_address),
    .read_data     (work_a_read_data),
    .write_enable  (error_write),
    .write_address (error_write_address),
    .write_data    (error_write_data),
    .cancel_valid  (cancel_valid),
    .cancel_sample (cancel_sample),
    .error_shift   (error_shift),
    .overrange_set (overrange_set),
    .sign_capture  (sign_capture),
    .result_valid  (result_valid),
    .result_bin    (result_bin),
    .result_re     (result_re),
    .result_im     (result_im),
    .signs         (signs)
  );

  // Constraint link
  ec_link_port #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_link_port (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .link_fetch     (link_fetch),
    .link_block     (link_block),
    .link_dn_valid  (link_dn_valid),
    .link_dn_data   (link_dn_data),
    .link_up_valid  (link_up_valid),
    .link_up_data   (link_up_data),
    .accept         (accept),
    .freeze         (freeze),
    .frame_offset   (frame_offset),
    .frame_valid    (frame_valid),
    .coef_enable    (link_enable),
    .coef_write     (link_write),
    .coef_odd       (link_odd),
    .coef_address   (link_address),
    .coef_data      (link_data),
    .even_read_data (coef_even_read_data),
    .odd_read_data  (coef_odd_read_data)
  );

  // Transform engine
  ec_transform u_transform (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .start              (transform_start),
    .mode               (transform_mode),
    .tx_slot_old        (tx_slot_old),
    .tx_slot_new        (tx_slot_new),
    .error_shift        (error_shift),
    .busy               (transform_busy),
    .done               (transform_done),
    .tx_words_read      (tx_words_read),
    .work_read_enable   (transform_read_enable),
    .work_read_address  (transform_read_address),
    .work_read_data     (work_a_read_data),
    .work_write_enable  (transform_write_enable),
    .work_write_address (transform_write_address),
    .work_write_data    (transform_write_data),
    .sample_slot        (transform_sample_slot),
    .mul_enable         (transform_mul_enable),
    .mul_separate       (transform_mul_separate),
    .mul_a_re           (transform_mul_a_re),
    .mul_a_im           (transform_mul_a_im),
    .mul_b_re           (transform_mul_b_re),
    .mul_b_im           (transform_mul_b_im),
    .mul_p_re           (mul_p_re[0]),
    .mul_p_im           (mul_p_im[0]),
    .result_valid       (result_valid),
    .result_bin         (result_bin),
    .result_re          (result_re),
    .result_im          (result_im)
  );

  // Multiplier 0, shared by the transform and MAC lane 0
  // Select the MAC's operands only while they are valid. The transform's
  // operand register holds between its loads, so the multiplier's inputs stay
  // still while the coefficient and spectrum capture registers reload for the
  // update and the link.
  ec_complex_multiplier #(
    .LATENCY (MULTIPLIER_LATENCY)
  ) u_multiplier0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (mac_busy ? mac_mul_enable : transform_mul_enable),
    .separate (mac_operand_valid ? mac_mul_separate : transform_mul_separate),
    .a_re     (mac_operand_valid ? mac_mul_a_re[0] : transform_mul_a_re),
    .a_im     (mac_operand_valid ? mac_mul_a_im[0] : transform_mul_a_im),
    .b_re     (mac_operand_valid ? mac_mul_b_re[0] : transform_mul_b_re),
    .b_im     (mac_operand_valid ? mac_mul_b_im[0] : transform_mul_b_im),
    .p_re     (mul_p_re[0]),
    .p_im     (mul_p_im[0])
  );

  // Multiplier 1, MAC lane 1
  if (COMPLEX_MULTIPLIERS == 2) begin : g_multiplier1
    ec_complex_multiplier #(
      .LATENCY (MULTIPLIER_LATENCY)
    ) u_multiplier1 (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (mac_mul_enable),
      .separate (mac_mul_separate),
      .a_re     (mac_mul_a_re[1]),
      .a_im     (mac_mul_a_im[1]),
      .b_re     (mac_mul_b_re[1]),
      .b_im     (mac_mul_b_im[1]),
      .p_re     (mul_p_re[1]),
      .p_im     (mul_p_im[1])
    );
  end

  // SRAMs
  ec_sram_coef u_coef_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (coef_even_enable),
    .write      (coef_even_write),
    .address    (coef_even_address),
    .write_data (coef_even_data),
    .read_data  (coef_even_read_data)
  );

  ec_sram_coef u_coef_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (coef_odd_enable),
    .write      (coef_odd_write),
    .address    (coef_odd_address),
    .write_data (coef_odd_data),
    .read_data  (coef_odd_read_data)
  );

  ec_sram_spectrum u_spectrum (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (spectrum_enable),
    .write      (spectrum_write),
    .address    (spectrum_address),
    .write_data (spectrum_data),
    .write_mask (spectrum_mask),
    .read_data  (spectrum_read_data)
  );

  ec_sram_work u_work (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (work_a_enable),
    .a_write      (work_a_write),
    .a_address    (work_a_address),
    .a_write_data (work_a_data),
    .a_write_mask ({32{1'b1}}),
    .a_read_data  (work_a_read_data),
    .b_enable     (work_b_enable),
    .b_write      (work_b_write),
    .b_address    (work_b_address),
    .b_write_data (work_b_data),
    .b_write_mask (work_b_mask),
    .b_read_data  (work_b_read_data)
  );

endmodule
