`timescale 1ns/1ps

module qrd_scan_tb;

  logic        clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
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

  // shift clock of 10 ns, rising at 5 ns past each multiple of 10
  always #5 clk = ~clk;

  qrd dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .tap_tck(1'b0),
    .tap_trst_n(1'b1),
    .tap_tms(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one stimulus line is one shift cycle, and scan_out is sampled 1 ns before
  // its rising and 1 ns before its falling edge, so a chain that ends in a
  // falling-edge flop shows as a change between the two samples
  initial begin
    string      stimulus_file;
    string      sample_file;
    int         stimulus;
    int         samples;
    int         cycles;
    logic [11:0] value;
    logic [11:0] before_rise;
    logic [11:0] before_fall;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "+stimulus and +samples are needed");
    end
    stimulus = $fopen(stimulus_file, "r");
    samples = $fopen(sample_file, "w");
    if (stimulus == 0 || samples == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_file, sample_file);
    end

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", value) == 1) begin
      #2;
      scan_in = value;
      #2;
      before_rise = scan_out;
      #5;
      before_fall = scan_out;
      #1;
      $fwrite(samples, "%h %h\n", before_rise, before_fall);
      cycles++;
    end
    $fclose(samples);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
