// Window capture, phase select, despread and projection for one lane.
module moab_correlator #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Job from the scheduler
  input  logic        job_valid,
  input  logic [1:0]  job_lane,
  input  logic [5:0]  job_finger,
  input  logic        job_phase,
  input  logic [4:0]  job_number,
  input  logic [15:0] job_code,
  input  logic        job_restart_weights,
  input  logic        job_restart_estimate,
  input  logic [15:0] job_h_init,
  input  logic [3:0]  mu,
  input  logic [3:0]  y_shift,

  // Window bus
  input  logic        win_valid,
  input  logic [1:0]  win_lane,
  input  logic [2:0]  win_index,
  input  logic [63:0] win_data,

  // Finger-symbol to the MAC lane
  output logic        symbol_start,
  output logic [5:0]  symbol_finger,
  output logic [4:0]  symbol_number,
  output logic [15:0] symbol_code,
  output logic        symbol_restart_weights,
  output logic        symbol_restart_estimate,
  output logic [15:0] symbol_h_init,
  output logic [3:0]  symbol_mu,
  output logic [3:0]  symbol_y_shift,
  output logic signed [12:0] z_i,
  output logic signed [12:0] z_q,

  // Operand read by the MAC lane, returned one cycle later
  input  logic        operand_request,
  input  logic        operand_update,  // p16[k] instead of r[k]
  input  logic [3:0]  operand_index,
  input  logic        operand_negate,  // code bit k
  output logic signed [12:0] operand_i,
  output logic signed [12:0] operand_q
);

  logic job_hit;
  logic win_hit;

  assign job_hit = job_valid && job_lane == 2'(LANE);
  assign win_hit = win_valid && win_lane == 2'(LANE);

  // CLOCK GATE
  logic beat_valid;
  logic gate_enable;
  logic corr_clk;

  assign gate_enable = job_hit || win_hit || beat_valid || operand_request;

  moab_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (corr_clk)
  );

  // JOB FIELDS
  logic phase;

  always_ff @(posedge corr_clk) begin
    if (job_hit) begin
      phase                   <= job_phase;
      symbol_finger           <= job_finger;
      symbol_number           <= job_number;
      symbol_code             <= job_code;
      symbol_restart_weights  <= job_restart_weights;
      symbol_restart_estimate <= job_restart_estimate;
      symbol_h_init           <= job_h_init;
      symbol_mu               <= mu;
      symbol_y_shift          <= y_shift;
    end
  end

  // CAPTURE
  logic [2:0]  beat_index;
  logic [31:0] beat;                   // chip 2j+1 in 31:16, chip 2j in 15:0, Q over I

  // The start strobe follows beat 2 and comes four cycles ahead of the
  // lane's first product. Then z is complete when that product reaches the
  // accumulator, and the update has read every r[k] before the lane's next
  // window overwrites it.
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      symbol_start <= 1'b0;
    end else begin
      beat_valid   <= win_hit;
      symbol_start <= beat_valid && beat_index == 3'd2;
    end
  end

  always_ff @(posedge corr_clk) begin
    beat_index <= win_index;
    if (phase) begin
      beat <= {win_data[63:48], win_data[31:16]};
    end else begin
      beat <= {win_data[47:32], win_data[15:0]};
    end
  end

  // WINDOW BUFFER
  logic [15:0] samples [16];

  always_ff @(posedge corr_clk) begin
    if (beat_valid) begin
      samples[{beat_index, 1'b0}] <= beat[15:0];
      samples[{beat_index, 1'b1}] <= beat[31:16];
    end
  end

  // DESPREAD
  logic signed [7:0]  even_i;
  logic signed [7:0]  even_q;
  logic signed [7:0]  odd_i;
  logic signed [7:0]  odd_q;
  logic               even_negate;
  logic               odd_negate;
  logic signed [9:0]  term_i;
  logic signed [9:0]  term_q;
  logic signed [12:0] partial_i;
  logic signed [12:0] partial_q;
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;

  assign even_i      = beat[7:0];
  assign even_q      = beat[15:8];
  assign odd_i       = beat[23:16];
  assign odd_q       = beat[31:24];
  assign even_negate = symbol_code[{beat_index, 1'b0}];
  assign odd_negate  = symbol_code[{beat_index, 1'b1}];

  assign term_i = (even_negate ? -10'(even_i) : 10'(even_i)) + (odd_negate ? -10'(odd_i) : 10'(odd_i));
  assign term_q = (even_negate ? -10'(even_q) : 10'(even_q)) + (odd_negate ? -10'(odd_q) : 10'(odd_q));
  assign sum_i  = (beat_index == 3'd0 ? 13'sd0 : partial_i) + 13'(term_i);
  assign sum_q  = (beat_index == 3'd0 ? 13'sd0 : partial_q) + 13'(term_q);

  // z is held in its own register because the next window of the lane
  // restarts the partial sum while the update still uses z.
  always_ff @(posedge corr_clk) begin
    if (beat_valid) begin
      if (beat_index == 3'd7) begin
        z_i <= sum_i;
        z_q <= sum_q;
      end else begin
        partial_i <= sum_i;
        partial_q <= sum_q;
      end
    end
  end

  // OPERAND
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;
  logic signed [12:0] code_z_i;
  logic signed [12:0] code_z_q;

  assign sample_i = samples[operand_index][7:0];
  assign sample_q = samples[operand_index][15:8];
  assign scaled_i = {sample_i[7], sample_i, 4'd0};
  assign scaled_q = {sample_q[7], sample_q, 4'd0};
  assign code_z_i = operand_negate ? -z_i : z_i;
  assign code_z_q = operand_negate ? -z_q : z_q;

  always_ff @(posedge corr_clk) begin
    if (operand_update) begin
      operand_i <= scaled_i - code_z_i;
      operand_q <= scaled_q - code_z_q;
    end else begin
      operand_i <= 13'(sample_i);
      operand_q <= 13'(sample_q);
    end
  end

endmodule
