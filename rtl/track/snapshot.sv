// Ring of 64 loop-state snapshots in the 256x64 SRAM, four words each. Every
// S bit strobes outside a window the live loop state is written, one word per
// cycle. A freeze drops the newest snapshots written since the last reseed,
// up to K, and once the window has drained the newest valid snapshot is read
// back and loaded into the loops in one cycle. Reads win the port.
module snapshot #(
  parameter int EQ_TAPS = 8,
  parameter int DRAIN_CYCLES = 34
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  strobe,
  input  logic                  strobe_hold,
  input  logic                  delay_hold,
  input  logic [9:0]            snap_period,
  input  logic [1:0]            snap_skip,
  input  logic [11:0]           gain,
  input  logic [11:0]           baseline,
  input  logic [23:0]           frequency,
  input  logic [EQ_TAPS*14-1:0] tap_msbs,
  output logic                  ram_enable,
  output logic                  ram_write,
  output logic [7:0]            ram_address,
  output logic [63:0]           ram_write_data,
  input  logic [63:0]           ram_read_data,
  output logic                  reseed_load,
  output logic [11:0]           reseed_gain,
  output logic [11:0]           reseed_baseline,
  output logic [23:0]           reseed_frequency,
  output logic [EQ_TAPS*14-1:0] reseed_taps,
  output logic [6:0]            valid_count,
  output logic [15:0]           reseed_count,
  output logic                  snapshot_due
);

  localparam int IMAGE_BITS = 48 + EQ_TAPS * 14;

  // Live image
  logic [255:0] live_image;

  assign live_image = 256'({tap_msbs, frequency, baseline, gain});

  // Freeze and drain
  logic       frozen;
  logic       freeze;
  logic       release_loops;
  logic       reseed_start;
  logic [6:0] drain_count;

  assign freeze = delay_hold && !frozen;
  assign release_loops = frozen && !delay_hold && (drain_count == 7'd0);
  assign reseed_start = release_loops && (valid_count != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      drain_count <= 7'(DRAIN_CYCLES);
    end else begin
      if (freeze) begin
        frozen <= 1'b1;
      end else if (release_loops) begin
        frozen <= 1'b0;
      end
      if (delay_hold) begin
        drain_count <= 7'(DRAIN_CYCLES);
      end else if (drain_count != 7'd0) begin
        drain_count <= drain_count - 7'd1;
      end
    end
  end

  // Strobe count, stopped from a freeze until the loops are released
  logic [9:0] strobe_count;
  logic       counting;

  assign counting = strobe && !strobe_hold && !frozen && !delay_hold;
  assign snapshot_due = counting && (strobe_count + 10'd1 >= snap_period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (reseed_start) begin
      strobe_count <= '0;
    end else if (counting) begin
      strobe_count <= snapshot_due ? 10'd0 : strobe_count + 10'd1;
    end
  end

  // Ring bookkeeping
  logic [5:0] write_slot;
  logic [1:0] since_reseed;
  logic [1:0] drop;
  logic       write_start;

  assign drop = (since_reseed < snap_skip) ? since_reseed : snap_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      valid_count <= '0;
      since_reseed <= '0;
      reseed_count <= '0;
    end else begin
      if (write_start) begin
        write_slot <= write_slot + 6'd1;
        if (valid_count != 7'd64) begin
          valid_count <= valid_count + 7'd1;
        end
        if (since_reseed != 2'd3) begin
          since_reseed <= since_reseed + 2'd1;
        end
      end else if (freeze) begin
        write_slot <= write_slot - 6'(drop);
        valid_count <= valid_count - 7'(drop);
        since_reseed <= since_reseed - drop;
      end else if (reseed_start) begin
        since_reseed <= '0;
        reseed_count <= reseed_count + 16'd1;
      end
    end
  end

  // Port sequencing
  logic       writing;
  logic [1:0] write_word;
  logic [5:0] target_slot;
  logic       reading;
  logic [1:0] read_word;
  logic [5:0] read_slot;
  logic       write_now;

  assign write_start = snapshot_due && !writing;
  assign write_now = writing && !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_word <= '0;
      target_slot <= '0;
      reading <= 1'b0;
      read_word <= '0;
      read_slot <= '0;
    end else begin
      if (write_start) begin
        writing <= 1'b1;
        write_word <= '0;
        target_slot <= write_slot;
      end else if (write_now) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          writing <= 1'b0;
        end
      end
      if (reseed_start) begin
        reading <= 1'b1;
        read_word <= '0;
        read_slot <= write_slot - 6'd1;
      end else if (reading) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign ram_enable = reading || writing;
  assign ram_write = write_now;
  assign ram_address = reading ? {read_slot, read_word} : {target_slot, write_word};
  assign ram_write_data = live_image[write_word*64 +: 64];

  // Read-back: data straight into a flop, three words kept
  logic [63:0]  read_data;
  logic [191:0] gathered;
  logic [1:0]   read_valid;
  logic         last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      gathered <= '0;
      read_valid <= '0;
      last_word <= 1'b0;
      reseed_load <= 1'b0;
    end else begin
      read_data <= ram_read_data;
      read_valid <= {read_valid[0], reading};
      last_word <= reading && (read_word == 2'd3);
      reseed_load <= last_word;
      if (read_valid[1] && !reseed_load) begin
        gathered <= {read_data, gathered[191:64]};
      end
    end
  end

  logic [IMAGE_BITS-1:0] read_image;

  assign read_image = IMAGE_BITS'({read_data, gathered});

  assign reseed_gain = read_image[11:0];
  assign reseed_baseline = read_image[23:12];
  assign reseed_frequency = read_image[47:24];
  assign reseed_taps = read_image[IMAGE_BITS-1:48];

endmodule
