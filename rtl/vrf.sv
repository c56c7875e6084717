module vrf #(
  parameter int VREG_COUNT = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [VREG_COUNT-1:0]      write_enable,
  input  logic [VREG_COUNT-1:0]      write_select_alu,
  input  logic [VREG_COUNT-1:0]      write_select_load,
  input  logic [VREG_COUNT-1:0]      write_select_mac,
  input  logic [7:0]                 alu_result,
  input  logic [7:0]                 load_result,
  input  logic [7:0]                 mac_result,
  input  logic [4:0][VREG_COUNT-1:0] read_select,
  input  logic [4:0]                 bypass_alu,
  input  logic [4:0]                 bypass_load,
  input  logic [4:0]                 bypass_mac,
  output logic [4:0][7:0]            read_data
);

  logic [VREG_COUNT-1:0][7:0] entries;

  // entries, one clock gate each
  // The write selects are one-hot with the port priority already applied,
  // so the data input is a plain and-or.
  for (genvar entry = 0; entry < VREG_COUNT; entry++) begin : gen_entry
    logic       entry_clk;
    logic [7:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ({8{write_select_alu[entry]}} & alu_result)
        | ({8{write_select_load[entry]}} & load_result)
        | ({8{write_select_mac[entry]}} & mac_result);
    end

    assign entries[entry] = value;
  end

  // read ports
  // A read select is one-hot, and all zero when the port is bypassed or names
  // a register beyond the file. The alu result arrives last and joins last.
  for (genvar port = 0; port < 5; port++) begin : gen_read
    logic [7:0] stored;

    always_comb begin
      stored = ({8{bypass_load[port]}} & load_result) | ({8{bypass_mac[port]}} & mac_result);
      for (int entry = 0; entry < VREG_COUNT; entry++)
        stored = stored | ({8{read_select[port][entry]}} & entries[entry]);
    end

    assign read_data[port] = stored | ({8{bypass_alu[port]}} & alu_result);
  end

endmodule
