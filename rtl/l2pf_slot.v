// One issue slot: stream id, next address, pattern position, lead and region position.
module l2pf_slot (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        clear,

  // slot stage (U), shared by every slot
  input  wire        victim_check,
  input  wire [8:0]  victim_id,
  input  wire        migrate_check,
  input  wire [8:0]  old_id,
  input  wire        migrate_up,
  input  wire [8:0]  u_id,
  input  wire        train_confirmed,
  input  wire        train_unconfirmed,
  input  wire        keep_allowed,
  input  wire        allocate,
  input  wire        candidate,
  input  wire        clear_referenced,
  input  wire [45:0] anchor_address,
  input  wire        anchor_stop,
  input  wire [2:0]  anchor_rel,
  input  wire [1:0]  anchor_phase,
  input  wire [1:0]  anchor_count,
  input  wire [7:0]  anchor_stride,
  input  wire [7:0]  u_s0,
  input  wire [7:0]  u_t0,
  input  wire [7:0]  u_s1,
  input  wire [7:0]  u_t1,
  input  wire [1:0]  u_n0,
  input  wire [1:0]  u_n1,
  input  wire        u_dir,
  input  wire        hint_value,

  // grant (R)
  input  wire        grant,

  // configuration
  input  wire [3:0]  prefetch_distance,
  input  wire        issue_en,
  input  wire        cross_region,

  output reg         valid,
  output wire        holds,
  output wire        free,
  output wire        eligible,
  output reg         referenced,
  output reg  [45:0] next_address,
  output reg         hint
);

  reg  [8:0] id;
  reg  [7:0] s0;
  reg  [7:0] t0;
  reg  [7:0] s1;
  reg  [7:0] t1;
  reg  [1:0] n0;
  reg  [1:0] n1;
  reg  [1:0] phase;
  reg  [1:0] count;
  reg  [7:0] stride;  // stride expected at the current position
  reg  [3:0] lead;
  reg  [2:0] rel;     // signed, -3 to 3
  reg        dir;
  reg        stop;

  wire        id_hit;
  wire        victim_hit;
  wire        old_hit;
  wire        kept;
  wire        lead_down;
  wire        anchor;
  wire        drop;
  wire        touched;
  wire        update;
  wire        slot_clk;

  wire [46:0] sum;
  wire        offset_carry;
  wire [2:0]  grant_step;
  wire [2:0]  move_step;
  wire [3:0]  rel_sum;
  reg  [2:0]  rel_saturated;
  wire [1:0]  step_phase;
  wire [1:0]  step_count;
  wire [7:0]  step_stride;
  wire [3:0]  lead_next;
  wire        rel_zero;
  wire        rel_ahead;

  // SLOT STAGE MATCH
  assign id_hit = valid & (id == u_id);
  assign victim_hit = victim_check & valid & (id == victim_id);
  assign old_hit = migrate_check & valid & (id == old_id);
  assign kept = valid & ~victim_hit;
  assign holds = kept & (old_hit | id_hit);
  assign free = ~kept;

  assign lead_down = train_confirmed & holds & keep_allowed & (lead != 4'd0);
  assign anchor = (train_confirmed & holds & ~lead_down) | allocate;
  assign drop = train_unconfirmed & holds;

  // ADVANCE
  assign sum = {1'b0, next_address} + {{39{stride[7]}}, stride};
  // region step floor((next[5:0] + stride) / 64) from the carry into bit 6
  assign offset_carry = sum[6] ^ next_address[6] ^ stride[6];
  assign grant_step = grant ? ({stride[7], stride[7:6]} + {2'b00, offset_carry}) : 3'b000;

  l2pf_pattern_step u_step (
    .phase       (phase),
    .count       (count),
    .n0          (n0),
    .n1          (n1),
    .s0          (s0),
    .t0          (t0),
    .s1          (s1),
    .t1          (t1),
    .next_phase  (step_phase),
    .next_count  (step_count),
    .next_stride (step_stride)
  );

  // REGION POSITION
  assign move_step = old_hit ? (migrate_up ? 3'b111 : 3'b001) : 3'b000;
  assign rel_sum = {rel[2], rel} + {grant_step[2], grant_step} + {move_step[2], move_step};

  always @(*) begin
    if (!rel_sum[3] && rel_sum[2]) begin
      rel_saturated = 3'b011;
    end else if (rel_sum[3] && !(rel_sum[2] && (rel_sum[1:0] != 2'b00))) begin
      rel_saturated = 3'b101;
    end else begin
      rel_saturated = rel_sum[2:0];
    end
  end

  // A grant needs lead below the distance, so lead + 1 never passes 15.
  assign lead_next = lead + {3'b000, grant} - {3'b000, lead_down};

  // ELIGIBILITY
  assign rel_zero = rel == 3'b000;
  assign rel_ahead = dir ? (rel == 3'b001) : (rel == 3'b111);
  assign eligible = valid & ~stop & (lead < prefetch_distance) & issue_en & (rel_zero | (cross_region & rel_ahead));

  // CLOCK GATE
  // The gate opens for the slot that an allocation would take whether or not another slot holds
  // the stream, because the exact choice waits for the id compares of every slot and is too late
  // for the gate. The extra edge loads nothing, since every register below holds without an update.
  assign touched = (train_confirmed | train_unconfirmed) & id_hit;
  assign update = reset | clear | grant | victim_hit | old_hit | touched | (train_confirmed & candidate);

  l2pf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // STATE
  always @(posedge slot_clk) begin
    if (reset || clear) begin
      valid <= 1'b0;
    end else begin
      valid <= anchor | (kept & ~drop);
    end

    if (anchor || old_hit) begin
      id <= u_id;
    end

    if (anchor) begin
      next_address <= anchor_address;
      stop <= anchor_stop;
      phase <= anchor_phase;
      count <= anchor_count;
      stride <= anchor_stride;
      s0 <= u_s0;
      t0 <= u_t0;
      s1 <= u_s1;
      t1 <= u_t1;
      n0 <= u_n0;
      n1 <= u_n1;
      dir <= u_dir;
      lead <= 4'd0;
      rel <= anchor_rel;
    end else begin
      if (grant) begin
        next_address <= sum[45:0];
        stop <= sum[46];
        phase <= step_phase;
        count <= step_count;
        stride <= step_stride;
      end
      lead <= lead_next;
      rel <= rel_saturated;
    end

    if (anchor || lead_down) begin
      hint <= hint_value;
    end
  end

  // REFERENCED BIT
  // Clocked freely, since its clear comes from the slot choice and would hold every gate open.
  always @(posedge clk) begin
    if (reset || clear) begin
      referenced <= 1'b0;
    end else begin
      referenced <= anchor | lead_down | (referenced & kept & ~drop & ~clear_referenced);
    end
  end

endmodule
