`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int DEPTH  = 8192;         // most shift cycles a run can hold
  localparam int MARGIN = 256;          // cycles shifted past the longest chain
  localparam real PERIOD = 100.0;

  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic [4:0]  scan_in      = '0;
  wire         smp_out_valid;
  wire  [35:0] smp_out_data;
  wire         soft_valid;
  wire  [23:0] soft_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [4:0]  scan_out;

  moab_mud dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .smp_in_valid  (1'b0),
    .smp_in_data   (36'd0),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .soft_ready    (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  int   cycles;
  int   failures;

  // MATCHING
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int k = delay; k < cycles; k++) begin
      if (observed[chain][k] !== (pattern[chain][k - delay] ^ invert[chain])) count++;
    end
    return count;
  endfunction

  function automatic int unknowns(int chain);
    int count = 0;
    for (int k = length[chain]; k < cycles; k++) begin
      if ($isunknown(observed[chain][k])) count++;
    end
    return count;
  endfunction

  initial begin
    string       option;
    int          value;
    logic [30:0] state;

    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Read into a plain variable, since Verilator drops a plusarg that is
      // read straight into an array element.
      option = $sformatf("length%0d=%%d", chain);
      value  = 0;
      void'($value$plusargs(option, value));
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      option = $sformatf("invert%0d", chain);
      invert[chain] = $test$plusargs(option);
      if (length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
    end
    if (cycles > DEPTH) begin
      $display("FAIL a chain of %0d registers is longer than the testbench holds", cycles - MARGIN);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    // PATTERNS
    // PRBS31 per chain, each from its own seed.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h5A5A_1234 ^ (31'h0133_7F01 * (chain + 1));
      for (int k = 0; k < cycles; k++) begin
        pattern[chain][k] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end

    // SHIFT
    // Both clocks run at one slow period, cfg_clk a quarter period behind
    // clk, and each output is sampled just before the rising edges.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain]     = pattern[chain][k];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 4) cfg_clk = 1'b1;
      #(PERIOD / 4);
      clk     = 1'b0;
      cfg_clk = 1'b0;
      #(PERIOD / 4);
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      int first;
      errors = mismatches(chain, length[chain]);
      found  = -1;
      first  = -1;
      if (unknowns(chain) > 0) begin
        $display("FAIL chain %0d: scan_out[%0d] is X or Z in %0d cycles after the first %0d",
                 chain, chain, unknowns(chain), length[chain]);
        failures++;
      end
      if (errors == 0) begin
        $display("chain %0d: delay %0d cycles, %0d bits checked, %0s", chain, length[chain],
                 cycles - length[chain], invert[chain] ? "inverted" : "in phase");
        continue;
      end
      for (int k = length[chain]; k < cycles && first < 0; k++) begin
        if (observed[chain][k] !== (pattern[chain][k - length[chain]] ^ invert[chain])) first = k;
      end
      for (int delay = 0; delay < cycles - MARGIN / 2 && found < 0; delay++) begin
        if (mismatches(chain, delay) == 0) found = delay;
      end
      if (found >= 0)
        $display("FAIL chain %0d: %0d of %0d bits differ from a delay of %0d, first in cycle %0d; %s %0d",
                 chain, errors, cycles - length[chain], length[chain], first, "the output matches a delay of", found);
      else
        $display("FAIL chain %0d: %0d of %0d bits differ from a delay of %0d, first in cycle %0d; %s",
                 chain, errors, cycles - length[chain], length[chain], first, "the output matches no delay");
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
  end

endmodule
