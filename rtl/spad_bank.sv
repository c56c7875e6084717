module spad_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_bytes
);

  logic        request_clk;
  logic        request_enable;
  logic [6:0]  request_row;
  logic [63:0] request_data;
  logic [7:0]  request_bytes;
  logic [63:0] request_mask;

  // write request registers at the bank
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      request_enable <= 1'b0;
    else
      request_enable <= write_enable;
  end

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_row <= '0;
      request_data <= '0;
      request_bytes <= '0;
    end else begin
      request_row <= write_row;
      request_data <= write_data;
      request_bytes <= write_bytes;
    end
  end

  // one net per byte drives its eight mask pins
  always_comb begin
    for (int b = 0; b < 8; b++)
      request_mask[8 * b +: 8] = {8{request_bytes[b]}};
  end

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (request_enable),
    .waddr_in  (request_row),
    .wdata_in  (request_data),
    .wmask_in  (request_mask)
  );

endmodule
