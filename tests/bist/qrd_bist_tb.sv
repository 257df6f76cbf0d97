`timescale 1ns/1ps

module qrd_bist_tb;

  import qrd_pkg::*;

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h2000_D001;
  localparam logic [1:0]  ST_IDLE = 2'b00;
  localparam logic [1:0]  ST_WAITING = 2'b01;
  localparam logic [1:0]  ST_RUNNING = 2'b11;
  localparam logic [1:0]  ST_DONE = 2'b10;
  localparam int          MARCH_CYCLES = 2560;
  localparam int          CYCLE_MARGIN = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic reset_n;
  logic tck_clk;
  logic tck_reset_n;
  logic core_idle = 1'b1;
  logic op_error = 1'b0;
  logic operand_error = 1'b0;
  logic bist_hold;
  logic bist_request;
  bist_cmd_t bist_cmd;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] bist_fail_now;
  logic [MACROS-1:0][6:0] bist_fail_addr;
  logic [31:0] bist_status;

  logic [MACROS-1:0] rd_en = '0;
  logic [MACROS-1:0] wr_en = '0;
  logic [6:0] rd_addr = '0;
  logic [6:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;
  logic [MACROS-1:0][63:0] rd_data;

  int errors = 0;
  bit started = 1'b0;
  string test_name;

  // clocks: 941 ps core, 20 ns tck
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #10 tap_tck = ~tap_tck;

  // design under test
  qrd_clock_reset u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .tck_clk(tck_clk),
    .tck_reset_n(tck_reset_n)
  );

  qrd_mbist u_mbist (
    .clk(clk),
    .reset_n(reset_n),
    .bist_request(bist_request),
    .core_idle(core_idle),
    .op_error(op_error),
    .operand_error(operand_error),
    .bist_hold(bist_hold),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail),
    .bist_fail_now(bist_fail_now),
    .bist_fail_addr(bist_fail_addr),
    .bist_status(bist_status)
  );

  qrd_tap u_tap (
    .tck(tck_clk),
    .tck_reset_n(tck_reset_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_request(bist_request),
    .core_status(bist_status)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : u_matrix
    qrd_sram_64x64 u_ram (
      .clk(clk),
      .reset_n(reset_n),
      .rd_en(rd_en[s]),
      .rd_addr(rd_addr[5:0]),
      .rd_data(rd_data[s]),
      .wr_en(wr_en[s]),
      .wr_addr(wr_addr[5:0]),
      .wr_data(wr_data),
      .wr_mask(wr_mask),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail[s]),
      .bist_fail_now(bist_fail_now[s]),
      .bist_fail_addr(bist_fail_addr[s])
    );
  end

  qrd_sram_64x64 u_pivot (
    .clk(clk),
    .reset_n(reset_n),
    .rd_en(rd_en[SLOTS]),
    .rd_addr(rd_addr[5:0]),
    .rd_data(rd_data[SLOTS]),
    .wr_en(wr_en[SLOTS]),
    .wr_addr(wr_addr[5:0]),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[SLOTS]),
    .bist_fail_now(bist_fail_now[SLOTS]),
    .bist_fail_addr(bist_fail_addr[SLOTS])
  );

  for (genvar b = 0; b < 2; b++) begin : u_param
    qrd_sram_128x64 u_ram (
      .clk(clk),
      .reset_n(reset_n),
      .rd_en(rd_en[SLOTS+1+b]),
      .rd_addr(rd_addr),
      .rd_data(rd_data[SLOTS+1+b]),
      .wr_en(wr_en[SLOTS+1+b]),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .wr_mask(wr_mask),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail[SLOTS+1+b]),
      .bist_fail_now(bist_fail_now[SLOTS+1+b]),
      .bist_fail_addr(bist_fail_addr[SLOTS+1+b])
    );
  end

  // clock gate wrapper and the lockup latch cell of the scan chains
  logic gate_enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  logic latch_d = 1'b0;
  logic latch_q;
  int   gated_edges = 0;

  qrd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  DLLx1_ASAP7_75t_L u_lockup (
    .CLK(clk),
    .D(latch_d),
    .Q(latch_q)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // monitors
  int active_cycles = 0;
  int last_active_cycles = 0;
  int pivot_ops = 0;
  int param_ops = 0;
  logic active_last = 1'b0;

  always @(posedge clk) begin
    if (bist_cmd.active) begin
      active_cycles <= active_cycles + 1;
      if (u_pivot.u_macro.ren_in || u_pivot.u_macro.wen_in) begin
        pivot_ops <= pivot_ops + 1;
      end
      if (u_param[0].u_ram.u_macro.ren_in || u_param[0].u_ram.u_macro.wen_in) begin
        param_ops <= param_ops + 1;
      end
    end
    if (active_last && !bist_cmd.active) begin
      last_active_cycles <= active_cycles;
    end
    if (bist_cmd.active && !active_last) begin
      active_cycles <= 1;
      pivot_ops <= 0;
      param_ops <= 0;
    end
    active_last <= bist_cmd.active;
  end

  // the status sent to the tap changes one bit at a time
  logic [1:0] core_state_last = 2'b00;
  logic [1:0] sequencer_state_last = 2'b00;

  always @(posedge clk) begin
    if (started) begin
      check((u_mbist.status_state ^ core_state_last) != 2'b11,
            $sformatf("core status state changed from %b to %b", core_state_last, u_mbist.status_state));
      if (u_mbist.status_state == ST_DONE) begin
        check(u_mbist.state == ST_DONE || sequencer_state_last == ST_DONE, "status reads done while the sequencer is not done");
      end
    end
    core_state_last <= u_mbist.status_state;
    sequencer_state_last <= u_mbist.state;
  end

  // the tck side reads done only within its synchronizer delay of the core being done
  realtime last_done_time = -1.0e9;

  always @(posedge clk) begin
    if (u_mbist.state == ST_DONE) begin
      last_done_time = $realtime;
    end
  end

  always @(posedge tck_clk) begin
    if (started && u_tap.status_sync[1:0] == ST_DONE) begin
      check($realtime - last_done_time <= 60.0, "tck side reads done long after the core left done");
    end
  end

  always @(posedge clk) begin
    if (started && bist_hold) begin
      check(rd_en == '0 && wr_en == '0, "bench accessed a wrapper during bist");
    end
  end

  // tap driver, tms and tdi change on the falling edge and tdo is read on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo_sample);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo_sample = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int width, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("instruction capture read %b", captured));
  endtask

  task automatic read_status(output logic [31:0] status);
    shift_dr(32, 32'd0, status);
  endtask

  task automatic write_request(input logic value);
    logic [31:0] captured;
    load_ir(IR_MBIST_CTRL);
    shift_dr(1, {31'd0, value}, captured);
  endtask

  // poll mbist_status (instruction already loaded) until the state reads as expected
  task automatic wait_state(input logic [1:0] expected, input int polls, output logic [31:0] status);
    int n;
    n = 0;
    read_status(status);
    while (status[1:0] != expected && n < polls) begin
      if (status[1:0] != ST_DONE) begin
        check(status[31:4] == 28'd0, $sformatf("fail data visible in state %b: %h", status[1:0], status));
      end
      read_status(status);
      n++;
    end
    check(status[1:0] == expected, $sformatf("state %b, expected %b", status[1:0], expected));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic tap_reset(input int cycles);
    @(negedge tap_tck);
    #3 tap_trst_n = 1'b0;
    repeat (cycles) @(posedge tap_tck);
    #4 tap_trst_n = 1'b1;
    repeat (3) @(posedge tap_tck);
    tap_idle(1);
  endtask

  // functional path through one wrapper
  task automatic functional_check(input int macro, input logic [6:0] address);
    logic [63:0] first;
    logic [63:0] second;
    first = {$urandom, $urandom};
    second = {$urandom, $urandom};
    @(negedge clk);
    wr_en[macro] = 1'b1;
    wr_addr = address;
    wr_data = first;
    wr_mask = '1;
    @(negedge clk);
    wr_data = second;
    wr_mask = 64'h00FF_0000_FFFF_00F0;
    @(negedge clk);
    wr_en[macro] = 1'b0;
    rd_en[macro] = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_en[macro] = 1'b0;
    check(rd_data[macro] == ((first & ~wr_mask) | (second & wr_mask)),
          $sformatf("functional read of macro %0d address %0d gave %h", macro, address, rd_data[macro]));
  endtask

  task automatic functional_all;
    for (int m = 0; m < MACROS; m++) begin
      functional_check(m, m < SLOTS + 1 ? 7'd17 : 7'd101);
    end
  endtask

  task automatic start_up;
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(posedge tap_tck);
    repeat (4) @(posedge clk);
    tap_idle(1);
    started = 1'b1;
    check(^{bist_hold, bist_cmd.active, bist_cmd.op, bist_status[3:0], bist_fail_now, tap_tdo, bist_request, reset_n, tck_reset_n} !== 1'bx,
          "control output unknown after reset");
  endtask

  // complete run with the core idle, returns the final status
  task automatic run_bist(output logic [31:0] status);
    write_request(1'b0);
    write_request(1'b1);
    load_ir(IR_MBIST_STATUS);
    wait_state(ST_DONE, 40, status);
    check(last_active_cycles >= MARCH_CYCLES && last_active_cycles <= MARCH_CYCLES + CYCLE_MARGIN,
          $sformatf("bist took %0d cycles", last_active_cycles));
    check(pivot_ops == MARCH_CYCLES / 2, $sformatf("pivot macro saw %0d operations", pivot_ops));
    check(param_ops == MARCH_CYCLES, $sformatf("parameter macro saw %0d operations", param_ops));
    check(!bist_hold, "bist_hold high after done");
  endtask

  task automatic check_fail_data(input logic [31:0] status, input logic [15:0] flags, input int macro, input int address);
    check(status[19:4] == flags, $sformatf("fail flags %h, expected %h", status[19:4], flags));
    check(status[31] == (flags != 16'd0), "any-failure bit wrong");
    if (flags == 16'd0) begin
      check(status[30:20] == 11'd0, $sformatf("first failure fields %h without a failure", status[30:20]));
    end else begin
      check(status[23:20] == 4'(macro), $sformatf("first failing macro %0d, expected %0d", status[23:20], macro));
      check(status[30:24] == 7'(address), $sformatf("first failing address %0d, expected %0d", status[30:24], address));
    end
  endtask

  // tests
  task automatic test_clean;
    logic [31:0] value;
    logic [3:0] code;

    shift_dr(32, 32'hFFFF_FFFF, value);
    check(value == IDCODE, $sformatf("idcode after reset read %h", value));

    shift_ir(IR_BYPASS, code);
    check(code == 4'b0001, $sformatf("instruction capture read %b", code));
    shift_dr(9, 32'h0000_01A5, value);
    check(value[8:0] == 9'h14A, $sformatf("bypass returned %h", value[8:0]));
    load_ir(4'h5);
    shift_dr(9, 32'h0000_0133, value);
    check(value[8:0] == 9'h066, $sformatf("unused code returned %h", value[8:0]));
    load_ir(IR_IDCODE);
    shift_dr(32, 32'd0, value);
    check(value == IDCODE, $sformatf("idcode read %h", value));

    load_ir(IR_MBIST_STATUS);
    read_status(value);
    check(value == 32'd0, $sformatf("status after reset %h", value));
    op_error = 1'b1;
    read_status(value);
    check(value == 32'h0000_0004, $sformatf("status with op error %h", value));
    op_error = 1'b0;
    operand_error = 1'b1;
    read_status(value);
    check(value == 32'h0000_0008, $sformatf("status with operand error %h", value));
    operand_error = 1'b0;

    functional_all();

    // waiting until the core is idle
    core_idle = 1'b0;
    write_request(1'b1);
    load_ir(IR_MBIST_CTRL);
    shift_dr(1, 32'd1, value);
    check(value[0] == 1'b1, "mbist_ctrl did not read back 1");
    check(bist_hold, "bist_hold low while waiting");
    check(!bist_cmd.active, "bist active while the core is busy");
    load_ir(IR_MBIST_STATUS);
    read_status(value);
    check(value == {30'd0, ST_WAITING}, $sformatf("status while waiting %h", value));
    core_idle = 1'b1;
    wait_state(ST_RUNNING, 4, value);
    check(bist_hold, "bist_hold low while running");

    // a request edge while running is ignored
    write_request(1'b0);
    write_request(1'b1);
    load_ir(IR_MBIST_STATUS);
    wait_state(ST_DONE, 40, value);
    check_fail_data(value, 16'd0, 0, 0);
    check(last_active_cycles >= MARCH_CYCLES && last_active_cycles <= MARCH_CYCLES + CYCLE_MARGIN,
          $sformatf("bist took %0d cycles", last_active_cycles));
    $display("FIGURE bist_cycles %0d", last_active_cycles);
    repeat (3000) @(posedge clk);
    read_status(value);
    check(value[1:0] == ST_DONE, "a request edge during the run started another");

    functional_all();

    // second run from done
    run_bist(value);
    check_fail_data(value, 16'd0, 0, 0);
    functional_all();

    test_wrappers();
  endtask

  task automatic test_wrappers;
    int edges;

    // clock gate: enable, test enable, both low
    @(negedge clk);
    gate_enable = 1'b1;
    edges = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges - edges == 5, "clock gate did not pass the clock when enabled");
    gate_enable = 1'b0;
    scan_en = 1'b1;
    edges = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges - edges == 5, "clock gate did not pass the clock with scan_en");
    scan_en = 1'b0;
    edges = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == edges, "clock gate passed the clock while disabled");

    // lockup latch is open while the clock is low
    @(negedge clk);
    latch_d = 1'b1;
    #0.1;
    check(latch_q == 1'b1, "lockup latch closed while the clock is low");
    @(posedge clk);
    latch_d = 1'b0;
    #0.1;
    check(latch_q == 1'b1, "lockup latch open while the clock is high");
    @(negedge clk);
    #0.1;
    check(latch_q == 1'b0, "lockup latch did not follow after the falling edge");

    // test mode: tck branch from clk, resets straight from the pins
    test_mode = 1'b1;
    #0.01;
    check(tck_clk == clk, "tck branch not on clk in test mode");
    @(negedge clk);
    #0.1;
    check(tck_clk == clk, "tck branch not on clk in test mode");
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #0.01;
    check(!reset_n && !tck_reset_n, "resets not bypassed in test mode");
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    #0.01;
    check(reset_n && tck_reset_n, "resets not bypassed in test mode");
    test_mode = 1'b0;
    #0.01;
    check(tck_clk == tap_tck, "tck branch not on tap_tck in functional mode");
  endtask

  task automatic test_fault;
    logic [31:0] value;
    int expect_macro;
    int expect_addr;
    logic [15:0] expect_flags;

    if (!$value$plusargs("expect_macro=%d", expect_macro) || !$value$plusargs("expect_addr=%d", expect_addr)) begin
      $fatal(1, "fault test needs +expect_macro and +expect_addr");
    end
    expect_flags = 16'(1 << expect_macro);
    void'($value$plusargs("expect_flags=%h", expect_flags));

    run_bist(value);
    check_fail_data(value, expect_flags, expect_macro, expect_addr);
    $display("status %h: flags %h, first macro %0d, first address %0d", value, value[19:4], value[23:20], value[30:24]);

    // a second run reports the same
    run_bist(value);
    check_fail_data(value, expect_flags, expect_macro, expect_addr);
  endtask

  task automatic test_resets;
    logic [31:0] value;
    logic [31:0] held;
    logic unused;
    int expect_macro;
    int expect_addr;

    if (!$value$plusargs("expect_macro=%d", expect_macro) || !$value$plusargs("expect_addr=%d", expect_addr)) begin
      $fatal(1, "reset test needs +expect_macro and +expect_addr");
    end

    // core reset of minimum length in the middle of a run
    write_request(1'b1);
    wait (u_mbist.state == ST_RUNNING);
    repeat ($urandom_range(1, 2000)) @(posedge clk);
    core_reset(4);
    repeat (3) @(posedge clk);
    check(!bist_cmd.active, "bist still active after a core reset");
    check(!bist_hold, "bist_hold high after a core reset");
    load_ir(IR_MBIST_STATUS);
    read_status(value);
    check(value == 32'd0, $sformatf("status after a core reset during bist %h", value));

    // the standing request does not restart it
    repeat (3000) @(posedge clk);
    read_status(value);
    check(value[1:0] == ST_IDLE, "a standing request restarted bist after a core reset");

    // a full run, then a core reset keeps the fail data but shows idle
    run_bist(value);
    check_fail_data(value, 16'(1 << expect_macro), expect_macro, expect_addr);
    held = u_mbist.bist_status;
    core_reset(4);
    load_ir(IR_MBIST_STATUS);
    read_status(value);
    check(value == 32'd0, $sformatf("status after a core reset in done %h", value));
    check(u_mbist.bist_status[31:4] == held[31:4], "core reset cleared the fail data");

    // a request edge during a core reset is ignored
    write_request(1'b0);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    write_request(1'b1);
    #0.2 rst_n = 1'b1;
    repeat (3000) @(posedge clk);
    load_ir(IR_MBIST_STATUS);
    read_status(value);
    check(value[1:0] == ST_IDLE, "a request edge during a core reset started bist");

    // a tap reset during a run lets it complete
    write_request(1'b0);
    write_request(1'b1);
    wait (u_mbist.state == ST_RUNNING);
    repeat ($urandom_range(1, 1000)) @(posedge clk);
    tap_reset(4);
    check(!bist_request, "tap reset left the request high");
    shift_dr(32, 32'd0, value);
    check(value == IDCODE, $sformatf("idcode after a tap reset read %h", value));
    load_ir(IR_MBIST_STATUS);
    wait_state(ST_DONE, 40, value);
    check_fail_data(value, 16'(1 << expect_macro), expect_macro, expect_addr);

    // reset by tms alone also clears the request
    write_request(1'b1);
    #1;
    check(bist_request, "request not set");
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    #1;
    check(!bist_request, "test-logic-reset left the request high");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clean";
    end
    start_up();
    if (test_name == "clean") begin
      test_clean();
    end else if (test_name == "fault") begin
      test_fault();
    end else if (test_name == "resets") begin
      test_resets();
    end else begin
      $fatal(1, "unknown test %s", test_name);
    end
    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
