module alu_lane #(
  parameter bit UPPER = 1'b0
) (
  input  logic [7:0] operand_a,
  input  logic [7:0] operand_b,
  input  logic [3:0] operation,
  input  logic       wide,
  input  logic       partner_carry,
  input  logic       partner_borrow,
  input  logic       partner_reverse_borrow,
  input  logic [7:0] partner_operand,
  input  logic [3:0] partner_amount,
  output logic       pair_carry,
  output logic       pair_borrow,
  output logic       pair_reverse_borrow,
  output logic [7:0] pair_operand,
  output logic [3:0] pair_amount,
  output logic [7:0] result
);

  localparam logic [3:0] ADD = 4'd1;
  localparam logic [3:0] SUB = 4'd2;
  localparam logic [3:0] ADDS = 4'd3;
  localparam logic [3:0] SUBS = 4'd4;
  localparam logic [3:0] AND = 4'd5;
  localparam logic [3:0] OR = 4'd6;
  localparam logic [3:0] XOR = 4'd7;
  localparam logic [3:0] MIN = 4'd8;
  localparam logic [3:0] MAX = 4'd9;
  localparam logic [3:0] ABSD = 4'd10;
  localparam logic [3:0] SHL = 4'd11;
  localparam logic [3:0] SHR = 4'd12;
  localparam logic [3:0] MOV = 4'd13;
  localparam logic [3:0] AVG = 4'd15;

  // In a 16-bit element the lower lane holds bits 7 to 0 and the upper lane
  // bits 15 to 8. Carries and borrows go up, the element's carry-out and
  // borrow-out come back down. Only the upper lane takes a carry in, so the
  // pair has no combinational loop.
  logic carry_in;
  logic borrow_in;
  logic reverse_borrow_in;
  logic chained;

  if (UPPER) begin : gen_upper_input
    assign chained = wide;
    assign carry_in = wide ? partner_carry : operation == AVG;
    assign borrow_in = wide && partner_borrow;
    assign reverse_borrow_in = wide && partner_reverse_borrow;
  end else begin : gen_lower_input
    assign chained = 1'b0;
    assign carry_in = operation == AVG;
    assign borrow_in = 1'b0;
    assign reverse_borrow_in = 1'b0;
  end

  // adders
  logic [8:0] sum;
  logic [8:0] difference;
  logic [8:0] reverse_difference;

  assign sum = {1'b0, operand_a} + {1'b0, operand_b} + {8'b0, carry_in};
  assign difference = {1'b0, operand_a} - {1'b0, operand_b} - {8'b0, borrow_in};
  assign reverse_difference = {1'b0, operand_b} - {1'b0, operand_a} - {8'b0, reverse_borrow_in};

  assign pair_carry = sum[8];
  assign pair_borrow = difference[8];
  assign pair_reverse_borrow = reverse_difference[8];
  assign pair_operand = operand_a;
  assign pair_amount = operand_b[3:0];

  // element flags
  logic element_carry;
  logic element_less;
  logic element_greater;
  logic average_top;

  if (UPPER) begin : gen_upper_flags
    assign element_carry = sum[8];
    assign element_less = difference[8];
    assign element_greater = reverse_difference[8];
    assign average_top = sum[8];
  end else begin : gen_lower_flags
    assign element_carry = wide ? partner_carry : sum[8];
    assign element_less = wide ? partner_borrow : difference[8];
    assign element_greater = wide ? partner_reverse_borrow : reverse_difference[8];
    assign average_top = wide ? partner_operand[0] ^ partner_amount[0] ^ sum[8] : sum[8];
  end

  // shifts
  logic [3:0]  amount;
  logic [15:0] left_source;
  logic [15:0] right_source;
  logic [15:0] shifted_left;
  logic [15:0] shifted_right;

  always_comb begin
    if (!wide) begin
      amount = {1'b0, operand_b[2:0]};
      left_source = {8'b0, operand_a};
      right_source = {8'b0, operand_a};
    end else if (UPPER) begin
      amount = partner_amount;
      left_source = {operand_a, partner_operand};
      right_source = {operand_a, partner_operand};
    end else begin
      amount = operand_b[3:0];
      left_source = {8'b0, operand_a};
      right_source = {partner_operand, operand_a};
    end
  end

  assign shifted_left = left_source << amount;
  assign shifted_right = right_source >> amount;

  // result select
  always_comb begin
    case (operation)
      ADD:     result = sum[7:0];
      SUB:     result = difference[7:0];
      ADDS:    result = element_carry ? 8'hff : sum[7:0];
      SUBS:    result = element_less ? 8'h00 : difference[7:0];
      AND:     result = operand_a & operand_b;
      OR:      result = operand_a | operand_b;
      XOR:     result = operand_a ^ operand_b;
      MIN:     result = element_less ? operand_a : operand_b;
      MAX:     result = element_greater ? operand_a : operand_b;
      ABSD:    result = element_less ? reverse_difference[7:0] : difference[7:0];
      SHL:     result = chained ? shifted_left[15:8] : shifted_left[7:0];
      SHR:     result = chained ? shifted_right[15:8] : shifted_right[7:0];
      MOV:     result = operand_b;
      AVG:     result = {average_top, sum[7:1]};
      default: result = operand_b;
    endcase
  end

endmodule
