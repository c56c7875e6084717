module stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic [127:0] isp_tdata,
  input  logic         isp_tvalid,
  output logic         isp_tready,
  input  logic         isp_tlast,
  input  logic [1:0]   isp_tuser,
  input  logic         core_idle,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_data,
  output logic         prog_write,
  output logic [7:0]   prog_addr,
  output logic [127:0] prog_data,
  output logic         fill_valid,
  output logic [8:0]   fill_line,
  output logic [127:0] fill_data,
  input  logic         fill_ready,
  input  logic [1:0]   tile_width_code,
  input  logic [2:0]   tile_height_code,
  input  logic [11:0]  frame_lines,
  input  logic [8:0]   buf_base0,
  input  logic [8:0]   buf_base1,
  input  logic         tile_take,
  input  logic         tile_release,
  output logic [1:0]   rows_finished,
  output logic         release_error,
  output logic         frame_end
);

  logic [130:0] skid [2];
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         push;
  logic         pop;

  logic [130:0] head;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic         head_last;
  logic         head_pixel;
  logic         head_payload;
  logic         head_header;
  logic [1:0]   header_type;

  logic         packet_open;
  logic [1:0]   packet_type;
  logic [8:0]   packet_address;
  logic         payload_taken;
  logic         table_address;
  logic         clear_address;
  logic         new_table;
  logic         new_register;
  logic         new_program;
  logic         new_scratchpad;
  logic         new_start;
  logic         new_command;
  logic         start_pending;
  logic         core_free;
  logic         gate_open;
  logic         header_wait;
  logic         payload_wait;
  logic         decode_advance;

  logic         command_pixel;
  logic         command_table;
  logic         command_register;
  logic         command_program;
  logic         command_scratchpad;
  logic         command_start;
  logic         command_clock;
  logic         command_frame_start;
  logic         command_line_end;
  logic [8:0]   command_address;
  logic [127:0] command_data;
  logic         command_hold;

  logic         fill_hold;
  logic         fill_busy;
  logic         roi_busy;

  // input skid buffer
  assign push = isp_tvalid & isp_tready;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar index = 0; index < 2; index++) begin : gen_skid
    logic         entry_clock;
    logic [130:0] stored;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(push & (skid_write_pointer == 1'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {isp_tlast, isp_tuser, isp_tdata};
    end

    assign skid[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
    end
  end

  // rst_early clears isp_tready one cycle before this unit enters reset,
  // so no beat is taken by logic in reset
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      isp_tready <= 1'b0;
    end else begin
      isp_tready <= (skid_count_next != 2'd2);
    end
  end

  // beat decode
  assign head = skid[skid_read_pointer];
  assign head_valid = (skid_count != 2'd0);
  assign head_data = head[127:0];
  assign head_user = head[129:128];
  assign head_last = head[130];
  assign head_pixel = head_valid & ~head_user[1];
  assign head_payload = head_valid & (head_user == 2'd2);
  assign head_header = head_valid & (head_user == 2'd3);
  assign header_type = head_data[1:0];

  assign payload_taken = head_payload & packet_open;
  assign table_address = (head_data[7:6] == 2'b01);
  assign clear_address = (head_data[7:0] == 8'h80);
  assign new_table = payload_taken & ~packet_type[1] & table_address;
  assign new_register = payload_taken & (((packet_type == 2'd1) & ~table_address)
                                         | ((packet_type == 2'd0) & clear_address));
  assign new_program = payload_taken & (packet_type == 2'd2);
  assign new_scratchpad = payload_taken & (packet_type == 2'd3);
  assign new_start = payload_taken & (packet_type == 2'd1) & (head_data[7:0] == 8'h00);
  assign new_command = head_pixel | new_table | new_register | new_program | new_scratchpad;

  // held packets wait at the header for an idle core and a fill pipeline that is
  // empty or holds only a pixel beat that waits for a free buffer,
  // and the beats behind a START in its packet wait until its program has halted
  assign roi_busy = command_pixel | command_table | command_scratchpad | fill_busy;
  assign core_free = core_idle & ~start_pending & ~command_start;
  assign gate_open = core_free & ~roi_busy;
  assign header_wait = head_header & (header_type != 2'd0) & ~gate_open;
  assign payload_wait = payload_taken & (packet_type == 2'd1) & ~core_free;
  assign command_hold = (command_pixel | command_table | command_scratchpad) & fill_hold;
  assign decode_advance = ~command_hold;
  assign pop = head_valid & decode_advance & ~header_wait & ~payload_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_type <= 2'd0;
      packet_address <= 9'd0;
    end else if (pop) begin
      if (head_header) begin
        packet_open <= ~head_last;
        packet_type <= header_type;
        packet_address <= head_data[24:16];
      end else if (head_pixel) begin
        packet_open <= 1'b0;
      end else if (payload_taken) begin
        packet_open <= ~head_last;
        packet_address <= packet_address + 9'd1;
      end
    end
  end

  // core_idle falls a few cycles after a START write, so held headers
  // wait until it has been seen low
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (command_start) begin
      start_pending <= 1'b1;
    end else if (~core_idle) begin
      start_pending <= 1'b0;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (rst) begin
      command_pixel <= 1'b0;
      command_table <= 1'b0;
      command_register <= 1'b0;
      command_program <= 1'b0;
      command_scratchpad <= 1'b0;
      command_start <= 1'b0;
    end else if (decode_advance) begin
      command_pixel <= pop & head_pixel;
      command_table <= pop & new_table;
      command_register <= pop & new_register;
      command_program <= pop & new_program;
      command_scratchpad <= pop & new_scratchpad;
      command_start <= pop & new_start;
    end
  end

  clock_gate u_command_clock_gate (
    .clk(clk),
    .enable(pop & new_command),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_frame_start <= head_user[0];
    command_line_end <= head_last;
    command_address <= packet_address;
    command_data <= head_data;
  end

  // register and program writes
  assign reg_write = command_register;
  assign reg_addr = command_data[7:0];
  assign reg_data = command_data[63:32];
  assign prog_write = command_program;
  assign prog_addr = command_address[7:0];
  assign prog_data = command_data;

  roi_fill u_roi_fill (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_pixel(command_pixel),
    .beat_table(command_table),
    .beat_scratchpad(command_scratchpad),
    .beat_frame_start(command_frame_start),
    .beat_line_end(command_line_end),
    .beat_scratchpad_line(command_address),
    .beat_data(command_data),
    .hold(fill_hold),
    .busy(fill_busy),
    .tile_width_code(tile_width_code),
    .tile_height_code(tile_height_code),
    .frame_lines(frame_lines),
    .buf_base0(buf_base0),
    .buf_base1(buf_base1),
    .tile_take(tile_take),
    .tile_release(tile_release),
    .rows_finished(rows_finished),
    .release_error(release_error),
    .frame_end(frame_end),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_ready(fill_ready)
  );

endmodule
