// Diagnostic capture of one track into a 512-word ring.
//
// A start latches the track, trigger and post-trigger count, then every
// cap_valid of that track writes {cycle stamp, cap_data} at the next ring
// address. After the trigger the engine writes CAP_POST more words and stops.
// When stopped, the register bus reads words back through a four-cycle
// pipeline whose RAM read data goes straight into a flop. The engine and both
// RAMs are clock gated while idle.
module capture_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // settings and commands
  input  logic [1:0]       cap_track,
  input  logic [1:0]       cap_trigger,
  input  logic [9:0]       cap_post,
  input  logic             cap_start,
  input  logic             cap_stop,

  // sources
  input  logic [3:0]       track_enable,
  input  logic [3:0][31:0] cap_data,
  input  logic [3:0]       cap_valid,
  input  logic [3:0][1:0]  defect_flag,
  input  logic             xtrack_hold,

  // register bus read port
  input  logic             read,
  input  logic [9:0]       read_addr,
  output logic [31:0]      read_data,

  // status
  output logic             running,
  output logic             triggered,
  output logic             done,
  output logic [8:0]       next_addr,

  // capture RAMs
  output logic             ram_clk,
  output logic [1:0]       ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_wdata,
  input  logic [63:0]      ram_rdata0,
  input  logic [63:0]      ram_rdata1
);

  localparam logic [1:0] TRIGGER_NOW    = 2'd0;
  localparam logic [1:0] TRIGGER_DEFECT = 2'd1;
  localparam logic [1:0] TRIGGER_HOLD   = 2'd2;

  logic        gate_enable;
  logic        gated_clk;

  logic [1:0]  track_sel;
  logic [1:0]  trigger_sel;
  logic [9:0]  post_left;
  logic [31:0] stamp;
  logic        source_valid;
  logic        source_trigger;
  logic        valid_q;
  logic        trigger_q;
  logic [31:0] data_q;
  logic        trigger_now;
  logic        post_empty;
  logic        write_now;

  logic [2:0]  read_stage;
  logic [9:0]  read_addr_q;
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [63:0] read_word;

  // clock gate
  // open in reset too, as in output_stream
  assign gate_enable = running | cap_start | cap_stop | read | (read_stage != 3'd0) | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign ram_clk = gated_clk;

  // source select
  always_comb begin
    source_valid = cap_valid[track_sel] & track_enable[track_sel];
    case (trigger_sel)
      TRIGGER_NOW: begin
        source_trigger = 1'b1;
      end
      TRIGGER_DEFECT: begin
        source_trigger = track_enable[track_sel] & (defect_flag[track_sel] != 2'd0);
      end
      TRIGGER_HOLD: begin
        source_trigger = xtrack_hold;
      end
      default: begin
        source_trigger = 1'b0;
      end
    endcase
  end

  // input stage
  // A start clears valid_q and trigger_q, because in its cycle both are
  // still taken with the old track and trigger. valid_q may be left at 1 when
  // the gate closes after a stop, but writes also need running.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      trigger_q <= 1'b0;
    end else begin
      valid_q   <= running & ~cap_start & source_valid;
      trigger_q <= running & ~cap_start & source_trigger;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_q <= cap_data[track_sel];
  end

  // ring write and stop
  // No word is written in the cycle of a start or stop, since neither
  // branch below moves the address on for it.
  assign trigger_now = triggered | trigger_q;
  assign post_empty  = trigger_now & (post_left == 10'd0);
  assign write_now   = running & valid_q & ~post_empty & ~cap_start & ~cap_stop;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      triggered   <= 1'b0;
      done        <= 1'b0;
      next_addr   <= 9'd0;
      post_left   <= 10'd0;
      stamp       <= 32'd0;
      track_sel   <= 2'd0;
      trigger_sel <= 2'd0;
    end else if (cap_stop) begin
      running <= 1'b0;
    end else if (cap_start) begin
      running     <= 1'b1;
      triggered   <= 1'b0;
      done        <= 1'b0;
      next_addr   <= 9'd0;
      post_left   <= cap_post;
      stamp       <= 32'd0;
      track_sel   <= cap_track;
      trigger_sel <= cap_trigger;
    end else if (running) begin
      stamp     <= stamp + 32'd1;
      triggered <= trigger_now;
      if (post_empty) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else if (valid_q) begin
        next_addr <= next_addr + 9'd1;
        if (trigger_now) begin
          post_left <= post_left - 10'd1;
          if (post_left == 10'd1) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
      end
    end
  end

  // read pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read) begin
      read_addr_q <= read_addr;
    end
  end

  // Macro clock-to-output is 5.15 ns at the slow corner, so the read data
  // goes into these flops with nothing in between.
  always_ff @(posedge gated_clk) begin
    read_word0 <= ram_rdata0;
    read_word1 <= ram_rdata1;
  end

  assign read_word = read_addr_q[9] ? read_word1 : read_word0;

  always_ff @(posedge gated_clk) begin
    if (read_stage[2]) begin
      read_data <= read_addr_q[0] ? read_word[63:32] : read_word[31:0];
    end
  end

  // RAM pins
  assign ram_enable[0] = (write_now & ~next_addr[8]) | (read_stage[0] & ~read_addr_q[9]);
  assign ram_enable[1] = (write_now & next_addr[8]) | (read_stage[0] & read_addr_q[9]);
  assign ram_write     = write_now;
  assign ram_addr      = write_now ? next_addr[7:0] : read_addr_q[8:1];
  assign ram_wdata     = {stamp, data_q};

endmodule
