module stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         send_valid,
  input  logic [127:0] send_data,
  input  logic         send_first,
  input  logic         send_last,
  output logic [2:0]   out_free,
  output logic [127:0] noc_tdata,
  output logic         noc_tvalid,
  input  logic         noc_tready,
  output logic         noc_tlast,
  output logic         noc_tuser
);

  logic [129:0] entry [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [129:0] head;
  logic         fifo_empty;
  logic         output_load;
  logic         pop;
  logic         output_clock;

  assign fifo_empty = (out_free == 3'd4);

  // noc_tready is not registered, it enables the output register directly
  assign output_load = ~noc_tvalid | noc_tready;
  assign pop = output_load & ~fifo_empty;

  // fifo entries
  for (genvar index = 0; index < 4; index++) begin : gen_entry
    logic         entry_clock;
    logic [129:0] stored;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(send_valid & (write_pointer == 2'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {send_last, send_first, send_data};
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      out_free <= 3'd4;
    end else begin
      if (send_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      out_free <= out_free - {2'd0, send_valid} + {2'd0, pop};
    end
  end

  // output register
  clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    noc_tdata <= head[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_tvalid <= 1'b0;
      noc_tuser <= 1'b0;
      noc_tlast <= 1'b0;
    end else begin
      if (output_load) begin
        noc_tvalid <= ~fifo_empty;
      end
      if (pop) begin
        noc_tuser <= head[128];
        noc_tlast <= head[129];
      end
    end
  end

endmodule
