// Filter, finger output and weight update of one lane's finger-symbols.
module moab_mac_lane #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Finger-symbol from the correlator
  input  logic               symbol_start,
  input  logic [5:0]         symbol_finger,
  input  logic [4:0]         symbol_number,
  input  logic [15:0]        symbol_code,
  input  logic               symbol_restart_weights,
  input  logic               symbol_restart_estimate,
  input  logic [15:0]        symbol_h_init,
  input  logic [3:0]         symbol_mu,
  input  logic [3:0]         symbol_y_shift,
  input  logic signed [12:0] z_i,
  input  logic signed [12:0] z_q,

  // Operand read from the correlator
  output logic               operand_request,
  output logic               operand_update,
  output logic [3:0]         operand_index,
  output logic               operand_negate,
  input  logic signed [12:0] operand_i,
  input  logic signed [12:0] operand_q,

  // Finger output
  output logic               res_valid,
  output logic [5:0]         res_finger,
  output logic [4:0]         res_number,
  output logic [23:0]        res_y,          // Q in 23:12, I in 11:0
  output logic               res_restart,
  output logic [15:0]        res_h_init
);

  // CLOCK GATE
  logic running;
  logic read_enable;
  logic op_valid;
  logic m1_valid;
  logic m2_valid;
  logic y_pending;
  logic write_valid;
  logic gate_enable;
  logic lane_clk;

  assign gate_enable = symbol_start || running || read_enable || operand_request || op_valid
                       || m1_valid || m2_valid || y_pending || res_valid || write_valid;

  moab_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // SEQUENCE
  // The start comes four cycles ahead of the first filter product and
  // issues the first filter read. Step 0 follows it. Filter reads and
  // requests run up to step 16, update reads in steps 19 to 34 and update
  // requests in steps 20 to 35. The next start can fall in step 35.
  logic [5:0] step;
  logic       filter_read;
  logic       filter_request;
  logic       update_read;
  logic       update_request;
  logic [3:0] filter_read_index;
  logic [3:0] filter_request_index;
  logic [3:0] update_read_index;
  logic [3:0] update_request_index;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 6'd0;
    end else if (symbol_start) begin
      running <= 1'b1;
      step    <= 6'd0;
    end else if (running) begin
      running <= step != 6'd35;
      step    <= step + 6'd1;
    end
  end

  assign filter_read          = symbol_start || (running && step <= 6'd14);
  assign filter_request       = running && step >= 6'd1 && step <= 6'd16;
  assign update_read          = running && step >= 6'd19 && step <= 6'd34;
  assign update_request       = running && step >= 6'd20;
  assign filter_read_index    = symbol_start ? 4'd0 : 4'(step + 6'd1);
  assign filter_request_index = 4'(step - 6'd1);
  assign update_read_index    = 4'(step - 6'd19);
  assign update_request_index = 4'(step - 6'd20);

  // Update-side copy of the job, taken after the filter has read the
  // last weight, because the update runs past the next job's start.
  logic [3:0]  slot;
  logic [3:0]  update_slot;
  logic        update_restart;
  logic [15:0] update_code;
  logic [3:0]  update_mu;

  assign slot = 4'(symbol_finger / 6'(LANES));

  always_ff @(posedge lane_clk) begin
    if (running && step == 6'd18) begin
      update_slot    <= slot;
      update_restart <= symbol_restart_weights;
      update_code    <= symbol_code;
      update_mu      <= symbol_mu;
    end
  end

  // WEIGHT MEMORY
  logic [7:0]  read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;              // 31:24 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] weight;                 // DOUT register, Q in 23:12
  logic [23:0] weight_delayed;
  logic [3:0]  write_index;
  logic [23:0] new_weight;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= (filter_read && !symbol_restart_weights) || (update_read && !update_restart);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (update_read) begin
      read_addr <= {update_slot, update_read_index};
    end else begin
      read_addr <= {slot, filter_read_index};
    end
  end

  moab_sram_tp u_weights (
    .clk          (lane_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_addr   ({update_slot, write_index}),
    .write_data   ({8'd0, new_weight})
  );

  // The read takes most of the cycle, so DOUT goes straight into a flop.
  // The update reads its weights one cycle early, so that the next filter
  // reads do not collide with them, and uses them one cycle later.
  always_ff @(posedge lane_clk) begin
    weight         <= read_data[23:0];
    weight_delayed <= weight;
  end

  // OPERAND REQUEST
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_request <= 1'b0;
    end else begin
      operand_request <= filter_request || update_request;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_update <= update_request;
    if (update_request) begin
      operand_index  <= update_request_index;
      operand_negate <= update_code[update_request_index];
    end else begin
      operand_index  <= filter_request_index;
      operand_negate <= symbol_code[filter_request_index];
    end
  end

  // MULTIPLIER OPERANDS
  // The multiplicand holds w[k] while filtering and y while updating, and
  // y is also the finger output.
  logic               op_update;
  logic [3:0]         op_index;
  logic               op_negate;
  logic signed [11:0] multiplicand_i;
  logic signed [11:0] multiplicand_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= operand_request;
    end
  end

  always_ff @(posedge lane_clk) begin
    op_update <= operand_update;
    op_index  <= operand_index;
    op_negate <= operand_negate;
  end

  always_ff @(posedge lane_clk) begin
    if (y_pending) begin
      multiplicand_i <= y_i;
      multiplicand_q <= y_q;
    end else if (operand_request && !operand_update) begin
      multiplicand_i <= symbol_restart_weights ? 12'sd0 : weight[11:0];
      multiplicand_q <= symbol_restart_weights ? 12'sd0 : weight[23:12];
    end
  end

  // CODE SUM
  logic signed [15:0] code_sum_i;
  logic signed [15:0] code_sum_q;
  logic signed [15:0] code_weight_i;
  logic signed [15:0] code_weight_q;

  assign code_weight_i = op_negate ? -16'(multiplicand_i) : 16'(multiplicand_i);
  assign code_weight_q = op_negate ? -16'(multiplicand_q) : 16'(multiplicand_q);

  always_ff @(posedge lane_clk) begin
    if (op_valid && !op_update) begin
      if (op_index == 4'd0) begin
        code_sum_i <= code_weight_i;
        code_sum_q <= code_weight_q;
      end else begin
        code_sum_i <= code_sum_i + code_weight_i;
        code_sum_q <= code_sum_q + code_weight_q;
      end
    end
  end

  // MULTIPLIER, FIRST STAGE
  logic               m1_update;
  logic [3:0]         m1_index;
  logic               m1_negate;
  logic signed [24:0] product_ii;
  logic signed [24:0] product_qq;
  logic signed [24:0] product_iq;
  logic signed [24:0] product_qi;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= op_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    m1_update  <= op_update;
    m1_index   <= op_index;
    m1_negate  <= op_negate;
    product_ii <= multiplicand_i * operand_i;
    product_qq <= multiplicand_q * operand_q;
    product_iq <= multiplicand_i * operand_q;
    product_qi <= multiplicand_q * operand_i;
  end

  // MULTIPLIER, SECOND STAGE
  logic               m2_update;
  logic [3:0]         m2_index;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    m2_update <= m1_update;
    m2_index  <= m1_index;
    product_i <= 26'(product_ii) + 26'(product_qq);
    product_q <= 26'(product_iq) - 26'(product_qi);
  end

  // Code part of the update, 16 w[k] - s[k] c + 8, formed while the product
  // of the same k is in the first stage. The 8 is the rounding term 2^(S-1)
  // after the shift by m = MU + 4.
  logic signed [11:0] update_weight_i;
  logic signed [11:0] update_weight_q;
  logic signed [15:0] code_term_i;
  logic signed [15:0] code_term_q;
  logic signed [17:0] offset_i;
  logic signed [17:0] offset_q;

  assign update_weight_i = update_restart ? 12'sd0 : weight_delayed[11:0];
  assign update_weight_q = update_restart ? 12'sd0 : weight_delayed[23:12];
  assign code_term_i     = m1_negate ? -code_sum_i : code_sum_i;
  assign code_term_q     = m1_negate ? -code_sum_q : code_sum_q;

  always_ff @(posedge lane_clk) begin
    offset_i <= {{2{update_weight_i[11]}}, update_weight_i, 4'd8} - 18'(code_term_i);
    offset_q <= {{2{update_weight_q[11]}}, update_weight_q, 4'd8} - 18'(code_term_q);
  end

  // ACCUMULATOR
  // rnd(x, 1) is the halved product with its dropped bit as carry in.
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic signed [23:0] acc_base_i;
  logic signed [23:0] acc_base_q;

  assign acc_base_i = m2_index == 4'd0 ? 24'(z_i) <<< 8 : acc_i;
  assign acc_base_q = m2_index == 4'd0 ? 24'(z_q) <<< 8 : acc_q;

  always_ff @(posedge lane_clk) begin
    if (m2_valid && !m2_update) begin
      acc_i <= acc_base_i + 24'(product_i >>> 1) + 24'(product_i[0]);
      acc_q <= acc_base_q + 24'(product_q >>> 1) + 24'(product_q[0]);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pending <= 1'b0;
    end else begin
      y_pending <= m2_valid && !m2_update && m2_index == 4'd15;
    end
  end

  // FINGER OUTPUT
  logic signed [18:0] acc_shift_i;
  logic signed [18:0] acc_shift_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign acc_shift_i = 19'(acc_i >>> (5 + symbol_y_shift));
  assign acc_shift_q = 19'(acc_q >>> (5 + symbol_y_shift));
  assign rounded_i   = (20'(acc_shift_i) + 20'sd1) >>> 1;
  assign rounded_q   = (20'(acc_shift_q) + 20'sd1) >>> 1;

  assign y_i = saturate_12(rounded_i);
  assign y_q = saturate_12(rounded_q);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= y_pending;
    end
  end

  assign res_y       = {multiplicand_q, multiplicand_i};
  assign res_finger  = symbol_finger;
  assign res_number  = symbol_number;
  assign res_restart = symbol_restart_estimate;
  assign res_h_init  = symbol_h_init;

  // UPDATE
  // With m = MU + 4 and P = conj(y) p16[k], w + rnd(e, S) is
  // floor((8 - ceil(P / 2^m) + 16 w - s c) / 16), and -ceil(P / 2^m) is
  // ~(P >>> m) plus one when the dropped bits are zero. This gives the
  // result of the 36-bit e from a 22-bit sum.
  logic [18:0]        dropped_mask;
  logic               dropped_zero_i;
  logic               dropped_zero_q;
  logic signed [21:0] quotient_i;
  logic signed [21:0] quotient_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  assign dropped_mask   = ~(19'h7fff0 << update_mu);
  assign dropped_zero_i = (product_i[18:0] & dropped_mask) == 19'd0;
  assign dropped_zero_q = (product_q[18:0] & dropped_mask) == 19'd0;
  assign quotient_i     = 22'(product_i >>> (4 + update_mu));
  assign quotient_q     = 22'(product_q >>> (4 + update_mu));
  assign sum_i          = ~quotient_i + 22'(offset_i) + 22'(dropped_zero_i);
  assign sum_q          = ~quotient_q + 22'(offset_q) + 22'(dropped_zero_q);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= m2_valid && m2_update;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_index <= m2_index;
    new_weight  <= {saturate_weight(sum_q >>> 4), saturate_weight(sum_i >>> 4)};
  end

  // NARROWING
  function automatic logic signed [11:0] saturate_12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'sd2047;
    end else if (value < -20'sd2048) begin
      return -12'sd2048;
    end else begin
      return 12'(value);
    end
  endfunction

  function automatic logic signed [11:0] saturate_weight(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'sd2047;
    end else if (value < -22'sd2047) begin
      return -12'sd2047;
    end else begin
      return 12'(value);
    end
  endfunction

endmodule
