module lsu (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             stall_hold_writes,
  input  logic [2:0]       ls_op,
  input  logic [1:0]       ls_areg,
  input  logic [12:0]      ls_offset,
  input  logic [8:0]       ls_inc,
  input  logic [127:0]     ls_data,
  // index bits above 11 wrap out of the 8 KiB space
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     ls_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0]     load_data,
  output logic             conflict_stall_next,
  input  logic             fill_valid,
  input  logic [8:0]       fill_line,
  input  logic [127:0]     fill_data,
  output logic             fill_ready,
  output logic [7:0]       bank_read_enable,
  output logic [7:0][6:0]  bank_read_row,
  input  logic [7:0][63:0] bank_read_data,
  output logic [7:0]       bank_write_enable,
  output logic [7:0][6:0]  bank_write_row,
  output logic [7:0][63:0] bank_write_data,
  output logic [7:0][7:0]  bank_write_bytes
);

  localparam logic [2:0] OP_LD = 3'd1;
  localparam logic [2:0] OP_ST = 3'd2;
  localparam logic [2:0] OP_GATHER = 3'd3;
  localparam logic [2:0] OP_SCATTER = 3'd4;
  localparam logic [2:0] OP_SETA = 3'd5;

  logic [2:0]             ag_op;
  logic [1:0]             ag_areg;
  logic [12:0]            ag_offset;
  logic [8:0]             ag_inc;
  logic                   is_load;
  logic                   is_store;
  logic                   is_gather;
  logic                   is_scatter;
  logic                   is_seta;
  logic [3:0][12:0]       address;
  logic [12:0]            base;
  logic [12:0]            effective;
  logic [2:0]             first_bank;
  logic [2:0]             byte_offset;
  logic [6:0]             row_low;
  logic [6:0]             row_high;
  logic [7:0]             word_used;
  logic [7:0][6:0]        word_row;
  logic [7:0][11:0]       element_address;
  logic [2:0]             store_shift;
  logic [127:0]           store_data;
  logic                   ba_data_clk;
  logic [127:0]           ba_data;
  logic [2:0]             ba_first_bank;
  logic [2:0]             ba_byte_offset;
  logic [7:0]             ba_write_valid;
  logic [7:0][6:0]        ba_row;
  logic [7:0][2:0]        ba_bank_element;
  logic [7:0][1:0]        ba_bank_half;
  logic [7:0]             ba_read_group;
  logic [7:0][2:0]        ba_element_bank;
  logic                   ba_element_access;
  logic [7:0]             core_write;
  logic [2:0]             mem_first_bank;
  logic [2:0]             mem_byte_offset;
  logic                   mem_gather;
  logic [7:0]             mem_group;
  logic [7:0][2:0]        mem_element_bank;
  logic [7:0][1:0]        mem_half;
  logic [2:0][63:0]       mem_bank_words;
  logic [7:0][15:0]       bank_half_data;
  logic [7:0][15:0]       gathered;
  logic                   collect_clk;
  logic [7:0][15:0]       collected;
  logic [183:0]           live_words;

  // address stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      ag_op <= '0;
      ag_areg <= '0;
      ag_offset <= '0;
      ag_inc <= '0;
    end else if (!stall) begin
      ag_op <= ls_op;
      ag_areg <= ls_areg;
      ag_offset <= ls_offset;
      ag_inc <= ls_inc;
    end
  end

  assign is_load = ag_op == OP_LD;
  assign is_store = ag_op == OP_ST;
  assign is_gather = ag_op == OP_GATHER;
  assign is_scatter = ag_op == OP_SCATTER;
  assign is_seta = ag_op == OP_SETA;

  // address registers
  assign base = address[ag_areg];
  assign effective = base + ag_offset;

  always_ff @(posedge clk) begin
    if (rst)
      address <= '0;
    else if (!stall && is_seta)
      address[ag_areg] <= ag_offset;
    else if (!stall && (is_load || is_store || is_gather || is_scatter))
      address[ag_areg] <= base + {{4{ag_inc[8]}}, ag_inc};
  end

  // words of a vector access
  assign first_bank = effective[5:3];
  assign byte_offset = effective[2:0];
  assign row_low = effective[12:6];
  assign row_high = row_low + 7'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] distance;
      distance = 3'(b) - first_bank;
      word_used[b] = distance < 3'd2 || (distance == 3'd2 && byte_offset != 3'd0);
      word_row[b] = 3'(b) < first_bank ? row_high : row_low;
    end
  end

  // gather and scatter element addresses, bit 0 dropped
  always_comb begin
    for (int j = 0; j < 8; j++)
      element_address[j] = effective[12:1] + ls_index[16 * j +: 12];
  end

  // store data into word order, each half rotated on its own
  assign store_shift = is_store ? byte_offset : 3'd0;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [2:0] source;
      source = 3'(k) - store_shift;
      store_data[8 * k +: 8] = ls_data[64 * (k / 8) + 8 * source +: 8];
    end
  end

  clock_gate u_ba_data_gate (
    .clk         (clk),
    .enable      ((!stall && (is_store || is_scatter)) || rst),
    .test_enable (scan_en),
    .gated_clk   (ba_data_clk)
  );

  always_ff @(posedge ba_data_clk) begin
    if (rst)
      ba_data <= '0;
    else
      ba_data <= store_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ba_first_bank <= '0;
      ba_byte_offset <= '0;
    end else if (!stall) begin
      ba_first_bank <= first_bank;
      ba_byte_offset <= (is_load || is_store) ? byte_offset : 3'd0;
    end
  end

  // bank arbitration
  gather_arbiter u_gather_arbiter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .stall               (stall),
    .stall_hold_writes   (stall_hold_writes),
    .access_read         (is_load || is_gather),
    .access_write        (is_store || is_scatter),
    .access_elements     (is_gather || is_scatter),
    .word_used           (word_used),
    .word_row            (word_row),
    .element_address     (element_address),
    .read_enable         (bank_read_enable),
    .write_valid         (ba_write_valid),
    .row                 (ba_row),
    .bank_element        (ba_bank_element),
    .bank_half           (ba_bank_half),
    .read_group          (ba_read_group),
    .held_bank           (ba_element_bank),
    .element_access      (ba_element_access),
    .conflict_stall_next (conflict_stall_next)
  );

  assign bank_read_row = ba_row;

  // store and scatter writes, or the fill when neither writes
  assign fill_ready = !(|core_write);

  for (genvar b = 0; b < 8; b++) begin : gen_write
    logic            fill_write;
    logic [2:0]      distance;
    logic [15:0]     element;
    logic [7:0][7:0] data;
    logic [7:0]      bytes;

    assign distance = 3'(b) - ba_first_bank;
    assign element = ba_data[16 * ba_bank_element[b] +: 16];
    assign core_write[b] = ba_write_valid[b] && !stall_hold_writes;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (ba_element_access) begin
          data[k] = element[8 * (k % 2) +: 8];
          bytes[k] = ba_bank_half[b] == 2'(k / 2);
        end else if (distance == 3'd2 || (distance == 3'd1 && 3'(k) >= ba_byte_offset)) begin
          data[k] = ba_data[64 + 8 * k +: 8];
          bytes[k] = distance == 3'd1 || 3'(k) < ba_byte_offset;
        end else begin
          data[k] = ba_data[8 * k +: 8];
          bytes[k] = distance == 3'd1 || 3'(k) >= ba_byte_offset;
        end
      end
    end

    assign fill_write = fill_valid && fill_ready && fill_line[1:0] == 2'(b / 2);
    assign bank_write_enable[b] = core_write[b] || fill_write;
    assign bank_write_row[b] = core_write[b] ? ba_row[b] : fill_line[8:2];
    assign bank_write_data[b] = core_write[b] ? data : fill_data[64 * (b % 2) +: 64];
    assign bank_write_bytes[b] = core_write[b] ? bytes : 8'hff;
  end

  // mem stage selects, one per bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_first_bank <= '0;
      mem_byte_offset <= '0;
      mem_gather <= 1'b0;
      mem_group <= '0;
      mem_element_bank <= '0;
      mem_half <= '0;
    end else begin
      mem_first_bank <= ba_first_bank;
      mem_byte_offset <= ba_byte_offset;
      mem_gather <= |ba_read_group;
      mem_group <= ba_read_group;
      mem_element_bank <= ba_element_bank;
      mem_half <= ba_bank_half;
    end
  end

  // bank select of a vector load
  always_comb begin
    for (int d = 0; d < 3; d++)
      mem_bank_words[d] = bank_read_data[mem_first_bank + 3'(d)];
  end

  // gather elements, collected over the conflict cycles
  for (genvar b = 0; b < 8; b++) begin : gen_half
    assign bank_half_data[b] = bank_read_data[b][16 * mem_half[b] +: 16];
  end

  always_comb begin
    for (int j = 0; j < 8; j++)
      gathered[j] = mem_group[j] ? bank_half_data[mem_element_bank[j]] : collected[j];
  end

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (mem_gather || rst),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (rst)
      collected <= '0;
    else
      collected <= gathered;
  end

  // the last byte of the third word is never rotated in
  assign live_words = mem_gather ? {56'd0, gathered} : {mem_bank_words[2][55:0], mem_bank_words[1], mem_bank_words[0]};

  // rotate stage
  load_rotate u_load_rotate (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stall     (stall),
    .words     (live_words),
    .offset    (mem_byte_offset),
    .load_data (load_data)
  );

endmodule
