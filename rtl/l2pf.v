// L2 multi-stride prefetch engine, top level.
module l2pf #(
  parameter NUM_SLOTS = 18
) (
  input  wire        clk,
  input  wire        rst_n,

  // training port
  input  wire        tr_valid,
  output wire        tr_ready,
  input  wire [45:0] tr_addr,
  input  wire        tr_type,

  // request port
  output wire        pf_req_valid,
  output wire [45:0] pf_req_addr,
  output wire [1:0]  pf_req_hint,
  input  wire        pf_credit,

  // register port
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] reg_wdata,       // bits 31:11 hold no register field
  // verilator lint_on UNUSEDSIGNAL
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // scan
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] scan_in,         // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0] scan_out
);

  wire        reset;
  wire        reset_next;
  wire        reg_reset;
  wire        reg_reset_next;

  wire        intake_ready;
  wire        push;
  wire        head_valid;
  wire [45:0] head_addr;
  wire        head_type;
  wire        head_drop;
  wire        lookup_take;
  wire        pipe_busy;

  reg         flush_block;
  wire        flush_block_next;
  wire        flush_clear;
  wire        flush_start;

  wire        u_valid;
  wire [1:0]  u_kind;
  wire        u_trained;
  wire [8:0]  u_id;
  wire        u_victim_valid;
  wire [8:0]  u_victim_id;
  wire [8:0]  u_old_id;
  wire        u_link_up;
  wire        u_was_confirmed;
  wire        u_confirmed;
  wire        u_match;
  wire [45:0] u_addr;
  wire [7:0]  u_s0;
  wire [7:0]  u_t0;
  wire [7:0]  u_s1;
  wire [7:0]  u_t1;
  wire [1:0]  u_n0;
  wire [1:0]  u_n1;
  wire [1:0]  u_phase;
  wire [1:0]  u_count;
  wire        u_dir;
  wire [2:0]  u_conf;
  wire        count_alloc;
  wire        count_migrate;

  wire        f_valid;
  wire [45:0] f_address;
  wire        f_hint;
  wire        pass;
  wire        duplicate;
  wire        issue_stall;
  wire        request_valid;
  wire [45:0] request_address;
  wire        request_hint;
  wire        credit_return;
  wire        credit_error;
  wire [3:0]  credit_count;

  wire        ack_pulse;
  wire        access_valid;
  wire        access_write;
  wire [11:0] access_address;
  wire [10:0] access_wdata;
  wire [31:0] read_data;

  wire        train_en;
  wire        issue_en;
  wire        cross_region;
  wire [2:0]  confirm_threshold;
  wire [3:0]  prefetch_distance;
  wire [2:0]  hint_threshold;

  // RESETS
  l2pf_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset_next  (reset_next),
    .reset       (reset)
  );

  l2pf_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_pin (reg_rst_n),
    .reset_next  (reg_reset_next),
    .reset       (reg_reset)
  );

  // PIN GATING
  // Each raw reset forces the handshake outputs of its own domain low from the pin
  // onwards. The synchronised reset keeps them low until the logic behind them has
  // been cleared, so a pulse that rises before its synchronous clear leaks nothing.
  // On the clk ports the gated values qualify the internal transfers, so both sides
  // agree on each one.
  assign tr_ready = intake_ready & rst_n & ~reset_next;
  assign push = tr_valid & tr_ready;
  assign pf_req_valid = request_valid & rst_n & ~reset_next;
  assign credit_return = pf_credit & rst_n & ~reset_next;

  // rst_n is kept off reg_ack. Cutting a one-cycle pulse, it could reach the requester's
  // flop and the bridge's on opposite sides of a reg_clk edge, so the bridge instead
  // starts no pulse while the clk reset is seen in reg_clk.
  assign reg_ack = ack_pulse & reg_rst_n & ~reg_reset_next;

  assign pf_req_addr = request_address;
  assign pf_req_hint = {1'b0, request_hint};
  assign scan_out = 16'd0;

  // FLUSH
  assign flush_block_next = ~reset & (flush_start | (flush_block & pipe_busy));
  assign flush_clear = flush_block & ~pipe_busy;

  always @(posedge clk) begin
    flush_block <= flush_block_next;
  end

  // INTAKE
  l2pf_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .reset_next       (reset_next),
    .push             (push),
    .push_address     (tr_addr),
    .push_type        (tr_type),
    .lookup_take      (lookup_take),
    .flush_block_next (flush_block_next),
    .train_en         (train_en),
    .ready            (intake_ready),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_type        (head_type),
    .head_drop        (head_drop)
  );

  // TABLES AND TRAINING
  l2pf_table u_table (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_addr         (head_addr),
    .head_type         (head_type),
    .head_drop         (head_drop),
    .flush_block       (flush_block),
    .flush_clear       (flush_clear),
    .confirm_threshold (confirm_threshold),
    .lookup_take       (lookup_take),
    .pipe_busy         (pipe_busy),
    .u_valid           (u_valid),
    .u_kind            (u_kind),
    .u_trained         (u_trained),
    .u_id              (u_id),
    .u_victim_valid    (u_victim_valid),
    .u_victim_id       (u_victim_id),
    .u_old_id          (u_old_id),
    .u_link_up         (u_link_up),
    .u_was_confirmed   (u_was_confirmed),
    .u_confirmed       (u_confirmed),
    .u_match           (u_match),
    .u_addr            (u_addr),
    .u_s0              (u_s0),
    .u_t0              (u_t0),
    .u_s1              (u_s1),
    .u_t1              (u_t1),
    .u_n0              (u_n0),
    .u_n1              (u_n1),
    .u_phase           (u_phase),
    .u_count           (u_count),
    .u_dir             (u_dir),
    .u_conf            (u_conf),
    .count_alloc       (count_alloc),
    .count_migrate     (count_migrate)
  );

  // ISSUE SLOTS
  l2pf_slots #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_slots (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .flush_clear       (flush_clear),
    .u_valid           (u_valid),
    .u_kind            (u_kind),
    .u_trained         (u_trained),
    .u_id              (u_id),
    .u_victim_valid    (u_victim_valid),
    .u_victim_id       (u_victim_id),
    .u_old_id          (u_old_id),
    .u_link_up         (u_link_up),
    .u_was_confirmed   (u_was_confirmed),
    .u_confirmed       (u_confirmed),
    .u_match           (u_match),
    .u_addr            (u_addr),
    .u_s0              (u_s0),
    .u_t0              (u_t0),
    .u_s1              (u_s1),
    .u_t1              (u_t1),
    .u_n0              (u_n0),
    .u_n1              (u_n1),
    .u_phase           (u_phase),
    .u_count           (u_count),
    .u_dir             (u_dir),
    .u_conf            (u_conf),
    .prefetch_distance (prefetch_distance),
    .hint_threshold    (hint_threshold),
    .issue_en          (issue_en),
    .cross_region      (cross_region),
    .issue_stall       (issue_stall),
    .f_valid           (f_valid),
    .f_address         (f_address),
    .f_hint            (f_hint)
  );

  // DUPLICATE FILTER
  l2pf_filter u_filter (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .flush_clear (flush_clear),
    .f_valid     (f_valid),
    .f_address   (f_address),
    .issue_stall (issue_stall),
    .pass        (pass),
    .duplicate   (duplicate)
  );

  // REQUEST PORT
  l2pf_output u_output (
    .clk             (clk),
    .reset           (reset),
    .pass            (pass),
    .f_address       (f_address),
    .f_hint          (f_hint),
    .request_sent    (pf_req_valid),
    .credit_return   (credit_return),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_hint    (request_hint),
    .issue_stall     (issue_stall),
    .credit_error    (credit_error),
    .credit_count    (credit_count)
  );

  // REGISTERS
  l2pf_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .read_data         (read_data),
    .count_event       (push),
    .count_alloc       (count_alloc),
    .count_migrate     (count_migrate),
    .count_issued      (pf_req_valid),
    .count_duplicate   (duplicate),
    .credit_error      (credit_error),
    .credit_count      (credit_count),
    .flush_busy        (flush_block),
    .train_en          (train_en),
    .issue_en          (issue_en),
    .cross_region      (cross_region),
    .flush_start       (flush_start),
    .confirm_threshold (confirm_threshold),
    .prefetch_distance (prefetch_distance),
    .hint_threshold    (hint_threshold)
  );

  l2pf_reg_bridge u_bridge (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[10:0]),
    .ack_pulse      (ack_pulse),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .reset_next     (reset_next),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

endmodule
