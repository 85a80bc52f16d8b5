// Reference model self-check

module par_model_check;
  import par_model_pkg::*;

  localparam int PPC_LIST [2] = '{8, 4};
  localparam int THRESH_LIST [8] = '{1, 100, 1000, 2048, 3000, 8191, 16384, 32767};
  localparam longint MAX_POWER = 64'd1 << 35;
  localparam int CARRIER_AMPLITUDE = 4096;
  localparam real CLIP_RATIO = 1.7;

  // Bound from the measured figure with margin; not a figure of the specification
  localparam real CLIP_LIMIT = 0.01;

  int failures = 0;
  bit break_bank_map = 1'b0;
  bit break_clip = 1'b0;
  twiddle_table_t twiddles;

  // A deliberately wrong bank map drops d5 from the high bank bit
  function automatic int bank_under_test(int n);
    if (!break_bank_map) return bank(n);
    return 4 * (high_bit(digit(n, 0)) ^ high_bit(digit(n, 2)) ^ high_bit(digit(n, 3)))
           + ((digit(n, 0) + digit(n, 1) + digit(n, 2) + digit(n, 3) + digit(n, 4) + digit(n, 5)) & 3);
  endfunction

  function automatic void fail(string what);
    failures++;
    $error("FAIL %s", what);
  endfunction

  function automatic string transform_name(int transform);
    return (transform == IFFT) ? "IFFT" : "FFT ";
  endfunction

  // -----------------------------------------------------------------------
  // Bank map, pairing and window bins

  task automatic check_structure();
    int used [8 * 512];
    int seen [POINTS];
    int collisions, lowest, duplicates, covered, j_errors, mask, n, distinct, windows, upper, lower;
    int most_bins, most_upper, most_lower, j0, j1;

    for (int i = 0; i < 8 * 512; i++) used[i] = 0;
    collisions = 0;
    for (n = 0; n < POINTS; n++) begin
      if (used[bank_under_test(n) * 512 + row(n)] != 0) collisions++;
      used[bank_under_test(n) * 512 + row(n)] = 1;
    end
    $display("bank map: %0d addresses, %0d (bank, row) collisions", POINTS, collisions);
    if (collisions != 0) fail("(bank, row) is not a bijection");

    foreach (PPC_LIST[k]) begin
      int ppc, cycles;
      ppc = PPC_LIST[k];
      cycles = POINTS / ppc;
      for (int t = 0; t < 2; t++)
        for (int p = 0; p < PASSES; p++) begin
          for (int i = 0; i < POINTS; i++) seen[i] = 0;
          lowest = 99;
          duplicates = 0;
          j_errors = 0;
          most_bins = 0;
          most_upper = 0;
          most_lower = 0;
          for (int c = 0; c < cycles; c++) begin
            mask = 0;
            upper = 0;
            lower = 0;
            for (int b = 0; b < ppc / 4; b++)
              for (int m = 0; m < 4; m++) begin
                n = cycle_address(t, p, c, b, m, ppc);
                if (seen[n] != 0) duplicates++;
                seen[n] = 1;
                mask |= 1 << bank_under_test(n);
                if (n >= 291 && n <= 546) upper++;
                if (n >= POINTS - 546 && n <= POINTS - 291) lower++;
              end
            distinct = $countones(mask[7:0]);
            if (distinct < lowest) lowest = distinct;
            windows = upper + lower;
            if (windows > most_bins) most_bins = windows;
            if (upper > most_upper) most_upper = upper;
            if (lower > most_lower) most_lower = lower;

            // Check that the second butterfly shares j, or adds 512 in pass 0
            if (ppc == 8) begin
              j0 = group_position(t, p, cycle_address(t, p, c, 0, 0, ppc));
              j1 = group_position(t, p, cycle_address(t, p, c, 1, 0, ppc));
              if (j1 != j0 + ((p == 0) ? 512 : 0)) j_errors++;
            end
          end
          covered = 0;
          for (int i = 0; i < POINTS; i++) covered += seen[i];

          if (t == FFT && p == PASSES - 1)
            $display("PPC %0d %s pass %0d: v %0d q %0d, %0d cycles, banks a cycle >= %0d, %0d addresses, j errors %0d, window bins a cycle <= %0d (upper %0d, lower %0d)",
                     ppc, transform_name(t), p, varied_digit(t, p), pairing_digit(t, p), cycles, lowest,
                     covered, j_errors, most_bins, most_upper, most_lower);
          else
            $display("PPC %0d %s pass %0d: v %0d q %0d, %0d cycles, banks a cycle >= %0d, %0d addresses, j errors %0d",
                     ppc, transform_name(t), p, varied_digit(t, p), pairing_digit(t, p), cycles, lowest,
                     covered, j_errors);

          if (lowest != ppc) fail($sformatf("PPC %0d %s pass %0d: a cycle uses %0d distinct banks", ppc, transform_name(t), p, lowest));
          if (covered != POINTS || duplicates != 0) fail($sformatf("PPC %0d %s pass %0d: addresses not covered once", ppc, transform_name(t), p));
          if (j_errors != 0) fail($sformatf("PPC %0d %s pass %0d: butterfly positions j disagree", ppc, transform_name(t), p));
          if (t == FFT && p == PASSES - 1 && most_bins > 2) fail($sformatf("PPC %0d: %0d window bins in one cycle of the last FFT pass", ppc, most_bins));
        end
    end
  endtask

  // -----------------------------------------------------------------------
  // Clip accuracy

  // Relative error of the clipped magnitude g |y/2| / 2^16 against THRESH
  function automatic real clip_error(longint power, int thresh, int lg_double_thresh);
    int g;
    g = clip_scale(power, lg_double_thresh);
    return real'(g) * $sqrt(real'(power)) / 2.0 / 65536.0 / real'(thresh) - 1.0;
  endfunction

  task automatic check_clip_accuracy();
    int lg2t, samples;
    longint power, step;
    real err, low, high, worst_wide;
    int unsigned state;
    state = prng_seed(7);
    worst_wide = 0.0;
    foreach (THRESH_LIST[k]) begin
      int thresh;
      thresh = THRESH_LIST[k];
      lg2t = break_clip ? lg(longint'(thresh)) : lg(2 * longint'(thresh));
      low = 0.0;
      high = 0.0;
      samples = 0;

      // Sweep every leading one and 8-bit mantissa, at both ends of its step
      for (int e = 0; e <= 35; e++) begin
        if (e <= 8) begin
          for (longint x = longint'(1) << e; x < (longint'(2) << e); x++) begin
            if (!clips(x, thresh)) continue;
            err = clip_error(x, thresh, lg2t);
            samples++;
            if (err < low) low = err;
            if (err > high) high = err;
          end
        end else begin
          step = longint'(1) << (e - 8);
          for (int f = 0; f < 256; f++)
            for (int end_of_step = 0; end_of_step < 2; end_of_step++) begin
              power = ((longint'(f) + 64'sd256) << (e - 8)) + longint'(end_of_step) * (step - 1);
              if (power > MAX_POWER || !clips(power, thresh)) continue;
              err = clip_error(power, thresh, lg2t);
              samples++;
              if (err < low) low = err;
              if (err > high) high = err;
            end
        end
      end

      // Add random powers, spread evenly in log
      for (int r = 0; r < 4000; r++) begin
        int e;
        longint bits;
        state = prng_next(state);
        e = state % 35;
        state = prng_next(state);
        bits = longint'(state);
        state = prng_next(state);
        bits = (bits << 32) | longint'(state);
        power = (longint'(1) << e) | (bits & ((longint'(1) << e) - 1));
        if (!clips(power, thresh)) continue;
        err = clip_error(power, thresh, lg2t);
        samples++;
        if (err < low) low = err;
        if (err > high) high = err;
      end

      $display("clip THRESH %5d: %6d powers, relative error of the clipped magnitude %.4f%% to %.4f%%",
               thresh, samples, 100.0 * low, 100.0 * high);
      if (thresh >= 1000) begin
        if (-low > worst_wide) worst_wide = -low;
        if (high > worst_wide) worst_wide = high;
      end
    end
    $display("clip accuracy: worst |relative error| %.4f%% for THRESH >= 1000 (limit %.2f%%)",
             100.0 * worst_wide, 100.0 * CLIP_LIMIT);
    if (worst_wide > CLIP_LIMIT) fail("clip accuracy beyond its limit");
  endtask

  // -----------------------------------------------------------------------
  // Twiddle rotation of pass 0 against direct look-up

  task automatic check_rotation();
    int worst, wi, wq, bi, bq, ri, rq, d;
    worst = 0;
    for (int sign = -1; sign <= 1; sign += 2)
      for (int m = 1; m < 4; m++)
        for (int j = 512; j < 1024; j++) begin
          fold_twiddle((m * j) & 4095, sign, twiddles, wi, wq);
          fold_twiddle((m * (j - 512)) & 4095, sign, twiddles, bi, bq);
          rotate_twiddle(bi, bq, m, sign, ri, rq);
          d = (ri > wi) ? ri - wi : wi - ri;
          if (d > worst) worst = d;
          d = (rq > wq) ? rq - wq : wq - rq;
          if (d > worst) worst = d;
        end
    $display("pass-0 rotation: largest difference from direct look-up %0d LSB of 2^-16", worst);
    if (worst > 2) fail("rotated twiddles stray from the direct look-up");
  endtask

  // -----------------------------------------------------------------------
  // Symbols

  function automatic void power_figures(const ref symbol_words_t samples, output real mean, output real peak);
    real p;
    mean = 0.0;
    peak = 0.0;
    for (int t = 0; t < POINTS; t++) begin
      p = real'(word_i(samples[t])) ** 2 + real'(word_q(samples[t])) ** 2;
      mean += p;
      if (p > peak) peak = p;
    end
    mean = mean / POINTS;
  endfunction

  function automatic real decibels(real ratio);
    return 10.0 * $log10(ratio);
  endfunction

  function automatic int largest_difference(const ref symbol_words_t a, const ref symbol_words_t b, input int first);
    int worst, d;
    worst = 0;
    for (int t = first; t < POINTS; t++) begin
      d = word_i(a[t]) - word_i(b[t]);
      if (d < 0) d = -d;
      if (d > worst) worst = d;
      d = word_q(a[t]) - word_q(b[t]);
      if (d < 0) d = -d;
      if (d > worst) worst = d;
    end
    return worst;
  endfunction

  task automatic check_symbols();
    slot_words_t half;
    bit [SLOTS-1:0] present, types;
    symbol_words_t plain, clipped, round_trip;
    int clip_count, first_clips, thresh, worst, carriers, references, first_sample;
    real mean, peak, rms, papr_plain, papr_clipped, magnitude, limit;
    real ei, eq, err, worst_float, sum_error, sum_square, cosines [POINTS], sines [POINTS];

    build_mp3_symbol(1, CARRIER_AMPLITUDE, half, present, types);
    carriers = $countones(present);
    references = $countones(types & present);
    $display("symbol: %0d carriers (%0d reference), %0d per component, PART_EN 0x%07h",
             carriers, references, CARRIER_AMPLITUDE, PART_EN_ALL);
    if (carriers != 458 || references != 26) fail("MP3 symbol has the wrong carrier count");

    // Take the plain IFFT
    run_symbol(half, present, types, 0, 0, PART_EN_ALL, twiddles, plain, clip_count);
    power_figures(plain, mean, peak);
    rms = $sqrt(mean);
    papr_plain = decibels(peak / mean);
    $display("ITER 0: RMS %.1f, peak %.1f, PAPR %.2f dB, clip count %0d, output hash %08h",
             rms, $sqrt(peak), papr_plain, clip_count, symbol_hash(plain));

    // Compare with a floating-point IDFT
    for (int i = 0; i < POINTS; i++) begin
      cosines[i] = $cos(2.0 * PI * i / POINTS);
      sines[i] = $sin(2.0 * PI * i / POINTS);
    end
    worst_float = 0.0;
    sum_error = 0.0;
    sum_square = 0.0;
    for (int t = 0; t < POINTS; t++) begin
      ei = 0.0;
      eq = 0.0;
      for (int s = 0; s < SLOTS; s++) begin
        int n, a, xi, xq;
        if (!present[s]) continue;
        n = slot_bin(s);
        a = (n * t) & (POINTS - 1);
        xi = word_i(half[s]);
        xq = word_q(half[s]);
        ei += xi * cosines[a] - xq * sines[a];
        eq += xi * sines[a] + xq * cosines[a];
      end
      err = real'(word_i(plain[t])) - ei / 64.0;
      sum_error += err;
      sum_square += err * err;
      if (err < 0) err = -err;
      if (err > worst_float) worst_float = err;
      err = real'(word_q(plain[t])) - eq / 64.0;
      sum_error += err;
      sum_square += err * err;
      if (err < 0) err = -err;
      if (err > worst_float) worst_float = err;
    end
    $display("ITER 0 against a floating-point IDFT: error mean %.3f, RMS %.3f, largest %.2f LSB",
             sum_error / (2 * POINTS), $sqrt(sum_square / (2 * POINTS)), worst_float);
    if (worst_float > 16.0 || $sqrt(sum_square / (2 * POINTS)) > 1.5) fail("IFFT strays from the floating-point IDFT");

    // Take one iteration without clipping. Sample 0 is the sum of every bin,
    // so the rounding bias that projection keeps adds up there and it is
    // reported apart.
    run_symbol(half, present, types, 1, 0, PART_EN_ALL, twiddles, round_trip, clip_count);
    worst = largest_difference(round_trip, plain, 1);
    first_sample = word_i(round_trip[0]) - word_i(plain[0]);
    $display("ITER 1, THRESH 0 against ITER 0: largest difference %0d LSB (samples 1 to 4095), %0d LSB at sample 0, clip count %0d",
             worst, first_sample, clip_count);
    if (worst > 4 || clip_count != 0) fail("IFFT and FFT round trip is not transparent");
    run_symbol(half, present, types, 32, 0, PART_EN_ALL, twiddles, round_trip, clip_count);
    $display("ITER 32, THRESH 0 against ITER 0: largest difference %0d LSB (samples 1 to 4095), %0d LSB at sample 0",
             largest_difference(round_trip, plain, 1), word_i(round_trip[0]) - word_i(plain[0]));

    // Clip once and check every sample against the threshold
    thresh = int'($floor(CLIP_RATIO * rms + 0.5));
    load_twiddles(twiddles);
    load_symbol(half, present, types, PART_EN_ALL);
    clip_count = run_transform(IFFT, 1'b1, thresh, double_thresh_log(thresh));
    peak = 0.0;
    for (int n = 0; n < POINTS; n++) begin
      magnitude = $sqrt(real'(work_i[n]) ** 2 + real'(work_q[n]) ** 2);
      if (magnitude > peak) peak = magnitude;
    end
    limit = thresh * (1.0 + CLIP_LIMIT) + 1.0;
    $display("first clip pass at THRESH %0d: %0d samples clipped, largest magnitude %.1f (limit %.1f)",
             thresh, clip_count, peak, limit);
    if (peak > limit || clip_count == 0) fail("clip pass leaves samples above the threshold");
    first_clips = clip_count;

    // Clip at a threshold set from the unclipped RMS
    run_symbol(half, present, types, 32, thresh, PART_EN_ALL, twiddles, clipped, clip_count);
    power_figures(clipped, mean, peak);
    papr_clipped = decibels(peak / mean);
    $display("ITER 32, THRESH %0d (%.2f x RMS): RMS %.1f, peak %.1f, PAPR %.2f dB, clip count %0d, output hash %08h",
             thresh, CLIP_RATIO, $sqrt(mean), $sqrt(peak), papr_clipped, clip_count, symbol_hash(clipped));
    $display("clipped samples: %0d in the first iteration, %0d in the last, %0d over all 32",
             first_clips, clip_count, par_model_pkg::clip_total);
    $display("PAPR: %.2f dB at ITER 0, %.2f dB after 32 iterations", papr_plain, papr_clipped);
    if (papr_clipped >= papr_plain - 1.0) fail("iterations do not lower the PAPR");
    if (clip_count == 0 || clip_count > POINTS || par_model_pkg::clip_total <= clip_count)
      fail("the clip count is not that of the last iteration alone");
  endtask

  // -----------------------------------------------------------------------

  initial begin
    break_bank_map = $test$plusargs("break_bank_map");
    break_clip = $test$plusargs("break_clip");
    if (break_bank_map) $display("note: bank map perturbed on purpose");
    if (break_clip) $display("note: clip threshold log perturbed on purpose");
    make_twiddle_table(twiddles);

    $display("[1/4] bank map and pairing");
    check_structure();
    $display("[2/4] twiddle rotation");
    check_rotation();
    $display("[3/4] clip accuracy");
    check_clip_accuracy();
    $display("[4/4] symbols");
    check_symbols();

    if (failures != 0) $fatal(1, "par_model_check: %0d checks failed", failures);
    $display("par_model_check: all checks passed");
    $finish;
  end

endmodule
