// Adaptive FIR equalizer at the sample rate with sign-data LMS. Truncated
// Booth products are registered, then summed in two halves and in full. The
// slicer error arrives once per bit strobe, is scaled and registered once for
// each group of four taps, and updates every tap but the main one against the
// sign of the input sample that lined up with that tap when the error's
// sample left the filter.
module fir_equalizer #(
  parameter int EQ_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [9:0]        sample_in,
  input  logic                     sample_hold,
  input  logic signed [10:0]       error,
  input  logic                     error_valid,
  input  logic                     error_hold,
  input  logic                     error_late,
  input  logic                     error_tone,
  input  logic [3:0]               lms_shift,
  input  logic                     reseed_load,
  /* verilator lint_off UNUSEDSIGNAL */
  // The snapshot image keeps a field for the main tap, which is never loaded.
  input  logic [EQ_TAPS*14-1:0]    reseed_taps,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [9:0]        sample_out,
  output logic                     out_hold,
  output logic [EQ_TAPS*12-1:0]    taps,
  output logic [EQ_TAPS*14-1:0]    tap_msbs
);

  localparam int MAIN_TAP = EQ_TAPS / 2 - 1;
  localparam int GROUPS = (EQ_TAPS + 3) / 4;

  // Cycles from a sample entering line[0] to the update stage that uses its
  // sign, for an error whose interpolator base was that sample.
  localparam int SIGN_OFFSET = 11;
  localparam int SIGN_LENGTH = EQ_TAPS + SIGN_OFFSET;

  localparam logic signed [15:0] MAIN_VALUE = 16'sh4000;

  // Delay line
  logic signed [9:0]      line [EQ_TAPS];
  logic [EQ_TAPS-1:0]     line_hold;
  logic [SIGN_LENGTH-1:0] sign_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        line[i] <= '0;
      end
      line_hold <= '0;
      sign_line <= '0;
    end else begin
      line[0] <= sample_in;
      for (int i = 1; i < EQ_TAPS; i++) begin
        line[i] <= line[i-1];
      end
      line_hold <= {line_hold[EQ_TAPS-2:0], sample_hold};
      sign_line <= {sign_line[SIGN_LENGTH-2:0], sample_in[9]};
    end
  end

  // Tap accumulators
  logic signed [15:0] accumulator [EQ_TAPS];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap_view
    assign taps[i*12 +: 12] = accumulator[i][15:4];
    assign tap_msbs[i*14 +: 14] = accumulator[i][15:2];
  end

  // Products, truncated below bit PRODUCT_CUT
  localparam int PRODUCT_CUT = 6;

  logic signed [15:0] product [EQ_TAPS];
  logic               product_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= '0;
      end
      product_hold <= 1'b0;
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= tap_product(line[i], accumulator[i][15:4]);
      end
      product_hold <= |line_hold;
    end
  end

  // Cut compensation. The sum adds one unit for each adapted tap that is not
  // 0, the mean of the partial-product bits that the truncation drops. A tap
  // at 0 has an exact product, and counting it would add a bias to every
  // sample while the taps are held at reset through acquisition.
  logic [4:0] live_taps;
  logic [4:0] cut_units;

  always_comb begin
    live_taps = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (i != MAIN_TAP) begin
        live_taps = live_taps + 5'(|accumulator[i][15:4]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_units <= '0;
    end else begin
      cut_units <= live_taps;
    end
  end

  // Two half sums, then the total rounded to half LSB and saturated
  localparam int HALF = EQ_TAPS / 2;

  logic signed [19:0] half_sum [2];
  logic               sum_hold;
  logic signed [19:0] lower_sum;
  logic signed [19:0] upper_sum;

  always_comb begin
    lower_sum = 20'sd8 + 20'(cut_units);
    upper_sum = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (i < HALF) begin
        lower_sum = lower_sum + 20'(product[i]);
      end else begin
        upper_sum = upper_sum + 20'(product[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum[0] <= '0;
      half_sum[1] <= '0;
      sum_hold <= 1'b0;
      sample_out <= '0;
      out_hold <= 1'b0;
    end else begin
      half_sum[0] <= lower_sum;
      half_sum[1] <= upper_sum;
      sum_hold <= product_hold;
      sample_out <= saturate((half_sum[0] + half_sum[1]) >>> 4);
      out_hold <= sum_hold;
    end
  end

  // Scaled error, one register per group of taps
  logic [9:0]       step [GROUPS];
  logic [GROUPS-1:0] step_negative;
  logic [GROUPS-1:0] step_valid;
  logic [GROUPS-1:0] step_late;
  logic [10:0]       error_magnitude;

  assign error_magnitude = error[10] ? 11'(-error) : 11'(error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        step[g] <= '0;
      end
      step_negative <= '0;
      step_valid <= '0;
      step_late <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        step[g] <= 10'(error_magnitude >> lms_shift);
        step_negative[g] <= error[10];
        step_valid[g] <= error_valid && !error_hold && !error_tone;
        step_late[g] <= error_late;
      end
    end
  end

  // Update, main tap held at 1.0
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_update
    if (i == MAIN_TAP) begin : g_main
      assign accumulator[i] = MAIN_VALUE;
    end else begin : g_adapted
      logic sample_negative;
      logic decrease;

      assign sample_negative = step_late[i/4] ? sign_line[SIGN_OFFSET + i - 1] : sign_line[SIGN_OFFSET + i];
      assign decrease = (step_negative[i/4] == sample_negative);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          accumulator[i] <= '0;
        end else if (reseed_load) begin
          accumulator[i] <= {reseed_taps[i*14 +: 14], 2'b00};
        end else if (step_valid[i/4]) begin
          accumulator[i] <= add_saturate(accumulator[i], step[i/4], decrease);
        end
      end
    end
  end

  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] value,
                                                     input logic [9:0] amount,
                                                     input logic decrease);
    logic signed [16:0] result;
    result = decrease ? 17'(value) - 17'(amount) : 17'(value) + 17'(amount);
    if (result > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (result < -17'sd32768) begin
      return 16'sh8000;
    end
    return 16'(result);
  endfunction

  // Radix-4 Booth product in units of 2^PRODUCT_CUT. Each partial product is
  // cut before it is added, so its low bits never reach the adders.
  function automatic logic signed [15:0] tap_product(input logic signed [9:0] sample,
                                                     input logic signed [11:0] tap);
    logic [10:0]        digits;
    logic signed [21:0] row;
    logic signed [21:0] sum;
    digits = {sample, 1'b0};
    sum = '0;
    for (int j = 0; j < 5; j++) begin
      case (digits[2*j +: 3])
        3'b001, 3'b010: row = 22'(tap);
        3'b011: row = 22'(tap) <<< 1;
        3'b100: row = -(22'(tap) <<< 1);
        3'b101, 3'b110: row = -22'(tap);
        default: row = '0;
      endcase
      sum = sum + ((row <<< (2 * j)) >>> PRODUCT_CUT);
    end
    return 16'(sum);
  endfunction

  function automatic logic signed [9:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd511) begin
      return 10'sd511;
    end else if (value < -20'sd512) begin
      return -10'sd512;
    end
    return 10'(value);
  endfunction

endmodule
