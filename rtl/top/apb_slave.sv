// APB slave on pclk with registered pins.
//
// Every APB input and output passes through a flop beside its pin, so the
// slave sees each phase one cycle late and always adds wait states. A transfer
// starts from the registered psel, goes to the bridge, and ends with a
// one-cycle pready. While the core is in reset (core_alive low) a transfer
// ends in its first access cycle with pslverr and read data 0, and one that
// waits on the bridge is aborted the same way.
module apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_alive,

  // APB pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Bits 1:0 of the byte address are ignored by the register map.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // bridge, pclk side
  output logic        bridge_start,
  output logic        bridge_abort,
  output logic        bridge_write,
  output logic [13:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:2] paddr_q;
  logic [31:0] pwdata_q;

  logic        waiting;
  logic        finished;
  logic        fresh;
  logic        fail_setup;
  logic        fail_now;
  logic        respond;

  // input pin flops
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
    end
  end

  // Address and write data are qualified by psel_q, so they need no reset.
  always_ff @(posedge pclk) begin
    paddr_q  <= apb_paddr[15:2];
    pwdata_q <= apb_pwdata;
  end

  // transfer control
  // A transfer starts on psel_q in either phase, so one that began while the
  // slave left reset is still taken. After pready the pin flops still show the
  // finished transfer for up to two cycles, which finished masks until psel_q
  // or penable_q falls outside the pready cycle.
  assign fresh        = psel_q & ~waiting & ~apb_pready & ~(penable_q & finished);
  assign fail_now     = fresh & ~core_alive;
  assign bridge_start = fresh & core_alive & bridge_idle;
  assign bridge_abort = waiting & ~core_alive;
  assign respond      = fail_setup | fail_now | bridge_abort | (waiting & bridge_done);

  // In core reset the setup phase is judged straight from the pins, so that
  // pready rises in the first access cycle. The path has the whole pclk
  // period after the 8 ns input delay.
  assign fail_setup = apb_psel & ~apb_penable & ~core_alive & ~waiting;

  assign bridge_write = pwrite_q;
  assign bridge_addr  = paddr_q;
  assign bridge_wdata = pwdata_q;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      waiting  <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (bridge_start) begin
        waiting <= 1'b1;
      end else if (respond) begin
        waiting <= 1'b0;
      end
      if (respond) begin
        finished <= 1'b1;
      end else if (!(psel_q & penable_q) & !apb_pready) begin
        finished <= 1'b0;
      end
    end
  end

  // output pin flops
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        if (bridge_done & core_alive) begin
          apb_pslverr <= bridge_error;
          apb_prdata  <= bridge_rdata;
        end else begin
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end
      end
    end
  end

endmodule
