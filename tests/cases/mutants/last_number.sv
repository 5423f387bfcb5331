module last_number_check (
  input logic                 clk,
  input logic                 rst_n,
  input logic [47:0]          hit,
  input logic [47:0]          advance,
  input logic [47:0]          event_advanced,
  input logic [47:0]          enable_on,
  input logic [47:0]          active_enable,
  input logic [47:0]          last_valid,
  input logic [47:0][4:0]     number,
  input logic [47:0][4:0]     last_number,
  input logic [7:0][4:0]      user_last,
  input logic [7:0]           settled_all,
  input logic [7:0][4:0]      settled_lowest
);

  function automatic logic later(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] difference;
    difference = a - b;
    return difference != 5'd0 && !difference[4];
  endfunction

  // MUTANT'S NUMBER
  // The mutant loads the number on an enable or a window end even in a cycle
  // with a resynchronization or a disable, so it never holds it there.
  logic [4:0] kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      kept <= '0;
    else if (enable_on[30])
      kept <= user_last[5];
    else if (advance[30])
      kept <= number[30];
  end

  // READERS WITH THE MUTANT'S NUMBER
  logic       advance_kept;
  logic [4:0] lowest_kept;

  assign advance_kept = hit[30] && (!last_valid[30] || later(number[30], kept));

  always_comb begin
    logic [2:0]      pair_valid;
    logic [2:0][4:0] pair_lowest;
    logic            quad_valid;
    logic [4:0]      quad_lowest;
    for (int q = 0; q < 3; q++) begin
      logic       first_on;
      logic       second_on;
      logic [4:0] first;
      logic [4:0] second;
      first_on  = active_enable[30 + 2 * q];
      second_on = active_enable[31 + 2 * q];
      first     = q == 0 ? kept : last_number[30 + 2 * q];
      second    = last_number[31 + 2 * q];
      pair_valid[q]  = first_on || second_on;
      pair_lowest[q] = !first_on || (second_on && later(first, second)) ? second : first;
    end
    quad_valid  = pair_valid[0] || pair_valid[1];
    quad_lowest = !pair_valid[0] || (pair_valid[1] && later(pair_lowest[0], pair_lowest[1])) ? pair_lowest[1] : pair_lowest[0];
    lowest_kept = !quad_valid || (pair_valid[2] && later(quad_lowest, pair_lowest[2])) ? pair_lowest[2] : quad_lowest;
  end

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // SAME WINDOW ENDS, SORTED NUMBERS AND SETTLED NUMBER
  always_comb begin
    if (rst_n) begin
      assert (advance_kept == advance[30]);
      assert (!event_advanced[30] || kept == last_number[30]);
      assert (!settled_all[5] || lowest_kept == settled_lowest[5]);
    end
  end

endmodule

bind moab_control last_number_check u_last_number_check (.*);
