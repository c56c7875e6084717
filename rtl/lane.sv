module lane #(
  parameter int VREG_COUNT = 16,
  parameter bit UPPER = 1'b0
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       stall_request,
  input  logic [4:0][VREG_COUNT-1:0] read_select,
  input  logic [4:0]                 bypass_alu,
  input  logic [4:0]                 bypass_load,
  input  logic [4:0]                 bypass_mac,
  input  logic [VREG_COUNT-1:0]      write_request,
  input  logic [VREG_COUNT-1:0]      write_select_alu,
  input  logic [VREG_COUNT-1:0]      write_select_load,
  input  logic [VREG_COUNT-1:0]      write_select_mac,
  input  logic [7:0]                 immediate,
  input  logic                       immediate_select,
  input  logic [3:0]                 alu_operation,
  input  logic                       alu_wide,
  input  logic [7:0]                 mac_coefficient,
  input  logic                       mac_update,
  input  logic                       mac_accumulate,
  input  logic                       mac_narrow,
  input  logic [15:0]                shift_select,
  input  logic [15:0]                shift_mask,
  input  logic                       mac_signed,
  input  logic [7:0]                 load_byte,
  output logic [7:0]                 store_byte,
  output logic [7:0]                 index_byte,
  output logic [7:0]                 send_byte,
  input  logic                       partner_carry,
  input  logic                       partner_borrow,
  input  logic                       partner_reverse_borrow,
  input  logic [7:0]                 partner_operand,
  input  logic [3:0]                 partner_amount,
  output logic                       pair_carry,
  output logic                       pair_borrow,
  output logic                       pair_reverse_borrow,
  output logic [7:0]                 pair_operand,
  output logic [3:0]                 pair_amount,
  output logic                       stall_copy
);

  localparam int MAC_SOURCE = 0;
  localparam int ALU_A = 1;
  localparam int ALU_B = 2;
  localparam int STORE_DATA = 3;
  localparam int INDEX = 4;

  logic                  stall;
  logic [VREG_COUNT-1:0] write_enable;
  logic                  stage_clk;
  logic [4:0][7:0]       read_data;
  logic [7:0]            alu_result;
  logic [7:0]            mac_result;
  logic [7:0]            load_result;
  logic [7:0]            operand_a;
  logic [7:0]            operand_b;
  logic [3:0]            operation;
  logic                  wide;
  logic [7:0]            lane_immediate;

  // The lane's own copy of the stall register of issue, kept so that it sits
  // in the lane's column by the clock-gate enables that it drives, instead of
  // one register in the spine driving every lane across the core.
  (* keep *)
  always_ff @(posedge clk) begin
    stall <= stall_request;
  end

  assign write_enable = stall ? '0 : write_request;
  assign stall_copy = stall;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // register file slice
  vrf #(
    .VREG_COUNT (VREG_COUNT)
  ) u_vrf (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_select_alu  (write_select_alu),
    .write_select_load (write_select_load),
    .write_select_mac  (write_select_mac),
    .alu_result        (alu_result),
    .load_result       (load_result),
    .mac_result        (mac_result),
    .read_select       (read_select),
    .bypass_alu        (bypass_alu),
    .bypass_load       (bypass_load),
    .bypass_mac        (bypass_mac),
    .read_data         (read_data)
  );

  // operand registers
  // The immediate is zero-extended in a 16-bit element, so the upper lane
  // takes zero.
  assign lane_immediate = UPPER && alu_wide ? 8'b0 : immediate;

  always_ff @(posedge stage_clk) begin
    operand_a <= read_data[ALU_A];
    operand_b <= immediate_select ? lane_immediate : read_data[ALU_B];
    store_byte <= read_data[STORE_DATA];
    index_byte <= read_data[INDEX];
  end

  // local copy of the alu control, so that the ex to rd bypass stays in
  // the column
  (* keep *)
  always_ff @(posedge stage_clk) begin
    operation <= alu_operation;
    wide <= alu_wide;
  end

  // load result
  always_ff @(posedge stage_clk) begin
    load_result <= load_byte;
  end

  assign send_byte = operand_a;

  alu_lane #(
    .UPPER (UPPER)
  ) u_alu_lane (
    .operand_a              (operand_a),
    .operand_b              (operand_b),
    .operation              (operation),
    .wide                   (wide),
    .partner_carry          (partner_carry),
    .partner_borrow         (partner_borrow),
    .partner_reverse_borrow (partner_reverse_borrow),
    .partner_operand        (partner_operand),
    .partner_amount         (partner_amount),
    .pair_carry             (pair_carry),
    .pair_borrow            (pair_borrow),
    .pair_reverse_borrow    (pair_reverse_borrow),
    .pair_operand           (pair_operand),
    .pair_amount            (pair_amount),
    .result                 (alu_result)
  );

  mac_lane u_mac_lane (
    .clk               (clk),
    .scan_en           (scan_en),
    .stall             (stall),
    .source            (read_data[MAC_SOURCE]),
    .coefficient       (mac_coefficient),
    .update            (mac_update),
    .accumulate        (mac_accumulate),
    .narrow            (mac_narrow),
    .shift_select      (shift_select),
    .shift_mask        (shift_mask),
    .signed_saturation (mac_signed),
    .result            (mac_result)
  );

endmodule
