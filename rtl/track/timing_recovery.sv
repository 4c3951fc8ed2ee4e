// Mueller-Muller timing recovery: slicer, phase detector, PI loop filter and
// the NCO that gives the interpolator its phase mu and the bit strobe. The NCO
// holds the distance from the current sample to the next bit instant, in
// samples, and takes one nominal bit period per strobe.
module timing_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [9:0]  sample,
  input  logic               sample_valid,
  input  logic               sample_hold,
  input  logic               sample_late,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic               reseed_load,
  input  logic signed [23:0] reseed_frequency,
  output logic [7:0]         mu,
  output logic               strobe,
  output logic signed [10:0] error,
  output logic signed [1:0]  decision,
  output logic               error_valid,
  output logic               error_hold,
  output logic               error_late,
  output logic               error_tone,
  output logic signed [10:0] baseline_error,
  output logic signed [23:0] frequency,
  output logic               phase_update
);

  // Nominal bit period over sample period, 7.5 ns over 1/120 MHz, Q2.22
  localparam logic signed [23:0] NOMINAL_STEP = 24'sh471C72;
  localparam logic signed [23:0] ONE_SAMPLE = 24'sh400000;
  localparam logic signed [9:0]  THRESHOLD = 10'sd40;
  localparam logic signed [10:0] LEVEL = 11'sd80;

  // Slicer
  logic signed [1:0] decision_now;

  always_comb begin
    if (sample >= THRESHOLD) begin
      decision_now = 2'sd1;
    end else if (sample <= -THRESHOLD) begin
      decision_now = -2'sd1;
    end else begin
      decision_now = 2'sd0;
    end
  end

  // Phase detector and slicer error
  logic signed [9:0]  previous_sample;
  logic signed [1:0]  previous_decision;
  logic               previous_hold;
  logic signed [11:0] phase_error;
  logic               phase_valid;
  logic               phase_hold;
  logic signed [10:0] term_now;
  logic signed [10:0] term_previous;
  logic signed [1:0]  older_decision;
  logic [3:0]         tone_run;
  logic               tone_bit;

  // Phase detector decisions. During acquisition on a long tone the detector
  // takes the sign of each sample instead of the slicer's three levels. The
  // three-level slicer gives the tone a second stable phase half a bit off,
  // where every other sample is near 0 and decided as 0, and the sign leaves
  // that phase no restoring force. Once the tone is held, where the slicer
  // gives none, also when a sample at the 40 edge flickers between 0 and 1,
  // the rule stays on while the signs keep alternating. It ends for good after
  // 127 tone bits in a row with no zero decision, because data such as 1000
  // repeated reads like the tone half a bit off. A run of zero decisions keeps
  // the slicer's decisions, so that noise without a signal does not move the
  // loop.
  logic              tone_phase;
  logic              tone_held;
  logic              older_sign;
  logic              acquiring;
  logic [6:0]        lock_run;
  logic signed [1:0] detector_now;
  logic signed [1:0] detector_previous;

  assign tone_phase = acquiring && (tone_held || (tone_run == 4'hF)) &&
                      ((decision_now != 2'sd0) || (previous_decision != 2'sd0));
  assign detector_now = !tone_phase ? decision_now :
                        sample[9] ? -2'sd1 : 2'sd1;
  assign detector_previous = !tone_phase ? previous_decision :
                             previous_sample[9] ? -2'sd1 : 2'sd1;

  assign term_now = (detector_previous == 2'sd0) ? 11'sd0 :
                    (detector_previous == 2'sd1) ? 11'(sample) : -11'(sample);
  assign term_previous = (detector_now == 2'sd0) ? 11'sd0 :
                         (detector_now == 2'sd1) ? 11'(previous_sample) : -11'(previous_sample);

  // Tone run. A preamble tone repeats every four bits, so each decision is
  // the negative of the one two bits before. We flag the error of a long run
  // of such bits, and every error while acquiring, so that the equalizer does
  // not adapt on one frequency, where its taps can trade phase with the
  // timing loop and drift without bound. The run alone breaks at each flicker
  // while the loop pulls in, and the taps then adapted on the tone.
  assign tone_bit = (decision_now == -older_decision);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sample <= '0;
      previous_decision <= '0;
      previous_hold <= 1'b1;
      phase_error <= '0;
      phase_valid <= 1'b0;
      phase_hold <= 1'b0;
      error <= '0;
      baseline_error <= '0;
      decision <= '0;
      error_valid <= 1'b0;
      error_hold <= 1'b0;
      error_late <= 1'b0;
      older_decision <= '0;
      tone_run <= '0;
      tone_held <= 1'b0;
      older_sign <= 1'b0;
      acquiring <= 1'b1;
      lock_run <= '0;
      error_tone <= 1'b0;
    end else begin
      phase_valid <= sample_valid;
      error_valid <= sample_valid;
      if (sample_valid) begin
        previous_sample <= sample;
        previous_decision <= decision_now;
        previous_hold <= sample_hold;
        phase_error <= 12'(term_now) - 12'(term_previous);
        phase_hold <= sample_hold || previous_hold;
        error <= 11'(sample) - LEVEL * 11'(decision_now);
        // While acquiring, the baseline loop takes the sample itself, because
        // a tone sample held off the correct phase is decided as 0 and its
        // slicer error then reads as an offset. A PR4 signal has no DC, so
        // the mean of its samples is the offset at any phase.
        baseline_error <= acquiring ? 11'(sample) : 11'(sample) - LEVEL * 11'(decision_now);
        decision <= decision_now;
        error_hold <= sample_hold;
        error_late <= sample_late;
        older_decision <= previous_decision;
        older_sign <= previous_sample[9];
        if (lock_run == 7'd127) begin
          acquiring <= 1'b0;
        end
        if ((decision_now != 2'sd0) && tone_bit) begin
          if (lock_run != 7'd127) begin
            lock_run <= lock_run + 7'd1;
          end
        end else begin
          lock_run <= '0;
        end
        tone_held <= (tone_held || (tone_run == 4'hF)) && (tone_bit || (sample[9] != older_sign));
        error_tone <= acquiring || (tone_run == 4'hF);
        if (!tone_bit) begin
          tone_run <= '0;
        end else if (tone_run != 4'hF) begin
          tone_run <= tone_run + 4'd1;
        end
      end
    end
  end

  // Loop filter. The integral step is registered before it is accumulated,
  // so the frequency path is one cycle longer than the proportional one.
  logic signed [23:0] phase_scaled;
  logic signed [23:0] proportional;
  logic signed [23:0] integral_step;
  logic               integral_valid;

  assign phase_scaled = 24'(phase_error) <<< 12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integral_step <= '0;
      integral_valid <= 1'b0;
      phase_update <= 1'b0;
    end else begin
      phase_update <= phase_valid;
      integral_valid <= phase_valid && !phase_hold;
      integral_step <= shift_toward_zero(phase_scaled, ki_shift);
      if (phase_valid && !phase_hold) begin
        proportional <= shift_toward_zero(phase_scaled, kp_shift);
      end else begin
        proportional <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (reseed_load) begin
      frequency <= reseed_frequency;
    end else if (integral_valid) begin
      frequency <= frequency + integral_step;
    end
  end

  // NCO
  logic signed [23:0] next_bit;
  logic signed [23:0] bit_step;

  assign strobe = (next_bit[23:22] == 2'b00) || next_bit[23];
  assign mu = next_bit[23] ? 8'd0 : next_bit[21:14];
  assign bit_step = strobe ? NOMINAL_STEP + frequency : 24'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bit <= ONE_SAMPLE;
    end else begin
      next_bit <= next_bit - ONE_SAMPLE + bit_step + proportional;
    end
  end

  function automatic logic signed [23:0] shift_toward_zero(input logic signed [23:0] value,
                                                           input logic [3:0] amount);
    logic signed [23:0] bias;
    bias = value[23] ? 24'((25'd1 << amount) - 25'd1) : 24'sd0;
    return (value + bias) >>> amount;
  endfunction

endmodule
