`timescale 1ns/1ps

module vdsp_vreg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         irq,
  input  logic [127:0] isp_tdata,
  input  logic         isp_tvalid,
  output logic         isp_tready,
  input  logic         isp_tlast,
  input  logic [1:0]   isp_tuser,
  output logic [127:0] noc_tdata,
  output logic         noc_tvalid,
  input  logic         noc_tready,
  output logic         noc_tlast,
  output logic         noc_tuser
);

  vdsp #(
    .VREG_COUNT (`BENCH_VREG_COUNT)
  ) u_vdsp (.*);

endmodule
