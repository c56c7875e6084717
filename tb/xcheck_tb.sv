`timescale 1ns/1ps

module xcheck_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] isp_tdata = 'x;
  logic         isp_tvalid = 1'b0;
  logic         isp_tlast = 1'bx;
  logic [1:0]   isp_tuser = 'x;
  logic         noc_tready = 1'b1;
  logic         isp_tready;
  logic [127:0] noc_tdata;
  logic         noc_tvalid;
  logic         noc_tlast;
  logic         noc_tuser;
  logic         irq;
  logic [15:0]  scan_out;
  int           errors = 0;
  int           cycle = 0;

  vdsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .irq(irq),
    .isp_tdata(isp_tdata),
    .isp_tvalid(isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(isp_tlast),
    .isp_tuser(isp_tuser),
    .noc_tdata(noc_tdata),
    .noc_tvalid(noc_tvalid),
    .noc_tready(noc_tready),
    .noc_tlast(noc_tlast),
    .noc_tuser(noc_tuser)
  );

  always #0.5555 clk = !clk;

  // control outputs from the fifth edge of the reset on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 5 && ^{isp_tready, noc_tvalid, irq} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("cycle %0d: control output unknown: isp_tready %b noc_tvalid %b irq %b", cycle, isp_tready, noc_tvalid, irq);
    end
  end

  // a beat of random pixels after reset, with known flags
  task automatic offer(input logic [1:0] user, input logic last);
    int waited = 0;
    isp_tdata <= {$urandom, $urandom, $urandom, $urandom};
    isp_tuser <= user;
    isp_tlast <= last;
    isp_tvalid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (isp_tready !== 1'b1 && waited < 100);
    if (isp_tready !== 1'b1) begin
      errors = errors + 1;
      $display("cycle %0d: beat not taken within 100 cycles, isp_tready %b", cycle, isp_tready);
    end
    isp_tvalid <= 1'b0;
    isp_tdata <= 'x;
    isp_tuser <= 'x;
    isp_tlast <= 1'bx;
  endtask

  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    offer(2'd1, 1'b0);
    offer(2'd0, 1'b1);
    offer(2'd3, 1'b1);
    repeat (200) @(posedge clk);
    if (errors == 0)
      $display("XCHECK PASS: %0d cycles, every control output known after reset", cycle);
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end
endmodule
