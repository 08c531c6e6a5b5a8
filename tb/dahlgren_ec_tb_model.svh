// Channel frame model

  // Number formats
  localparam int COEF_BITS = 24;
  localparam int DATA_BITS = 16;
  localparam int COEF_FRACTION = 20;
  localparam int STEP_ALIGN = 10;
  localparam int SAMPLE_ALIGN = 3;
  localparam real PI = 3.141592653589793;

  // Hold the loop bounds in variables; constant bounds let the simulator unroll and
  // inline the model at every call, which makes the build several times slower
  int bin_count = 64;
  int filter_blocks = 8;
  int transform_stages = 6;

  // Twiddle tables
  longint forward_re[32], forward_im[32], inverse_re[32], inverse_im[32];
  longint split_re[64], split_im[64], merge_re[64], merge_im[64];

  // Transform work areas
  longint z_re[64], z_im[64], reorder_re[64], reorder_im[64];
  longint bins_re[64], bins_im[64];
  longint time_samples[128];

  // Channel state
  longint weight_re[4][8][64], weight_im[4][8][64];
  longint spectrum_re[4][8][64], spectrum_im[4][8][64];
  int sign_re[4][64], sign_im[4][64];
  int last_block[4];
  bit underrun_flag[4], overflow_flag[4], overrange_flag[4];
  int overrange_frame[4];
  int frame_count[4];
  int active_step[4];
  bit active_freeze[4];
  logic [13:0] model_cancel[64];
  longint model_error[64];
  bit model_overrange;

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sign_of(longint value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic longint twiddle_part(real angle, bit sine);
    real value;
    value = sine ? $sin(angle) : $cos(angle);
    return longint'($floor(32767.0 * value + 0.5));
  endfunction

  // Build the twiddle tables in the order of evaluation of the reference formulas
  function automatic void build_twiddles();
    real angle;
    for (int m = 0; m < 32; m++) begin
      angle = -2.0 * PI * m / 64.0;
      forward_re[m] = twiddle_part(angle, 0);
      forward_im[m] = twiddle_part(angle, 1);
      angle = 2.0 * PI * m / 64.0;
      inverse_re[m] = twiddle_part(angle, 0);
      inverse_im[m] = twiddle_part(angle, 1);
    end
    for (int k = 0; k < 64; k++) begin
      angle = -2.0 * PI * k / 128.0 - PI / 2.0;
      split_re[k] = twiddle_part(angle, 0);
      split_im[k] = twiddle_part(angle, 1);
      angle = 2.0 * PI * k / 128.0 + PI / 2.0;
      merge_re[k] = twiddle_part(angle, 0);
      merge_im[k] = twiddle_part(angle, 1);
    end
  endfunction

  function automatic int bit_reverse6(int index);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++) result |= ((index >> b) & 1) << (5 - b);
    return result;
  endfunction

  // Transform z in place, natural order in and out
  function automatic void fft64(bit inverse, int bits, bit halve);
    int half, p, q, product_shift;
    longint total_re, total_im, diff_re, diff_im, w_re, w_im, product_re, product_im;
    product_shift = halve ? 16 : 15;
    for (int stage = 0; stage < transform_stages; stage++) begin
      half = 32 >> stage;
      for (int group = 0; group < bin_count; group += 2 * half) begin
        for (int j = 0; j < half; j++) begin
          p = group + j;
          q = p + half;
          total_re = z_re[p] + z_re[q];
          total_im = z_im[p] + z_im[q];
          diff_re = z_re[p] - z_re[q];
          diff_im = z_im[p] - z_im[q];
          if (bits > 16) begin
            diff_re = saturate(diff_re, bits);
            diff_im = saturate(diff_im, bits);
          end
          if (halve) begin
            z_re[p] = saturate(round_shift(total_re, 1), bits);
            z_im[p] = saturate(round_shift(total_im, 1), bits);
          end else begin
            z_re[p] = saturate(total_re, bits);
            z_im[p] = saturate(total_im, bits);
          end
          w_re = inverse ? inverse_re[j << stage] : forward_re[j << stage];
          w_im = inverse ? inverse_im[j << stage] : forward_im[j << stage];
          product_re = diff_re * w_re - diff_im * w_im;
          product_im = diff_re * w_im + diff_im * w_re;
          z_re[q] = saturate(round_shift(product_re, product_shift), bits);
          z_im[q] = saturate(round_shift(product_im, product_shift), bits);
        end
      end
    end
    for (int k = 0; k < bin_count; k++) begin
      reorder_re[k] = z_re[bit_reverse6(k)];
      reorder_im[k] = z_im[bit_reverse6(k)];
    end
    z_re = reorder_re;
    z_im = reorder_im;
  endfunction

  function automatic void pack_samples();
    for (int n = 0; n < bin_count; n++) begin
      z_re[n] = time_samples[2 * n];
      z_im[n] = time_samples[2 * n + 1];
    end
  endfunction

  function automatic void unpack_samples();
    for (int n = 0; n < bin_count; n++) begin
      time_samples[2 * n] = z_re[n];
      time_samples[2 * n + 1] = z_im[n];
    end
  endfunction

  // Split z into bins; bin 0 carries DC and Nyquist
  function automatic void split_step(int bits, int split_shift, int zero_shift);
    longint a_re, a_im, b_re, b_im, total_re, total_im, diff_re, diff_im, product_re, product_im;
    bins_re[0] = saturate(round_shift(z_re[0] + z_im[0], zero_shift), bits);
    bins_im[0] = saturate(round_shift(z_re[0] - z_im[0], zero_shift), bits);
    for (int k = 1; k < bin_count; k++) begin
      a_re = z_re[k];
      a_im = z_im[k];
      b_re = z_re[64 - k];
      b_im = -z_im[64 - k];
      total_re = a_re + b_re;
      total_im = a_im + b_im;
      diff_re = a_re - b_re;
      diff_im = a_im - b_im;
      if (bits > 16) begin
        diff_re = saturate(diff_re, bits);
        diff_im = saturate(diff_im, bits);
      end
      product_re = diff_re * split_re[k] - diff_im * split_im[k];
      product_im = diff_re * split_im[k] + diff_im * split_re[k];
      bins_re[k] = saturate(round_shift(total_re * 32768 + product_re, split_shift), bits);
      bins_im[k] = saturate(round_shift(total_im * 32768 + product_im, split_shift), bits);
    end
  endfunction

  // Merge bins into z
  function automatic void merge_step(int bits, bit halve);
    longint a_re, a_im, b_re, b_im, total_re, total_im, diff_re, diff_im, product_re, product_im;
    int zero_shift;
    zero_shift = halve ? 1 : 0;
    z_re[0] = saturate(round_shift(bins_re[0] + bins_im[0], zero_shift), bits);
    z_im[0] = saturate(round_shift(bins_re[0] - bins_im[0], zero_shift), bits);
    for (int k = 1; k < bin_count; k++) begin
      a_re = bins_re[k];
      a_im = bins_im[k];
      b_re = bins_re[64 - k];
      b_im = -bins_im[64 - k];
      total_re = a_re + b_re;
      total_im = a_im + b_im;
      diff_re = a_re - b_re;
      diff_im = a_im - b_im;
      if (bits > 16) begin
        diff_re = saturate(diff_re, bits);
        diff_im = saturate(diff_im, bits);
      end
      product_re = diff_re * merge_re[k] - diff_im * merge_im[k];
      product_im = diff_re * merge_im[k] + diff_im * merge_re[k];
      if (halve) begin
        z_re[k] = saturate(round_shift(total_re * 32768 + product_re, 16), bits);
        z_im[k] = saturate(round_shift(total_im * 32768 + product_im, 16), bits);
      end else begin
        z_re[k] = saturate(total_re + round_shift(product_re, 15), bits);
        z_im[k] = saturate(total_im + round_shift(product_im, 15), bits);
      end
    end
  endfunction

  // Transform time_samples into bins, halving
  function automatic void channel_forward();
    pack_samples();
    fft64(0, DATA_BITS, 1);
    split_step(DATA_BITS, 17, 1);
  endfunction

  // Transform bins into time_samples, unscaled
  function automatic void channel_inverse();
    merge_step(DATA_BITS, 0);
    fft64(1, DATA_BITS, 0);
    unpack_samples();
  endfunction

  // Constrain one filter block held in bins
  function automatic void constrain_bins();
    merge_step(COEF_BITS, 1);
    fft64(1, COEF_BITS, 1);
    unpack_samples();
    for (int n = bin_count; n < 2 * bin_count; n++) time_samples[n] = 0;
    pack_samples();
    fft64(0, COEF_BITS, 0);
    split_step(COEF_BITS, 16, 0);
  endfunction

  function automatic longint step_size(longint gradient, int step_shift);
    longint magnitude;
    magnitude = ((gradient < 0 ? -gradient : gradient) <<< STEP_ALIGN) >>> step_shift;
    return (gradient >= 0) ? magnitude : -magnitude;
  endfunction

  function automatic int modulo8(int value);
    return ((value % 8) + 8) % 8;
  endfunction

  function automatic void model_reset(int channel);
    for (int j = 0; j < filter_blocks; j++) begin
      for (int k = 0; k < bin_count; k++) begin
        weight_re[channel][j][k] = 0;
        weight_im[channel][j][k] = 0;
        spectrum_re[channel][j][k] = 0;
        spectrum_im[channel][j][k] = 0;
      end
    end
    for (int k = 0; k < bin_count; k++) begin
      sign_re[channel][k] = 0;
      sign_im[channel][k] = 0;
    end
    last_block[channel] = -1;
    underrun_flag[channel] = 0;
    overflow_flag[channel] = 0;
    overrange_flag[channel] = 0;
    overrange_frame[channel] = -1;
    frame_count[channel] = 0;
    active_step[channel] = 8;
    active_freeze[channel] = 0;
  endfunction

  // Update every filter block with the held error signs
  function automatic void update_weights(int channel, int block);
    int slot, a, b;
    longint x_re, x_im, gradient_re, gradient_im;
    for (int j = 0; j < filter_blocks; j++) begin
      slot = modulo8(block - 1 - j);
      for (int k = 0; k < bin_count; k++) begin
        a = sign_re[channel][k];
        b = sign_im[channel][k];
        x_re = spectrum_re[channel][slot][k];
        x_im = spectrum_im[channel][slot][k];
        if (k == 0) begin
          gradient_re = a * x_re;
          gradient_im = b * x_im;
        end else begin
          gradient_re = a * x_re + b * x_im;
          gradient_im = b * x_re - a * x_im;
        end
        weight_re[channel][j][k] = saturate(weight_re[channel][j][k] + step_size(gradient_re, active_step[channel]), COEF_BITS);
        weight_im[channel][j][k] = saturate(weight_im[channel][j][k] + step_size(gradient_im, active_step[channel]), COEF_BITS);
      end
    end
  endfunction

  // Form the echo estimate of block m into bins
  function automatic void echo_estimate(int channel, int block);
    int slot;
    longint acc_re, acc_im, w_re, w_im, x_re, x_im;
    for (int k = 0; k < bin_count; k++) begin
      acc_re = 0;
      acc_im = 0;
      for (int j = 0; j < filter_blocks; j++) begin
        slot = modulo8(block - j);
        w_re = weight_re[channel][j][k];
        w_im = weight_im[channel][j][k];
        x_re = spectrum_re[channel][slot][k];
        x_im = spectrum_im[channel][slot][k];
        if (k == 0) begin
          acc_re += w_re * x_re;
          acc_im += w_im * x_im;
        end else begin
          acc_re += w_re * x_re - w_im * x_im;
          acc_im += w_re * x_im + w_im * x_re;
        end
      end
      bins_re[k] = saturate(round_shift(acc_re, COEF_FRACTION), DATA_BITS);
      bins_im[k] = saturate(round_shift(acc_im, COEF_FRACTION), DATA_BITS);
    end
  endfunction

  function automatic int normalize_shift();
    longint magnitude;
    int length;
    magnitude = 0;
    for (int i = 0; i < bin_count; i++) magnitude |= (model_error[i] < 0) ? ~model_error[i] : model_error[i];
    length = 0;
    while (magnitude != 0) begin
      length++;
      magnitude >>= 1;
    end
    return (length > 14) ? 0 : 14 - length;
  endfunction

  // Find an error word that needs bit 14 of the magnitude
  function automatic bit error_overrange();
    longint magnitude;
    magnitude = 0;
    for (int i = 0; i < bin_count; i++) magnitude |= (model_error[i] < 0) ? ~model_error[i] : model_error[i];
    return magnitude[14];
  endfunction

  // Process block m; transmit and receive samples come from the stimulus plan
  function automatic void process_block(int channel, int block);
    int shift;
    if (!active_freeze[channel]) update_weights(channel, block);

    // Store the transmit spectrum in its slot
    for (int i = 0; i < bin_count; i++) begin
      time_samples[i] = (block >= 1) ? longint'($signed(tx_value[channel][64 * (block - 1) + i])) <<< SAMPLE_ALIGN : 0;
      time_samples[64 + i] = longint'($signed(tx_value[channel][64 * block + i])) <<< SAMPLE_ALIGN;
    end
    channel_forward();
    for (int k = 0; k < bin_count; k++) begin
      spectrum_re[channel][block % 8][k] = bins_re[k];
      spectrum_im[channel][block % 8][k] = bins_im[k];
    end

    // Estimate the echo and cancel it
    echo_estimate(channel, block);
    channel_inverse();
    for (int i = 0; i < bin_count; i++) begin
      longint difference;
      difference = (longint'($signed(rx_value[channel][64 * block + i])) <<< SAMPLE_ALIGN) - time_samples[64 + i];
      model_cancel[i] = 14'(saturate(round_shift(difference, SAMPLE_ALIGN), 14));
      model_error[i] = saturate(difference, DATA_BITS);
    end

    // Keep the error signs for the next update
    model_overrange = error_overrange();
    shift = normalize_shift();
    for (int i = 0; i < bin_count; i++) begin
      time_samples[i] = 0;
      time_samples[64 + i] = model_error[i] <<< shift;
    end
    channel_forward();
    for (int k = 0; k < bin_count; k++) begin
      sign_re[channel][k] = sign_of(bins_re[k]);
      sign_im[channel][k] = sign_of(bins_im[k]);
    end
  endfunction

  function automatic void constrain_block(int channel, int block);
    for (int k = 0; k < bin_count; k++) begin
      bins_re[k] = weight_re[channel][block][k];
      bins_im[k] = weight_im[channel][block][k];
    end
    constrain_bins();
    for (int k = 0; k < bin_count; k++) begin
      weight_re[channel][block][k] = bins_re[k];
      weight_im[channel][block][k] = bins_im[k];
    end
  endfunction
