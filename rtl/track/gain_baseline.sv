// Baseline subtraction and gain, with decision-directed updates from the
// slicer error, except that the baseline follows the sample itself while the
// track acquires. The gain product is split into two registered halves.
module gain_baseline (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  sample_in,
  input  logic               sample_hold,
  input  logic signed [10:0] error,
  input  logic signed [1:0]  decision,
  input  logic signed [10:0] baseline_error,
  input  logic               error_valid,
  input  logic               error_hold,
  input  logic [3:0]         gain_shift,
  input  logic [3:0]         base_shift,
  input  logic               reseed_load,
  input  logic [11:0]        reseed_gain,
  input  logic [11:0]        reseed_baseline,
  output logic signed [9:0]  sample_out,
  output logic               out_hold,
  output logic [11:0]        gain,
  output logic [11:0]        baseline
);

  // Gain in Q2.14 and baseline in 1/256 LSB, shown by their 12 MSBs
  logic [15:0]        gain_accumulator;
  logic signed [15:0] baseline_accumulator;

  assign gain = gain_accumulator[15:4];
  assign baseline = baseline_accumulator[15:4];

  // Baseline subtraction, 1/16 LSB
  logic signed [12:0] difference;
  logic               hold_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      hold_1 <= 1'b0;
    end else begin
      difference <= (13'(sample_in) <<< 4) - 13'($signed(baseline));
      hold_1 <= sample_hold;
    end
  end

  // Gain halves
  logic signed [19:0] product_high;
  logic signed [19:0] product_low;
  logic               hold_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
      hold_2 <= 1'b0;
    end else begin
      product_high <= 20'(difference) * 20'($signed({1'b0, gain[11:6]}));
      product_low <= 20'(difference) * 20'($signed({1'b0, gain[5:0]}));
      hold_2 <= hold_1;
    end
  end

  // Sum to half LSB, rounded and saturated
  logic signed [26:0] product;

  assign product = (27'(product_high) <<< 6) + 27'(product_low) + 27'sd4096;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
      out_hold <= 1'b0;
    end else begin
      sample_out <= saturate(product >>> 13);
      out_hold <= hold_2;
    end
  end

  // Update steps, registered
  logic [10:0] error_magnitude;
  logic [10:0] baseline_magnitude;
  logic [10:0] gain_step;
  logic [10:0] base_step;
  logic        gain_update;
  logic        gain_decrease;
  logic        base_update;
  logic        base_decrease;

  assign error_magnitude = error[10] ? 11'(-error) : 11'(error);
  assign baseline_magnitude = baseline_error[10] ? 11'(-baseline_error) : 11'(baseline_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_step <= '0;
      base_step <= '0;
      gain_update <= 1'b0;
      gain_decrease <= 1'b0;
      base_update <= 1'b0;
      base_decrease <= 1'b0;
    end else begin
      gain_step <= error_magnitude >> gain_shift;
      base_step <= baseline_magnitude >> base_shift;
      gain_update <= error_valid && !error_hold && (decision != 2'sd0);
      gain_decrease <= (error[10] == decision[1]);
      base_update <= error_valid && !error_hold;
      base_decrease <= baseline_error[10];
    end
  end

  // Updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_accumulator <= 16'h4000;
      baseline_accumulator <= '0;
    end else if (reseed_load) begin
      gain_accumulator <= {reseed_gain, 4'b0000};
      baseline_accumulator <= {reseed_baseline, 4'b0000};
    end else begin
      if (gain_update) begin
        gain_accumulator <= step_gain(gain_accumulator, gain_step, gain_decrease);
      end
      if (base_update) begin
        baseline_accumulator <= step_baseline(baseline_accumulator, base_step, base_decrease);
      end
    end
  end

  function automatic logic [15:0] step_gain(input logic [15:0] value,
                                            input logic [10:0] amount,
                                            input logic decrease);
    logic [16:0] result;
    if (decrease) begin
      return (value < 16'(amount)) ? 16'd0 : value - 16'(amount);
    end
    result = 17'(value) + 17'(amount);
    return result[16] ? 16'hFFFF : result[15:0];
  endfunction

  function automatic logic signed [15:0] step_baseline(input logic signed [15:0] value,
                                                      input logic [10:0] amount,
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

  function automatic logic signed [9:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd511) begin
      return 10'sd511;
    end else if (value < -27'sd512) begin
      return -10'sd512;
    end
    return 10'(value);
  endfunction

endmodule
