module resync_high_check (
  input logic              clk,
  input logic              rst_n,
  input logic [47:0]       member,
  input logic [47:0]       member_next,
  input logic [39:0]       member_number,
  input logic [39:0]       next_number,
  input logic [39:0]       member_number_in,
  input logic [39:0]       next_number_in,
  input logic              resync,
  input logic [7:0]        member_any,
  input logic [15:0]       open,
  input logic [4:0]        number [16],
  input logic [5:0]        owed [16],
  input logic [18:0]       sum_i [16],
  input logic [18:0]       sum_q [16],
  input logic [15:0]       low_match,
  input logic [15:0]       high_match,
  input logic [15:0]       add_slot,
  input logic [15:0]       settled_ok,
  input logic [15:0]       ready,
  input logic [15:0]       ready_last,
  input logic [15:0]       token_match,
  input logic [15:0]       grant,
  input logic [15:0]       drop_slot,
  input logic [7:0]        gap,
  input logic              tok_valid,
  input logic [4:0]        tok_number,
  input logic [47:0]       token_mask,
  input logic [18:0]       matched_i,
  input logic [18:0]       matched_q,
  input logic [18:0]       added_i,
  input logic [18:0]       added_q,
  input logic [18:0]       grant_i,
  input logic [18:0]       grant_q,
  input logic              fifo_full
);

  localparam int USERS = 8;
  localparam int ACCUMULATORS = 2;
  localparam int SLOTS = 16;

  function automatic logic later(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] difference;
    difference = a - b;
    later = difference != 5'd0 && difference < 5'd16;
  endfunction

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

  // MUTANT'S STATE
  // Every register that the mutant's membership logic reaches is kept a
  // second time here. A user whose stuck bit is set has no resynchronization
  // term in its any_high, as in the mutant. stuck has no driver, and the
  // proof script makes it a free input in every cycle, so the proof covers
  // the mutant in any one user's logic, or in all.
  logic [USERS-1:0] stuck;

  logic [SLOTS-1:0] kept_open;
  logic [4:0]       kept_number [SLOTS];
  logic [5:0]       kept_owed [SLOTS];
  logic [18:0]      kept_sum_i [SLOTS];
  logic [18:0]      kept_sum_q [SLOTS];
  logic [SLOTS-1:0] kept_low_match;
  logic [SLOTS-1:0] kept_high_match;
  logic [SLOTS-1:0] kept_add_slot;
  logic [SLOTS-1:0] kept_drop_slot;
  logic [USERS-1:0] kept_gap;

  // MUTANT'S MEMBERSHIP
  logic [SLOTS-1:0] hit_low_kept;
  logic [SLOTS-1:0] hit_high_kept;
  logic [SLOTS-1:0] allocate_low_kept;
  logic [SLOTS-1:0] allocate_high_kept;
  logic [SLOTS-1:0] allocate_kept;
  logic [SLOTS-1:0] evict_kept;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic                                      any_low;
      logic                                      any_high;
      logic                                      found_low;
      logic                                      found_high;
      logic [ACCUMULATORS-1:0]                   user_open;
      logic [ACCUMULATORS-1:0][4:0]              user_numbers;
      logic [ACCUMULATORS-1:0]                   first;
      logic [ACCUMULATORS-1:0]                   second;
      logic [ACCUMULATORS-1:0][ACCUMULATORS-1:0] apart;
      logic [ACCUMULATORS-1:0]                   beside_low;
      logic [ACCUMULATORS-1:0]                   beside_high;
      any_low  = |member[6*u +: 6] && !resync;
      any_high = |member_next[6*u +: 6] && !(resync && !stuck[u]);
      for (int k = 0; k < ACCUMULATORS; k++) begin
        user_open[k]    = kept_open[u*ACCUMULATORS+k];
        user_numbers[k] = kept_number[u*ACCUMULATORS+k];
        hit_low_kept[u*ACCUMULATORS+k]  = any_low && kept_open[u*ACCUMULATORS+k] && kept_low_match[u*ACCUMULATORS+k];
        hit_high_kept[u*ACCUMULATORS+k] = any_high && kept_open[u*ACCUMULATORS+k] && kept_high_match[u*ACCUMULATORS+k];
      end
      found_low  = |hit_low_kept[u*ACCUMULATORS +: ACCUMULATORS];
      found_high = |hit_high_kept[u*ACCUMULATORS +: ACCUMULATORS];
      first  = choose(user_open, user_numbers, '0);
      second = choose(user_open, user_numbers, first);

      beside_low  = '0;
      beside_high = '0;
      for (int j = 0; j < ACCUMULATORS; j++) begin
        apart[j]    = choose(user_open, user_numbers, ACCUMULATORS'(1) << j);
        beside_low  = beside_low | (hit_low_kept[u*ACCUMULATORS+j] ? apart[j] : '0);
        beside_high = beside_high | (hit_high_kept[u*ACCUMULATORS+j] ? apart[j] : '0);
      end

      for (int k = 0; k < ACCUMULATORS; k++) begin
        allocate_low_kept[u*ACCUMULATORS+k]  = any_low && !found_low && (beside_high[k] || (!found_high && first[k]));
        allocate_high_kept[u*ACCUMULATORS+k] = any_high && !found_high && (beside_low[k] || (!found_low && (any_low ? second[k] : first[k])));
        allocate_kept[u*ACCUMULATORS+k] = allocate_low_kept[u*ACCUMULATORS+k] || allocate_high_kept[u*ACCUMULATORS+k];
        evict_kept[u*ACCUMULATORS+k] = allocate_kept[u*ACCUMULATORS+k] && kept_open[u*ACCUMULATORS+k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_low_match <= '0;
      kept_high_match <= '0;
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        if (allocate_low_kept[a]) begin
          kept_low_match[a] <= member_number[5*(a/ACCUMULATORS) +: 5] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          kept_high_match[a] <= member_number[5*(a/ACCUMULATORS) +: 5] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end else if (allocate_high_kept[a]) begin
          kept_low_match[a] <= next_number[5*(a/ACCUMULATORS) +: 5] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          kept_high_match[a] <= next_number[5*(a/ACCUMULATORS) +: 5] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end else begin
          kept_low_match[a] <= kept_number[a] == member_number_in[5*(a/ACCUMULATORS) +: 5];
          kept_high_match[a] <= kept_number[a] == next_number_in[5*(a/ACCUMULATORS) +: 5];
        end
      end
    end
  end

  // MUTANT'S TOKEN MATCH, COMPLETION AND GRANT
  logic [SLOTS-1:0] token_match_kept;
  logic [18:0]      matched_i_kept;
  logic [18:0]      matched_q_kept;
  logic [SLOTS-1:0] ready_kept;
  logic [SLOTS-1:0] grant_kept;
  logic             grant_any_kept;
  logic [2:0]       grant_user_kept;
  logic [18:0]      grant_i_kept;
  logic [18:0]      grant_q_kept;

  always_comb begin
    matched_i_kept = '0;
    matched_q_kept = '0;
    for (int a = 0; a < SLOTS; a++) begin
      token_match_kept[a] = tok_valid && kept_open[a] && kept_number[a] == tok_number && |(kept_owed[a] & token_mask[6*(a/ACCUMULATORS) +: 6]);
      matched_i_kept = matched_i_kept | (token_match_kept[a] ? kept_sum_i[a] : 19'd0);
      matched_q_kept = matched_q_kept | (token_match_kept[a] ? kept_sum_q[a] : 19'd0);
    end
  end

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      logic older_open;
      older_open = 1'b0;
      for (int j = 0; j < ACCUMULATORS; j++) begin
        if (j != a % ACCUMULATORS && kept_open[a-a%ACCUMULATORS+j] && later(kept_number[a], kept_number[a-a%ACCUMULATORS+j])) begin
          older_open = 1'b1;
        end
      end
      ready_kept[a] = kept_open[a] && kept_owed[a] == 6'd0 && !kept_add_slot[a] && settled_ok[a] && !older_open && !member_any[a/ACCUMULATORS] && !resync;
    end
  end

  // ready_last is the design's own register. It holds the mutant's value
  // too, because ready_kept equals ready in every cycle (asserted below).
  always_comb begin
    grant_kept = '0;
    grant_any_kept = 1'b0;
    grant_user_kept = '0;
    grant_i_kept = '0;
    grant_q_kept = '0;
    for (int a = 0; a < SLOTS; a++) begin
      if (ready_last[a] && kept_open[a] && settled_ok[a] && !member_any[a/ACCUMULATORS] && !resync && !grant_any_kept) begin
        grant_kept[a] = 1'b1;
        grant_any_kept = 1'b1;
      end
    end
    for (int a = 0; a < SLOTS; a++) begin
      grant_user_kept = grant_user_kept | (grant_kept[a] ? 3'(a / ACCUMULATORS) : 3'd0);
      grant_i_kept = grant_i_kept | (grant_kept[a] ? kept_sum_i[a] : 19'd0);
      grant_q_kept = grant_q_kept | (grant_kept[a] ? kept_sum_q[a] : 19'd0);
    end
  end

  // MUTANT'S ACCUMULATOR UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_add_slot <= '0;
    end else begin
      kept_add_slot <= token_match_kept & ~allocate_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_open <= '0;
      for (int a = 0; a < SLOTS; a++) begin
        kept_number[a] <= '0;
        kept_owed[a] <= '0;
      end
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        if (resync) begin
          kept_open[a] <= 1'b0;
        end else if (allocate_kept[a]) begin
          kept_open[a] <= 1'b1;
          kept_number[a] <= allocate_low_kept[a] ? member_number[5*(a/ACCUMULATORS) +: 5] : next_number[5*(a/ACCUMULATORS) +: 5];
          kept_owed[a] <= allocate_low_kept[a] ? member[6*(a/ACCUMULATORS) +: 6] : member_next[6*(a/ACCUMULATORS) +: 6];
        end else begin
          if (grant_kept[a]) begin
            kept_open[a] <= 1'b0;
          end
          if (token_match_kept[a] || hit_low_kept[a] || hit_high_kept[a]) begin
            kept_owed[a] <= (kept_owed[a] & ~(token_match_kept[a] ? token_mask[6*(a/ACCUMULATORS) +: 6] : 6'd0))
                          | (hit_low_kept[a] ? member[6*(a/ACCUMULATORS) +: 6] : 6'd0)
                          | (hit_high_kept[a] ? member_next[6*(a/ACCUMULATORS) +: 6] : 6'd0);
          end
        end
      end
    end
  end

  // added_i and added_q come from the design's add stage, whose registers
  // hold the mutant's values because matched_i_kept equals matched_i.
  always_ff @(posedge clk) begin
    for (int a = 0; a < SLOTS; a++) begin
      if (allocate_kept[a]) begin
        kept_sum_i[a] <= '0;
        kept_sum_q[a] <= '0;
      end else if (kept_add_slot[a]) begin
        kept_sum_i[a] <= added_i;
        kept_sum_q[a] <= added_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_drop_slot <= '0;
      kept_gap <= '0;
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        kept_drop_slot[a] <= resync ? kept_open[a] : evict_kept[a];
      end
      for (int u = 0; u < USERS; u++) begin
        if (resync || |evict_kept[u*ACCUMULATORS +: ACCUMULATORS] || (grant_any_kept && fifo_full && grant_user_kept == 3'(u))) begin
          kept_gap[u] <= 1'b1;
        end else if (grant_any_kept && grant_user_kept == 3'(u)) begin
          kept_gap[u] <= 1'b0;
        end
      end
    end
  end

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // SAME VALUES LEAVE THE MUTANT'S LOGIC
  // The kept registers that other logic reads must equal the design's, and
  // so must every signal through which the others reach a register outside
  // this set. The sums, the matches and the pending adds may differ only
  // in a closed accumulator, which nothing reads.
  always_comb begin
    if (started) begin
      assert (kept_open == open);
      assert (kept_drop_slot == drop_slot);
      assert (kept_gap == gap);
      assert (ready_kept == ready);
      assert (token_match_kept == token_match);
      assert (matched_i_kept == matched_i);
      assert (matched_q_kept == matched_q);
      assert (grant_kept == grant);
      assert (grant_i_kept == grant_i);
      assert (grant_q_kept == grant_q);
      for (int a = 0; a < SLOTS; a++) begin
        assert (kept_number[a] == number[a]);
        assert (kept_owed[a] == owed[a]);
        assert (!open[a] || (kept_sum_i[a] == sum_i[a] && kept_sum_q[a] == sum_q[a]));
        assert (!open[a] || (kept_low_match[a] == low_match[a] && kept_high_match[a] == high_match[a]));
        assert (!open[a] || kept_add_slot[a] == add_slot[a]);
      end
    end
  end

endmodule

bind moab_combiner resync_high_check u_resync_high_check (.*);
