// Four-phase register-port bridge between reg_clk and clk.
module l2pf_reg_bridge (
  // register port side (reg_clk)
  input  wire        reg_clk,
  input  wire        reg_reset,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [10:0] reg_wdata,
  output reg         ack_pulse,
  output reg  [31:0] reg_rdata,

  // register side (clk)
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_next,
  output wire        access_valid,
  output wire        access_write,
  output wire [11:0] access_address,
  output wire [10:0] access_wdata,
  input  wire [31:0] read_data
);

  // reg_clk side
  reg         request_level;
  reg         payload_write;
  reg  [11:0] payload_address;
  reg  [10:0] payload_wdata;  // the registers hold no higher bit
  wire        ack_seen;
  wire        clk_reset_seen;
  wire        take;
  wire        capture;

  // clk side
  reg         ack_level;
  reg  [31:0] read_hold;
  reg         stored_write;
  reg  [11:0] stored_address;
  reg  [10:0] stored_wdata;
  reg         replay;
  wire        request_seen;
  wire        reg_reset_seen;
  wire        perform;
  wire        replay_now;

  // REQUEST SIDE
  l2pf_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // The clk reset is seen here only to hold off new pulses, so rst_n never cuts one.
  l2pf_sync u_clk_reset_sync (
    .clk      (reg_clk),
    .data_in  (reset),
    .data_out (clk_reset_seen)
  );

  assign take = reg_req & ~request_level & ~ack_seen;
  assign capture = request_level & ack_seen & ~ack_pulse & ~clk_reset_seen;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (ack_pulse) begin
        request_level <= 1'b0;
      end

      ack_pulse <= capture;
      if (capture) begin
        reg_rdata <= read_hold;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (take) begin
      payload_write <= reg_write;
      payload_address <= reg_addr;
      payload_wdata <= reg_wdata[10:0];
    end
  end

  // ACCESS SIDE
  l2pf_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // A replay survives the clk reset, so only a reset of the bridge can clear one left from power-up.
  l2pf_sync u_reg_reset_sync (
    .clk      (clk),
    .data_in  (reg_reset),
    .data_out (reg_reset_seen)
  );

  assign perform = request_seen & ~ack_level & ~reset & ~replay;
  assign replay_now = replay & ~reset;

  assign access_valid = perform | replay_now;
  assign access_write = replay_now | payload_write;
  assign access_address = replay_now ? stored_address : payload_address;
  assign access_wdata = replay_now ? stored_wdata : payload_wdata;

  // None of these is cleared by the clk reset, so a pending transfer is never torn.
  always @(posedge clk) begin
    if (perform) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end

    if (perform) begin
      read_hold <= payload_write ? 32'd0 : read_data;
      stored_write <= payload_write;
      stored_address <= payload_address;
      stored_wdata <= payload_wdata;
    end

    // A write still acknowledged here as the reset begins is written again after it. The
    // requester can take that acknowledge after rst_n falls, before the clk reset is seen in
    // reg_clk, and drop its request during the reset, so a request going away keeps the replay.
    replay <= ~reg_reset_seen & ((reset_next & ack_level & stored_write) | (reset & replay));
  end

endmodule
