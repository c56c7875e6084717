`timescale 1ns/1ps

// The register-file runs build the bench around a wrapper that sets VREG_COUNT,
// because the sign-off bench must instantiate vdsp itself.
`ifndef BENCH_DUT
`define BENCH_DUT vdsp
`endif

module vdsp_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int OUT_DEPTH = 4096;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 64;

  localparam logic [7:0] STIM_BEAT = 8'h01;
  localparam logic [7:0] STIM_IDLE = 8'h02;
  localparam logic [7:0] STIM_WAIT_OUT = 8'h03;
  localparam logic [7:0] STIM_EXPECT_IRQ = 8'h04;
  localparam logic [7:0] STIM_RESET = 8'h06;
  localparam logic [7:0] STIM_MODE = 8'h07;
  localparam logic [7:0] STIM_DIST = 8'h08;
  localparam logic [7:0] STIM_FIGURE = 8'h09;
  localparam logic [7:0] STIM_RANDOM = 8'h0A;
  localparam logic [7:0] STIM_END = 8'h0B;
  localparam logic [7:0] STIM_IRQ_RISE = 8'h0C;

  localparam logic [7:0] OUT_BEAT = 8'h01;
  localparam logic [7:0] OUT_SEGMENT = 8'h02;
  localparam logic [7:0] OUT_END = 8'h03;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic irq;
  logic [15:0] scan_out;
  logic [127:0] isp_tdata = '0;
  logic isp_tvalid = 1'b0;
  logic isp_tready;
  logic isp_tlast = 1'b0;
  logic [1:0] isp_tuser = '0;
  logic [127:0] noc_tdata;
  logic noc_tvalid;
  logic noc_tready = 1'b0;
  logic noc_tlast;
  logic noc_tuser;

  `BENCH_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .irq(irq),
    .isp_tdata(isp_tdata),
    .isp_tvalid(isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(isp_tlast),
    .isp_tuser(isp_tuser),
    .noc_tdata(noc_tdata),
    .noc_tvalid(noc_tvalid),
    .noc_tready(noc_tready),
    .noc_tlast(noc_tlast),
    .noc_tuser(noc_tuser)
  );

  // clock and run selection

  real period_ns;
  string test_name;
  int seed;

  logic [159:0] stim [0:STIM_DEPTH-1];
  logic [159:0] expected [0:OUT_DEPTH-1];
  int beat_cycle [0:OUT_DEPTH-1];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++) expected[i] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".out.hex"}, expected);
    if (stim[0][159:152] != STIM_RESET || expected[0][159:152] != OUT_SEGMENT) begin
      $display("BENCH FAIL no stimulus or expected beats for test %s in tests/cases", test_name);
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state

  int cycle = 0;
  int stim_index = 0;
  int record_age = 0;
  int out_index = 0;
  int last_progress = 0;
  int ready_percent = 100;
  int valid_percent = 100;
  bit offering = 1'b0;
  bit noc_live = 1'b0;
  bit noc_held = 1'b0;
  logic [127:0] held_data;
  logic held_user;
  logic held_last;

  bit reset_active = 1'b0;
  bit reset_armed = 1'b0;
  int reset_delay = 0;
  int reset_step = 0;
  int reset_length = 4;
  bit reset_partial = 1'b0;
  bit reset_ready_seen = 1'b0;
  int barrier_index = 0;

  logic [159:0] current;
  logic [7:0] code;
  logic [7:0] flags;
  logic [15:0] argument;
  logic [127:0] data;

  bit irq_watch = 1'b0;
  int irq_rise_cycle = -1;

  bit failed = 1'b0;

  task automatic fail(input string why);
    if (!failed) $display("BENCH FAIL %s", why);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [127:0] byte_mask(input logic [15:0] lanes);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) mask[8*i +: 8] = {8{lanes[i]}};
    return mask;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic next_record();
    stim_index++;
    record_age = 0;
    last_progress = cycle;
  endtask

  // output scoreboard

  task automatic check_beat();
    logic [159:0] want;
    logic [127:0] mask;
    want = expected[out_index];
    if (want[159:152] != OUT_BEAT) begin
      fail($sformatf("cycle %0d: beat %032h user %0d last %0d seen where none is expected (record %0d)",
                     cycle, noc_tdata, noc_tuser, noc_tlast, out_index));
    end
    mask = byte_mask(want[143:128]);
    if (((noc_tdata ^ want[127:0]) & ~mask) != '0 || noc_tuser != want[144] || noc_tlast != want[145]) begin
      fail($sformatf("cycle %0d: beat %0d expected %032h user %0d last %0d (don't-care bytes %04h), seen %032h user %0d last %0d",
                     cycle, out_index, want[127:0], want[144], want[145], want[143:128],
                     noc_tdata, noc_tuser, noc_tlast));
    end
    beat_cycle[out_index] = cycle;
    out_index++;
    last_progress = cycle;
  endtask

  task automatic close_segment();
    if (reset_partial) begin
      while (expected[out_index][159:152] == OUT_BEAT) out_index++;
    end
    if (expected[out_index][159:152] != OUT_SEGMENT) begin
      fail($sformatf("cycle %0d: reset ends with beat %0d still expected", cycle, out_index));
    end
    out_index++;
  endtask

  // reset sequence, counted in cycles from the one after rst_n falls

  task automatic reset_cycle();
    int step;
    if (reset_armed) begin
      if (reset_delay > 0) begin
        reset_delay--;
      end else begin
        reset_armed = 1'b0;
        reset_active = 1'b1;
        reset_step = 0;
        reset_ready_seen = 1'b0;
        rst_n <= 1'b0;
      end
      return;
    end
    if (!reset_active) return;
    reset_step++;
    step = reset_step - 1;
    if (step >= 4 && step <= reset_length + 4) begin
      if (noc_tvalid !== 1'b0) fail($sformatf("cycle %0d: noc_tvalid high %0d cycles into a reset", cycle, step));
      if (irq !== 1'b0) fail($sformatf("cycle %0d: irq high %0d cycles into a reset", cycle, step));
    end
    if (step >= 4 && step <= reset_length + 3 && isp_tready !== 1'b0) begin
      fail($sformatf("cycle %0d: isp_tready high %0d cycles into a reset of %0d", cycle, step, reset_length));
    end
    if (step >= 4) noc_live = 1'b1;
    if (step > reset_length && step <= reset_length + 8 && isp_tready === 1'b1) reset_ready_seen = 1'b1;
    if (reset_step == reset_length) rst_n <= 1'b1;
    if (step == reset_length + 4) close_segment();
    if (step == reset_length + 8) begin
      if (!reset_ready_seen) fail($sformatf("cycle %0d: isp_tready still low 8 cycles after reset", cycle));
      reset_active = 1'b0;
    end
  endtask

  function automatic bit held_by_reset();
    return reset_armed || (reset_active && reset_step < 4);
  endfunction

  task automatic start_reset(input int length, input bit partial, input int delay);
    reset_armed = 1'b1;
    reset_length = length;
    reset_partial = partial;
    reset_delay = delay;
  endtask

  // stimulus sequence

  task automatic offer(input logic [127:0] word, input logic [1:0] user, input logic last);
    isp_tdata <= word;
    isp_tuser <= user;
    isp_tlast <= last;
    isp_tvalid <= 1'b1;
    offering = 1'b1;
  endtask

  task automatic offer_random();
    logic [127:0] word;
    logic [1:0] user;
    word = random_word();
    user = 2'($urandom % 4);
    // keep register address 0 out of payloads, so no program starts
    if (user == 2'd2) word[0] = 1'b1;
    offer(word, user, ($urandom % 4) == 0);
  endtask

  task automatic report_figure(input logic [7:0] kind, input logic [127:0] fields);
    int first;
    int second;
    int span;
    real value;
    first = fields[31:0];
    second = fields[63:32];
    if (first >= out_index || second >= out_index) fail("figure taken before its beats");
    span = beat_cycle[second] - beat_cycle[first] + 1;
    value = real'(fields[95:64]) / real'(span);
    if (kind == 8'd0) $display("FIGURE macs_per_cycle %0.4f", value);
    else $display("FIGURE loads_per_cycle %0.4f", value);
    $display("window of %0d cycles from beat %0d to beat %0d, %0d operations",
             span, first, second, fields[95:64]);
  endtask

  task automatic stim_cycle();
    bit busy;
    busy = 1'b0;
    while (!busy && !failed) begin
      current = stim[stim_index];
      code = current[159:152];
      flags = current[151:144];
      argument = current[143:128];
      data = current[127:0];
      if (stim_index >= barrier_index && held_by_reset() && code != STIM_END && code != STIM_RANDOM) begin
        busy = 1'b1;
      end else begin
        case (code)
          STIM_BEAT: begin
            if (!offering && (valid_percent >= 100 || ($urandom % 100) < valid_percent)) begin
              offer(data, flags[1:0], flags[2]);
            end
            busy = 1'b1;
          end
          STIM_IDLE: begin
            if (record_age >= int'(argument)) next_record();
            else busy = 1'b1;
          end
          STIM_WAIT_OUT: begin
            if (out_index >= int'(data[31:0])) next_record();
            else if (record_age > int'(data[63:32])) fail($sformatf("watchdog: beat %0d not seen by cycle %0d", out_index, cycle));
            else busy = 1'b1;
          end
          STIM_EXPECT_IRQ: begin
            if (irq !== flags[0]) fail($sformatf("cycle %0d: irq is %b, expected %b", cycle, irq, flags[0]));
            next_record();
          end
          STIM_RESET: begin
            start_reset(int'(argument), flags[0], int'(data[47:16]));
            next_record();
            barrier_index = stim_index + int'(data[15:0]);
          end
          STIM_MODE: begin
            ready_percent = int'(flags);
            valid_percent = int'(argument);
            next_record();
          end
          STIM_DIST: begin
            if (int'(data[31:0]) >= out_index || int'(data[63:32]) >= out_index) fail("distance taken before its beats");
            if (beat_cycle[data[63:32]] - beat_cycle[data[31:0]] != int'(data[95:64])) begin
              fail($sformatf("beats %0d and %0d are %0d cycles apart, expected %0d", data[31:0], data[63:32],
                             beat_cycle[data[63:32]] - beat_cycle[data[31:0]], data[95:64]));
            end
            next_record();
          end
          STIM_FIGURE: begin
            report_figure(flags, data);
            next_record();
          end
          STIM_RANDOM: begin
            if (record_age < int'(data[31:0])) begin
              if (!offering) offer_random();
              busy = 1'b1;
            end else if (record_age == int'(data[31:0])) begin
              start_reset(int'(argument), 1'b0, 0);
              busy = 1'b1;
            end else if (reset_active && reset_step < 4) begin
              if (!offering) offer_random();
              busy = 1'b1;
            end else begin
              isp_tvalid <= 1'b0;
              offering = 1'b0;
              next_record();
              barrier_index = stim_index;
            end
          end
          STIM_IRQ_RISE: begin
            if (!irq_watch) begin
              if (irq !== 1'b0) fail($sformatf("cycle %0d: irq already high before the rise to be timed", cycle));
              irq_watch = 1'b1;
              irq_rise_cycle = -1;
            end
            if (irq_rise_cycle >= 0 && out_index > int'(data[31:0])) begin
              if (irq_rise_cycle - beat_cycle[data[31:0]] != int'(signed'(data[63:32]))) begin
                fail($sformatf("irq rose %0d cycles after beat %0d, expected %0d", irq_rise_cycle - beat_cycle[data[31:0]],
                               data[31:0], int'(signed'(data[63:32]))));
              end
              irq_watch = 1'b0;
              next_record();
            end else if (record_age > int'(data[95:64])) begin
              fail($sformatf("watchdog: irq or beat %0d not seen by cycle %0d", data[31:0], cycle));
            end else begin
              busy = 1'b1;
            end
          end
          STIM_END: begin
            if (expected[out_index][159:152] == OUT_END && !reset_active && !reset_armed) begin
              if (record_age >= DRAIN_CYCLES) begin
                $display("FIGURE cycles %0d", cycle);
                $display("BENCH PASS");
                $finish;
              end
            end else begin
              record_age = 0;
            end
            busy = 1'b1;
          end
          default: fail($sformatf("unknown stimulus record %0d", stim_index));
        endcase
      end
    end
  endtask

  // one step per clock

  task automatic clock_step();
    cycle++;
    record_age++;

    if (noc_live && !reset_active && noc_held) begin
      if (noc_tvalid !== 1'b1 || noc_tdata !== held_data || noc_tuser !== held_user || noc_tlast !== held_last) begin
        fail($sformatf("cycle %0d: noc beat changed or withdrawn before noc_tready", cycle));
      end
    end
    noc_held = noc_live && noc_tvalid === 1'b1 && noc_tready === 1'b0;
    held_data = noc_tdata;
    held_user = noc_tuser;
    held_last = noc_tlast;
    if (noc_live && noc_tvalid === 1'b1 && noc_tready === 1'b1) check_beat();
    if (irq_watch && irq_rise_cycle < 0 && irq === 1'b1) irq_rise_cycle = cycle;

    if (offering && isp_tready === 1'b1) begin
      isp_tvalid <= 1'b0;
      offering = 1'b0;
      last_progress = cycle;
      if (stim[stim_index][159:152] == STIM_BEAT) next_record();
    end

    reset_cycle();
    stim_cycle();

    if (noc_live) noc_tready <= (ready_percent >= 100) || (($urandom % 100) < ready_percent);
    else noc_tready <= 1'b0;

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stimulus record %0d, beat %0d expected",
                     STALL_LIMIT, stim_index, out_index));
    end
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit");
  endtask

  always @(posedge clk) begin
    if (!failed) clock_step();
  end

endmodule
