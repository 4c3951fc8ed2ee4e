// Cluster registers at 0x0000 to 0x001C
module global_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic        write,
  input  logic [2:0]  addr,
  input  logic [15:0] wdata,
  output logic [31:0] rdata,

  // settings
  output logic [3:0]  track_enable,
  output logic        corr_enable,
  output logic        corr_north,
  output logic        corr_south,
  output logic [3:0]  corr_threshold,
  output logic [7:0]  corr_extension,
  output logic [15:0] sync_pattern,
  output logic [15:0] resync_length,
  output logic [1:0]  cap_track,
  output logic [1:0]  cap_trigger,
  output logic        cap_start,
  output logic        cap_stop,
  output logic [9:0]  cap_post,

  // capture status
  input  logic        cap_running,
  input  logic        cap_triggered,
  input  logic        cap_done,
  input  logic [8:0]  cap_next_addr
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4301;

  localparam logic [2:0] ADDR_ID            = 3'd0;
  localparam logic [2:0] ADDR_TRACK_ENABLE  = 3'd1;
  localparam logic [2:0] ADDR_CORR_CTRL     = 3'd2;
  localparam logic [2:0] ADDR_SYNC_PATTERN  = 3'd3;
  localparam logic [2:0] ADDR_RESYNC_LENGTH = 3'd4;
  localparam logic [2:0] ADDR_CAP_CTRL      = 3'd5;
  localparam logic [2:0] ADDR_CAP_POST      = 3'd6;
  localparam logic [2:0] ADDR_CAP_STATUS    = 3'd7;

  // writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable   <= 4'd0;
      corr_enable    <= 1'b0;
      corr_north     <= 1'b0;
      corr_south     <= 1'b0;
      corr_threshold <= 4'd2;
      corr_extension <= 8'd16;
      sync_pattern   <= 16'hA5C3;
      resync_length  <= 16'd256;
      cap_track      <= 2'd0;
      cap_trigger    <= 2'd0;
      cap_post       <= 10'd256;
      cap_start      <= 1'b0;
      cap_stop       <= 1'b0;
    end else begin
      cap_start <= write & (addr == ADDR_CAP_CTRL) & wdata[8];
      cap_stop  <= write & (addr == ADDR_CAP_CTRL) & wdata[9];
      if (write) begin
        case (addr)
          ADDR_TRACK_ENABLE: begin
            track_enable <= wdata[3:0];
          end
          ADDR_CORR_CTRL: begin
            corr_enable    <= wdata[0];
            corr_north     <= wdata[1];
            corr_south     <= wdata[2];
            corr_threshold <= wdata[7:4];
            corr_extension <= wdata[15:8];
          end
          ADDR_SYNC_PATTERN: begin
            sync_pattern <= wdata[15:0];
          end
          ADDR_RESYNC_LENGTH: begin
            resync_length <= wdata[15:0];
          end
          ADDR_CAP_CTRL: begin
            cap_track   <= wdata[1:0];
            cap_trigger <= wdata[3:2];
          end
          ADDR_CAP_POST: begin
            cap_post <= wdata[9:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // reads
  always_comb begin
    rdata = 32'd0;
    case (addr)
      ADDR_ID: begin
        rdata = ID_VALUE;
      end
      ADDR_TRACK_ENABLE: begin
        rdata[3:0] = track_enable;
      end
      ADDR_CORR_CTRL: begin
        rdata[0]    = corr_enable;
        rdata[1]    = corr_north;
        rdata[2]    = corr_south;
        rdata[7:4]  = corr_threshold;
        rdata[15:8] = corr_extension;
      end
      ADDR_SYNC_PATTERN: begin
        rdata[15:0] = sync_pattern;
      end
      ADDR_RESYNC_LENGTH: begin
        rdata[15:0] = resync_length;
      end
      ADDR_CAP_CTRL: begin
        rdata[1:0] = cap_track;
        rdata[3:2] = cap_trigger;
      end
      ADDR_CAP_POST: begin
        rdata[9:0] = cap_post;
      end
      ADDR_CAP_STATUS: begin
        rdata[0]     = cap_running;
        rdata[1]     = cap_triggered;
        rdata[2]     = cap_done;
        rdata[24:16] = cap_next_addr;
      end
      default: begin
      end
    endcase
  end

endmodule
