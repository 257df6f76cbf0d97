`timescale 1ns/1ps

module qrd_reset_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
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
  logic        tap_tdo;
  logic [11:0] scan_out;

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

  // control outputs
  // the payload outputs (rrow_data, rrow_tag, rot_data, rot_tag) are read only
  // with their valid, and scan_out shows the last flop of a chain, which has no
  // reset and is read only in test mode after a load, so neither is checked
  localparam int PORTS = 7;
  localparam int HANDSHAKE = 4;
  localparam int RESET_CYCLES = 4;
  string names [PORTS] = '{"op_ready", "opnd_ready", "rrow_valid", "rot_valid", "rrow_last", "rot_last", "tap_tdo"};
  logic  [PORTS-1:0] control;
  assign control = {tap_tdo, rot_last, rrow_last, rot_valid, rrow_valid, opnd_ready, op_ready};

  int    samples [PORTS];
  int    unknown [PORTS];
  real   first_unknown [PORTS];
  int    reset_samples = 0;
  int    high_in_reset = 0;
  int    errors = 0;
  bit    core_checked = 1'b0;
  bit    tap_checked = 1'b0;
  bit    core_in_reset = 1'b0;

  // ready and valid read 0 from edge k+1 to edge m+2 of a core reset
  task automatic core_reset(input int cycles, input bit with_tap);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_in_reset = 1'b1;
    repeat (cycles - 2) @(posedge clk);
    core_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (with_tap) begin
      tap_trst_n = 1'b1;
    end
    repeat (3) @(posedge clk);
    core_in_reset = 1'b0;
  endtask

  task automatic tap_reset(input int cycles);
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (cycles) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (port == PORTS - 1 ? tap_checked : core_checked) begin
        samples[port]++;
        if ($isunknown(control[port])) begin
          if (unknown[port] == 0) begin
            first_unknown[port] = $realtime;
          end
          unknown[port]++;
        end
      end
    end
    if (core_in_reset) begin
      reset_samples++;
      if (control[HANDSHAKE-1:0] !== '0) begin
        if (high_in_reset == 0) begin
          $display("FAIL at %0.3f ns: ready or valid %b during a core reset", $realtime, control[HANDSHAKE-1:0]);
        end
        high_in_reset++;
      end
    end
  end

  // tdo is defined from the falling edge after the tap reset has acted
  initial begin
    repeat (3) @(posedge tap_tck);
    @(negedge tap_tck);
    #1;
    tap_checked = 1'b1;
  end

  initial begin
    // both resets at their minimum from the power-up state, released together
    // the core reset ends with the tap reset, because a tap that has not reset
    // yet can raise the bist request from its power-up state
    repeat (RESET_CYCLES) @(posedge tap_tck);
    core_reset(RESET_CYCLES, 1'b1);
    repeat (150) @(posedge clk);

    // core reset alone
    core_reset(RESET_CYCLES, 1'b0);
    repeat (100) @(posedge clk);

    // tap reset alone, then an instruction scan with tdo shifting
    tap_reset(RESET_CYCLES);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, 1'b1);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (2) @(posedge tap_tck);

    $display("%-12s %8s %8s  %s", "output", "samples", "unknown", "first unknown");
    for (int port = 0; port < PORTS; port++) begin
      if (samples[port] == 0) begin
        errors++;
        $display("%-12s %8d %8s  never checked", names[port], samples[port], "-");
      end else if (unknown[port] != 0) begin
        errors++;
        $display("%-12s %8d %8d  %0.3f ns", names[port], samples[port], unknown[port], first_unknown[port]);
      end else begin
        $display("%-12s %8d %8d  -", names[port], samples[port], unknown[port]);
      end
    end
    $display("ready and valid during core resets: %0d samples, %0d not low", reset_samples, high_in_reset);
    if (reset_samples == 0 || high_in_reset != 0) begin
      errors++;
    end
    $display("FIGURE reset_sim_ns %0.1f", $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
