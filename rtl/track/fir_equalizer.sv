// Adaptive FIR equalizer at the sample rate with sign-data LMS. Products are
// registered, then summed. The slicer error arrives once per bit strobe, is
// scaled and registered once for each group of four taps, and updates every
// tap but the main one against the sign of the input sample that lined up
// with that tap when the error's sample left the filter.
module fir_equalizer #(
  parameter int EQ_TAPS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [9:0]        sample_in,
  input  logic                     sample_hold,
  input  logic signed [10:0]       error,
  input  logic                     error_valid,
  input  logic                     error_hold,
  input  logic                     error_late,
  input  logic [3:0]               lms_shift,
  input  logic                     reseed_load,
  input  logic [EQ_TAPS*14-1:0]    reseed_taps,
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

  // Products
  logic signed [21:0] product [EQ_TAPS];
  logic               product_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= '0;
      end
      product_hold <= 1'b0;
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= 22'(line[i]) * 22'($signed(accumulator[i][15:4]));
      end
      product_hold <= |line_hold;
    end
  end

  // Sum, rounded to half LSB and saturated
  logic signed [25:0] sum;

  always_comb begin
    sum = 26'sd512;
    for (int i = 0; i < EQ_TAPS; i++) begin
      sum = sum + 26'(product[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
      out_hold <= 1'b0;
    end else begin
      sample_out <= saturate(sum >>> 10);
      out_hold <= product_hold;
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
        step_valid[g] <= error_valid && !error_hold;
        step_late[g] <= error_late;
      end
    end
  end

  // Update, main tap held at 1.0
  logic [EQ_TAPS-1:0] tap_decrease;

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_direction
    logic sample_negative;

    assign sample_negative = step_late[i/4] ? sign_line[SIGN_OFFSET + i - 1] : sign_line[SIGN_OFFSET + i];
    assign tap_decrease[i] = (step_negative[i/4] == sample_negative);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        accumulator[i] <= (i == MAIN_TAP) ? MAIN_VALUE : 16'sd0;
      end
    end else begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (i == MAIN_TAP) begin
          accumulator[i] <= MAIN_VALUE;
        end else if (reseed_load) begin
          accumulator[i] <= {reseed_taps[i*14 +: 14], 2'b00};
        end else if (step_valid[i/4]) begin
          accumulator[i] <= add_saturate(accumulator[i], step[i/4], tap_decrease[i]);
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

  function automatic logic signed [9:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd511) begin
      return 10'sd511;
    end else if (value < -26'sd512) begin
      return -10'sd512;
    end
    return 10'(value);
  endfunction

endmodule
