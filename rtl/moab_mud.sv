// Uplink multiuser detector for 8 users on 2 antennas, 48 fingers.
module moab_mud #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Samples, west in and east out
  input  logic        smp_in_valid,
  input  logic [35:0] smp_in_data,
  output logic        smp_out_valid,
  output logic [35:0] smp_out_data,

  // Soft decisions
  output logic        soft_valid,
  output logic [23:0] soft_data,
  input  logic        soft_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,          // chains are connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  // RESETS AND TEST
  logic core_rst_n;
  logic cfg_core_rst_n;
  logic core_rst_cfg_n;                 // core reset, released on cfg_clk
  logic test_enable;

  moab_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  moab_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_core_rst_n)
  );

  moab_reset_sync u_core_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_cfg_n)
  );

  assign test_enable = scan_en || test_mode;

  assign scan_out = 5'd0;

  // INPUT STAGE
  logic [1:0]       wr_valid;
  logic [1:0][7:0]  wr_addr;
  logic [1:0]       wr_odd;
  logic [1:0][31:0] wr_data;
  logic [1:0]       wr_ready;
  logic [1:0]       chip_event;
  logic [8:0]       chip_index;
  logic             chip_full;
  logic             resync;
  logic             align_error;
  logic             parity_error;
  logic             sample_overflow;
  logic             running;

  moab_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .smp_in_valid    (smp_in_valid),
    .smp_in_data     (smp_in_data),
    .smp_out_valid   (smp_out_valid),
    .smp_out_data    (smp_out_data),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_odd          (wr_odd),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .chip_event      (chip_event),
    .chip_index      (chip_index),
    .chip_full       (chip_full),
    .resync          (resync),
    .align_error     (align_error),
    .parity_error    (parity_error),
    .sample_overflow (sample_overflow),
    .running         (running)
  );

  // REGISTER PORT
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  moab_reg_cdc u_reg_cdc (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_core_rst_n),
    .core_rst_cfg_n (core_rst_cfg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_request   (core_request),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata)
  );

  // CONTROL AND SCHEDULER
  logic        job_valid;
  logic [1:0]  job_lane;
  logic [5:0]  job_finger;
  logic        job_antenna;
  logic [8:0]  job_first_chip;
  logic        job_phase;
  logic [4:0]  job_number;
  logic [15:0] job_code;
  logic        job_restart_weights;
  logic        job_restart_estimate;
  logic [15:0] job_h_init;
  logic [3:0]  mu;
  logic [2:0]  beta;
  logic [3:0]  y_shift;
  logic [3:0]  soft_shift;
  logic [47:0] member;
  logic [47:0] member_next;
  logic [39:0] member_number;
  logic [7:0]  settled_valid;
  logic [39:0] settled_number;
  logic [7:0]  no_fingers;
  logic        combiner_resync;
  logic [4:0]  dropped_count;

  moab_control #(
    .LANES (LANES)
  ) u_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_addr            (core_addr),
    .core_wdata           (core_wdata),
    .core_done            (core_done),
    .core_rdata           (core_rdata),
    .chip_event           (chip_event),
    .chip_index           (chip_index),
    .chip_full            (chip_full),
    .resync               (resync),
    .align_error          (align_error),
    .parity_error         (parity_error),
    .sample_overflow      (sample_overflow),
    .running              (running),
    .job_valid            (job_valid),
    .job_lane             (job_lane),
    .job_finger           (job_finger),
    .job_antenna          (job_antenna),
    .job_first_chip       (job_first_chip),
    .job_phase            (job_phase),
    .job_number           (job_number),
    .job_code             (job_code),
    .job_restart_weights  (job_restart_weights),
    .job_restart_estimate (job_restart_estimate),
    .job_h_init           (job_h_init),
    .mu                   (mu),
    .beta                 (beta),
    .y_shift              (y_shift),
    .soft_shift           (soft_shift),
    .member               (member),
    .member_next          (member_next),
    .member_number        (member_number),
    .settled_valid        (settled_valid),
    .settled_number       (settled_number),
    .no_fingers           (no_fingers),
    .combiner_resync      (combiner_resync),
    .dropped_count        (dropped_count)
  );

  // SAMPLE STORE
  logic        win_valid;
  logic [1:0]  win_lane;
  logic [2:0]  win_index;
  logic [63:0] win_data;

  moab_sample_store u_sample_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_odd         (wr_odd),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .job_valid      (job_valid),
    .job_lane       (job_lane),
    .job_antenna    (job_antenna),
    .job_first_chip (job_first_chip),
    .win_valid      (win_valid),
    .win_lane       (win_lane),
    .win_index      (win_index),
    .win_data       (win_data)
  );

  // LANES
  logic        res_valid;
  logic [5:0]  res_finger;
  logic [4:0]  res_number;
  logic [23:0] res_y;
  logic        res_restart;
  logic [15:0] res_h_init;

  moab_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .job_valid            (job_valid),
    .job_lane             (job_lane),
    .job_finger           (job_finger),
    .job_phase            (job_phase),
    .job_number           (job_number),
    .job_code             (job_code),
    .job_restart_weights  (job_restart_weights),
    .job_restart_estimate (job_restart_estimate),
    .job_h_init           (job_h_init),
    .mu                   (mu),
    .y_shift              (y_shift),
    .win_valid            (win_valid),
    .win_lane             (win_lane),
    .win_index            (win_index),
    .win_data             (win_data),
    .res_valid            (res_valid),
    .res_finger           (res_finger),
    .res_number           (res_number),
    .res_y                (res_y),
    .res_restart          (res_restart),
    .res_h_init           (res_h_init)
  );

  // BACK END
  logic        token_valid;
  logic [5:0]  token_finger;
  logic [4:0]  token_number;
  logic [33:0] token_v;

  moab_channel_est u_channel_est (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .beta         (beta),
    .res_valid    (res_valid),
    .res_finger   (res_finger),
    .res_number   (res_number),
    .res_y        (res_y),
    .res_restart  (res_restart),
    .res_h_init   (res_h_init),
    .token_valid  (token_valid),
    .token_finger (token_finger),
    .token_number (token_number),
    .token_v      (token_v)
  );

  moab_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .soft_shift_in     (soft_shift),
    .member_in         (member),
    .member_next_in    (member_next),
    .member_number_in  (member_number),
    .settled_valid_in  (settled_valid),
    .settled_number_in (settled_number),
    .no_fingers_in     (no_fingers),
    .resync_in         (combiner_resync),
    .token_valid    (token_valid),
    .token_finger   (token_finger),
    .token_number   (token_number),
    .token_v        (token_v),
    .dropped_count  (dropped_count),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .soft_ready     (soft_ready)
  );

endmodule
