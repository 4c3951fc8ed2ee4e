// Look-ahead delay through the 256x32 SRAM, four samples a word. A word is
// written on phase 0 and one word is read on phase 2 of every four cycles,
// and the output picks its sample from the last two words read. The window
// bit is decided here, once, by comparing the output index with the head of
// the window FIFO.
module lookahead_delay (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] sample_in,
  input  logic [15:0]       sample_index,
  input  logic [10:0]       delay_length,
  input  logic              head_valid,
  input  logic [15:0]       head_start,
  input  logic [15:0]       head_end,
  output logic              head_pop,
  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [31:0]       ram_write_data,
  input  logic [31:0]       ram_read_data,
  output logic signed [7:0] sample_out,
  output logic              out_hold,
  output logic              out_window,
  output logic              filled
);

  logic [1:0] phase;

  assign phase = sample_index[1:0];

  // Word assembly
  logic [7:0] gather [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        gather[i] <= '0;
      end
    end else begin
      gather[phase] <= sample_in;
    end
  end

  // Read placement from D: the read takes the newer of the two words that
  // the next four outputs need, and the output selects within both.
  logic [7:0] read_offset;
  logic [1:0] select_offset;
  logic [10:0] lag;

  assign lag = delay_length + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= '0;
      select_offset <= '0;
    end else begin
      read_offset <= 8'd1 - 8'(lag >> 2);
      select_offset <= lag[1:0];
    end
  end

  // SRAM port
  assign ram_enable = (phase == 2'd0) || (phase == 2'd2);
  assign ram_write = (phase == 2'd0);
  assign ram_address = ram_write ? sample_index[9:2] - 8'd1 : sample_index[9:2] + read_offset;
  assign ram_write_data = {gather[3], gather[2], gather[1], gather[0]};

  // Read words, the newer straight from the macro
  logic [31:0] word_new;
  logic [31:0] word_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_new <= '0;
      word_old <= '0;
    end else begin
      word_new <= ram_read_data;
      if (phase == 2'd3) begin
        word_old <= word_new;
      end
    end
  end

  // Output index and fill
  logic [15:0] out_index;
  logic        filled_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '1;
    end else begin
      out_index <= sample_index - 16'(delay_length);
    end
  end

  assign filled_now = filled || (out_index == 16'd0);

  // Window compare
  // The signed start compare is only right within 32,767 samples of the
  // start, and a merged window can run on for longer. head_entered remembers
  // that the output has reached the head's start until the head is removed.
  logic        before_start;
  logic        head_entered;
  logic [15:0] to_end;
  logic        in_window;

  assign before_start = 1'(16'(out_index - head_start) >> 15);
  assign to_end = head_end - out_index;
  assign in_window = head_valid && (head_entered || !before_start) && !to_end[15];
  assign head_pop = head_valid && (to_end[15] || (to_end == 16'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entered <= 1'b0;
    end else begin
      head_entered <= in_window && !head_pop;
    end
  end

  // Output register
  logic [2:0]  select;
  logic [63:0] pair;

  assign select = 3'd4 + {1'b0, phase} - {1'b0, select_offset};
  assign pair = {word_new, word_old};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
      out_hold <= 1'b1;
      out_window <= 1'b0;
      filled <= 1'b0;
    end else begin
      sample_out <= filled_now ? pair[select*8 +: 8] : 8'sd0;
      out_hold <= in_window || !filled_now;
      out_window <= in_window;
      filled <= filled_now;
    end
  end

endmodule
