module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // the test-mode bypass sits after the second stage so that the first
  // stage feeds nothing but the second
  assign sync_rst = test_mode ? !rst_n : !second_stage;

endmodule
