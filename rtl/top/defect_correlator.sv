// Cross-track defect correlator.
//
// Each track's two defect flags are ORed into one flag and masked with the
// track's enable. The correlator counts this cluster's flags and, if enabled,
// the neighbours' flags, and holds every track while the count reaches the
// threshold and for the extension after it falls. The flag registers and the
// neighbour outputs run on the free clock, and the hold logic is gated while
// there is nothing to count or hold.
module defect_correlator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // settings
  input  logic [3:0]      track_enable,
  input  logic            corr_enable,
  input  logic            corr_north,
  input  logic            corr_south,
  input  logic [3:0]      corr_threshold,
  input  logic [7:0]      corr_extension,

  // flags
  input  logic [3:0][1:0] defect_flag,
  input  logic [3:0]      nbr_north_in,
  input  logic [3:0]      nbr_south_in,
  output logic [3:0]      nbr_north_out,
  output logic [3:0]      nbr_south_out,
  output logic            xtrack_hold
);

  logic [3:0] track_flag;
  logic [3:0] own_q;
  logic [3:0] north_q;
  logic [3:0] south_q;
  logic [3:0] north_counted;
  logic [3:0] south_counted;
  logic [3:0] count;
  logic       hit;
  logic       gate_enable;
  logic       gated_clk;
  logic [7:0] extension_left;

  for (genvar t = 0; t < 4; t++) begin : g_flag
    assign track_flag[t] = track_enable[t] & (defect_flag[t][0] | defect_flag[t][1]);
  end

  // flag registers and neighbour pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_q         <= 4'd0;
      north_q       <= 4'd0;
      south_q       <= 4'd0;
      nbr_north_out <= 4'd0;
      nbr_south_out <= 4'd0;
    end else begin
      own_q         <= track_flag;
      north_q       <= nbr_north_in;
      south_q       <= nbr_south_in;
      nbr_north_out <= track_flag;
      nbr_south_out <= track_flag;
    end
  end

  // flag count
  assign north_counted = corr_north ? north_q : 4'd0;
  assign south_counted = corr_south ? south_q : 4'd0;

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < 4; i++) begin
      count = count + {3'd0, own_q[i]} + {3'd0, north_counted[i]} + {3'd0, south_counted[i]};
    end
  end

  assign hit = corr_enable & (count >= corr_threshold);

  // hold, gated while idle
  // The gate stays open while the hold is up, so clearing CORR_CTRL enable
  // always gets the edge that drops it.
  assign gate_enable = hit | xtrack_hold;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      xtrack_hold    <= 1'b0;
      extension_left <= 8'd0;
    end else begin
      if (hit) begin
        xtrack_hold    <= 1'b1;
        extension_left <= corr_extension;
      end else if (!corr_enable) begin
        xtrack_hold    <= 1'b0;
        extension_left <= 8'd0;
      end else if (extension_left != 8'd0) begin
        xtrack_hold    <= 1'b1;
        extension_left <= extension_left - 8'd1;
      end else begin
        xtrack_hold <= 1'b0;
      end
    end
  end

endmodule
