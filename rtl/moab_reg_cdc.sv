// Four-phase register handshake from cfg_clk into the core clock.
module moab_reg_cdc (
  // Register port side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_cfg_n,       // core reset, released on cfg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // CFG_CLK DOMAIN
  logic        request;                 // open request, seen by the core
  logic        request_next;
  logic        acknowledge;
  logic        ack_seen;
  logic        busy_seen;               // core still sees a request
  logic        idle;                    // payload loads, a request may be taken
  logic        payload_write;
  logic [7:0]  payload_addr;
  logic [31:0] payload_wdata;
  logic [31:0] read_data_held;
  logic [31:0] read_data;               // clk domain, held until the next read

  // The request to the core drops in the cycle after reg_ack rises, so an
  // access that was acknowledged is not performed again after a core reset
  // while the master still holds reg_req.
  assign request_next = reg_req && !acknowledge && (request || idle);

  // Handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
      idle        <= 1'b0;
    end else begin
      request     <= request_next;
      acknowledge <= reg_req && (acknowledge || (request && ack_seen));
      idle        <= !request_next && !ack_seen && !busy_seen;
    end
  end

  // idle is a flop that the port reset clears, so no reset edge can open the
  // payload. A combination of request and busy_seen, which the reset drives
  // in opposite directions, could pulse high at reset assertion. The payload
  // flops have no reset and stay frozen until the core has dropped the
  // request.
  always_ff @(posedge cfg_clk) begin
    if (idle) begin
      payload_write <= reg_write;
      payload_addr  <= reg_addr;
      payload_wdata <= reg_wdata;
    end
  end

  // Read data is loaded at the edge at which reg_ack rises. read_data has
  // been stable for two cfg_clk cycles by then. A core reset that clears
  // ack_seen in the setup window of that edge can leave reg_ack and these
  // flops with different decisions.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_data_held <= '0;
    end else if (reg_req && request && ack_seen && !acknowledge && !payload_write) begin
      read_data_held <= read_data;
    end
  end

  assign reg_ack   = acknowledge;
  assign reg_rdata = read_data_held;

  // CORE DOMAIN
  logic        request_seen;
  logic        done;
  logic        perform;

  moab_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign core_request = request_seen && !done;
  assign perform      = core_request && core_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (!request_seen) begin
      done <= 1'b0;
    end else if (perform) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && !payload_write) begin
      read_data <= core_rdata;
    end
  end

  assign core_write = payload_write;
  assign core_addr  = payload_addr;
  assign core_wdata = payload_wdata;

  // RETURN PATH
  // The core reset clears a done flag still on its way to cfg_clk, so the
  // request is performed again after the reset.
  moab_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (core_rst_cfg_n),
    .d     (done),
    .q     (ack_seen)
  );

  moab_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (request_seen),
    .q     (busy_seen)
  );

endmodule
