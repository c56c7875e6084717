module vdsp #(
  parameter int VREG_COUNT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  assign scan_out = '0;

  // reset distribution
  logic       sync_rst;
  logic       rst_early;
  logic       rst_seq;
  logic       rst_issue;
  logic       rst_lsu;
  logic       rst_stream_in;
  logic       rst_stream_out;
  logic       rst_csr;
  logic [7:0] rst_bank;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst  (sync_rst)
  );

  // one register per unit, kept apart so that each can sit by its unit
  // The output stream and the control registers take their reset a stage
  // earlier, level with rst_early, so that noc_tvalid and irq fall within
  // the 4 cycles after rst_n falls that the specification allows.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_early <= sync_rst;
    rst_stream_out <= sync_rst;
    rst_csr <= sync_rst;
    rst_seq <= rst_early;
    rst_issue <= rst_early;
    rst_lsu <= rst_early;
    rst_stream_in <= rst_early;
    rst_bank <= {8{rst_early}};
  end

  // sequencer and program store
  logic         start;
  logic [7:0]   start_pc;
  logic         prog_write;
  logic [7:0]   prog_addr;
  logic [127:0] prog_data;
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [127:0] store_write_data;
  // bits 92 to 87 of a bundle are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] fetch_bundle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fetch_valid;
  logic         running;
  logic         stall;
  logic         stall_request;
  logic [15:0]  lane_stall;
  logic         stall_hold_writes;

  seq u_seq (
    .clk              (clk),
    .rst              (rst_seq),
    .stall            (stall),
    .start            (start),
    .start_pc         (start_pc),
    .prog_write       (prog_write),
    .prog_addr        (prog_addr),
    .prog_data        (prog_data),
    .fetch_control    (fetch_bundle[95:93]),
    .fetch_loop_start (fetch_bundle[103:96]),
    .fetch_loop_end   (fetch_bundle[111:104]),
    .fetch_loop_count (fetch_bundle[127:112]),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .fetch_valid      (fetch_valid),
    .running          (running)
  );

  prog_store u_prog_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (fetch_bundle)
  );

  // bundle distribution
  logic [4:0][VREG_COUNT-1:0] read_select;
  logic [4:0]            bypass_alu;
  logic [4:0]            bypass_load;
  logic [4:0]            bypass_mac;
  logic [VREG_COUNT-1:0] write_request;
  logic [VREG_COUNT-1:0] write_select_alu;
  logic [VREG_COUNT-1:0] write_select_load;
  logic [VREG_COUNT-1:0] write_select_mac;
  logic [7:0]            immediate;
  logic                  immediate_select;
  logic [3:0]            alu_operation;
  logic                  alu_wide;
  logic [7:0]            mac_coefficient;
  logic                  mac_update;
  logic                  mac_accumulate;
  logic                  mac_narrow;
  logic [2:0]            ls_op;
  logic [1:0]            ls_areg;
  logic [12:0]           ls_offset;
  logic [8:0]            ls_inc;
  logic                  conflict_stall_next;
  logic [1:0]            rows_finished;
  logic                  tile_take;
  logic                  tile_release;
  logic [2:0]            out_free;
  logic                  send_valid;
  logic [127:0]          send_data;
  logic                  send_first;
  logic                  send_last;
  logic                  core_idle;
  logic                  halt_event;
  logic [3:0]            mac_shift;
  logic [15:0]           shift_select;
  logic [15:0]           shift_mask;

  issue #(
    .VREG_COUNT (VREG_COUNT)
  ) u_issue (
    .clk                 (clk),
    .rst                 (rst_issue),
    .scan_en             (scan_en),
    .start               (start),
    .running             (running),
    .fetch_valid         (fetch_valid),
    .fetch_control       (fetch_bundle[95:93]),
    .fetch_slots         (fetch_bundle[86:0]),
    .read_select         (read_select),
    .bypass_alu          (bypass_alu),
    .bypass_load         (bypass_load),
    .bypass_mac          (bypass_mac),
    .write_request       (write_request),
    .write_select_alu    (write_select_alu),
    .write_select_load   (write_select_load),
    .write_select_mac    (write_select_mac),
    .immediate           (immediate),
    .immediate_select    (immediate_select),
    .alu_operation       (alu_operation),
    .alu_wide            (alu_wide),
    .mac_coefficient     (mac_coefficient),
    .mac_update          (mac_update),
    .mac_accumulate      (mac_accumulate),
    .mac_narrow          (mac_narrow),
    .mac_shift           (mac_shift),
    .shift_select        (shift_select),
    .shift_mask          (shift_mask),
    .ls_op               (ls_op),
    .ls_areg             (ls_areg),
    .ls_offset           (ls_offset),
    .ls_inc              (ls_inc),
    .conflict_stall_next (conflict_stall_next),
    .stall               (stall),
    .stall_request       (stall_request),
    .stall_hold_writes   (stall_hold_writes),
    .rows_finished       (rows_finished),
    .tile_take           (tile_take),
    .tile_release        (tile_release),
    .out_free            (out_free),
    .send_valid          (send_valid),
    .send_first          (send_first),
    .send_last           (send_last),
    .core_idle           (core_idle),
    .halt_event          (halt_event)
  );

  // lanes
  logic              mac_signed;
  logic [127:0]      load_data;
  logic [127:0]      ls_data;
  logic [127:0]      ls_index;
  logic [15:0]       pair_carry;
  logic [15:0]       pair_borrow;
  logic [15:0]       pair_reverse_borrow;
  logic [15:0][7:0]  pair_operand;
  logic [15:0][3:0]  pair_amount;

  // lanes 2j and 2j+1 form 16-bit element j
  for (genvar index = 0; index < 16; index++) begin : gen_lane
    localparam int PARTNER = index ^ 1;

    lane #(
      .VREG_COUNT (VREG_COUNT),
      .UPPER      (index % 2 == 1)
    ) u_lane (
      .clk                    (clk),
      .scan_en                (scan_en),
      .stall_request          (stall_request),
      .read_select            (read_select),
      .bypass_alu             (bypass_alu),
      .bypass_load            (bypass_load),
      .bypass_mac             (bypass_mac),
      .write_request          (write_request),
      .write_select_alu       (write_select_alu),
      .write_select_load      (write_select_load),
      .write_select_mac       (write_select_mac),
      .immediate              (immediate),
      .immediate_select       (immediate_select),
      .alu_operation          (alu_operation),
      .alu_wide               (alu_wide),
      .mac_coefficient        (mac_coefficient),
      .mac_update             (mac_update),
      .mac_accumulate         (mac_accumulate),
      .mac_narrow             (mac_narrow),
      .shift_select           (shift_select),
      .shift_mask             (shift_mask),
      .mac_signed             (mac_signed),
      .load_byte              (load_data[8*index +: 8]),
      .store_byte             (ls_data[8*index +: 8]),
      .index_byte             (ls_index[8*index +: 8]),
      .send_byte              (send_data[8*index +: 8]),
      .partner_carry          (pair_carry[PARTNER]),
      .partner_borrow         (pair_borrow[PARTNER]),
      .partner_reverse_borrow (pair_reverse_borrow[PARTNER]),
      .partner_operand        (pair_operand[PARTNER]),
      .partner_amount         (pair_amount[PARTNER]),
      .pair_carry             (pair_carry[index]),
      .pair_borrow            (pair_borrow[index]),
      .pair_reverse_borrow    (pair_reverse_borrow[index]),
      .pair_operand           (pair_operand[index]),
      .pair_amount            (pair_amount[index]),
      .stall_copy             (lane_stall[index])
    );
  end

  // Every lane's copy of the stall register loads the same next stall as the
  // register in issue, so all of them agree from the first rising edge on.
  // They are compared at the falling edge, half a cycle after they load.
  always @(negedge clk) begin
    assert (lane_stall == {16{stall}})
      else $error("vdsp: a lane's copy of the stall differs from the stall of issue");
  end

  // load-store unit and scratchpad banks
  logic                  fill_valid;
  logic [8:0]            fill_line;
  logic [127:0]          fill_data;
  logic                  fill_ready;
  logic [7:0]            bank_read_enable;
  logic [7:0][6:0]       bank_read_row;
  logic [7:0][63:0]      bank_read_data;
  logic [7:0]            bank_write_enable;
  logic [7:0][6:0]       bank_write_row;
  logic [7:0][63:0]      bank_write_data;
  logic [7:0][7:0]       bank_write_bytes;

  lsu u_lsu (
    .clk                 (clk),
    .rst                 (rst_lsu),
    .scan_en             (scan_en),
    .stall               (stall),
    .stall_hold_writes   (stall_hold_writes),
    .ls_op               (ls_op),
    .ls_areg             (ls_areg),
    .ls_offset           (ls_offset),
    .ls_inc              (ls_inc),
    .ls_data             (ls_data),
    .ls_index            (ls_index),
    .load_data           (load_data),
    .conflict_stall_next (conflict_stall_next),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_ready          (fill_ready),
    .bank_read_enable    (bank_read_enable),
    .bank_read_row       (bank_read_row),
    .bank_read_data      (bank_read_data),
    .bank_write_enable   (bank_write_enable),
    .bank_write_row      (bank_write_row),
    .bank_write_data     (bank_write_data),
    .bank_write_bytes    (bank_write_bytes)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    spad_bank u_spad_bank (
      .clk          (clk),
      .rst          (rst_bank[bank]),
      .scan_en      (scan_en),
      .read_enable  (bank_read_enable[bank]),
      .read_row     (bank_read_row[bank]),
      .read_data    (bank_read_data[bank]),
      .write_enable (bank_write_enable[bank]),
      .write_row    (bank_write_row[bank]),
      .write_data   (bank_write_data[bank]),
      .write_bytes  (bank_write_bytes[bank])
    );
  end

  // streams and control registers
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_data;
  logic [1:0]   tile_width_code;
  logic [2:0]   tile_height_code;
  logic [11:0]  frame_lines;
  logic [8:0]   buf_base0;
  logic [8:0]   buf_base1;
  logic         release_error;
  logic         frame_end;

  stream_in u_stream_in (
    .clk              (clk),
    .rst              (rst_stream_in),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .isp_tdata        (isp_tdata),
    .isp_tvalid       (isp_tvalid),
    .isp_tready       (isp_tready),
    .isp_tlast        (isp_tlast),
    .isp_tuser        (isp_tuser),
    .core_idle        (core_idle),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_data         (reg_data),
    .prog_write       (prog_write),
    .prog_addr        (prog_addr),
    .prog_data        (prog_data),
    .fill_valid       (fill_valid),
    .fill_line        (fill_line),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .tile_width_code  (tile_width_code),
    .tile_height_code (tile_height_code),
    .frame_lines      (frame_lines),
    .buf_base0        (buf_base0),
    .buf_base1        (buf_base1),
    .tile_take        (tile_take),
    .tile_release     (tile_release),
    .rows_finished    (rows_finished),
    .release_error    (release_error),
    .frame_end        (frame_end)
  );

  stream_out u_stream_out (
    .clk        (clk),
    .rst        (rst_stream_out),
    .scan_en    (scan_en),
    .send_valid (send_valid),
    .send_data  (send_data),
    .send_first (send_first),
    .send_last  (send_last),
    .out_free   (out_free),
    .noc_tdata  (noc_tdata),
    .noc_tvalid (noc_tvalid),
    .noc_tready (noc_tready),
    .noc_tlast  (noc_tlast),
    .noc_tuser  (noc_tuser)
  );

  csr u_csr (
    .clk              (clk),
    .rst              (rst_csr),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_data         (reg_data),
    .halt_event       (halt_event),
    .release_error    (release_error),
    .frame_end        (frame_end),
    .start            (start),
    .start_pc         (start_pc),
    .mac_shift        (mac_shift),
    .mac_signed       (mac_signed),
    .tile_width_code  (tile_width_code),
    .tile_height_code (tile_height_code),
    .frame_lines      (frame_lines),
    .buf_base0        (buf_base0),
    .buf_base1        (buf_base1),
    .irq              (irq)
  );

endmodule
