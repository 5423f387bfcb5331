`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.14;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS  = 3.3;  // no cfg_clk edge meets a clk edge
  localparam int  CHIPS         = 160;  // ten symbols of one user
  localparam int  WORD_SPACING  = 9;    // clk cycles, 18 between words of one antenna
  localparam int  DRAIN_CYCLES  = 3000;
  localparam int  ACK_TIMEOUT   = 200;  // cfg_clk cycles
  localparam int  REPORT_LIMIT  = 10;

  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        rst_n        = 1'b1;
  logic        cfg_rst_n    = 1'b1;
  logic        smp_in_valid = 1'b0;
  logic [35:0] smp_in_data  = '0;
  wire         smp_out_valid;
  wire  [35:0] smp_out_data;
  wire         soft_valid;
  wire  [23:0] soft_data;
  logic        soft_ready   = 1'b1;
  logic        reg_req      = 1'b0;
  logic        reg_write    = 1'b0;
  logic [7:0]  reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [4:0]  scan_out;

  moab_mud dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .soft_ready    (soft_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;
  end

  // MONITORS
  // Outputs are judged at the falling edge of their own clock, from the
  // release of both resets on.
  bit checking   = 1'b0;
  bit reading    = 1'b0;                // the open access is a read
  int errors     = 0;
  int soft_words = 0;
  int reads      = 0;

  task automatic flag(input string name, input string value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL %s is %s at %0.2f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(smp_out_valid)) flag("smp_out_valid", $sformatf("%b", smp_out_valid));
      if ($isunknown(soft_valid))    flag("soft_valid", $sformatf("%b", soft_valid));
      if ($isunknown(scan_out))      flag("scan_out", $sformatf("%b", scan_out));
      if (smp_out_valid === 1'b1 && $isunknown(smp_out_data))
        flag("smp_out_data", $sformatf("%h", smp_out_data));
      if (soft_valid === 1'b1 && $isunknown(soft_data))
        flag("soft_data", $sformatf("%h", soft_data));
      if (soft_valid === 1'b1 && soft_ready) soft_words++;
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) flag("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && reading && $isunknown(reg_rdata))
        flag("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited = 0;

    @(posedge cfg_clk);
    #2;
    reg_addr  = address;
    reg_write = write;
    reg_wdata = write ? data : 32'd0;
    reading   = !write;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && waited <= ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL no reg_ack for address 0x%02h within %0d cfg_clk cycles", address, ACK_TIMEOUT);
      errors++;
    end else if (!write) begin
      reads++;
    end
    @(posedge cfg_clk);
    #2;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("FAIL reg_ack stays high after the request for address 0x%02h fell", address);
      errors++;
    end
    reading = 1'b0;
  endtask

  // SAMPLE STREAM
  // Antenna 0 and antenna 1 in turn, slot start on the first chip, parity
  // from the chip index. The I and Q values come from an LFSR.
  task automatic stream(input int chips);
    logic [15:0] lfsr = 16'hACE1;

    for (int chip = 0; chip < chips; chip++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        repeat (WORD_SPACING - 1) @(posedge clk);
        #1;
        smp_in_valid = 1'b1;
        smp_in_data  = {1'b0, chip % 2560 == 0, 1'(chip), 1'(antenna), lfsr, ~lfsr};
        lfsr         = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        @(posedge clk);
        #1;
        smp_in_valid = 1'b0;
        smp_in_data  = '0;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    // Both resets fall after time 0, so that asynchronous flops see an edge.
    #0.5;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    #2 cfg_rst_n = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    checking = 1'b1;

    access(1'b0, 8'h3B, 32'd0);                 // ID
    access(1'b1, 8'h30, 32'h0000_B38F);         // CODE[0]
    access(1'b1, 8'h00, 32'h0040_8000);         // FINGER[0], enabled at delay 0
    access(1'b0, 8'h00, 32'd0);
    fork
      stream(CHIPS);
      begin
        repeat (400) @(posedge cfg_clk);
        access(1'b0, 8'h30, 32'd0);
        access(1'b0, 8'h39, 32'd0);             // STATUS
        access(1'b1, 8'h3A, 32'd0);             // DROPPED
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    access(1'b0, 8'h3A, 32'd0);

    // VERDICT
    // The run must have carried soft words and reads, or their data went unchecked.
    $display("%0d soft words and %0d reads checked", soft_words, reads);
    if (soft_words == 0) begin
      $display("FAIL no soft word came out");
      errors++;
    end
    if (reads == 0) begin
      $display("FAIL no read was acknowledged");
      errors++;
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d)", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
