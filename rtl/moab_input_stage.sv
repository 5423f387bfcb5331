// Sample port register, stream alignment and the write buffers of the sample store.
module moab_input_stage (
  input  logic             clk,
  input  logic             rst_n,

  // Sample bus
  input  logic             smp_in_valid,
  input  logic [35:0]      smp_in_data,
  output logic             smp_out_valid,
  output logic [35:0]      smp_out_data,

  // Sample store writes
  output logic [1:0]       wr_valid,
  output logic [1:0][7:0]  wr_addr,
  output logic [1:0]       wr_odd,
  output logic [1:0][31:0] wr_data,
  input  logic [1:0]       wr_ready,

  // Events for the scheduler
  output logic [1:0]       chip_event,     // chip written, one bit per antenna
  output logic [8:0]       chip_index,
  output logic             chip_full,
  output logic             resync,
  output logic             align_error,
  output logic             parity_error,
  output logic             sample_overflow,
  output logic             running
);

  // PORT REGISTER
  // The same flops drive the east pins and the write path.
  logic        word_valid;
  logic [35:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= smp_in_data;
  end

  assign smp_out_valid = word_valid;
  assign smp_out_data  = word;

  // ALIGNMENT CHECKS
  logic       word_antenna;
  logic       word_parity;
  logic       word_slot_start;
  logic       started;
  logic       expect_second;            // next word should be antenna 1
  logic [8:0] chip;                     // chip of the last antenna-0 word
  logic [4:0] fill;                     // antenna-0 words taken, stops at 16
  logic       checked;
  logic [8:0] next_chip;
  logic [8:0] slot_chip;
  logic [8:0] word_chip;
  logic       antenna_wrong;
  logic       slot_wrong;
  logic       parity_wrong;
  logic       take;
  logic [1:0] spaced;
  logic [1:0][3:0] age;                 // cycles since the last word taken, stops at 10
  logic       overflow;
  logic       restart;

  assign word_antenna    = word[32];
  assign word_parity     = word[33];
  assign word_slot_start = word[34];

  // Until the first antenna-0 slot start after a reset every word is ignored.
  assign checked = word_valid && (started || (!word_antenna && word_slot_start));

  assign next_chip     = chip + 9'd1;
  assign antenna_wrong = word_antenna != expect_second;
  assign slot_wrong    = !word_antenna && word_slot_start && next_chip != 9'd0;
  assign slot_chip     = slot_wrong ? 9'd0 : next_chip;

  // An antenna-0 word moves on one chip more to match its parity. An
  // antenna-1 word is checked against the chip of the antenna-0 word.
  always_comb begin
    if (word_antenna) begin
      parity_wrong = !antenna_wrong && word_parity != chip[0];
      word_chip    = chip;
    end else begin
      parity_wrong = word_parity != slot_chip[0];
      word_chip    = parity_wrong ? slot_chip + 9'd1 : slot_chip;
    end
  end

  // A wrong antenna-1 word is dropped, and so is a word that follows the
  // last word of its antenna by fewer than 10 cycles. The spacing rule keeps
  // overflow independent of the read schedule, and with it the buffer is
  // always free again in time.
  assign take     = checked && !(word_antenna && (antenna_wrong || parity_wrong));
  assign overflow = take && !spaced[word_antenna];
  assign restart  = checked && (antenna_wrong || slot_wrong || parity_wrong || overflow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      expect_second <= 1'b0;
      chip          <= 9'd511;
      fill          <= 5'd0;
    end else if (checked) begin
      started       <= 1'b1;
      expect_second <= !word_antenna;
      if (!word_antenna) begin
        chip <= word_chip;
      end
      if (restart) begin
        fill <= {4'd0, take && !overflow && !word_antenna};
      end else if (!word_antenna && !fill[4]) begin
        fill <= fill + 5'd1;
      end
    end
  end

  // WORD SPACING
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      spaced[a] = age[a] == 4'd10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= {2{4'd10}};
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (take && !overflow && word_antenna == 1'(a)) begin
          age[a] <= 4'd1;
        end else if (!spaced[a]) begin
          age[a] <= age[a] + 4'd1;
        end
      end
    end
  end

  // WRITE BUFFERS
  // A word may wait in its buffer while the banks of its antenna are read.
  // A word still in a buffer at a resynchronization is written but reports
  // no event, as it belongs to the stream before the jump.
  logic [1:0]       buffer_valid;
  logic [1:0][8:0]  buffer_chip;
  logic [1:0][31:0] buffer_data;
  logic [1:0]       buffer_full;
  logic [1:0]       buffer_stale;
  logic             event_owed;         // antenna-1 event deferred one cycle
  logic [1:0]       load;
  logic [1:0]       written;
  logic [1:0]       release_buffer;
  logic             fill_reached;

  assign fill_reached = fill[4] || (fill == 5'd15 && !word_antenna);

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [8:0] chip_of_buffer;
      chip_of_buffer    = buffer_chip[a];
      wr_valid[a]       = buffer_valid[a] && !event_owed;
      wr_addr[a]        = chip_of_buffer[8:1];
      wr_odd[a]         = chip_of_buffer[0];
      wr_data[a]        = buffer_data[a];
      written[a]        = wr_valid[a] && wr_ready[a];
      load[a]           = take && !overflow && word_antenna == 1'(a);
    end
    release_buffer[0] = written[0];
    release_buffer[1] = (written[1] && !written[0]) || event_owed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      buffer_full  <= 2'b00;
      buffer_stale <= 2'b00;
      event_owed   <= 1'b0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (load[a]) begin
          buffer_valid[a] <= 1'b1;
          buffer_full[a]  <= fill_reached && !restart;
          buffer_stale[a] <= 1'b0;
        end else begin
          if (release_buffer[a]) begin
            buffer_valid[a] <= 1'b0;
          end
          if (restart) begin
            buffer_stale[a] <= 1'b1;
          end
        end
      end
      event_owed <= written[0] && written[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (load[a]) begin
        buffer_chip[a] <= word_chip;
        buffer_data[a] <= word[31:0];
      end
    end
  end

  // EVENTS
  logic       report;
  logic       report_antenna;

  always_comb begin
    if (event_owed) begin
      report_antenna = 1'b1;
    end else begin
      report_antenna = !written[0];
    end
    report = (event_owed || written[0] || written[1]) && !buffer_stale[report_antenna] && !restart;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_event      <= 2'b00;
      chip_index      <= 9'd0;
      chip_full       <= 1'b0;
      resync          <= 1'b0;
      align_error     <= 1'b0;
      parity_error    <= 1'b0;
      sample_overflow <= 1'b0;
    end else begin
      // Decoded here, so that the 48 fingers' window-end tests in the
      // control unit start from a register of their own antenna.
      chip_event[0]   <= report && !report_antenna;
      chip_event[1]   <= report && report_antenna;
      if (report) begin
        chip_index   <= buffer_chip[report_antenna];
        chip_full    <= buffer_full[report_antenna];
      end
      resync          <= restart;
      align_error     <= checked && (antenna_wrong || slot_wrong);
      parity_error    <= checked && parity_wrong;
      sample_overflow <= overflow;
    end
  end

  assign running = started;

endmodule
