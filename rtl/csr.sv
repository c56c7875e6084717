module csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_data,
  input  logic        halt_event,
  input  logic        release_error,
  input  logic        frame_end,
  output logic        start,
  output logic [7:0]  start_pc,
  output logic [3:0]  mac_shift,
  output logic        mac_signed,
  output logic [1:0]  tile_width_code,
  output logic [2:0]  tile_height_code,
  output logic [11:0] frame_lines,
  output logic [8:0]  buf_base0,
  output logic [8:0]  buf_base1,
  output logic        irq
);

  logic       write_start;
  logic       write_mac;
  logic       write_tile;
  logic       write_frame;
  logic       write_base0;
  logic       write_base1;
  logic       write_enable;
  logic       write_clear;
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic [2:0] irq_status_next;

  // address decode
  assign write_start = reg_write & (reg_addr == 8'h00);
  assign write_mac = reg_write & (reg_addr == 8'h01);
  assign write_tile = reg_write & (reg_addr == 8'h02);
  assign write_frame = reg_write & (reg_addr == 8'h03);
  assign write_base0 = reg_write & (reg_addr == 8'h04);
  assign write_base1 = reg_write & (reg_addr == 8'h05);
  assign write_enable = reg_write & (reg_addr == 8'h06);
  assign write_clear = reg_write & (reg_addr == 8'h80);

  // start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      start_pc <= 8'd0;
    end else begin
      start <= write_start;
      if (write_start) begin
        start_pc <= reg_data[7:0];
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_shift <= 4'd0;
      mac_signed <= 1'b0;
      tile_width_code <= 2'd0;
      tile_height_code <= 3'd0;
      frame_lines <= 12'd0;
      buf_base0 <= 9'd0;
      buf_base1 <= 9'd0;
      irq_enable <= 3'd0;
    end else begin
      if (write_mac) begin
        mac_shift <= reg_data[3:0];
        mac_signed <= reg_data[4];
      end
      if (write_tile) begin
        tile_width_code <= (reg_data[1:0] == 2'd3) ? 2'd2 : reg_data[1:0];
        tile_height_code <= (reg_data[6:4] == 3'd7) ? 3'd6 : reg_data[6:4];
      end
      if (write_frame) begin
        frame_lines <= reg_data[11:0];
      end
      if (write_base0) begin
        buf_base0 <= reg_data[8:0];
      end
      if (write_base1) begin
        buf_base1 <= reg_data[8:0];
      end
      if (write_enable) begin
        irq_enable <= reg_data[2:0];
      end
    end
  end

  // interrupt status, a set wins over a clear
  assign irq_set = {frame_end, release_error, halt_event};
  assign irq_clear = write_clear ? reg_data[2:0] : 3'd0;
  assign irq_status_next = irq_set | (irq_status & ~irq_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
