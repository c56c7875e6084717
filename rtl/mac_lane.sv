module mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [7:0]  source,
  input  logic [7:0]  coefficient,
  input  logic        update,
  input  logic        accumulate,
  input  logic        narrow,
  input  logic [15:0] shift_select,
  input  logic [15:0] shift_mask,
  input  logic        signed_saturation,
  output logic [7:0]  result
);

  logic        input_clk;
  logic        stage_clk;
  logic        accumulator_clk;
  logic        narrow_clk;
  logic [7:0]  source_q;
  logic [7:0]  coefficient_q;
  logic        multiply_update;
  logic        multiply_accumulate;
  logic        multiply_narrow;
  logic [15:0] product;
  logic        add_update;
  logic        add_accumulate;
  logic        add_narrow;
  logic [23:0] accumulator;
  logic [7:0]  quotient;
  logic        round;
  logic        negative;
  logic        fits;
  logic [7:0]  rounded;
  logic        overflow;
  logic        rounded_negative;

  // clock gates
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!stall && update),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (!stall && add_update),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_narrow_gate (
    .clk         (clk),
    .enable      (!stall && add_narrow),
    .test_enable (scan_en),
    .gated_clk   (narrow_clk)
  );

  // m1: multiply
  // The copies of the broadcast control are kept in every lane so that the
  // multiply and the accumulate loop never wait on a wire along the core.
  (* keep *)
  always_ff @(posedge input_clk) begin
    source_q <= source;
    coefficient_q <= coefficient;
  end

  (* keep *)
  always_ff @(posedge stage_clk) begin
    multiply_update <= update;
    multiply_accumulate <= accumulate;
    multiply_narrow <= narrow;
    add_update <= multiply_update;
    add_accumulate <= multiply_accumulate;
    add_narrow <= multiply_narrow;
  end

  always_ff @(posedge stage_clk) begin
    product <= $signed({8'b0, source_q}) * $signed({{8{coefficient_q[7]}}, coefficient_q});
  end

  // m2: accumulate, a one-cycle loop by architecture
  logic [23:0] extended_product;

  assign extended_product = {{8{product[15]}}, product};

  always_ff @(posedge accumulator_clk) begin
    if (add_accumulate)
      accumulator <= accumulator + extended_product;
    else
      accumulator <= extended_product;
  end

  // m2: narrow the sum before this bundle's product
  // The quotient acc >> s is taken only in its low byte. Whether it fits the
  // result range is read from the accumulator bits above that byte, masked by
  // the shift.
  logic [7:0]  next_quotient;
  logic        next_round;
  logic [15:0] above;
  logic        next_fits;

  always_comb begin
    next_quotient = '0;
    next_round = 1'b0;
    for (int amount = 0; amount < 16; amount++) begin
      next_quotient = next_quotient | ({8{shift_select[amount]}} & accumulator[amount +: 8]);
      if (amount > 0)
        next_round = next_round | (shift_select[amount] && accumulator[amount - 1]);
    end
  end

  always_comb begin
    if (signed_saturation)
      above = accumulator[22:7] ^ {16{accumulator[23]}};
    else
      above = {accumulator[23], accumulator[22:8]};
    next_fits = (above & shift_mask) == '0;
  end

  always_ff @(posedge narrow_clk) begin
    quotient <= next_quotient;
    round <= next_round;
    negative <= accumulator[23];
    fits <= next_fits;
  end

  // n1: round half up
  logic [8:0] sum;
  logic       rounding_overflow;

  assign sum = {1'b0, quotient} + {8'b0, round};
  assign rounding_overflow = signed_saturation ? quotient == 8'h7f && round : sum[8];

  always_ff @(posedge stage_clk) begin
    rounded <= sum[7:0];
    overflow <= !fits || rounding_overflow;
    rounded_negative <= negative;
  end

  // n2: saturate
  always_ff @(posedge stage_clk) begin
    if (!overflow)
      result <= rounded;
    else if (signed_saturation)
      result <= rounded_negative ? 8'h80 : 8'h7f;
    else
      result <= rounded_negative ? 8'h00 : 8'hff;
  end

endmodule
