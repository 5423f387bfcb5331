`timescale 1ns/1ps

module moab_mud_tb;

  // SIZES AND LIMITS
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int USERS = 8;
  localparam int PERIOD_CYCLES = 1750;        // 48 chips, three symbols
  localparam int HALF_SYMBOL_CYCLES = 292;
  localparam int MIN_DRAIN = 3000;
  localparam int ACK_CYCLES_MAX = 12;         // cfg_clk cycles, request to acknowledge
  localparam int ACK_TIMEOUT = 2000;          // cfg_clk cycles
  localparam int READ_RESET_CYCLES = 3;      // cfg_clk cycles into a read for a reset with bit 18
  localparam int ACCESS_RESET_IDLE = 6;      // cfg_clk cycles of idle port before a core reset with bit 18
  localparam int HELD_RELEASE_CYCLES = 8;    // cfg_clk cycles, rst_n rising to reg_req falling for bit 19
  localparam int ERROR_LIMIT = 10;
  localparam int USER_ERROR_LIMIT = 4;        // soft word errors printed for one user
  localparam int LOOKAHEAD = 8;               // entries searched past a missing symbol
  localparam int LIST_LIMIT = 6;              // missing symbols named in the end report
  localparam int CFG_PERIOD_PS = 20000;
  localparam real CFG_PERIOD_NS = CFG_PERIOD_PS / 1000.0;
  localparam real CFG_PHASE_NS = 3.3;         // no edge meets a clk edge at 7.14 ns
  localparam real CLK_DRIVE_NS = 1.0;
  localparam real CFG_DRIVE_NS = 2.0;
  localparam logic [63:0] STIMULUS_FILL = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam logic [63:0] EXPECT_FILL = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [7:0] DROPPED_ADDRESS = 8'h3A;

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic smp_in_valid = 1'b0;
  logic [35:0] smp_in_data = '0;
  wire smp_out_valid;
  wire [35:0] smp_out_data;
  wire soft_valid;
  wire [23:0] soft_data;
  logic soft_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  moab_mud dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_in_valid(smp_in_valid),
    .smp_in_data(smp_in_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_data(smp_out_data),
    .soft_valid(soft_valid),
    .soft_data(soft_data),
    .soft_ready(soft_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_period_ns = 7.14;

  // Both resets fall before the first clock edge. A reset that is low from
  // time 0 has no edge, so asynchronous flops would keep their start values
  // until a clock edge reaches them.
  initial begin
    #(0.5);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = !cfg_clk;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // RUN STATE
  string test_name = "";
  string case_dir = "tests/cases";
  bit workload = 1'b0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  event run_finished;
  int errors = 0;
  longint unsigned watchdog_limit = 0;
  int unsigned cycle = 0;

  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  int unsigned sample_cycle [STIMULUS_DEPTH];   // edge at which a sample entry was taken
  int stimulus_end = 0;
  int expect_count = 0;

  int user_entries [USERS][$];
  int position [USERS];
  int unsigned accept_cycles [USERS][$];

  int words_checked = 0;
  int user_errors [USERS];
  int skipped = 0;
  int droppable_remaining = 0;
  int gap_words = 0;
  int unsigned latency_max = 0;
  int dropped_since_clear = 0;     // skips that the DROPPED counter should hold
  int dropped_floor = 0;           // entries before this index do not count toward it
  int core_reset_index = 0;        // entry index of the last core reset

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("words checked %0d, skipped %0d, droppable remaining %0d, errors %0d",
             words_checked, skipped, droppable_remaining, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;

    // The calling process would run on to the end of the time step, so it
    // is parked here to keep the verdict on the last line.
    @(run_finished);
  endtask

  // VECTOR FILES
  task automatic load_vectors();
    string stimulus_file;
    string expect_file;
    bit stimulus_ok;
    logic [63:0] entry;
    logic [3:0] kind;
    int index;

    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = STIMULUS_FILL;
      sample_cycle[i] = 0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = EXPECT_FILL;

    stimulus_file = {case_dir, "/", test_name, "/stimulus.mem"};
    expect_file = {case_dir, "/", test_name, "/expect.mem"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expect_file, expected);

    // The fill pattern has kind 15, so a missing or short file stops the scan.
    stimulus_ok = 1'b0;
    for (index = 0; index < STIMULUS_DEPTH; index++) begin
      kind = stimulus[index][63:60];
      if (kind == 4'd0) begin
        stimulus_ok = 1'b1;
        break;
      end
      if (kind > 4'd8) begin
        if (stimulus[index] === STIMULUS_FILL)
          fail($sformatf("%s is missing or has no end entry", stimulus_file));
        else
          fail($sformatf("%s entry %0d has unknown kind %0d", stimulus_file, index, kind));
        break;
      end
    end
    if (!stimulus_ok)
      return;
    stimulus_end = index;
    if (stimulus[stimulus_end][31:0] < MIN_DRAIN)
      fail($sformatf("end entry %0d has a drain of %0d cycles, below %0d",
                     stimulus_end, stimulus[stimulus_end][31:0], MIN_DRAIN));

    expect_count = -1;
    for (index = 0; index < EXPECT_DEPTH; index++) begin
      entry = expected[index];
      if (entry == 64'd0) begin
        expect_count = index;
        break;
      end
      if (entry === EXPECT_FILL) begin
        fail($sformatf("%s is missing or has no end marker", expect_file));
        return;
      end
    end
    if (expect_count < 0) begin
      fail($sformatf("%s has no end marker", expect_file));
      return;
    end

    for (index = 0; index < expect_count; index++) begin
      entry = expected[index];
      if (entry[33] != (index == expect_count - 1))
        fail($sformatf("%s entry %0d: last-entry flag %0d is misplaced", expect_file, index, entry[33]));
      if (int'(entry[63:40]) >= stimulus_end || stimulus[entry[57:40]][63:60] != 4'd1)
        fail($sformatf("%s entry %0d: window index %0d is not a sample entry",
                       expect_file, index, entry[63:40]));
      user_entries[entry[18:16]].push_back(index);
    end
  endtask

  // The budget stays in integers because a part-select that meets a real
  // is read with the wrong width by Verilator 5.046.
  function automatic longint unsigned stimulus_budget();
    longint unsigned total = 1000;
    longint unsigned clk_period_ps = longint'(clk_period_ns * 1000.0);
    longint unsigned count;
    logic [63:0] entry;

    for (int index = 0; index < stimulus_end; index++) begin
      entry = stimulus[index];
      case (entry[63:60])
        4'd1: total += 64'(entry[55:40]) + 1;
        4'd2, 4'd3: total += (entry[39:32] inside {[8'h30:8'h37]}) ? 2500 : 200;
        4'd8: total += 2500;
        4'd4: total += 64'(entry[15:0]) + 4;
        4'd5: begin
          count = 64'(entry[15:0]);
          total += (count + 4) * CFG_PERIOD_PS / clk_period_ps + 4;
        end
        4'd7: total += 64'(entry[31:0]);
        default: ;
      endcase
    end
    total += 64'(stimulus[stimulus_end][31:0]) + 2000;
    return total + total / 10;
  endfunction

  // DRIVE POINTS
  // Inputs change a fixed time after the rising edge of their clock. The
  // bench samples outputs at the falling edge, which keeps it clear of any
  // ordering between bench and gated clocks at the rising edge.
  realtime clk_drive_time = -1.0;
  realtime cfg_drive_time = -1.0;

  task automatic clk_step();
    @(posedge clk);
    #(CLK_DRIVE_NS);
    clk_drive_time = $realtime;
  endtask

  task automatic clk_align();
    if ($realtime != clk_drive_time)
      clk_step();
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_drive_time = $realtime;
  endtask

  // SAMPLE AND RESET ENTRIES
  task automatic play_sample(input int index);
    logic [63:0] entry = stimulus[index];

    clk_align();
    smp_in_valid = 1'b0;
    repeat (int'(entry[55:40]))
      clk_step();
    smp_in_valid = 1'b1;
    smp_in_data = entry[35:0];
    sample_cycle[index] = cycle + 1;
    clk_step();
    smp_in_valid = 1'b0;
  endtask

  // With bit 16 clear the next entry waits until the synchronizer has
  // released the domain, so that a word or request in it is taken. With bit
  // 17 set the next entry is a register access raised halfway through the
  // reset, and it runs on while the sequencer goes on after the reset.
  task automatic play_core_reset(input int index);
    logic [63:0] entry = stimulus[index];
    int cycles = int'(entry[15:0]);

    if (entry[18]) begin
      play_reset_in_access(index);
      return;
    end

    // With bit 19 the previous entry's access holds reg_req, and rst_n falls
    // at the next clk drive point after that access has seen reg_ack high.
    // A probe of u_reg_cdc in the RTL simulation, which is not kept, showed
    // this about 13 ns after reg_ack rises, with the request to the core up.
    if (entry[19]) begin
      if (!hold_request)
        fail($sformatf("entry %0d: core reset under a held access needs a read or write before it", index));
      wait (held_acknowledged || !access_busy);
    end
    clk_align();
    rst_n = 1'b0;
    core_reset_index = index;
    dropped_floor = index;
    dropped_since_clear = 0;
    if (entry[17] && !(stimulus[index + 1][63:60] inside {4'd2, 4'd3}))
      fail($sformatf("entry %0d: core reset with an access needs a read or write after it", index));
    if (entry[17]) begin
      repeat (cycles / 2)
        clk_step();
      while (access_busy)
        @(negedge cfg_clk);
      if (rst_n !== 1'b0)
        fail($sformatf("entry %0d: core reset ended before its access was raised", index));
      access_busy = 1'b1;
      fork
        register_access(index + 1);
      join_none
      wait (access_open);
      clk_align();
      cycles -= cycles / 2;
    end
    repeat (cycles)
      clk_step();
    rst_n = 1'b1;
    if (entry[19]) begin
      repeat (HELD_RELEASE_CYCLES)
        cfg_step();
      hold_request = 1'b0;
      while (access_busy)
        @(negedge cfg_clk);
    end
    if (!entry[16])
      repeat (2)
        clk_step();
  endtask

  // With bit 18 the next entry's request is raised first and rst_n falls
  // bits 27:20 ns after the cfg_clk edge that takes it. The port is left idle
  // first, so that this edge is the first one after reg_req rises. The edge
  // is chosen to have a clk edge 0.5 to 2 ns after it, so that the core sets
  // its done flag about 15 ns after it, 5 ns before the next cfg_clk edge.
  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  task automatic play_reset_in_access(input int index);
    logic [63:0] entry = stimulus[index];
    int after_ns = int'(entry[27:20]);
    int tries = 0;
    realtime taken;
    realtime lead;

    if (!(stimulus[index + 1][63:60] inside {4'd2, 4'd3}))
      fail($sformatf("entry %0d: core reset in an access needs a read or write after it", index));
    while (access_busy)
      @(negedge cfg_clk);
    repeat (ACCESS_RESET_IDLE)
      cfg_step();

    // request edge
    forever begin
      taken = cfg_drive_time - CFG_DRIVE_NS + CFG_PERIOD_NS;
      lead = clk_rise_time + clk_period_ns * $ceil((taken - clk_rise_time) / clk_period_ns) - taken;
      if (lead >= 0.5 && lead <= 2.0)
        break;
      tries++;
      if (tries > 10) begin
        fail($sformatf("entry %0d: no cfg_clk edge with a clk edge 0.5 to 2 ns after it", index));
        break;
      end
      cfg_step();
    end

    access_busy = 1'b1;
    fork
      register_access(index + 1);
    join_none
    @(posedge cfg_clk);
    #(after_ns);
    rst_n = 1'b0;
    core_reset_index = index;
    dropped_floor = index;
    dropped_since_clear = 0;
    repeat (int'(entry[15:0]))
      clk_step();
    rst_n = 1'b1;
    if (!entry[16])
      repeat (2)
        clk_step();
  endtask

  // REGISTER PORT
  bit access_busy = 1'b0;          // an access task is running
  bit access_open = 1'b0;          // request up, acknowledge not yet seen
  bit read_open = 1'b0;            // a read whose acknowledge has not risen
  bit hold_request = 1'b0;         // keep reg_req high after reg_ack until cleared
  bit held_acknowledged = 1'b0;    // the held access has seen reg_ack
  logic [31:0] read_held = '0;     // reg_rdata between reads
  int cfg_reset_count = 0;
  int core_reset_count = 0;

  always @(negedge rst_n)
    core_reset_count++;

  task automatic register_access(input int index);
    logic [63:0] entry = stimulus[index];
    logic [3:0] kind = entry[63:60];
    bit write = kind != 4'd3;
    logic [7:0] address = entry[39:32];
    logic [31:0] data = entry[31:0];
    bit check_dropped = kind == 4'd3 && entry[40];
    bit may_hold = kind == 4'd8 || (write && address inside {[8'h30:8'h37]});
    bit core_reset_seen = !rst_n;
    bit raised_in_reset;
    int start_core_resets = core_reset_count;
    int epoch;
    int waited = 0;
    logic [31:0] read_value;
    logic [31:0] first_read;
    string name;

    if (write)
      name = $sformatf("entry %0d (write 0x%02h)", index, address);
    else
      name = $sformatf("entry %0d (read 0x%02h)", index, address);

    if ($realtime != cfg_drive_time)
      cfg_step();
    reg_addr = address;
    reg_write = write;
    reg_wdata = write ? data : 32'd0;
    reg_req = 1'b1;
    access_open = 1'b1;
    read_open = !write;
    raised_in_reset = !rst_n;
    core_reset_seen |= raised_in_reset;
    epoch = cfg_reset_count;

    // request phase
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_count != epoch) begin
        access_open = 1'b0;
        access_busy = 1'b0;
        return;
      end
      waited++;
      if (!rst_n || core_reset_count != start_core_resets)
        core_reset_seen = 1'b1;
      if (reg_ack && raised_in_reset && !rst_n)
        fail($sformatf("%s: raised during a core reset, reg_ack rose before rst_n", name));
      if (reg_ack)
        break;
      if (waited >= ACK_TIMEOUT && kind != 4'd8) begin
        fail($sformatf("%s: no reg_ack within %0d cfg_clk cycles", name, ACK_TIMEOUT));
        finish_run();
      end
    end
    access_open = 1'b0;
    if (waited > ACK_CYCLES_MAX && !may_hold && !core_reset_seen)
      fail($sformatf("%s: reg_ack after %0d cfg_clk cycles, limit %0d", name, waited, ACK_CYCLES_MAX));

    if (write && address == DROPPED_ADDRESS) begin
      dropped_since_clear = 0;
      dropped_floor = index;
    end
    read_value = check_dropped ? ((dropped_since_clear > 32'hFFFF) ? 32'hFFFF : dropped_since_clear) : data;

    // release phase
    first_read = reg_rdata;
    if (check_dropped)
      name = {name, " against the skipped symbols"};
    if (!write && reg_rdata !== read_value)
      fail($sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", name, reg_rdata, read_value));
    held_acknowledged = hold_request;
    while (hold_request) begin
      @(negedge cfg_clk);
      if (!write && reg_rdata !== first_read) begin
        fail($sformatf("%s: reg_rdata changed to 0x%08h while reg_req was held", name, reg_rdata));
        first_read = reg_rdata;
      end
    end
    held_acknowledged = 1'b0;
    cfg_step();
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_count != epoch || !reg_ack)
        break;
      if (!write && reg_rdata !== first_read)
        fail($sformatf("%s: reg_rdata changed to 0x%08h while reg_ack was high", name, reg_rdata));
      waited++;
      if (waited >= ACK_TIMEOUT) begin
        fail($sformatf("%s: reg_ack still high %0d cfg_clk cycles after reg_req fell", name, ACK_TIMEOUT));
        finish_run();
      end
    end
    access_busy = 1'b0;
  endtask

  // A write that the next entry must reset in flight is started without
  // waiting, as a kind-8 write is.
  task automatic play_register(input int index);
    logic [63:0] entry = stimulus[index];
    logic [63:0] next_entry = stimulus[index + 1];
    bit hold = entry[63:60] inside {4'd2, 4'd3} && next_entry[63:60] == 4'd4 && next_entry[19];
    bit detach = entry[63:60] == 4'd8 || (entry[63:60] == 4'd2 && next_entry[63:60] == 4'd5 && next_entry[17])
                 || (entry[63:60] == 4'd3 && next_entry[63:60] == 4'd5 && next_entry[18]) || hold;

    while (access_busy)
      @(negedge cfg_clk);
    access_busy = 1'b1;
    hold_request = hold;
    if (detach)
      fork
        register_access(index);
      join_none
    else
      register_access(index);
  endtask

  task automatic play_register_reset(input int index);
    logic [63:0] entry = stimulus[index];

    if (entry[17]) begin
      if (!access_busy) begin
        fail($sformatf("entry %0d: register port reset needs an open write, none is open", index));
      end else begin
        wait (access_open || !access_busy);
        cfg_step();
        if (!access_open)
          fail($sformatf("entry %0d: the write completed before the register port reset", index));
      end
    end

    // With bit 18 the pulse comes READ_RESET_CYCLES cfg_clk cycles into an
    // open read: by the port's timing the core has served the read and its
    // done flag is high, and reg_ack has not yet risen.
    if (entry[18]) begin
      if (!access_busy) begin
        fail($sformatf("entry %0d: register port reset needs an open read, none is open", index));
      end else begin
        wait (access_open || !access_busy);
        if (!read_open)
          fail($sformatf("entry %0d: register port reset needs an open read, a write is open", index));
        repeat (READ_RESET_CYCLES)
          cfg_step();
        if (!access_open || reg_ack)
          fail($sformatf("entry %0d: the read completed before the register port reset", index));
      end
    end

    if ($realtime != cfg_drive_time)
      cfg_step();
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    read_open = 1'b0;
    cfg_reset_count++;
    repeat (int'(entry[15:0]))
      cfg_step();
    cfg_rst_n = 1'b1;
    if (!entry[16])
      repeat (2)
        cfg_step();
  endtask

  // SOFT READY
  bit ready_level = 1'b1;
  bit ready_random = 1'b0;
  bit ready_reseed = 1'b0;
  int unsigned ready_seed = 0;

  always @(posedge clk) begin
    #(CLK_DRIVE_NS);
    if (ready_reseed) begin
      ready_reseed = 1'b0;
      void'($urandom(ready_seed));
    end
    if (ready_random)
      soft_ready = $urandom() % 2 == 1;
    else
      soft_ready = ready_level;
  end

  task automatic play_ready(input int index);
    logic [63:0] entry = stimulus[index];

    ready_level = entry[0];
    ready_seed = 32'(entry[31:16]);
    ready_random = entry[31:16] != 0;
    ready_reseed = ready_random;
    if (!ready_random)
      soft_ready = entry[0];
  endtask

  // SOFT WORD CHECKER
  // Errors of one user beyond a few are counted but not printed, so that the
  // messages of the other users are not crowded out by one user's run of them.
  task automatic fail_user(input int user, input string message);
    user_errors[user]++;
    if (user_errors[user] <= USER_ERROR_LIMIT)
      fail(message);
    else if (!finished)
      errors++;
  endtask

  // Position of the next entry of the user with the given symbol number,
  // within LOOKAHEAD entries of the current one, or -1.
  function automatic int find_symbol(input int user, input logic [3:0] symbol);
    int last = position[user] + LOOKAHEAD;

    if (last >= user_entries[user].size())
      last = user_entries[user].size() - 1;
    for (int index = position[user] + 1; index <= last; index++)
      if (expected[user_entries[user][index]][22:19] == symbol)
        return index;
    return -1;
  endfunction

  task automatic check_word(input logic [23:0] word, input int unsigned accept_cycle);
    int user = int'(word[18:16]);
    logic [3:0] symbol = word[22:19];
    bit gap_required = 1'b0;
    int entry_index;
    logic [63:0] entry;
    int window_index;

    forever begin
      if (position[user] >= user_entries[user].size()) begin
        fail_user(user, $sformatf("user %0d: unexpected soft word 0x%06h (symbol %0d), no entry left",
                                  user, word, symbol));
        return;
      end
      entry_index = user_entries[user][position[user]];
      entry = expected[entry_index];
      if (entry[22:19] == symbol)
        break;

      // A symbol that must arrive is reported missing when the word belongs
      // to a later entry, and the check goes on from that entry. Otherwise
      // the word is reported and the entry stays.
      if (!entry[32]) begin
        if (find_symbol(user, symbol) < 0) begin
          fail_user(user, $sformatf("user %0d: unexpected soft word 0x%06h (symbol %0d), expected symbol %0d (entry %0d, 0x%06h)",
                                    user, word, symbol, entry[22:19], entry_index, entry[23:0]));
          return;
        end
        fail_user(user, $sformatf("user %0d symbol %0d: missing (entry %0d, 0x%06h), the next word has symbol %0d",
                                  user, entry[22:19], entry_index, entry[23:0], symbol));
        position[user]++;
        continue;
      end

      // A core reset clears the gap flags and the counter, so a symbol lost
      // across it neither asks for the gap flag nor counts as dropped.
      skipped++;
      if (int'(entry[63:40]) >= core_reset_index)
        gap_required = 1'b1;
      if (int'(entry[63:40]) >= dropped_floor)
        dropped_since_clear++;
      if (workload)
        fail($sformatf("user %0d: symbol of entry %0d dropped in the workload", user, entry_index));
      position[user]++;
    end

    position[user]++;
    words_checked++;
    if (word[15:0] !== entry[15:0])
      fail_user(user, $sformatf("user %0d symbol %0d: soft I %0d Q %0d, expected I %0d Q %0d (entry %0d)",
                                user, symbol, $signed(word[7:0]), $signed(word[15:8]),
                                $signed(entry[7:0]), $signed(entry[15:8]), entry_index));
    if (word[23] != (entry[23] || gap_required))
      fail_user(user, $sformatf("user %0d symbol %0d: gap flag %0d, expected %0d (entry %0d)",
                                user, symbol, word[23], entry[23] || gap_required, entry_index));
    if (word[23]) begin
      gap_words++;
      if (workload)
        fail($sformatf("user %0d symbol %0d: gap flag set in the workload", user, symbol));
    end

    window_index = int'(entry[63:40]);
    if (sample_cycle[window_index] == 0 || sample_cycle[window_index] > accept_cycle)
      fail($sformatf("user %0d symbol %0d: soft word before sample entry %0d that ends its window",
                     user, symbol, window_index));
    else if (accept_cycle - sample_cycle[window_index] > latency_max)
      latency_max = accept_cycle - sample_cycle[window_index];
    accept_cycles[user].push_back(accept_cycle);
  endtask

  // CLOCK EDGE TRACKING
  // The core takes its first word at the third rising edge after rst_n rises.
  int release_edges = 0;
  bit slot_seen = 1'b0;
  bit expect_out_valid = 1'b0;
  logic [35:0] expect_out_data = '0;

  always @(posedge clk) begin
    cycle++;
    expect_out_valid = rst_n && release_edges >= 2 && smp_in_valid;
    expect_out_data = smp_in_data;
    if (expect_out_valid && smp_in_data[34] && !smp_in_data[32])
      slot_seen = 1'b1;
    if (!rst_n) begin
      release_edges = 0;
      slot_seen = 1'b0;
    end else if (release_edges < 3) begin
      release_edges++;
    end
    if (watchdog_limit != 0 && 64'(cycle) > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: %0d clk cycles without finishing the stimulus", watchdog_limit));
      finish_run();
    end
  end

  // ASSERTIONS ON THE CORE PORTS
  bit stall_open = 1'b0;
  logic [23:0] stall_data = '0;

  always @(negedge clk) begin
    if (checking && !finished) begin
      if (!rst_n) begin
        if (smp_out_valid !== 1'b0)
          fail("smp_out_valid high during core reset");
        if (soft_valid !== 1'b0)
          fail("soft_valid high during core reset");
        stall_open = 1'b0;
      end else begin
        if (smp_out_valid !== expect_out_valid)
          fail($sformatf("smp_out_valid %b, expected %b", smp_out_valid, expect_out_valid));
        else if (expect_out_valid && smp_out_data !== expect_out_data)
          fail($sformatf("smp_out_data 0x%09h, expected 0x%09h", smp_out_data, expect_out_data));

        if ($isunknown(soft_valid) || (soft_valid === 1'b1 && $isunknown(soft_data)))
          fail("soft port unknown after reset");
        if (soft_valid === 1'b1 && !slot_seen)
          fail("soft word after the core reset and before the first slot start");
        if (stall_open && (soft_valid !== 1'b1 || soft_data !== stall_data))
          fail($sformatf("soft word changed while soft_ready was low: 0x%06h to %b 0x%06h",
                         stall_data, soft_valid, soft_data));
        if (soft_valid === 1'b1 && soft_ready)
          check_word(soft_data, cycle + 1);
        stall_open = soft_valid === 1'b1 && !soft_ready;
        stall_data = soft_data;
      end
    end
  end

  // ASSERTIONS ON THE REGISTER PORT
  bit ack_before = 1'b0;
  int core_low_samples = 0;

  always @(negedge cfg_clk) begin
    if (checking && !finished) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!cfg_rst_n) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high during register port reset");
        if (reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata 0x%08h during register port reset", reg_rdata));
      end else begin
        if (reg_ack && !ack_before && !reg_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_before && reg_req)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && !ack_before && core_low_samples > ACK_CYCLES_MAX)
          fail("reg_ack rose while the core was held in reset");

        // The access checks the read data as reg_ack rises. In every other
        // cycle reg_rdata must keep the last read's data.
        if (reg_ack === 1'b1 && !ack_before && read_open) begin
          read_open = 1'b0;
          read_held = reg_rdata;
        end else if (reg_rdata !== read_held) begin
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h without a read acknowledge",
                         read_held, reg_rdata));
          read_held = reg_rdata;
        end
      end
    end
    if (!cfg_rst_n)
      read_held = '0;
    core_low_samples = rst_n ? 0 : core_low_samples + 1;
    ack_before = reg_ack === 1'b1;
  end

  // A one-cycle acknowledge can fall before the master has lowered reg_req
  // and be gone at the next sampling edge, so its edges are checked as they
  // happen. A register port reset clears reg_ack at any time.
  always @(posedge reg_ack)
    if (checking && !finished && !rst_n)
      fail("reg_ack rose with rst_n low");

  always @(negedge reg_ack)
    if (checking && !finished && reg_req && cfg_rst_n)
      fail("reg_ack fell with reg_req still high");

  // THROUGHPUT
  task automatic report_throughput();
    real total = 0.0;
    int unsigned first;
    int unsigned periods;
    int count;

    for (int user = 0; user < USERS; user++) begin
      if (accept_cycles[user].size() == 0) begin
        fail($sformatf("user %0d delivered no soft word in the workload", user));
        continue;
      end
      first = accept_cycles[user][0];
      periods = (accept_cycles[user][$] - first) / PERIOD_CYCLES;
      if (periods == 0) begin
        fail($sformatf("user %0d: soft words span less than one %0d-cycle period", user, PERIOD_CYCLES));
        continue;
      end
      // The periods start half a symbol before the first word, so that both
      // ends fall between words and latency jitter moves no word across them.
      count = 0;
      foreach (accept_cycles[user][i])
        if (accept_cycles[user][i] - first + HALF_SYMBOL_CYCLES < periods * PERIOD_CYCLES)
          count++;
      total += count * 1000.0 / (periods * PERIOD_CYCLES);
      $display("user %0d: %0d soft words in %0d periods", user, count, periods);
    end
    $display("FIGURE soft_symbols_per_kcycle %.3f", total);
    $display("FIGURE latency_cycles_max %0d", latency_max);
  endtask

  // END OF STIMULUS
  task automatic play_end(input int index);
    logic [63:0] entry;
    int entry_index;
    int missing;
    string missing_list;

    while (access_busy)
      clk_step();
    clk_align();
    repeat (stimulus[index][31:0])
      clk_step();

    // One report for each user, naming its first missing symbols.
    for (int user = 0; user < USERS; user++) begin
      missing = 0;
      missing_list = "";
      while (position[user] < user_entries[user].size()) begin
        entry_index = user_entries[user][position[user]];
        entry = expected[entry_index];
        if (entry[32]) begin
          droppable_remaining++;
          if (workload)
            fail($sformatf("user %0d: symbol of entry %0d dropped in the workload", user, entry_index));
        end else begin
          missing++;
          if (missing <= LIST_LIMIT)
            missing_list = {missing_list, $sformatf(" %0d (entry %0d)", entry[22:19], entry_index)};
        end
        position[user]++;
      end
      if (missing > LIST_LIMIT)
        missing_list = {missing_list, " ..."};
      if (missing != 0)
        fail($sformatf("user %0d: %0d symbols never arrived, symbols%s", user, missing, missing_list));
      if (user_errors[user] > USER_ERROR_LIMIT)
        $display("user %0d: %0d soft word errors in all, %0d shown", user, user_errors[user], USER_ERROR_LIMIT);
    end
    $display("soft words with the gap flag %0d, longest latency %0d cycles", gap_words, latency_max);
    if (workload)
      report_throughput();
  endtask

  // SEQUENCER
  initial begin
    logic [63:0] entry;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end
    workload = test_name == "workload";
    foreach (position[user]) begin
      position[user] = 0;
      user_errors[user] = 0;
    end

    load_vectors();
    if (errors != 0)
      finish_run();
    watchdog_limit = stimulus_budget();
    $display("test %s: %0d stimulus entries, %0d expected soft words, watchdog %0d cycles",
             test_name, stimulus_end, expect_count, watchdog_limit);

    // initial reset of both domains
    repeat (4)
      clk_step();
    checking = 1'b1;
    repeat (8)
      clk_step();
    rst_n = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b1;
    repeat (3)
      cfg_step();

    for (int index = 0; index < stimulus_end; index++) begin
      entry = stimulus[index];
      case (entry[63:60])
        4'd1: play_sample(index);
        4'd2, 4'd3, 4'd8: play_register(index);
        4'd4: begin
          play_core_reset(index);
          if (entry[17] || entry[18])
            index++;
        end
        4'd5: play_register_reset(index);
        4'd6: play_ready(index);
        4'd7: begin
          clk_align();
          repeat (entry[31:0])
            clk_step();
        end
        default: fail($sformatf("entry %0d has unknown kind %0d", index, entry[63:60]));
      endcase
    end
    play_end(stimulus_end);
    finish_run();
  end

endmodule
