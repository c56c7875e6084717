module seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         start,
  input  logic [7:0]   start_pc,
  input  logic         prog_write,
  input  logic [7:0]   prog_addr,
  input  logic [127:0] prog_data,
  input  logic [2:0]   fetch_control,
  input  logic [7:0]   fetch_loop_start,
  input  logic [7:0]   fetch_loop_end,
  input  logic [15:0]  fetch_loop_count,
  output logic         store_enable,
  output logic         store_write,
  output logic [7:0]   store_address,
  output logic [127:0] store_write_data,
  output logic         fetch_valid,
  output logic         running
);

  localparam logic [2:0] LOOP = 3'd1;
  localparam logic [2:0] HALT = 3'd4;

  logic [7:0]       pc;
  logic [1:0]       depth;
  logic [2:0][7:0]  loop_start;
  logic [2:0][7:0]  loop_end;
  logic [2:0][15:0] loop_count;
  logic [2:0]       loop_last;

  // program store port, shared with program loads while idle
  assign store_enable = prog_write || (running && !stall);
  assign store_write = prog_write;
  assign store_address = prog_write ? prog_addr : pc;
  assign store_write_data = prog_data;

  // f2: loop and halt decode straight from the macro output
  logic loop_open;
  logic halt;

  assign loop_open = fetch_valid && fetch_control == LOOP;
  assign halt = fetch_valid && fetch_control == HALT;

  // A LOOP is judged against the loops open at its own bundle, which is
  // depth here, and not against kept_depth of the bundle after it.

  // f1: next pc
  // The innermost open loop decides first. A loop that ends here on its last
  // iteration closes and hands the decision to the loop around it.
  logic [7:0] next_pc;
  logic [1:0] kept_depth;
  logic [2:0] loop_back;
  logic       searching;

  always_comb begin
    next_pc = pc + 8'd1;
    kept_depth = depth;
    loop_back = '0;
    searching = 1'b1;
    for (int level = 2; level >= 0; level--) begin
      if (searching && level < int'(depth)) begin
        if (pc != loop_end[level]) begin
          searching = 1'b0;
        end else if (!loop_last[level]) begin
          next_pc = loop_start[level];
          loop_back[level] = 1'b1;
          searching = 1'b0;
        end else begin
          kept_depth = 2'(level);
        end
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      fetch_valid <= 1'b0;
      depth <= '0;
    end else if (start && !running) begin
      running <= 1'b1;
      fetch_valid <= 1'b0;
      depth <= '0;
    end else if (!stall) begin
      fetch_valid <= running && !halt;
      if (halt)
        running <= 1'b0;
      if (running) begin
        if (loop_open && depth != 2'd3)
          depth <= kept_depth + 2'd1;
        else
          depth <= kept_depth;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running)
      pc <= start_pc;
    else if (running && !stall)
      pc <= next_pc;
  end

  // loop registers
  logic [15:0] first_count;

  assign first_count = fetch_loop_count == 16'd0 ? 16'd1 : fetch_loop_count;

  for (genvar level = 0; level < 3; level++) begin : gen_level
    logic push;

    assign push = running && !stall && loop_open && depth != 2'd3 && kept_depth == 2'(level);

    always_ff @(posedge clk) begin
      if (push) begin
        loop_start[level] <= fetch_loop_start;
        loop_end[level] <= fetch_loop_end;
        loop_count[level] <= first_count;
        loop_last[level] <= first_count == 16'd1;
      end else if (running && !stall && loop_back[level]) begin
        loop_count[level] <= loop_count[level] - 16'd1;
        loop_last[level] <= loop_count[level] == 16'd2;
      end
    end
  end

endmodule
