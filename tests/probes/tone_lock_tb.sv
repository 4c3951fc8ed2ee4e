`timescale 1ns/1ps
// Timing loop model alone on a 1100 tone and then tape data, over tone phases
module tone_lock_tb;
  import rdc_model_pkg::*;
  import rdc_channel_pkg::*;

  initial begin
    real offsets [4] = '{0.003, 0.003 + 0.007 / 3.0, 0.003 + 0.014 / 3.0, 0.010};
    int phases = 64;
    int tone_bits = 2400;
    int cycles = 9000;
    int measure_from = 1200;

    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("tone=%d", tone_bits));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("measure_from=%d", measure_from));

    foreach (offsets[o]) begin
      for (int p = 0; p < phases; p++) begin
        track_channel channel;
        timing_loop_model model;
        real bit_ns;
        int zeros;
        longint error_sum [20];
        int error_count [20];

        // tape phase against the first sample, over one tone period
        bit_ns = 1000.0 / (NOMINAL_MBPS * (1.0 + offsets[o]));
        channel = new(32'(7919 * p + 104729 * o + 17), offsets[o], -4.0 * bit_ns * real'(p) / real'(phases));
        channel.write_tape(16'hA5C3, tone_bits, (cycles / 512) + 4, 512, 32);

        // Gain 1.0 and the taps in their reset state, as in the bench's
        // exact timing loop run, with the reset loop settings
        model = new(2, 10);
        for (int n = 0; n < cycles; n++) model.advance(2 * channel.sample(n, 7.5 * real'(n)), 1'b0);

        // zero decisions on the tone, slicer error in blocks of 450 strobes
        zeros = 0;
        for (int k = measure_from; k < measure_from + 800; k++) if (slicer(model.strobe_samples[k]) == 0) zeros++;
        foreach (error_sum[i]) begin
          error_sum[i] = 0;
          error_count[i] = 0;
        end
        foreach (model.strobe_samples[k]) begin
          int error;
          if (k / 450 >= 20) break;
          error = model.strobe_samples[k] - 80 * slicer(model.strobe_samples[k]);
          error_sum[k / 450] += (error < 0) ? -error : error;
          error_count[k / 450]++;
        end

        $write("TONE offset %0.4f phase %0d lock %s errors", offsets[o], p, (4 * zeros > 800) ? "H" : "c");
        foreach (error_sum[i]) if (error_count[i] > 0) $write(" %0.1f", real'(error_sum[i]) / real'(error_count[i]));
        $write("\n");
      end
    end
    $finish;
  end

endmodule
