// Byte packer for one track's detected bits.
//
// After enable the stream searches for the 16-bit sync pattern, and the bit
// after the pattern becomes bit 7 of the first byte. Once aligned, matches are
// ignored until an erasure run longer than RESYNC_LENGTH bits starts a new
// search, during which bytes still leave at the old alignment but marked
// erased. The packer runs on a clock gated by the track's enable, and the
// output flops run on the free clock so they clear when the track stops.
module output_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // settings
  input  logic [15:0] sync_pattern,
  input  logic [15:0] resync_length,

  // detected bits from the track
  input  logic        det_bit,
  input  logic        det_valid,
  input  logic        det_erasure,

  // byte stream pins
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_erasure
);

  logic        enable_q;
  logic        gated_clk;

  logic        bit_valid;
  logic [14:0] history;
  logic [3:0]  clean_bits;
  logic        match;
  logic        aligned;
  logic        resync;
  logic        searching;
  logic        found;
  logic [2:0]  bit_count;
  logic [6:0]  partial;
  logic        partial_erased;
  logic [15:0] erasure_run;
  logic        run_too_long;
  logic        emit;

  // Keep the clock for one cycle after disable, so the packer clears itself
  // and the next enable starts a fresh sync search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // The gate also opens while rst_n is asserted, so the packer sees its
  // reset at a clock edge too. A synchronized reset that powers up low has no
  // falling edge, and a two-state simulation then never applies it.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | enable_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sync detection
  // An erased bit inside the pattern blocks the match, because erased bits
  // are likely wrong and a false match would misalign every later byte.
  assign bit_valid    = enable & det_valid;
  assign match        = ({history, det_bit} == sync_pattern) & (clean_bits == 4'd15) & ~det_erasure;
  assign searching    = ~aligned | resync;
  assign found        = bit_valid & searching & match;
  assign run_too_long = (resync_length != 16'd0) & (erasure_run >= resync_length);
  assign emit         = bit_valid & aligned & ~found & (bit_count == 3'd7);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history     <= 15'd0;
      clean_bits  <= 4'd0;
      erasure_run <= 16'd0;
    end else if (!enable) begin
      history     <= 15'd0;
      clean_bits  <= 4'd0;
      erasure_run <= 16'd0;
    end else if (bit_valid) begin
      history <= {history[13:0], det_bit};
      if (det_erasure) begin
        clean_bits <= 4'd0;
        if (erasure_run != 16'hFFFF) begin
          erasure_run <= erasure_run + 16'd1;
        end
      end else begin
        erasure_run <= 16'd0;
        if (clean_bits != 4'd15) begin
          clean_bits <= clean_bits + 4'd1;
        end
      end
    end
  end

  // alignment and resync
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      resync  <= 1'b0;
    end else if (!enable) begin
      aligned <= 1'b0;
      resync  <= 1'b0;
    end else if (found) begin
      aligned <= 1'b1;
      resync  <= 1'b0;
    end else if (bit_valid & aligned & det_erasure & run_too_long) begin
      resync <= 1'b1;
    end
  end

  // byte packing
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count      <= 3'd0;
      partial_erased <= 1'b0;
    end else if (!enable | found) begin
      bit_count      <= 3'd0;
      partial_erased <= 1'b0;
    end else if (bit_valid & aligned) begin
      bit_count      <= bit_count + 3'd1;
      partial_erased <= ~emit & (partial_erased | det_erasure);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bit_valid & aligned) begin
      partial <= {partial[5:0], det_bit};
    end
  end

  // output pin flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= 8'd0;
      out_erasure <= 1'b0;
    end else if (!enable) begin
      out_valid   <= 1'b0;
      out_data    <= 8'd0;
      out_erasure <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        out_data    <= {partial, det_bit};
        out_erasure <= partial_erased | det_erasure | resync;
      end
    end
  end

endmodule
