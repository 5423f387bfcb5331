// Register file, frame counter and window scheduler of the 48 fingers.
module moab_control #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the handshake
  input  logic        core_request,
  input  logic        core_write,
  input  logic [7:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,

  // Input stage
  input  logic [1:0]  chip_event,     // chip written, one bit per antenna
  input  logic [8:0]  chip_index,
  input  logic        chip_full,
  input  logic        resync,
  input  logic        align_error,
  input  logic        parity_error,
  input  logic        sample_overflow,
  input  logic        running,

  // Jobs for the sample store and the lanes
  output logic        job_valid,
  output logic [1:0]  job_lane,
  output logic [5:0]  job_finger,
  output logic        job_antenna,
  output logic [8:0]  job_first_chip,
  output logic        job_phase,
  output logic [4:0]  job_number,
  output logic [15:0] job_code,
  output logic        job_restart_weights,
  output logic        job_restart_estimate,
  output logic [15:0] job_h_init,       // Q in 15:8, I in 7:0

  // CONTROL fields
  output logic [3:0]  mu,
  output logic [2:0]  beta,
  output logic [3:0]  y_shift,
  output logic [3:0]  soft_shift,

  // Combiner
  output logic [47:0] member,
  output logic [47:0] member_next,      // members of member_number + 1
  output logic [39:0] member_number,    // user u in 5u+4:5u
  output logic [7:0]  settled_valid,
  output logic [39:0] settled_number,   // user u in 5u+4:5u
  output logic [7:0]  no_fingers,
  output logic        combiner_resync,
  input  logic [4:0]  dropped_count
);

  localparam int FINGERS     = 48;
  localparam int USERS       = 8;
  localparam int SLOTS       = FINGERS / LANES;
  localparam int SLOT_CYCLES = 36 / LANES;
  localparam int DEPTH       = LANES == 4 ? 1 : 2;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int SLOT_BITS   = $clog2(SLOTS);

  // Window numbers are compared by their difference modulo 32.
  function automatic logic later(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] difference;
    difference = a - b;
    return difference != 5'd0 && !difference[4];
  endfunction

  function automatic logic antenna_of(input int f);
    return 1'((f / 3) % 2);
  endfunction

  // REGISTER DECODE
  logic       perform;
  logic       write_access;
  logic       addr_finger;
  logic       addr_code;
  logic       addr_control;
  logic       addr_status;
  logic       addr_dropped;
  logic       addr_id;
  logic [2:0] code_user;
  logic [7:0] code_waiting;

  assign addr_finger  = core_addr < 8'h30;
  assign addr_code    = core_addr[7:3] == 5'b00110;
  assign addr_control = core_addr == 8'h38;
  assign addr_status  = core_addr == 8'h39;
  assign addr_dropped = core_addr == 8'h3a;
  assign addr_id      = core_addr == 8'h3b;
  assign code_user    = core_addr[2:0];

  // A code write waits while the previous change of its user is pending,
  // and for a cycle while the user's last window ends are sorted.
  logic [USERS-1:0] user_busy;

  assign core_done    = !(core_write && addr_code && (code_waiting[code_user] || user_busy[code_user]));
  assign perform      = core_request && core_done;
  assign write_access = perform && core_write;

  // FINGER TABLE
  // The delay is kept as the chip offset of a window end, DELAY / 2 + 15,
  // and its phase, which turns every window-end check into a 4-bit compare.
  logic [8:0]               write_end;
  logic [FINGERS-1:0][8:0]  table_end;
  logic [FINGERS-1:0]       table_phase;
  logic [FINGERS-1:0]       table_enable;
  logic [FINGERS-1:0][15:0] table_h_init;
  logic [FINGERS-1:0]       staged;           // written, not yet applied

  assign write_end = {1'b0, core_wdata[8:1]} + 9'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_end    <= {FINGERS{9'd15}};
      table_phase  <= '0;
      table_enable <= '0;
      table_h_init <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (write_access && addr_finger && core_addr[5:0] == 6'(f)) begin
          table_end[f]    <= write_end;
          table_phase[f]  <= core_wdata[0];
          table_enable[f] <= core_wdata[15];
          table_h_init[f] <= core_wdata[31:16];
        end
      end
    end
  end

  // CONTROL, STATUS AND DROPPED
  logic [3:0]  status;
  logic [15:0] dropped;
  logic [16:0] dropped_sum;
  logic        overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu         <= 4'd6;
      beta       <= 3'd5;
      y_shift    <= 4'd2;
      soft_shift <= 4'd5;
    end else if (write_access && addr_control) begin
      mu         <= core_wdata[3:0];
      beta       <= core_wdata[6:4];
      y_shift    <= core_wdata[11:8];
      soft_shift <= core_wdata[15:12];
    end
  end

  // An event in the same cycle as a clearing write leaves its flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      if (write_access && addr_status) begin
        status <= status & ~core_wdata[3:0];
      end
      if (align_error) begin
        status[0] <= 1'b1;
      end
      if (parity_error) begin
        status[1] <= 1'b1;
      end
      if (sample_overflow) begin
        status[2] <= 1'b1;
      end
      if (overrun) begin
        status[3] <= 1'b1;
      end
    end
  end

  // A write clears the counter and wins over a drop in the same cycle.
  assign dropped_sum = {1'b0, dropped} + {12'd0, dropped_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (write_access && addr_dropped) begin
      dropped <= 16'd0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hffff;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // READ
  logic [8:0]       read_end;
  logic [7:0]       read_half;
  logic [7:0][15:0] current_code;

  assign read_end  = table_end[core_addr[5:0]];
  assign read_half = 8'(read_end - 9'd15);

  logic [7:0][15:0] next_code;

  always_comb begin
    core_rdata = 32'd0;
    if (addr_finger) begin
      core_rdata[8:0]   = {read_half, table_phase[core_addr[5:0]]};
      core_rdata[15]    = table_enable[core_addr[5:0]];
      core_rdata[31:16] = table_h_init[core_addr[5:0]];
    end
    if (addr_code) begin
      core_rdata[15:0] = code_waiting[code_user] ? next_code[code_user] : current_code[code_user];
    end
    if (addr_control) begin
      core_rdata[15:0] = {soft_shift, y_shift, 1'b0, beta, mu};
    end
    if (addr_status) begin
      core_rdata[8]   = running;
      core_rdata[3:0] = status;
    end
    if (addr_dropped) begin
      core_rdata[15:0] = dropped;
    end
    if (addr_id) begin
      core_rdata = 32'h4d4d_0100 + 32'(LANES);
    end
  end

  // FRAME COUNTER
  logic [5:0] frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 6'd0;
    end else if (frame == 6'd35) begin
      frame <= 6'd0;
    end else begin
      frame <= frame + 6'd1;
    end
  end

  // FINGER STATE
  logic [FINGERS-1:0]                  active_enable;
  logic [FINGERS-1:0][8:0]             active_end;
  logic [FINGERS-1:0]                  active_phase;
  logic [FINGERS-1:0]                  last_valid;
  logic [FINGERS-1:0][4:0]             last_number;
  logic [FINGERS-1:0]                  end_valid;
  logic [FINGERS-1:0][3:0]             since_end;      // chips since the last end, stops at 15
  logic [FINGERS-1:0][COUNT_BITS-1:0]  pending_count;
  logic [FINGERS-1:0][DEPTH-1:0][4:0]  pending_number;
  logic [FINGERS-1:0][4:0]             pending_head;   // oldest pending window
  logic [FINGERS-1:0]                  mark_weights;
  logic [FINGERS-1:0]                  mark_estimate;
  logic [FINGERS-1:0]                  mark_code;
  logic [USERS-1:0]                    user_valid;
  logic [USERS-1:0][4:0]               user_last;
  logic [USERS-1:0][4:0]               code_switch;    // first symbol of the next code

  // WINDOW ENDS
  // Every finger of the event's antenna is checked in parallel. Within one
  // stream the chip index of an antenna's events rises by one each time, so
  // a count of events stands in for the distance to the last window end.
  logic [FINGERS-1:0]      antenna_event;
  logic [FINGERS-1:0]      hit;
  logic [FINGERS-1:0][4:0] number;
  logic [FINGERS-1:0]      advance;
  logic [FINGERS-1:0]      spaced;
  logic [FINGERS-1:0]      room;
  logic [FINGERS-1:0]      serve;
  logic [FINGERS-1:0]      blocked;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      logic [8:0] end_chip;
      end_chip         = active_end[f];
      antenna_event[f] = chip_event[antenna_of(f)];
      number[f]  = chip_index[8:4] - end_chip[8:4];
      hit[f]     = antenna_event[f] && active_enable[f] && chip_index[3:0] == end_chip[3:0];
      advance[f] = hit[f] && (!last_valid[f] || later(number[f], last_number[f]));
      spaced[f]  = !end_valid[f] || since_end[f] == 4'd15;
      room[f]    = pending_count[f] != COUNT_BITS'(DEPTH);
      serve[f]   = advance[f] && chip_full && spaced[f] && room[f];
      blocked[f] = advance[f] && chip_full && spaced[f] && !room[f];
    end
  end

  assign overrun = |blocked;

  // USER EVENTS
  // The window ends of an event are sorted into symbols in the next cycle,
  // from registers, to keep the sort off the window-end path. Under the delay
  // rule an event ends at most two numbers of a user, n and n + 1, so the low
  // two bits of each number against those of one of them tell them apart.
  logic [FINGERS-1:0]    event_served;
  logic [FINGERS-1:0]    event_advanced;
  logic [USERS-1:0][4:0] user_low;
  logic [USERS-1:0][4:0] user_high;
  logic [FINGERS-1:0]    served_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_served   <= '0;
      event_advanced <= '0;
    end else begin
      event_served   <= resync ? '0 : serve;
      event_advanced <= resync ? '0 : advance;
    end
  end

  // Kept as a register of its own, since it holds code writes and its
  // reduction would otherwise sit in front of every register write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_busy <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        user_busy[u] <= !resync && |advance[u * 6 +: 6];
      end
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic [4:0] reference;
      logic [5:0] up;
      logic [5:0] down;
      reference    = 5'd0;
      for (int p = 5; p >= 0; p--) begin
        if (event_advanced[u * 6 + p]) begin
          reference = last_number[u * 6 + p];
        end
      end
      for (int p = 0; p < 6; p++) begin
        logic [1:0] step;
        step    = 2'(last_number[u * 6 + p]) - reference[1:0];
        up[p]   = event_advanced[u * 6 + p] && step == 2'd1;
        down[p] = event_advanced[u * 6 + p] && step == 2'd3;
      end
      user_low[u]  = |down ? reference - 5'd1 : reference;
      user_high[u] = |up ? reference + 5'd1 : reference;
      for (int p = 0; p < 6; p++) begin
        served_high[u * 6 + p] = event_served[u * 6 + p] && (|down ? !down[p] : up[p]);
      end
    end
  end

  // TABLE APPLICATION
  // An entry is applied once its finger has no window waiting or being read.
  // A write event on the finger's antenna defers it by a cycle, so a window
  // end and an application never meet. The sort of the user's window ends
  // defers it too, so that an enable takes user_last after them.
  logic [FINGERS-1:0] reading;
  logic [FINGERS-1:0] apply;
  logic [FINGERS-1:0] enable_on;
  logic [FINGERS-1:0] enable_off;
  logic [FINGERS-1:0] enable_next;
  logic [USERS-1:0]   user_idle;
  logic [USERS-1:0]   user_idle_next;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      apply[f]       = staged[f] && pending_count[f] == '0 && !reading[f] && !antenna_event[f] && !user_busy[f / 6];
      enable_on[f]   = apply[f] && table_enable[f] && !active_enable[f];
      enable_off[f]  = apply[f] && !table_enable[f] && active_enable[f];
      enable_next[f] = apply[f] ? table_enable[f] : active_enable[f];
    end
    for (int u = 0; u < USERS; u++) begin
      user_idle[u]      = active_enable[u * 6 +: 6] == 6'd0;
      user_idle_next[u] = enable_next[u * 6 +: 6] == 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged        <= '0;
      active_enable <= '0;
      active_end    <= {FINGERS{9'd15}};
      active_phase  <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (write_access && addr_finger && core_addr[5:0] == 6'(f)) begin
          staged[f] <= 1'b1;
        end else if (apply[f]) begin
          staged[f] <= 1'b0;
        end
        if (apply[f]) begin
          active_enable[f] <= table_enable[f];
          active_end[f]    <= table_end[f];
          active_phase[f]  <= table_phase[f];
        end
      end
    end
  end

  // JOB SELECTION
  // Lane L's job is picked two cycles ahead of its slot and built one cycle
  // ahead, so the strobe leaves a register at frame cycle L * SLOT_CYCLES.
  logic                                  select_fire;
  logic [1:0]                            select_lane;
  logic [LANES-1:0][SLOT_BITS-1:0]       pointer;          // slot served last
  logic [LANES-1:0]                      lane_reading;
  logic [SLOTS-1:0]                      lane_pending;
  logic [SLOT_BITS-1:0]                  first_after;
  logic                                  found_after;
  logic [SLOT_BITS-1:0]                  first_any;
  logic                                  found_any;
  logic [SLOT_BITS-1:0]                  picked_slot;
  logic                                  chosen_valid;
  logic [1:0]                            chosen_lane;
  logic [SLOT_BITS-1:0]                  chosen_slot;
  logic [5:0]                            chosen_finger;
  logic                                  issue;
  logic [FINGERS-1:0]                    pop;

  always_comb begin
    select_fire = 1'b0;
    select_lane = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      if (frame == 6'((l * SLOT_CYCLES + 34) % 36)) begin
        select_fire = 1'b1;
        select_lane = 2'(l);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      lane_pending[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (select_lane == 2'(l) && pending_count[s * LANES + l] != '0) begin
          lane_pending[s] = 1'b1;
        end
      end
    end
    first_after = '0;
    found_after = 1'b0;
    first_any   = '0;
    found_any   = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (lane_pending[s] && SLOT_BITS'(s) > pointer[select_lane]) begin
        first_after = SLOT_BITS'(s);
        found_after = 1'b1;
      end
      if (lane_pending[s]) begin
        first_any = SLOT_BITS'(s);
        found_any = 1'b1;
      end
    end
  end

  assign picked_slot = found_after ? first_after : first_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid  <= 1'b0;
      chosen_lane   <= 2'd0;
      chosen_slot   <= '0;
      chosen_finger <= 6'd0;
    end else begin
      chosen_valid <= select_fire && found_any;
      if (select_fire) begin
        chosen_lane   <= select_lane;
        chosen_slot   <= picked_slot;
        chosen_finger <= 6'(picked_slot) * 6'(LANES) + 6'(select_lane);
      end
    end
  end

  // A resynchronization in the build cycle cancels the job, so that it
  // cannot consume the restart marks that the resynchronization sets.
  logic [8:0]  build_end;
  logic [4:0]  build_number;
  logic [2:0]  build_user;
  logic        build_waiting;
  logic        build_next;
  logic        build_newest;

  assign issue         = chosen_valid && pending_count[chosen_finger] != '0 && !resync;
  assign build_end     = active_end[chosen_finger];
  assign build_number  = pending_head[chosen_finger];
  assign build_user    = 3'(chosen_finger / 6'd6);
  assign build_waiting = code_waiting[build_user];
  assign build_next    = build_waiting && (build_number == code_switch[build_user] || later(build_number, code_switch[build_user]));
  assign build_newest  = !build_waiting || build_next;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      pop[f] = issue && chosen_finger == 6'(f);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid            <= 1'b0;
      job_lane             <= 2'd0;
      job_finger           <= 6'd0;
      job_antenna          <= 1'b0;
      job_first_chip       <= 9'd0;
      job_phase            <= 1'b0;
      job_number           <= 5'd0;
      job_code             <= 16'd0;
      job_restart_weights  <= 1'b0;
      job_restart_estimate <= 1'b0;
      job_h_init           <= 16'd0;
    end else begin
      job_valid <= issue;
      if (issue) begin
        job_lane             <= chosen_lane;
        job_finger           <= chosen_finger;
        job_antenna          <= 1'((chosen_finger / 6'd3) % 6'd2);
        job_first_chip       <= {build_end[8:4] + build_number, build_end[3:0]} - 9'd15;
        job_phase            <= active_phase[chosen_finger];
        job_number           <= build_number;
        job_code             <= build_next ? next_code[build_user] : current_code[build_user];
        job_restart_weights  <= mark_weights[chosen_finger] || (mark_code[chosen_finger] && build_newest);
        job_restart_estimate <= mark_estimate[chosen_finger];
        job_h_init           <= table_h_init[chosen_finger];
      end
    end
  end

  // The banks are read in the first 8 cycles after the strobe. The finger
  // counts as being read from the strobe to the last read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer      <= {LANES{SLOT_BITS'(SLOTS - 1)}};
      lane_reading <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (issue && chosen_lane == 2'(l)) begin
          pointer[l]      <= chosen_slot;
          lane_reading[l] <= 1'b1;
        end else if (frame == 6'(l * SLOT_CYCLES + 8)) begin
          lane_reading[l] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      reading[f] = lane_reading[f % LANES] && pointer[f % LANES] == SLOT_BITS'(f / LANES);
    end
  end

  // WINDOW STATE
  logic [FINGERS-1:0][DEPTH-1:0][4:0] pending_next;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      logic [DEPTH-1:0][4:0] queue;
      logic [DEPTH-1:0][4:0] queue_next;
      queue = pending_number[f];
      pending_head[f] = queue[0];
      for (int k = 0; k < DEPTH; k++) begin
        if (serve[f] && 32'(pending_count[f]) - 32'(pop[f]) == k) begin
          queue_next[k] = number[f];
        end else if (pop[f] && k + 1 < DEPTH) begin
          queue_next[k] = queue[(k + 1) % DEPTH];
        end else begin
          queue_next[k] = queue[k];
        end
      end
      pending_next[f] = queue_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid     <= '0;
      last_number    <= '0;
      end_valid      <= '0;
      since_end      <= '0;
      pending_count  <= '0;
      pending_number <= '0;
    end else begin
      pending_number <= pending_next;
      for (int f = 0; f < FINGERS; f++) begin
        if (resync || enable_off[f]) begin
          last_valid[f] <= 1'b0;
          end_valid[f]  <= 1'b0;
        end else if (enable_on[f]) begin
          last_valid[f]  <= user_valid[f / 6];
          last_number[f] <= user_last[f / 6];
          end_valid[f]   <= 1'b0;
        end else if (advance[f]) begin
          last_valid[f]  <= 1'b1;
          last_number[f] <= number[f];
          end_valid[f]   <= 1'b1;
          since_end[f]   <= 4'd0;
        end else if (antenna_event[f] && since_end[f] != 4'd15) begin
          since_end[f]   <= since_end[f] + 4'd1;
        end

        if (resync) begin
          pending_count[f] <= '0;
        end else begin
          pending_count[f] <= pending_count[f] + COUNT_BITS'(serve[f]) - COUNT_BITS'(pop[f]);
        end
      end
    end
  end

  // RESTART MARKS
  logic [USERS-1:0] code_write;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      code_write[u] = write_access && addr_code && code_user == 3'(u);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_weights  <= '0;
      mark_estimate <= '0;
      mark_code     <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (resync || enable_on[f]) begin
          mark_weights[f]  <= 1'b1;
          mark_estimate[f] <= 1'b1;
        end else if (pop[f]) begin
          mark_weights[f]  <= 1'b0;
          mark_estimate[f] <= 1'b0;
        end
        if (code_write[f / 6]) begin
          mark_code[f] <= 1'b1;
        end else if (pop[f] && build_newest) begin
          mark_code[f] <= 1'b0;
        end
      end
    end
  end

  // USERS AND CODES
  // A change completes once user_last is two or more symbols past its switch
  // and no window below the switch still waits for its lane, which above the
  // nominal rate can take longer than two windows. Until then each job takes
  // the code of its own number.
  logic [FINGERS-1:0] stale;
  logic [USERS-1:0]   code_reached;
  logic [USERS-1:0]   code_complete;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      stale[f] = pending_count[f] != '0 && later(code_switch[f / 6], pending_head[f]);
    end
    for (int u = 0; u < USERS; u++) begin
      logic [4:0] distance;
      distance         = user_last[u] - code_switch[u];
      code_reached[u]  = distance >= 5'd2 && !distance[4];
      code_complete[u] = code_reached[u] && !(|stale[u * 6 +: 6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_valid   <= '0;
      user_last    <= '0;
      current_code <= '0;
      next_code    <= '0;
      code_waiting <= '0;
      code_switch  <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (resync || user_idle_next[u]) begin
          user_valid[u] <= 1'b0;
        end else if (user_busy[u] && (!user_valid[u] || later(user_high[u], user_last[u]))) begin
          user_valid[u] <= 1'b1;
          user_last[u]  <= user_high[u];
        end

        // With no window ended since the last restart a code applies at once.
        if (code_write[u] && user_valid[u] && !resync) begin
          next_code[u]    <= core_wdata[15:0];
          code_switch[u]  <= user_last[u] + 5'd1;
          code_waiting[u] <= 1'b1;
        end else if (code_write[u]) begin
          current_code[u] <= core_wdata[15:0];
        end else if (code_waiting[u] && (resync || user_idle[u] || code_complete[u])) begin
          current_code[u] <= next_code[u];
          code_waiting[u] <= 1'b0;
        end
      end
    end
  end

  // COMBINER OUTPUTS
  // Members leave a cycle ahead of the settled numbers that they affect.
  // They are sorted a cycle after their event, so the settled numbers, the
  // idle users and the resynchronization are registered twice.
  // The lowest number of a user is found by a tree over its finger pairs.
  logic [USERS-1:0]      settled_all;
  logic [USERS-1:0][4:0] settled_lowest;
  logic [USERS-1:0]      settled_all_last;
  logic [USERS-1:0][4:0] settled_lowest_last;
  logic [USERS-1:0]      user_idle_last;
  logic                  resync_last;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic [2:0]      pair_valid;
      logic [2:0][4:0] pair_lowest;
      logic            quad_valid;
      logic [4:0]      quad_lowest;
      settled_all[u] = !user_idle[u];
      for (int p = 0; p < 6; p++) begin
        if (active_enable[u * 6 + p] && !last_valid[u * 6 + p]) begin
          settled_all[u] = 1'b0;
        end
      end
      for (int q = 0; q < 3; q++) begin
        logic       first_on;
        logic       second_on;
        logic [4:0] first;
        logic [4:0] second;
        first_on  = active_enable[u * 6 + 2 * q];
        second_on = active_enable[u * 6 + 2 * q + 1];
        first     = last_number[u * 6 + 2 * q];
        second    = last_number[u * 6 + 2 * q + 1];
        pair_valid[q]  = first_on || second_on;
        pair_lowest[q] = !first_on || (second_on && later(first, second)) ? second : first;
      end
      quad_valid  = pair_valid[0] || pair_valid[1];
      quad_lowest = !pair_valid[0] || (pair_valid[1] && later(pair_lowest[0], pair_lowest[1])) ? pair_lowest[1] : pair_lowest[0];
      settled_lowest[u] = !quad_valid || (pair_valid[2] && later(quad_lowest, pair_lowest[2])) ? pair_lowest[2] : quad_lowest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_all_last    <= '0;
      settled_lowest_last <= '0;
      user_idle_last      <= '1;
      resync_last         <= 1'b0;
      member              <= '0;
      member_next         <= '0;
      member_number       <= '0;
      settled_valid       <= '0;
      settled_number      <= '0;
      no_fingers          <= '1;
      combiner_resync     <= 1'b0;
    end else begin
      settled_all_last    <= settled_all;
      settled_lowest_last <= settled_lowest;
      user_idle_last      <= user_idle;
      resync_last         <= resync;
      member              <= event_served & ~served_high;
      member_next         <= served_high;
      member_number       <= user_low;
      settled_valid       <= settled_all_last;
      settled_number      <= settled_lowest_last;
      no_fingers          <= user_idle_last;
      combiner_resync     <= resync_last;
    end
  end

endmodule
