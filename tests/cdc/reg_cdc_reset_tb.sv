`timescale 1ns/1ps

module reg_cdc_reset_tb;

  localparam real CLK_PERIOD_NS = 7.14;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS  = 3.3;   // no cfg_clk edge meets a clk edge
  localparam real CFG_DRIVE_NS  = 2.0;
  localparam real RESET_LEAD_NS = 1.0;   // cfg_rst_n falls this long before a cfg_clk edge
  localparam real LATE_NS       = 1.0;   // the late flop is released this long after that edge
  localparam int  HOLD_CYCLES   = 8;     // clk cycles the core holds core_done low
  localparam int  ACK_TIMEOUT   = 100;   // cfg_clk cycles
  localparam int  ERROR_LIMIT   = 10;

  // PORTS
  logic        clk            = 1'b0;
  logic        cfg_clk        = 1'b0;
  logic        rst_n          = 1'b1;
  logic        cfg_rst_n      = 1'b1;
  logic        core_rst_cfg_n = 1'b1;   // rst_n released on cfg_clk
  logic        reg_req        = 1'b0;
  logic        reg_write      = 1'b0;
  logic [7:0]  reg_addr       = '0;
  logic [31:0] reg_wdata      = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         core_request;
  wire         core_write;
  wire  [7:0]  core_addr;
  wire  [31:0] core_wdata;
  wire         core_done;
  wire  [31:0] core_rdata;

  moab_reg_cdc dut (.*);

  // CLOCKS
  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = !cfg_clk;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // RESULTS
  int errors = 0;
  int performed = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish();
  endtask

  task automatic finish();
    $display("accesses performed by the core %0d, errors %0d", performed, errors);
    if (errors == 0)
      $display("CDC RESET PASS");
    else
      $display("CDC RESET FAIL");
    $finish;
  endtask

  // CORE
  // The core holds every request for HOLD_CYCLES, as it holds a code write,
  // so that core_request is still high when the register port is reset.
  int held = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      held <= 0;
    else
      held <= core_request ? held + 1 : 0;

  assign core_done  = held >= HOLD_CYCLES;
  assign core_rdata = {8'hC0, core_addr, 16'h0DE5};

  // PAYLOAD CHECK
  logic        presented_write = 1'b0;
  logic [7:0]  presented_addr  = '0;
  logic [31:0] presented_wdata = '0;
  bit          checking = 1'b0;

  // The check waits 1 ps so that it sees the settled values of a time step.
  always @(core_request or core_write or core_addr or core_wdata) begin
    #0.001;
    if (checking && core_request !== 1'b0
        && {core_write, core_addr, core_wdata} !== {presented_write, presented_addr, presented_wdata})
      fail($sformatf("core sees write %b address 0x%02h data 0x%08h with core_request %b, presented write %b address 0x%02h data 0x%08h",
                     core_write, core_addr, core_wdata, core_request,
                     presented_write, presented_addr, presented_wdata));
  end

  always @(posedge clk)
    if (checking && core_request === 1'b1 && core_done) begin
      performed++;
      $display("%.3f ns: core performs write %b address 0x%02h data 0x%08h",
               $realtime, core_write, core_addr, core_wdata);
    end

  // MASTER
  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  task automatic present(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    presented_write = write;
    presented_addr = address;
    presented_wdata = data;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited = 0;

    cfg_step();
    present(write, address, data);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address 0x%02h", address));
        finish();
      end
    end
    if (!write && reg_rdata !== {8'hC0, address, 16'h0DE5})
      fail($sformatf("read of 0x%02h returned 0x%08h", address, reg_rdata));
    cfg_step();
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge cfg_clk);
    repeat (6)
      cfg_step();
  endtask

  // REGISTER PORT RESET WITH ONE FLOP LATE
  // The access is raised, its request flop is set at the next cfg_clk edge,
  // and cfg_rst_n falls RESET_LEAD_NS before the edge after that, while the
  // core still holds the request. The master, being reset, lowers reg_req
  // and changes the payload at the same moment. The late flop keeps its value
  // from before the reset across that edge and takes its reset value
  // LATE_NS after it.
  logic request_reset_value;
  logic busy_seen_reset_value;
  logic late_value;

  task automatic reset_in_access(input string late_flop, input bit write,
                                 input logic [7:0] address, input logic [31:0] data);
    cfg_step();
    present(write, address, data);
    reg_req = 1'b1;
    #(2.0 * CFG_PERIOD_NS - CFG_DRIVE_NS - RESET_LEAD_NS);

    if (dut.request !== 1'b1 || core_request !== 1'b1)
      fail($sformatf("%s late: request %b and core_request %b when cfg_rst_n falls, both must be 1",
                     late_flop, dut.request, core_request));
    $display("%.3f ns: cfg_rst_n falls with request %b busy_seen %b, %s late",
             $realtime, dut.request, dut.busy_seen, late_flop);
    if (late_flop == "request") begin
      late_value = dut.request;
      force dut.request = late_value;
    end else begin
      late_value = dut.busy_seen;
      force dut.busy_seen = late_value;
    end
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = !write;
    reg_addr = ~address;
    reg_wdata = ~data;

    @(posedge cfg_clk);
    #(LATE_NS);
    if (late_flop == "request") begin
      force dut.request = request_reset_value;
      #0.001;
      release dut.request;
    end else begin
      force dut.busy_seen = busy_seen_reset_value;
      #0.001;
      release dut.busy_seen;
    end
    if (dut.request !== request_reset_value || dut.busy_seen !== busy_seen_reset_value)
      fail($sformatf("request %b busy_seen %b after the late flop was released, reset values %b %b",
                     dut.request, dut.busy_seen, request_reset_value, busy_seen_reset_value));

    repeat (3)
      cfg_step();
    cfg_rst_n = 1'b1;
    repeat (2)
      cfg_step();
    while (core_request !== 1'b0)
      cfg_step();
    repeat (6)
      cfg_step();
  endtask

  // SEQUENCE
  initial begin
    #(0.5);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_rst_cfg_n = 1'b0;
    repeat (4)
      cfg_step();
    request_reset_value = dut.request;
    busy_seen_reset_value = dut.busy_seen;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_step();
    core_rst_cfg_n = 1'b1;
    repeat (3)
      cfg_step();
    checking = 1'b1;

    access(1'b1, 8'h38, 32'h0000_5256);
    access(1'b0, 8'h12, 32'h0);
    reset_in_access("request", 1'b1, 8'h31, 32'h0000_A5C3);
    access(1'b0, 8'h21, 32'h0);
    reset_in_access("busy_seen", 1'b1, 8'h32, 32'h0000_3C96);
    access(1'b1, 8'h05, 32'h1234_8042);
    access(1'b0, 8'h05, 32'h0);
    finish();
  end

  initial begin
    #(20000);
    fail("watchdog: the sequence did not finish in 20 us");
    finish();
  end

endmodule
