// Four-point cubic interpolator in Farrow form with Catmull-Rom sub-filters,
// whose coefficients are all multiples of one half. Horner's rule takes one
// multiply-add per cycle. Every stage moves each cycle, and the strobe from
// the NCO travels with the data as its valid bit.
module interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [9:0] sample_in,
  input  logic              sample_hold,
  input  logic [7:0]        mu,
  input  logic              strobe,
  output logic signed [9:0] sample_out,
  output logic              out_valid,
  output logic              out_hold,
  output logic              out_late,
  output logic              input_strobe
);

  // Input register, x(-1) in tap 3 to x(2) in tap 0
  logic signed [9:0] window [4];
  logic [3:0]        window_hold;
  logic [7:0]        mu_0;
  logic              valid_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= '0;
      end
      window_hold <= '0;
      mu_0 <= '0;
      valid_0 <= 1'b0;
    end else begin
      window[0] <= sample_in;
      for (int i = 1; i < 4; i++) begin
        window[i] <= window[i-1];
      end
      window_hold <= {window_hold[2:0], sample_hold};
      mu_0 <= mu;
      valid_0 <= strobe;
    end
  end

  assign input_strobe = valid_0;

  // Sub-filters, twice the polynomial coefficients. Twice c0 is even, so its
  // low bit carries the rounding of the final halving and no incrementer
  // follows the last Horner step.
  logic signed [13:0] coefficient_3;
  logic signed [13:0] coefficient_2;
  logic signed [11:0] coefficient_1;
  logic signed [11:0] coefficient_0;
  logic [7:0]         mu_1;
  logic               valid_1;
  logic               hold_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_3 <= '0;
      coefficient_2 <= '0;
      coefficient_1 <= '0;
      coefficient_0 <= '0;
      mu_1 <= '0;
      valid_1 <= 1'b0;
      hold_1 <= 1'b0;
    end else begin
      coefficient_3 <= 14'(window[0]) - 14'(window[3]) + 14'sd3 * (14'(window[2]) - 14'(window[1]));
      coefficient_2 <= 14'sd2 * 14'(window[3]) - 14'sd5 * 14'(window[2]) + 14'sd4 * 14'(window[1]) - 14'(window[0]);
      coefficient_1 <= 12'(window[1]) - 12'(window[3]);
      coefficient_0 <= 12'sd2 * 12'(window[2]) + 12'sd1;
      mu_1 <= mu_0;
      valid_1 <= valid_0;
      hold_1 <= |window_hold;
    end
  end

  // Horner step 1
  logic signed [14:0] horner_2;
  logic signed [11:0] coefficient_1_d2;
  logic signed [11:0] coefficient_0_d2;
  logic [7:0]         mu_2;
  logic               valid_2;
  logic               hold_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_2 <= '0;
      coefficient_1_d2 <= '0;
      coefficient_0_d2 <= '0;
      mu_2 <= '0;
      valid_2 <= 1'b0;
      hold_2 <= 1'b0;
    end else begin
      horner_2 <= 15'(multiply_add(15'(coefficient_3), mu_1, 15'(coefficient_2)));
      coefficient_1_d2 <= coefficient_1;
      coefficient_0_d2 <= coefficient_0;
      mu_2 <= mu_1;
      valid_2 <= valid_1;
      hold_2 <= hold_1;
    end
  end

  // Horner step 2
  logic signed [14:0] horner_1;
  logic signed [11:0] coefficient_0_d3;
  logic [7:0]         mu_3;
  logic               valid_3;
  logic               hold_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_1 <= '0;
      coefficient_0_d3 <= '0;
      mu_3 <= '0;
      valid_3 <= 1'b0;
      hold_3 <= 1'b0;
    end else begin
      horner_1 <= 15'(multiply_add(horner_2, mu_2, 15'(coefficient_1_d2)));
      coefficient_0_d3 <= coefficient_0_d2;
      mu_3 <= mu_2;
      valid_3 <= valid_2;
      hold_3 <= hold_2;
    end
  end

  // Horner step 3, halved and saturated
  logic signed [15:0] horner_0;

  assign horner_0 = multiply_add(horner_1, mu_3, 15'(coefficient_0_d3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
      out_valid <= 1'b0;
      out_hold <= 1'b0;
      out_late <= 1'b0;
    end else begin
      sample_out <= saturate_half(horner_0);
      out_valid <= valid_3;
      out_hold <= hold_3;
      out_late <= mu_3[7];
    end
  end

  // One Horner step, value * mu / 256 + addend, rounded
  function automatic logic signed [15:0] multiply_add(input logic signed [14:0] value,
                                                     input logic [7:0] fraction,
                                                     input logic signed [14:0] addend);
    logic signed [23:0] product;
    product = 24'(value) * 24'($signed({1'b0, fraction})) + 24'sd128;
    return 16'(product >>> 8) + 16'(addend);
  endfunction

  function automatic logic signed [9:0] saturate_half(input logic signed [15:0] value);
    logic signed [15:0] half;
    half = value >>> 1;
    if (half > 16'sd511) begin
      return 10'sd511;
    end else if (half < -16'sd512) begin
      return -10'sd512;
    end
    return 10'(half);
  endfunction

endmodule
