// Four-point cubic interpolator in Farrow form with Catmull-Rom sub-filters,
// whose coefficients are all multiples of one half. Instead of Horner's rule
// the powers of mu are formed ahead, so each stage holds at most one multiply
// and the three products are summed in the output stage. Every stage moves
// each cycle, and the strobe from the NCO travels with the data as its valid.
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

  // Input register, x(-1) in tap 3 to x(2) in tap 0, and mu squared (Q0.10)
  logic signed [9:0] window [4];
  logic [3:0]        window_hold;
  logic [7:0]        mu_0;
  logic [9:0]        mu_square_0;
  logic              valid_0;
  logic [9:0]        mu_square;

  assign mu_square = 10'((16'(mu) * 16'(mu) + 16'd32) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= '0;
      end
      window_hold <= '0;
      mu_0 <= '0;
      mu_square_0 <= '0;
      valid_0 <= 1'b0;
    end else begin
      window[0] <= sample_in;
      for (int i = 1; i < 4; i++) begin
        window[i] <= window[i-1];
      end
      window_hold <= {window_hold[2:0], sample_hold};
      mu_0 <= mu;
      mu_square_0 <= mu_square;
      valid_0 <= strobe;
    end
  end

  assign input_strobe = valid_0;

  // Sub-filters, twice the polynomial coefficients, and mu cubed (Q0.10)
  logic signed [13:0] coefficient_3;
  logic signed [13:0] coefficient_2;
  logic signed [11:0] coefficient_1;
  logic signed [11:0] coefficient_0;
  logic [7:0]         mu_1;
  logic [9:0]         mu_square_1;
  logic [9:0]         mu_cube_1;
  logic               valid_1;
  logic               hold_1;
  logic [9:0]         mu_cube;

  assign mu_cube = 10'((18'(mu_square_0) * 18'(mu_0) + 18'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_3 <= '0;
      coefficient_2 <= '0;
      coefficient_1 <= '0;
      coefficient_0 <= '0;
      mu_1 <= '0;
      mu_square_1 <= '0;
      mu_cube_1 <= '0;
      valid_1 <= 1'b0;
      hold_1 <= 1'b0;
    end else begin
      coefficient_3 <= 14'(window[0]) - 14'(window[3]) + 14'sd3 * (14'(window[2]) - 14'(window[1]));
      coefficient_2 <= 14'sd2 * 14'(window[3]) - 14'sd5 * 14'(window[2]) + 14'sd4 * 14'(window[1]) - 14'(window[0]);
      coefficient_1 <= 12'(window[1]) - 12'(window[3]);
      coefficient_0 <= 12'sd2 * 12'(window[2]);
      mu_1 <= mu_0;
      mu_square_1 <= mu_square_0;
      mu_cube_1 <= mu_cube;
      valid_1 <= valid_0;
      hold_1 <= |window_hold;
    end
  end

  // Products, one truncated multiply each, c1 mu cut below bit 6 and the
  // others below bit 7
  logic signed [13:0] product_1;
  logic signed [16:0] product_2;
  logic signed [16:0] product_3;
  logic signed [11:0] coefficient_0_d2;
  logic               valid_2;
  logic               hold_2;
  logic               late_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
      coefficient_0_d2 <= '0;
      valid_2 <= 1'b0;
      hold_2 <= 1'b0;
      late_2 <= 1'b0;
    end else begin
      product_1 <= 14'(cut_product(14'(coefficient_1), {2'b00, mu_1}, 6));
      product_2 <= 17'(cut_product(coefficient_2, mu_square_1, 7));
      product_3 <= 17'(cut_product(coefficient_3, mu_cube_1, 7));
      coefficient_0_d2 <= coefficient_0;
      valid_2 <= valid_1;
      hold_2 <= hold_1;
      late_2 <= mu_1[7];
    end
  end

  // Sum in units of 2^-10, halved, rounded and saturated. The constant holds
  // the rounding half and the mean of the partial-product bits that the cuts
  // drop, 62 for c1 mu (scaled by 4 here) and 149 for each of the others.
  localparam logic signed [26:0] SUM_OFFSET = 27'sd1024 + 27'sd4 * 27'sd62 + 27'sd2 * 27'sd149;

  logic signed [26:0] total;

  assign total = (27'(coefficient_0_d2) <<< 10) + (27'(product_1) <<< 8)
                 + (27'(product_2) <<< 7) + (27'(product_3) <<< 7) + SUM_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
      out_valid <= 1'b0;
      out_hold <= 1'b0;
      out_late <= 1'b0;
    end else begin
      sample_out <= saturate(total >>> 11);
      out_valid <= valid_2;
      out_hold <= hold_2;
      out_late <= late_2;
    end
  end

  // Radix-4 Booth product of a coefficient and an unsigned power of mu, in
  // units of 2^cut. Each partial product is cut before it is added.
  function automatic logic signed [23:0] cut_product(input logic signed [13:0] coefficient,
                                                     input logic [9:0] power,
                                                     input int cut);
    logic [12:0]        digits;
    logic signed [24:0] row;
    logic signed [24:0] sum;
    digits = {2'b00, power, 1'b0};
    sum = '0;
    for (int j = 0; j < 6; j++) begin
      case (digits[2*j +: 3])
        3'b001, 3'b010: row = 25'(coefficient);
        3'b011: row = 25'(coefficient) <<< 1;
        3'b100: row = -(25'(coefficient) <<< 1);
        3'b101, 3'b110: row = -25'(coefficient);
        default: row = '0;
      endcase
      sum = sum + ((row <<< (2 * j)) >>> cut);
    end
    return 24'(sum);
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
