// Correlators and MAC lanes with the shared result bus.
module moab_lane_array #(
  parameter int LANES = 4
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

  // Finger outputs to the channel estimator
  output logic        res_valid,
  output logic [5:0]  res_finger,
  output logic [4:0]  res_number,
  output logic [23:0] res_y,        // Q in 23:12, I in 11:0
  output logic        res_restart,
  output logic [15:0] res_h_init
);

  localparam int RESULT_BITS = 6 + 5 + 24 + 1 + 16;

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][RESULT_BITS-1:0] lane_result;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic               symbol_start;
    logic [5:0]         symbol_finger;
    logic [4:0]         symbol_number;
    logic [15:0]        symbol_code;
    logic               symbol_restart_weights;
    logic               symbol_restart_estimate;
    logic [15:0]        symbol_h_init;
    logic [3:0]         symbol_mu;
    logic [3:0]         symbol_y_shift;
    logic signed [12:0] z_i;
    logic signed [12:0] z_q;
    logic               operand_request;
    logic               operand_update;
    logic [3:0]         operand_index;
    logic               operand_negate;
    logic signed [12:0] operand_i;
    logic signed [12:0] operand_q;
    logic [5:0]         finger;
    logic [4:0]         number;
    logic [23:0]        y;
    logic               restart;
    logic [15:0]        h_init;

    moab_correlator #(
      .LANE (lane)
    ) u_correlator (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_enable             (test_enable),
      .job_valid               (job_valid),
      .job_lane                (job_lane),
      .job_finger              (job_finger),
      .job_phase               (job_phase),
      .job_number              (job_number),
      .job_code                (job_code),
      .job_restart_weights     (job_restart_weights),
      .job_restart_estimate    (job_restart_estimate),
      .job_h_init              (job_h_init),
      .mu                      (mu),
      .y_shift                 (y_shift),
      .win_valid               (win_valid),
      .win_lane                (win_lane),
      .win_index               (win_index),
      .win_data                (win_data),
      .symbol_start            (symbol_start),
      .symbol_finger           (symbol_finger),
      .symbol_number           (symbol_number),
      .symbol_code             (symbol_code),
      .symbol_restart_weights  (symbol_restart_weights),
      .symbol_restart_estimate (symbol_restart_estimate),
      .symbol_h_init           (symbol_h_init),
      .symbol_mu               (symbol_mu),
      .symbol_y_shift          (symbol_y_shift),
      .z_i                     (z_i),
      .z_q                     (z_q),
      .operand_request         (operand_request),
      .operand_update          (operand_update),
      .operand_index           (operand_index),
      .operand_negate          (operand_negate),
      .operand_i               (operand_i),
      .operand_q               (operand_q)
    );

    moab_mac_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_enable             (test_enable),
      .symbol_start            (symbol_start),
      .symbol_finger           (symbol_finger),
      .symbol_number           (symbol_number),
      .symbol_code             (symbol_code),
      .symbol_restart_weights  (symbol_restart_weights),
      .symbol_restart_estimate (symbol_restart_estimate),
      .symbol_h_init           (symbol_h_init),
      .symbol_mu               (symbol_mu),
      .symbol_y_shift          (symbol_y_shift),
      .z_i                     (z_i),
      .z_q                     (z_q),
      .operand_request         (operand_request),
      .operand_update          (operand_update),
      .operand_index           (operand_index),
      .operand_negate          (operand_negate),
      .operand_i               (operand_i),
      .operand_q               (operand_q),
      .res_valid               (lane_valid[lane]),
      .res_finger              (finger),
      .res_number              (number),
      .res_y                   (y),
      .res_restart             (restart),
      .res_h_init              (h_init)
    );

    assign lane_result[lane] = {finger, number, y, restart, h_init};
  end

  // RESULT BUS
  // Every lane finishes a fixed time after its job strobe and the lanes
  // start in different slots of the frame, so an OR of the buses gated by
  // their strobes never mixes two results. The merged result follows the
  // job strobe by 32 cycles.
  logic [RESULT_BITS-1:0] merged;

  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged = merged | (lane_result[lane] & {RESULT_BITS{lane_valid[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= |lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    {res_finger, res_number, res_y, res_restart, res_h_init} <= merged;
  end

endmodule
