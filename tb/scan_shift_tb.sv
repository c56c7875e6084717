`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int RUN = 24;
  localparam int PATTERN = 4 * RUN;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         isp_tready;
  logic [127:0] noc_tdata;
  logic         noc_tvalid;
  logic         noc_tlast;
  logic         noc_tuser;
  logic         irq;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int errors [CHAINS];

  // shift mode: test clocks through every gate, reset left to the tester
  vdsp dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .isp_tdata(128'd0),
    .isp_tvalid(1'b0),
    .isp_tready(isp_tready),
    .isp_tlast(1'b0),
    .isp_tuser(2'd0),
    .noc_tdata(noc_tdata),
    .noc_tvalid(noc_tvalid),
    .noc_tready(1'b0),
    .noc_tlast(noc_tlast),
    .noc_tuser(noc_tuser)
  );

  // 100 MHz shift clock, rising at 5 ns plus every 10 ns
  always #5 clk = !clk;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= table");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) != 3 || chain != k)
        $fatal(1, "%s: line %0d unreadable", path, k + 1);
      length[k] = chain_length;
      inverting[k] = chain_inverting;
    end
    $fclose(file);
  endtask

  // a run of ones, a run of zeros, then a pseudo-random stream of its own per chain
  task automatic make_patterns();
    int seed;
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      seed = k + 1;
      for (int i = 0; i < PATTERN; i++) begin
        value = $random(seed);
        pattern[k][i] = i < RUN ? 1'b1 : i < 2 * RUN ? 1'b0 : value[9];
      end
    end
  endtask

  // Up to cycle length - 1 the chain still holds its unknown start state, so
  // scan_out must be X. From then on it carries the pattern in order.
  task automatic compare(input int cycle);
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0 || cycle >= length[k] + PATTERN)
        continue;
      expected = cycle < length[k] ? 1'bx : pattern[k][cycle - length[k]] ^ inverting[k];
      if (scan_out[k] !== expected) begin
        errors[k]++;
        if (errors[k] <= 3)
          $display("cycle %0d: chain %0d scan_out expected %b, got %b", cycle, k, expected, scan_out[k]);
      end
    end
  endtask

  initial begin
    int cycles;
    read_chains();
    make_patterns();
    cycles = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] + PATTERN > cycles)
        cycles = length[k] + PATTERN;

    // sample and drive 4 ns before each rising edge
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      compare(cycle);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = cycle < PATTERN ? pattern[k][cycle] : 1'b0;
      #10;
    end

    for (int k = 0; k < CHAINS; k++)
      if (length[k] != 0)
        $display("chain %0d length %0d %s", k, length[k], errors[k] == 0 ? "pass" : "FAIL");
    $display("SHIFT DONE after %0d cycles", cycles);
    $finish;
  end
endmodule
