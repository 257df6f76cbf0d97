`timescale 1ns/1ps

module qrd_bist_top_tb;

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h2000_D001;
  localparam logic [1:0]  ST_DONE = 2'b10;
  localparam int          BIST_LIMIT = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        op_ready;
  logic        opnd_ready;
  logic        rrow_valid;
  logic [63:0] rrow_data;
  logic [3:0]  rrow_tag;
  logic        rrow_last;
  logic        rot_valid;
  logic [47:0] rot_data;
  logic [3:0]  rot_tag;
  logic        rot_last;
  logic [11:0] scan_out;

  int errors = 0;
  int bist_cycles = 0;
  bit measuring = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #10 tap_tck = ~tap_tck;

  qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_code(16'd0),
    .opnd_valid(1'b0),
    .opnd_ready(opnd_ready),
    .opnd_data(64'd0),
    .opnd_tag(4'd0),
    .rrow_valid(rrow_valid),
    .rrow_ready(1'b1),
    .rrow_data(rrow_data),
    .rrow_tag(rrow_tag),
    .rrow_last(rrow_last),
    .rot_valid(rot_valid),
    .rot_ready(1'b1),
    .rot_data(rot_data),
    .rot_tag(rot_tag),
    .rot_last(rot_last),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // op_ready is low from the request edge at the core until done
  always @(posedge clk) begin
    if (measuring && op_ready !== 1'b1) begin
      bist_cycles++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo_sample);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo_sample = tap_tdo;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic unused;
    logic bit_out;
    logic [3:0] captured;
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
    check(captured == 4'b0001, $sformatf("instruction capture read %b", captured));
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

  initial begin
    logic [31:0] value;
    logic unused;
    int expect_macro;
    int expect_addr;
    int polls;
    bit faulty;

    faulty = $value$plusargs("expect_macro=%d", expect_macro);
    if (faulty && !$value$plusargs("expect_addr=%d", expect_addr)) begin
      $fatal(1, "+expect_macro needs +expect_addr");
    end

    // both resets, then the tap to run-test/idle
    #200;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(posedge tap_tck);
    tap_step(1'b0, 1'b0, unused);

    shift_dr(32, 32'd0, value);
    check(value == IDCODE, $sformatf("idcode read %h", value));

    // request, then poll the status until done
    check(op_ready === 1'b1, "op_ready not high before bist");
    measuring = 1'b1;
    shift_ir(IR_MBIST_CTRL);
    shift_dr(1, 32'd1, value);
    shift_ir(IR_MBIST_STATUS);
    polls = 0;
    shift_dr(32, 32'd0, value);
    while (value[1:0] != ST_DONE && polls < 40) begin
      shift_dr(32, 32'd0, value);
      polls++;
    end
    $display("status %h: state %b, flags %h, first macro %0d, first address %0d",
             value, value[1:0], value[19:4], value[23:20], value[30:24]);
    check(value[1:0] == ST_DONE, "bist did not finish");

    if (faulty) begin
      check(value[19:4] == 16'(1 << expect_macro), $sformatf("fail flags %h", value[19:4]));
      check(value[23:20] == 4'(expect_macro), $sformatf("first failing macro %0d, expected %0d", value[23:20], expect_macro));
      check(value[30:24] == 7'(expect_addr), $sformatf("first failing address %0d, expected %0d", value[30:24], expect_addr));
      check(value[31], "any-failure bit low");
    end else begin
      check(value[31:4] == 28'd0, "failure reported on clean macros");
    end
    check(op_ready === 1'b1, "op_ready not back after bist");
    $display("FIGURE bist_cycles %0d", bist_cycles);
    check(bist_cycles > 0, "op_ready never fell, so bist did not run");
    check(bist_cycles <= BIST_LIMIT, $sformatf("bist took %0d core cycles, limit %0d", bist_cycles, BIST_LIMIT));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
