// Scan shift of a netlist: a pseudo-random pattern into every chain, both chain ends recorded each cycle
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1024;

  // Shift mode
  // test_clk at 100 MHz on every clock port, scan_en high. Both resets stay released,
  // because they are synchronous and the scan mux bypasses the D input.
  logic              test_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  logic cfg_rst_n = 1'b1;

  xbar_top dut (
    .clk       (test_clk),
    .cfg_clk   (test_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  xbar_tile dut (
    .clk      (test_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // One 32-bit LFSR per chain
  logic [31:0] pattern [CHAINS];
  string       record_name;
  int          record;

  initial begin
    if (!$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "no +record=FILE given");
    end
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_name);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9bdf ^ (32'h0100_0193 * (chain + 1));
    end

    // scan_in changes at the falling edge, and scan_out is read 1 ns before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      test_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #4;
      $fdisplay(record, "%0d %b %b", cycle, scan_in, scan_out);
      #1;
      test_clk = 1'b1;
    end
    $fclose(record);
    $finish;
  end

endmodule
