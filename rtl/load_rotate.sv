module load_rotate (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [183:0] words,
  input  logic [2:0]   offset,
  output logic [127:0] load_data
);

  logic                stall_previous;
  logic                hold_clk;
  logic                mem_clk;
  logic [183:0]        hold_words;
  logic [2:0]          hold_offset;
  logic [183:0]        mem_words;
  logic [2:0]          mem_offset;

  always_ff @(posedge clk) begin
    if (rst)
      stall_previous <= 1'b0;
    else
      stall_previous <= stall;
  end

  // The hold register takes the bank data of the bundle in MEM on the first
  // edge of a stall, because the banks are read again while the core waits.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((stall && !stall_previous) || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_words <= '0;
      hold_offset <= '0;
    end else begin
      hold_words <= words;
      hold_offset <= offset;
    end
  end

  // mem register
  clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (!stall || rst),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      mem_words <= '0;
      mem_offset <= '0;
    end else if (stall_previous) begin
      mem_words <= hold_words;
      mem_offset <= hold_offset;
    end else begin
      mem_words <= words;
      mem_offset <= offset;
    end
  end

  // byte rotate
  always_comb begin
    for (int i = 0; i < 16; i++)
      load_data[8 * i +: 8] = mem_words[8 * (i + 32'(mem_offset)) +: 8];
  end

endmodule
