// Symbol combiner, symbol order and soft word FIFO.
module moab_combiner #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  soft_shift_in,
  input  logic [47:0] member_in,
  input  logic [47:0] member_next_in,     // members of member_number + 1
  input  logic [39:0] member_number_in,   // user u in 5u+4:5u
  input  logic [7:0]  settled_valid_in,
  input  logic [39:0] settled_number_in,  // user u in 5u+4:5u
  input  logic [7:0]  no_fingers_in,
  input  logic        resync_in,
  input  logic        token_valid,
  input  logic [5:0]  token_finger,
  input  logic [4:0]  token_number,
  input  logic [33:0] token_v,         // Q in 33:17, I in 16:0
  output logic [4:0]  dropped_count,
  output logic        soft_valid,
  output logic [23:0] soft_data,
  input  logic        soft_ready
);

  localparam int USERS = 8;
  localparam int ACCUMULATORS = (LANES == 3) ? 3 : 2;
  localparam int SLOTS = USERS * ACCUMULATORS;
  localparam int DEPTH = 16;

  // CONTROL INPUTS
  // Membership, settled numbers, resynchronization and the soft-value shift
  // come from the control unit at the far end of the block, so they are
  // registered here before they meet the accumulator and rounding logic. They are all delayed alike, and the
  // token of a window comes long after its member strobe.
  logic [47:0] member;
  logic [47:0] member_next;
  logic [39:0] member_number;
  logic [39:0] next_number;
  logic [39:0] next_number_in;
  logic [7:0]  settled_valid;
  logic [39:0] settled_number;
  logic [7:0]  no_fingers;
  logic        resync;
  logic [3:0]  soft_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
      member_next <= '0;
      settled_valid <= '0;
      no_fingers <= '0;
      resync <= 1'b0;
    end else begin
      member <= member_in;
      member_next <= member_next_in;
      settled_valid <= settled_valid_in;
      no_fingers <= no_fingers_in;
      resync <= resync_in;
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      next_number_in[5*u +: 5] = member_number_in[5*u +: 5] + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    member_number <= member_number_in;
    next_number <= next_number_in;
    settled_number <= settled_number_in;
    soft_shift <= soft_shift_in;
  end

  // ACCUMULATOR STATE
  logic [SLOTS-1:0] open;
  logic [4:0]       number [SLOTS];
  logic [5:0]       owed [SLOTS];
  logic [18:0]      sum_i [SLOTS];
  logic [18:0]      sum_q [SLOTS];
  logic [SLOTS-1:0] settled_ok;        // settled check of the previous cycle
  logic [USERS-1:0] gap;

  // TOKEN INPUTS
  // The token comes from the estimator's registers across the back band, and
  // its finger code fans out to the match of every accumulator, so it is
  // registered here first, like the control inputs above. Both are then one
  // cycle late alike, and their order is the same as at the ports.
  logic             tok_valid;
  logic [5:0]       tok_finger;
  logic [4:0]       tok_number;
  logic [33:0]      tok_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    tok_finger <= token_finger;
    tok_number <= token_number;
    tok_v <= token_v;
  end

  // TOKEN MATCH
  logic [47:0]      token_mask;
  logic [SLOTS-1:0] token_match;
  logic [18:0]      matched_i;
  logic [18:0]      matched_q;
  logic [18:0]      added_i;
  logic [18:0]      added_q;

  assign token_mask = 48'(1) << tok_finger;

  always_comb begin
    matched_i = '0;
    matched_q = '0;
    for (int a = 0; a < SLOTS; a++) begin
      token_match[a] = tok_valid && open[a] && number[a] == tok_number && |(owed[a] & token_mask[6*(a/ACCUMULATORS) +: 6]);
      matched_i = matched_i | (token_match[a] ? sum_i[a] : 19'd0);
      matched_q = matched_q | (token_match[a] ? sum_q[a] : 19'd0);
    end
  end

  // The add takes the cycle after the match, because the match, the
  // 16-way select and a 19-bit carry do not fit one cycle together. Tokens
  // come at least 9 cycles apart (one lane slot), so an accumulator never
  // meets a second token while its first add is pending. A match in the
  // cycle in which its accumulator is given to a new symbol compared the old
  // number, so its add is dropped and the result discarded.
  logic [SLOTS-1:0] add_slot;
  logic [SLOTS-1:0] allocate;
  logic [18:0]      add_base_i;
  logic [18:0]      add_base_q;
  logic [33:0]      add_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_slot <= '0;
    end else begin
      add_slot <= token_match & ~allocate;
    end
  end

  always_ff @(posedge clk) begin
    add_base_i <= matched_i;
    add_base_q <= matched_q;
    add_v <= tok_v;
  end

  assign added_i = add_base_i + 19'(signed'(add_v[16:0]));
  assign added_q = add_base_q + 19'(signed'(add_v[33:17]));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tok_valid && |add_slot));
    end
  end

  // MEMBERSHIP
  // One event can end windows n and n + 1 of a user, so a user has two
  // member groups, member for member_number and member_next for the number
  // after it. Each group finds its open accumulator or takes one that the
  // other group does not hold.
  logic [USERS-1:0] member_any;
  logic [SLOTS-1:0] hit_low;
  logic [SLOTS-1:0] hit_high;
  logic [SLOTS-1:0] allocate_low;
  logic [SLOTS-1:0] allocate_high;
  logic [SLOTS-1:0] evict;

  // The number compares are made a cycle early against the incoming member
  // numbers and registered, to keep them out of the allocation path.
  logic [SLOTS-1:0] low_match;
  logic [SLOTS-1:0] high_match;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic                               any_low;
      logic                               any_high;
      logic                               found_low;
      logic                               found_high;
      logic [ACCUMULATORS-1:0]            user_open;
      logic [ACCUMULATORS-1:0][4:0]       user_numbers;
      logic [ACCUMULATORS-1:0]            first;
      logic [ACCUMULATORS-1:0]            second;
      logic [ACCUMULATORS-1:0][ACCUMULATORS-1:0] apart;
      logic [ACCUMULATORS-1:0]            beside_low;
      logic [ACCUMULATORS-1:0]            beside_high;
      member_any[u] = |member[6*u +: 6] || |member_next[6*u +: 6];
      any_low  = |member[6*u +: 6] && !resync;
      any_high = |member_next[6*u +: 6] && !resync;
      for (int k = 0; k < ACCUMULATORS; k++) begin
        user_open[k]    = open[u*ACCUMULATORS+k];
        user_numbers[k] = number[u*ACCUMULATORS+k];
        hit_low[u*ACCUMULATORS+k]  = any_low && open[u*ACCUMULATORS+k] && low_match[u*ACCUMULATORS+k];
        hit_high[u*ACCUMULATORS+k] = any_high && open[u*ACCUMULATORS+k] && high_match[u*ACCUMULATORS+k];
      end
      found_low   = |hit_low[u*ACCUMULATORS +: ACCUMULATORS];
      found_high  = |hit_high[u*ACCUMULATORS +: ACCUMULATORS];
      first  = choose(user_open, user_numbers, '0);
      second = choose(user_open, user_numbers, first);

      // The choice beside a held accumulator is made for each one from the
      // registers, and the hits only select it.
      beside_low  = '0;
      beside_high = '0;
      for (int j = 0; j < ACCUMULATORS; j++) begin
        apart[j]    = choose(user_open, user_numbers, ACCUMULATORS'(1) << j);
        beside_low  = beside_low | (hit_low[u*ACCUMULATORS+j] ? apart[j] : '0);
        beside_high = beside_high | (hit_high[u*ACCUMULATORS+j] ? apart[j] : '0);
      end

      for (int k = 0; k < ACCUMULATORS; k++) begin
        allocate_low[u*ACCUMULATORS+k]  = any_low && !found_low && (beside_high[k] || (!found_high && first[k]));
        allocate_high[u*ACCUMULATORS+k] = any_high && !found_high && (beside_low[k] || (!found_low && (any_low ? second[k] : first[k])));
        allocate[u*ACCUMULATORS+k] = allocate_low[u*ACCUMULATORS+k] || allocate_high[u*ACCUMULATORS+k];
        evict[u*ACCUMULATORS+k] = allocate[u*ACCUMULATORS+k] && open[u*ACCUMULATORS+k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_match <= '0;
      high_match <= '0;
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        if (allocate_low[a]) begin
          low_match[a] <= member_number[5*(a/ACCUMULATORS) +: 5] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          high_match[a] <= member_number[5*(a/ACCUMULATORS) +: 5] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end else if (allocate_high[a]) begin
          low_match[a] <= next_number[5*(a/ACCUMULATORS) +: 5] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          high_match[a] <= next_number[5*(a/ACCUMULATORS) +: 5] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end else begin
          low_match[a] <= number[a] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          high_match[a] <= number[a] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end
      end
    end
  end

  // COMPLETION AND ORDER
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] grant;
  logic             grant_any;
  logic [2:0]       grant_user;
  logic [4:0]       grant_number;
  logic [18:0]      grant_i;
  logic [18:0]      grant_q;

  // A user with a member strobe waits one cycle, so that a strobe never
  // meets the symbol that leaves in the same cycle.
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      logic older_open;
      older_open = 1'b0;
      for (int j = 0; j < ACCUMULATORS; j++) begin
        if (j != a % ACCUMULATORS && open[a-a%ACCUMULATORS+j] && later(number[a], number[a-a%ACCUMULATORS+j])) begin
          older_open = 1'b1;
        end
      end
      ready[a] = open[a] && owed[a] == 6'd0 && !add_slot[a] && settled_ok[a] && !older_open && !member_any[a/ACCUMULATORS] && !resync;
    end
  end

  // The grant takes the cycle after the ready test, because the order
  // compare, the priority over every accumulator and the select of the sums
  // do not fit one cycle together. An accumulator that was ready in the
  // previous cycle is granted if it is still open and settled and its user
  // has no member strobe and there is no resynchronization. Nothing else that
  // the ready test reads can change in between: its owed fingers change only
  // with a token (owed not zero) or a member strobe (excluded the cycle
  // before), and no older accumulator of its user can open without a member
  // strobe. A candidate is therefore ready in both cycles (asserted below).
  logic [SLOTS-1:0] ready_last;
  logic [SLOTS-1:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= '0;
    end else begin
      ready_last <= ready;
    end
  end

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      candidate[a] = ready_last[a] && open[a] && settled_ok[a] && !member_any[a/ACCUMULATORS] && !resync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((candidate & ~ready) == '0);
    end
  end

  always_comb begin
    grant = '0;
    grant_any = 1'b0;
    for (int a = 0; a < SLOTS; a++) begin
      if (candidate[a] && !grant_any) begin
        grant[a] = 1'b1;
        grant_any = 1'b1;
      end
    end
  end

  always_comb begin
    grant_user = '0;
    grant_number = '0;
    grant_i = '0;
    grant_q = '0;
    for (int a = 0; a < SLOTS; a++) begin
      grant_user = grant_user | (grant[a] ? 3'(a / ACCUMULATORS) : 3'd0);
      grant_number = grant_number | (grant[a] ? number[a] : 5'd0);
      grant_i = grant_i | (grant[a] ? sum_i[a] : 19'd0);
      grant_q = grant_q | (grant[a] ? sum_q[a] : 19'd0);
    end
  end

  // ACCUMULATOR UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      settled_ok <= '0;
      for (int a = 0; a < SLOTS; a++) begin
        number[a] <= '0;
        owed[a] <= '0;
      end
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        settled_ok[a] <= no_fingers[a/ACCUMULATORS] || (settled_valid[a/ACCUMULATORS] && !later(number[a], settled_number[5*(a/ACCUMULATORS) +: 5]));
        if (resync) begin
          open[a] <= 1'b0;
        end else if (allocate[a]) begin
          open[a] <= 1'b1;
          number[a] <= allocate_low[a] ? member_number[5*(a/ACCUMULATORS) +: 5] : next_number[5*(a/ACCUMULATORS) +: 5];
          owed[a] <= allocate_low[a] ? member[6*(a/ACCUMULATORS) +: 6] : member_next[6*(a/ACCUMULATORS) +: 6];
        end else begin
          if (grant[a]) begin
            open[a] <= 1'b0;
          end
          if (token_match[a] || hit_low[a] || hit_high[a]) begin
            owed[a] <= (owed[a] & ~(token_match[a] ? token_mask[6*(a/ACCUMULATORS) +: 6] : 6'd0))
                     | (hit_low[a] ? member[6*(a/ACCUMULATORS) +: 6] : 6'd0)
                     | (hit_high[a] ? member_next[6*(a/ACCUMULATORS) +: 6] : 6'd0);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < SLOTS; a++) begin
      if (allocate[a]) begin
        sum_i[a] <= '0;
        sum_q[a] <= '0;
      end else if (add_slot[a]) begin
        sum_i[a] <= added_i;
        sum_q[a] <= added_q;
      end
    end
  end

  // DROPS AND GAP FLAGS
  logic [4:0] fifo_count;
  logic       emit_valid;
  logic       fifo_full;
  logic [4:0] drops;

  // Words in the two output stages already hold their FIFO entries.
  logic       round_valid;
  logic [5:0] fifo_claimed;

  assign fifo_claimed = 6'(fifo_count) + 6'(emit_valid) + 6'(round_valid);
  assign fifo_full = fifo_claimed >= 6'(DEPTH);

  // The drops of a cycle are registered one per accumulator and summed in
  // the next cycle, so that the sum does not follow the allocation logic
  // in one cycle. The count reaches the DROPPED counter a cycle later.
  logic [SLOTS-1:0] drop_slot;
  logic             drop_full;

  always_comb begin
    drops = '0;
    for (int a = 0; a < SLOTS; a++) begin
      drops = drops + 5'(drop_slot[a]);
    end
    drops = drops + 5'(drop_full);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_slot <= '0;
      drop_full <= 1'b0;
      dropped_count <= '0;
      gap <= '0;
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        drop_slot[a] <= resync ? open[a] : evict[a];
      end
      drop_full <= grant_any && fifo_full;
      dropped_count <= drops;
      for (int u = 0; u < USERS; u++) begin
        if (resync || |evict[u*ACCUMULATORS +: ACCUMULATORS] || (grant_any && fifo_full && grant_user == 3'(u))) begin
          gap[u] <= 1'b1;
        end else if (grant_any && grant_user == 3'(u)) begin
          gap[u] <= 1'b0;
        end
      end
    end
  end

  // ROUNDING STAGE
  logic        emit_gap;
  logic [2:0]  emit_user;
  logic [3:0]  emit_number;
  logic [18:0] emit_i;
  logic [18:0] emit_q;
  logic [23:0] push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= grant_any && !fifo_full;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      emit_gap <= gap[grant_user];
      emit_user <= grant_user;
      emit_number <= grant_number[3:0];
      emit_i <= grant_i;
      emit_q <= grant_q;
    end
  end

  assign push_data = {emit_gap, emit_number, emit_user, soft_value(emit_q, soft_shift), soft_value(emit_i, soft_shift)};

  // The variable shift, rounding and saturation take a cycle of their own,
  // because soft_data must leave a flop.
  logic [23:0] round_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      round_data <= push_data;
    end
  end

  // OUTPUT FIFO
  logic [23:0] fifo [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [23:0] follow_data;
  logic        pop;

  assign pop = soft_valid && soft_ready;
  assign follow_data = fifo[read_pointer + 4'd1];

  always_ff @(posedge clk) begin
    if (round_valid) begin
      fifo[write_pointer] <= round_data;
    end
  end

  // soft_data mirrors the head entry so that the port is driven from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      soft_valid <= 1'b0;
      soft_data <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(round_valid);
      read_pointer <= read_pointer + 4'(pop);
      fifo_count <= fifo_count + 5'(round_valid) - 5'(pop);
      soft_valid <= fifo_count > 5'd1 || round_valid || (fifo_count == 5'd1 && !pop);
      if (fifo_count == 5'd0 || (fifo_count == 5'd1 && pop)) begin
        soft_data <= round_data;
      end else if (pop) begin
        soft_data <= follow_data;
      end
    end
  end

  function automatic logic later(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] difference;
    difference = a - b;
    later = difference != 5'd0 && difference < 5'd16;
  endfunction

  // Lowest free accumulator, else the oldest by number (the first if the
  // numbers are not ordered), passing over those in exclude.
  function automatic logic [ACCUMULATORS-1:0] choose(
    input logic [ACCUMULATORS-1:0]      is_open,
    input logic [ACCUMULATORS-1:0][4:0] numbers,
    input logic [ACCUMULATORS-1:0]      exclude
  );
    logic [ACCUMULATORS-1:0] oldest;
    logic                    any_free;
    logic                    chosen;
    any_free = |(~is_open & ~exclude);
    oldest = '0;
    chosen = 1'b0;
    for (int k = 0; k < ACCUMULATORS; k++) begin
      logic fits;
      fits = !exclude[k];
      for (int j = 0; j < ACCUMULATORS; j++) begin
        if (j != k && !exclude[j] && later(numbers[k], numbers[j])) begin
          fits = 1'b0;
        end
      end
      oldest[k] = fits && !chosen;
      chosen = chosen | fits;
    end
    for (int k = 0; k < ACCUMULATORS; k++) begin
      if (!exclude[k] && !chosen) begin
        oldest[k] = 1'b1;
        chosen = 1'b1;
      end
    end
    chosen = 1'b0;
    for (int k = 0; k < ACCUMULATORS; k++) begin
      choose[k] = any_free ? !is_open[k] && !exclude[k] && !chosen : oldest[k];
      chosen = chosen | choose[k];
    end
  endfunction

  function automatic logic [7:0] soft_value(input logic [18:0] value, input logic [3:0] shift);
    logic [19:0] half;
    logic [19:0] rounded;
    half = (shift == 4'd0) ? 20'd0 : 20'(1) << (shift - 4'd1);
    rounded = 20'(signed'(20'(signed'(value)) + half) >>> shift);
    if (rounded[19] && !(&rounded[18:7])) begin
      soft_value = 8'h80;
    end else if (!rounded[19] && (|rounded[18:7])) begin
      soft_value = 8'h7f;
    end else begin
      soft_value = rounded[7:0];
    end
  endfunction

endmodule
