// Sample banks with the read schedule of the lane slots and the window bus.
module moab_sample_store (
  input  logic             clk,
  input  logic             rst_n,

  // Write ports of the input stage, one for each antenna
  input  logic [1:0]       wr_valid,
  input  logic [1:0][7:0]  wr_addr,
  input  logic [1:0]       wr_odd,
  input  logic [1:0][31:0] wr_data,
  output logic [1:0]       wr_ready,

  // Job strobe at the first cycle of a lane slot
  input  logic             job_valid,
  input  logic [1:0]       job_lane,
  input  logic             job_antenna,
  input  logic [8:0]       job_first_chip,

  // Window bus to the correlators
  output logic             win_valid,
  output logic [1:0]       win_lane,
  output logic [2:0]       win_index,
  output logic [63:0]      win_data      // window chip 2j+1 in 63:32, chip 2j in 31:0
);

  // READ SCHEDULE
  logic       read_active;
  logic [2:0] read_index;
  logic       read_antenna;
  logic [1:0] read_lane;
  logic       read_swap;              // window starts on an odd chip
  logic [7:0] read_even_addr;
  logic [7:0] read_odd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_index   <= 3'd0;
      read_antenna <= 1'b0;
      read_lane    <= 2'd0;
      read_swap    <= 1'b0;
    end else if (job_valid) begin
      read_active  <= 1'b1;
      read_index   <= 3'd0;
      read_antenna <= job_antenna;
      read_lane    <= job_lane;
      read_swap    <= job_first_chip[0];
    end else if (read_active) begin
      read_active  <= read_index != 3'd7;
      read_index   <= read_index + 3'd1;
    end
  end

  // An odd first chip puts window chip 0 in the odd bank at first_chip / 2
  // and window chip 1 in the even bank one address higher.
  always_ff @(posedge clk) begin
    if (job_valid) begin
      read_even_addr <= job_first_chip[8:1] + {7'd0, job_first_chip[0]};
      read_odd_addr  <= job_first_chip[8:1];
    end else if (read_active) begin
      read_even_addr <= read_even_addr + 8'd1;
      read_odd_addr  <= read_odd_addr + 8'd1;
    end
  end

  // BANKS
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][31:0] bank_wdata;
  logic [3:0][31:0] bank_rdata;
  logic [3:0][31:0] bank_data;        // DOUT registers at the macro pins

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      wr_ready[a] = !(read_active && read_antenna == 1'(a));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (read_active && read_antenna == 1'(b / 2)) begin
        bank_enable[b] = 1'b1;
        bank_write[b]  = 1'b0;
        bank_addr[b]   = b % 2 == 1 ? read_odd_addr : read_even_addr;
      end else begin
        bank_enable[b] = wr_valid[b / 2] && wr_odd[b / 2] == 1'(b % 2);
        bank_write[b]  = 1'b1;
        bank_addr[b]   = wr_addr[b / 2];
      end
      bank_wdata[b] = wr_data[b / 2];
    end
  end

  moab_sram_sp u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  moab_sram_sp u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  moab_sram_sp u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  moab_sram_sp u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // The read takes most of the cycle, so DOUT goes straight into a flop.
  always_ff @(posedge clk) begin
    bank_data <= bank_rdata;
  end

  // READ PIPELINE
  logic       issue_valid;            // macro output cycle
  logic [2:0] issue_index;
  logic       issue_antenna;
  logic [1:0] issue_lane;
  logic       issue_swap;
  logic       data_valid;             // bank register cycle
  logic [2:0] data_index;
  logic       data_antenna;
  logic [1:0] data_lane;
  logic       data_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      issue_valid <= read_active;
      data_valid  <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_index   <= read_index;
    issue_antenna <= read_antenna;
    issue_lane    <= read_lane;
    issue_swap    <= read_swap;
    data_index    <= issue_index;
    data_antenna  <= issue_antenna;
    data_lane     <= issue_lane;
    data_swap     <= issue_swap;
  end

  // WINDOW BUS
  logic [31:0] even_word;
  logic [31:0] odd_word;

  assign even_word = data_antenna ? bank_data[2] : bank_data[0];
  assign odd_word  = data_antenna ? bank_data[3] : bank_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_lane  <= data_lane;
    win_index <= data_index;
    win_data  <= data_swap ? {even_word, odd_word} : {odd_word, even_word};
  end

endmodule
