module gather_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             stall_hold_writes,
  input  logic             access_read,
  input  logic             access_write,
  input  logic             access_elements,
  input  logic [7:0]       word_used,
  input  logic [7:0][6:0]  word_row,
  input  logic [7:0][11:0] element_address,
  output logic [7:0]       read_enable,
  output logic [7:0]       write_valid,
  output logic [7:0][6:0]  row,
  output logic [7:0][2:0]  bank_element,
  output logic [7:0][1:0]  bank_half,
  output logic [7:0]       read_group,
  output logic [7:0][2:0]  held_bank,
  output logic             element_access,
  output logic             conflict_stall_next
);

  logic             address_clk;
  logic [7:0][11:0] held_address;
  logic             gather;
  logic             scatter;
  logic [7:0]       remaining;
  logic [7:0][2:0]  element_bank;
  logic [7:0][6:0]  element_row;
  logic [7:0][1:0]  element_half;
  logic [7:0][6:0]  held_row;
  logic [7:0][1:0]  held_half;
  logic [7:0]       first_grant;
  logic [7:0]       first_valid;
  logic [7:0][2:0]  first_element;
  logic [7:0][6:0]  first_row;
  logic [7:0][1:0]  first_half;
  logic             first_conflict;
  logic [7:0]       next_grant;
  logic [7:0]       next_valid;
  logic [7:0][2:0]  next_element;
  logic [7:0][6:0]  next_row;
  logic [7:0][1:0]  next_half;
  logic             remaining_conflict;
  logic             advance;

  // lowest requesting element of each bank
  function automatic logic [7:0] first_in_bank(
    input logic [7:0]      request,
    input logic [7:0][2:0] bank
  );
    logic [7:0] grant;
    for (int j = 0; j < 8; j++) begin
      grant[j] = request[j];
      for (int i = 0; i < j; i++) begin
        if (request[i] && bank[i] == bank[j])
          grant[j] = 1'b0;
      end
    end
    return grant;
  endfunction

  // element fields, in AG and held in BA
  for (genvar j = 0; j < 8; j++) begin : gen_element
    assign element_bank[j] = element_address[j][4:2];
    assign element_row[j] = element_address[j][11:5];
    assign element_half[j] = element_address[j][1:0];
    assign held_bank[j] = held_address[j][4:2];
    assign held_row[j] = held_address[j][11:5];
    assign held_half[j] = held_address[j][1:0];
  end

  assign first_grant = first_in_bank(8'hff, element_bank);
  assign first_conflict = !(&first_grant);

  assign next_grant = first_in_bank(remaining, held_bank);
  assign remaining_conflict = |(remaining & ~next_grant);

  // granted elements to their banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      first_valid[b] = 1'b0;
      first_element[b] = '0;
      first_row[b] = '0;
      first_half[b] = '0;
      next_valid[b] = 1'b0;
      next_element[b] = '0;
      next_row[b] = '0;
      next_half[b] = '0;
      for (int j = 0; j < 8; j++) begin
        if (first_grant[j] && element_bank[j] == 3'(b)) begin
          first_valid[b] = 1'b1;
          first_element[b] = first_element[b] | 3'(j);
          first_row[b] = first_row[b] | element_row[j];
          first_half[b] = first_half[b] | element_half[j];
        end
        if (next_grant[j] && held_bank[j] == 3'(b)) begin
          next_valid[b] = 1'b1;
          next_element[b] = next_element[b] | 3'(j);
          next_row[b] = next_row[b] | held_row[j];
          next_half[b] = next_half[b] | held_half[j];
        end
      end
    end
  end

  // a scatter group masked by a held write is served again
  assign advance = gather || !stall_hold_writes;

  assign element_access = gather || scatter;

  // The stall is requested one cycle ahead, for a bundle entering BA with two
  // elements in one bank and for a bundle in BA while groups remain after its
  // next one.
  always_comb begin
    if (!stall)
      conflict_stall_next = access_elements && first_conflict;
    else if (advance)
      conflict_stall_next = remaining_conflict;
    else
      conflict_stall_next = |remaining;
  end

  // element addresses
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((!stall && access_elements) || rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst)
      held_address <= '0;
    else
      held_address <= element_address;
  end

  // bank requests
  always_ff @(posedge clk) begin
    if (rst) begin
      gather <= 1'b0;
      scatter <= 1'b0;
      read_enable <= '0;
      write_valid <= '0;
      row <= '0;
      bank_element <= '0;
      bank_half <= '0;
      read_group <= '0;
      remaining <= '0;
    end else if (!stall) begin
      gather <= access_elements && access_read;
      scatter <= access_elements && access_write;
      if (access_elements) begin
        read_enable <= {8{access_read}} & first_valid;
        write_valid <= {8{access_write}} & first_valid;
        row <= first_row;
        read_group <= {8{access_read}} & first_grant;
        remaining <= ~first_grant;
      end else begin
        read_enable <= {8{access_read}} & word_used;
        write_valid <= {8{access_write}} & word_used;
        row <= word_row;
        read_group <= '0;
        remaining <= '0;
      end
      bank_element <= first_element;
      bank_half <= first_half;
    end else if (advance && |remaining) begin
      read_enable <= {8{gather}} & next_valid;
      write_valid <= {8{scatter}} & next_valid;
      row <= next_row;
      bank_element <= next_element;
      bank_half <= next_half;
      read_group <= {8{gather}} & next_grant;
      remaining <= remaining & ~next_grant;
    end
  end

endmodule
