`timescale 1ns/1ps
// Timing loop model alone on a 1100 tone: pull-in and acquisition time over tone phases and speed offsets
module tone_pullin_tb;
  import rdc_model_pkg::*;
  import rdc_channel_pkg::*;

  localparam real SETTLED_BITS = 0.0625;

  initial begin
    real offsets [12] = '{-0.025, -0.02, -0.015, -0.012, -0.01, -0.003, 0.003, 0.01, 0.012, 0.015, 0.02, 0.025};
    int phases = 64;
    int tone_bits = 2400;
    int locked_window = 200;

    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("tone=%d", tone_bits));

    foreach (offsets[o]) begin
      int locked;
      int half_off;
      int worst_strobes;
      int worst_cycles;
      longint strobe_sum;

      locked = 0;
      half_off = 0;
      worst_strobes = 0;
      worst_cycles = 0;
      strobe_sum = 0;
      for (int p = 0; p < phases; p++) begin
        track_channel channel;
        timing_loop_model model;
        real bit_ns;
        int cycles;
        real distance [$];
        int strobe_cycle [$];
        int last_wide;
        int wide_late;
        int quarter_late;

        // Variables of a loop body are static here, so the queues are emptied
        // for every run.
        distance.delete();
        strobe_cycle.delete();

        // tape phase against the first sample, over one tone period
        bit_ns = 1000.0 / (NOMINAL_MBPS * (1.0 + offsets[o]));
        cycles = int'(real'(tone_bits) * bit_ns / 7.5) + 100;
        channel = new(32'(7919 * p + 104729 * o + 17), offsets[o], -4.0 * bit_ns * real'(p) / real'(phases));
        channel.write_tape(16'hA5C3, tone_bits, (cycles / 512) + 4, 512, 32);

        // Strobe instant from the interpolator's input register, which holds
        // sample n - 2 and mu after the advance of cycle n - 1
        model = new(2, 10);
        for (int n = 0; n < cycles; n++) begin
          if (model.input_strobe) begin
            real position;
            position = channel.tape.position_at(7.5 * (real'(n - 3) + real'(model.input_mu) / 256.0));
            if (position >= real'(tone_bits) - 0.5) break;
            distance.push_back(position - $floor(position + 0.5));
            strobe_cycle.push_back(n);
          end
          model.advance(2 * channel.sample(n, 7.5 * real'(n)), 1'b0);
        end

        // settled from the strobe after the last one outside 1/16 bit
        last_wide = -1;
        wide_late = 0;
        quarter_late = 0;
        foreach (distance[k]) begin
          real size;
          size = (distance[k] < 0.0) ? -distance[k] : distance[k];
          if (size > SETTLED_BITS) last_wide = k;
          if (k >= distance.size() - locked_window && size > SETTLED_BITS) wide_late++;
          if (k >= distance.size() - locked_window && size > 0.25) quarter_late++;
        end
        if (2 * quarter_late > locked_window) half_off++;
        if (wide_late == 0) begin
          locked++;
          strobe_sum += last_wide + 1;
          if (last_wide + 1 > worst_strobes) begin
            worst_strobes = last_wide + 1;
            worst_cycles = (last_wide + 1 < strobe_cycle.size()) ? strobe_cycle[last_wide + 1] : cycles;
          end
        end
      end

      $display("PULLIN offset %0.1f%% tone %0d: locked %0d of %0d, half a bit off %0d, settled within 1/16 bit by strobe worst %0d (cycle %0d) mean %0d",
               100.0 * offsets[o], tone_bits, locked, phases, half_off, worst_strobes, worst_cycles,
               (locked > 0) ? int'(strobe_sum / locked) : -1);
    end
    $finish;
  end

endmodule
