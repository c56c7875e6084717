module issue #(
  parameter int VREG_COUNT = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic                       running,
  input  logic                       fetch_valid,
  input  logic [2:0]                 fetch_control,
  input  logic [86:0]                fetch_slots,
  output logic [4:0][VREG_COUNT-1:0] read_select,
  output logic [4:0]                 bypass_alu,
  output logic [4:0]                 bypass_load,
  output logic [4:0]                 bypass_mac,
  output logic [VREG_COUNT-1:0]      write_request,
  output logic [VREG_COUNT-1:0]      write_select_alu,
  output logic [VREG_COUNT-1:0]      write_select_load,
  output logic [VREG_COUNT-1:0]      write_select_mac,
  output logic [7:0]                 immediate,
  output logic                       immediate_select,
  output logic [3:0]                 alu_operation,
  output logic                       alu_wide,
  output logic [7:0]                 mac_coefficient,
  output logic                       mac_update,
  output logic                       mac_accumulate,
  output logic                       mac_narrow,
  input  logic [3:0]                 mac_shift,
  output logic [15:0]                shift_select,
  output logic [15:0]                shift_mask,
  output logic [2:0]                 ls_op,
  output logic [1:0]                 ls_areg,
  output logic [12:0]                ls_offset,
  output logic [8:0]                 ls_inc,
  input  logic                       conflict_stall_next,
  output logic                       stall,
  output logic                       stall_request,
  output logic                       stall_hold_writes,
  input  logic [1:0]                 rows_finished,
  output logic                       tile_take,
  output logic                       tile_release,
  input  logic [2:0]                 out_free,
  output logic                       send_valid,
  output logic                       send_first,
  output logic                       send_last,
  output logic                       core_idle,
  output logic                       halt_event
);

  localparam int MAC_SOURCE = 0;
  localparam int ALU_A = 1;
  localparam int ALU_B = 2;
  localparam int STORE_DATA = 3;
  localparam int INDEX = 4;

  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] MAC = 3'd1;
  localparam logic [2:0] NMUL = 3'd3;
  localparam logic [2:0] NARROW = 3'd4;
  localparam logic [3:0] ALU_NOP = 4'd0;
  localparam logic [3:0] SEND = 4'd14;
  localparam logic [2:0] LD = 3'd1;
  localparam logic [2:0] GATHER = 3'd3;

  logic stage_clk;
  logic bundle_clk;

  // Reset passes the stage gate so that the synchronous reset of the
  // gated registers takes effect whatever the stall.
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (!stall && fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  // bundle register
  logic [2:0]  bundle_control;
  logic [86:0] bundle;
  logic        bundle_valid;

  always_ff @(posedge bundle_clk) begin
    bundle_control <= fetch_control;
    bundle <= fetch_slots;
  end

  always_ff @(posedge stage_clk) begin
    if (rst)
      bundle_valid <= 1'b0;
    else
      bundle_valid <= fetch_valid;
  end

  // bundle fields
  logic [2:0] control;
  logic [4:0] mac_destination;
  logic [7:0] mac_coefficient_field;
  logic [4:0] mac_source;
  logic [2:0] mac_operation;
  logic [7:0] alu_immediate;
  logic       alu_immediate_select;
  logic [4:0] alu_destination;
  logic [4:0] alu_b;
  logic [4:0] alu_a;
  logic       alu_wide_field;
  logic [3:0] alu_operation_field;
  logic [8:0] ls_increment;
  logic [12:0] ls_offset_field;
  logic [4:0] ls_index;
  logic [4:0] ls_register;
  logic [1:0] ls_address_register;
  logic [2:0] ls_operation;

  assign control = bundle_control;
  assign mac_destination = bundle[86:82];
  assign mac_coefficient_field = bundle[81:74];
  assign mac_source = bundle[73:69];
  assign mac_operation = bundle[68:66];
  assign alu_immediate = bundle[65:58];
  assign alu_immediate_select = bundle[57];
  assign alu_destination = bundle[56:52];
  assign alu_b = bundle[51:47];
  assign alu_a = bundle[46:42];
  assign alu_wide_field = bundle[41];
  assign alu_operation_field = bundle[40:37];
  assign ls_increment = bundle[36:28];
  assign ls_offset_field = bundle[27:15];
  assign ls_index = bundle[14:10];
  assign ls_register = bundle[9:5];
  assign ls_address_register = bundle[4:3];
  assign ls_operation = bundle[2:0];

  // decode
  logic [4:0][4:0] source_address;
  logic            decode_alu_write;
  logic            decode_load_write;
  logic            decode_mac_write;
  logic            decode_mac_update;

  assign source_address[MAC_SOURCE] = mac_source;
  assign source_address[ALU_A] = alu_a;
  assign source_address[ALU_B] = alu_b;
  assign source_address[STORE_DATA] = ls_register;
  assign source_address[INDEX] = ls_index;

  assign decode_alu_write = bundle_valid && alu_operation_field != ALU_NOP && alu_operation_field != SEND
    && 32'(alu_destination) < VREG_COUNT;
  assign decode_load_write = bundle_valid && (ls_operation == LD || ls_operation == GATHER)
    && 32'(ls_register) < VREG_COUNT;
  assign decode_mac_write = bundle_valid && (mac_operation == NMUL || mac_operation == NARROW)
    && 32'(mac_destination) < VREG_COUNT;
  assign decode_mac_update = bundle_valid && mac_operation >= MAC && mac_operation <= NARROW;

  // write port pipelines
  // Stage n holds the bundle issued n cycles ago, so the alu port writes
  // from stage 1 and the load and mac ports from stage 5.
  logic       issue_valid;
  logic       issue_alu_write;
  logic [4:0] issue_alu_destination;
  logic [4:0] issue_mac_destination;
  logic [4:0] issue_load_destination;
  logic [3:0] load_write;
  logic [3:0][4:0] load_destination;
  logic [3:0] mac_write;
  logic [3:0][4:0] mac_destination_stage;
  logic [5:1] stage_valid;

  // read selects and bypass, computed a cycle ahead against the writes that
  // land in the reader's rd cycle, one-hot with the port priority applied
  logic [4:0]                  next_bypass_alu;
  logic [4:0]                  next_bypass_load;
  logic [4:0]                  next_bypass_mac;
  logic [4:0][VREG_COUNT-1:0]  next_read_select;

  for (genvar port = 0; port < 5; port++) begin : gen_read_port
    logic alu_hit;
    logic load_hit;
    logic mac_hit;

    assign alu_hit = issue_alu_write && issue_alu_destination == source_address[port];
    assign load_hit = load_write[3] && load_destination[3] == source_address[port];
    assign mac_hit = mac_write[3] && mac_destination_stage[3] == source_address[port];
    assign next_bypass_alu[port] = alu_hit;
    assign next_bypass_load[port] = load_hit && !alu_hit;
    assign next_bypass_mac[port] = mac_hit && !alu_hit && !load_hit;

    for (genvar entry = 0; entry < VREG_COUNT; entry++) begin : gen_entry
      assign next_read_select[port][entry] = !alu_hit && !load_hit && !mac_hit && source_address[port] == 5'(entry);
    end
  end

  // rd stage registers
  logic       issue_send;
  logic       issue_first;
  logic       issue_last;
  logic       issue_wait;
  logic       issue_release;
  logic       issue_load_write;
  logic       issue_mac_write;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_alu_write <= 1'b0;
      issue_load_write <= 1'b0;
      issue_mac_write <= 1'b0;
      issue_send <= 1'b0;
      issue_wait <= 1'b0;
      issue_release <= 1'b0;
      alu_operation <= ALU_NOP;
      mac_update <= 1'b0;
      mac_accumulate <= 1'b0;
      mac_narrow <= 1'b0;
      ls_op <= '0;
      bypass_alu <= '0;
      bypass_load <= '0;
      bypass_mac <= '0;
      read_select <= '0;
    end else begin
      issue_valid <= bundle_valid;
      issue_alu_write <= decode_alu_write;
      issue_load_write <= decode_load_write;
      issue_mac_write <= decode_mac_write;
      issue_send <= bundle_valid && alu_operation_field == SEND;
      issue_wait <= bundle_valid && control == WAIT;
      issue_release <= bundle_valid && control == RELEASE;
      alu_operation <= bundle_valid ? alu_operation_field : ALU_NOP;
      mac_update <= decode_mac_update;
      mac_accumulate <= bundle_valid && mac_operation == MAC;
      mac_narrow <= bundle_valid && (mac_operation == NMUL || mac_operation == NARROW);
      ls_op <= bundle_valid ? ls_operation : 3'd0;
      bypass_alu <= next_bypass_alu;
      bypass_load <= next_bypass_load;
      bypass_mac <= next_bypass_mac;
      read_select <= next_read_select;
    end
  end

  // a narrow clears the accumulator by a zero product
  always_ff @(posedge stage_clk) begin
    issue_load_destination <= ls_register;
    immediate <= alu_immediate;
    immediate_select <= alu_immediate_select;
    alu_wide <= alu_wide_field;
    mac_coefficient <= mac_operation == NARROW ? 8'd0 : mac_coefficient_field;
    ls_areg <= ls_address_register;
    ls_offset <= ls_offset_field;
    ls_inc <= ls_increment;
    issue_alu_destination <= alu_destination;
    issue_mac_destination <= mac_destination;
    issue_first <= alu_immediate[0];
    issue_last <= alu_immediate[1];
  end

  // stages 1 to 5
  logic [VREG_COUNT-1:0] alu_write_onehot;
  logic [VREG_COUNT-1:0] load_write_onehot;
  logic [VREG_COUNT-1:0] mac_write_onehot;
  logic                  execute_send;
  logic                  execute_first;
  logic                  execute_last;
  logic                  address_wait;
  logic                  address_release;
  logic                  bank_wait;
  logic                  bank_release;

  // register file write selects, one-hot with the alu port first, then
  // load, then mac
  logic [VREG_COUNT-1:0] next_alu_write;
  logic [VREG_COUNT-1:0] next_load_write;
  logic [VREG_COUNT-1:0] next_mac_write;

  always_comb begin
    for (int entry = 0; entry < VREG_COUNT; entry++) begin
      next_alu_write[entry] = issue_alu_write && issue_alu_destination == 5'(entry);
      next_load_write[entry] = load_write[3] && load_destination[3] == 5'(entry);
      next_mac_write[entry] = mac_write[3] && mac_destination_stage[3] == 5'(entry);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= '0;
      load_write <= '0;
      mac_write <= '0;
      alu_write_onehot <= '0;
      load_write_onehot <= '0;
      mac_write_onehot <= '0;
      execute_send <= 1'b0;
      address_wait <= 1'b0;
      address_release <= 1'b0;
      bank_wait <= 1'b0;
      bank_release <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_valid};
      load_write <= {load_write[2:0], issue_load_write};
      mac_write <= {mac_write[2:0], issue_mac_write};
      alu_write_onehot <= next_alu_write;
      load_write_onehot <= next_load_write & ~next_alu_write;
      mac_write_onehot <= next_mac_write & ~next_alu_write & ~next_load_write;
      execute_send <= issue_send;
      address_wait <= issue_wait;
      address_release <= issue_release;
      bank_wait <= address_wait;
      bank_release <= address_release;
    end
  end

  always_ff @(posedge stage_clk) begin
    load_destination <= {load_destination[2:0], issue_load_destination};
    mac_destination_stage <= {mac_destination_stage[2:0], issue_mac_destination};
    execute_first <= issue_first;
    execute_last <= issue_last;
  end

  // register file writes
  assign write_select_alu = alu_write_onehot;
  assign write_select_load = load_write_onehot;
  assign write_select_mac = mac_write_onehot;
  // Each lane masks the request with its own copy of the stall.
  assign write_request = alu_write_onehot | load_write_onehot | mac_write_onehot;

  // narrowing shift, static while a program runs
  always_comb begin
    for (int amount = 0; amount < 16; amount++) begin
      shift_select[amount] = mac_shift == 4'(amount);
      shift_mask[amount] = 4'(amount) >= mac_shift;
    end
  end

  // stall requests, each from the state the next cycle will hold
  logic next_execute_send;
  logic send_push;
  logic fifo_stall_next;
  logic next_bank_wait;
  logic wait_stall_next;

  assign next_execute_send = stall ? execute_send : issue_send;
  assign send_push = execute_send && !stall;
  assign fifo_stall_next = next_execute_send && (out_free == 3'd0 || (out_free == 3'd1 && send_push));

  assign next_bank_wait = stall ? bank_wait : address_wait;
  assign wait_stall_next = next_bank_wait && (rows_finished == 2'd0 || (rows_finished == 2'd1 && tile_take));

  // The next stall, reset included, for the copy that each lane keeps.
  assign stall_request = !rst && (conflict_stall_next || wait_stall_next || fifo_stall_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_hold_writes <= 1'b0;
    end else begin
      stall_hold_writes <= wait_stall_next || fifo_stall_next;
    end
    stall <= stall_request;
  end

  // stream side
  assign tile_take = bank_wait && !stall;
  assign tile_release = bank_release && !stall;
  assign send_valid = send_push;
  assign send_first = execute_first;
  assign send_last = execute_last;

  // idle and halt
  logic next_idle;

  assign next_idle = !start && !running && !fetch_valid && !bundle_valid && !issue_valid && stage_valid == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b1;
      halt_event <= 1'b0;
    end else begin
      core_idle <= next_idle;
      halt_event <= next_idle && !core_idle;
    end
  end

endmodule
