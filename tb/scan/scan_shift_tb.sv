// Scan shift bench: drives every scan_in from a stimulus file and records every scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 256;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_path;
  string             response_path;
  int                response;

  // DESIGN UNDER TEST
  // Other inputs stay unconnected. Shift never looks at them, because SE selects SI.
`ifdef SCAN_TOP
  moray_l2c dut (
    .clk      (clock),
    .hclk     (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  l2c_tag_bank dut (
    .clk      (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // SHIFT CLOCK
  always #5 clock = ~clock;

  // STIMULUS AND RESPONSE
  // Inputs change and outputs are sampled at the falling edge, away from the capturing edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    $readmemb(stimulus_path, stimulus);
    response = $fopen(response_path, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clock);
      @(negedge clock);
      $fwrite(response, "%b\n", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
