// Issue slots: slot stage (U), round-robin grant (R) and the filter stage register.
module l2pf_slots #(
  parameter NUM_SLOTS = 20
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        flush_clear,

  // slot stage bundle from the table
  input  wire        u_valid,
  input  wire [1:0]  u_kind,
  input  wire        u_trained,
  input  wire [8:0]  u_id,
  input  wire        u_victim_valid,
  input  wire [8:0]  u_victim_id,
  input  wire [8:0]  u_old_id,
  input  wire        u_link_up,
  input  wire        u_was_confirmed,
  input  wire        u_confirmed,
  input  wire        u_match,
  input  wire [45:0] u_addr,
  input  wire [7:0]  u_s0,
  input  wire [7:0]  u_t0,
  input  wire [7:0]  u_s1,
  input  wire [7:0]  u_t1,
  input  wire [1:0]  u_n0,
  input  wire [1:0]  u_n1,
  input  wire [1:0]  u_phase,
  input  wire [1:0]  u_count,
  input  wire        u_dir,
  input  wire [2:0]  u_conf,

  // configuration
  input  wire [3:0]  prefetch_distance,
  input  wire [2:0]  hint_threshold,
  input  wire        issue_en,
  input  wire        cross_region,

  input  wire        issue_stall,

  // filter stage register
  output reg         f_valid,
  output reg  [45:0] f_address,
  output reg         f_hint
);

  localparam KIND_MIGRATE = 2'd3;

  wire                 train_confirmed;
  wire                 train_unconfirmed;
  wire                 keep_allowed;
  wire                 victim_check;
  wire                 migrate_check;
  wire                 hint_value;

  reg  [7:0]           anchor_base_stride;
  wire [46:0]          anchor_sum;
  wire                 anchor_carry;
  wire [2:0]           anchor_rel;
  wire [1:0]           anchor_phase;
  wire [1:0]           anchor_count;
  wire [7:0]           anchor_stride;

  wire [NUM_SLOTS-1:0] live;
  wire [NUM_SLOTS-1:0] holds;
  wire [NUM_SLOTS-1:0] free;
  wire [NUM_SLOTS-1:0] referenced;
  wire [NUM_SLOTS-1:0] eligible;
  wire [NUM_SLOTS-1:0] grant;
  wire                 grant_valid;
  reg  [NUM_SLOTS-1:0] free_below;
  reg  [NUM_SLOTS-1:0] unreferenced_below;
  reg  [NUM_SLOTS-1:0] unused_below;
  wire [NUM_SLOTS-1:0] lowest_free;
  wire [NUM_SLOTS-1:0] lowest_unreferenced;
  wire [NUM_SLOTS-1:0] lowest_unused;
  wire [NUM_SLOTS-1:0] allocate;
  wire [NUM_SLOTS-1:0] candidate;
  wire                 any_holds;
  wire                 any_free;
  wire                 any_unused;
  wire                 needs_slot;
  wire                 clear_referenced;
  wire [45:0]          next_address [0:NUM_SLOTS-1];
  wire [NUM_SLOTS-1:0] slot_hint;
  reg  [45:0]          grant_address;
  reg                  grant_hint;
  integer              i;

  // SLOT STAGE DECODE
  assign train_confirmed = u_valid & u_trained & u_confirmed;
  assign train_unconfirmed = u_valid & u_trained & ~u_confirmed;
  assign keep_allowed = u_was_confirmed & u_match;
  assign victim_check = u_valid & u_victim_valid;
  assign migrate_check = u_valid & (u_kind == KIND_MIGRATE);
  assign hint_value = u_conf < hint_threshold;

  // ANCHOR ADDRESS
  always @(*) begin
    case (u_phase)
      2'd0: anchor_base_stride = u_s0;
      2'd1: anchor_base_stride = u_t0;
      2'd2: anchor_base_stride = u_s1;
      default: anchor_base_stride = u_t1;
    endcase
  end

  assign anchor_sum = {1'b0, u_addr} + {{39{anchor_base_stride[7]}}, anchor_base_stride};
  assign anchor_carry = anchor_sum[6] ^ u_addr[6] ^ anchor_base_stride[6];
  assign anchor_rel = {anchor_base_stride[7], anchor_base_stride[7:6]} + {2'b00, anchor_carry};

  l2pf_pattern_step u_anchor_step (
    .phase       (u_phase),
    .count       (u_count),
    .n0          (u_n0),
    .n1          (u_n1),
    .s0          (u_s0),
    .t0          (u_t0),
    .s1          (u_s1),
    .t1          (u_t1),
    .next_phase  (anchor_phase),
    .next_count  (anchor_count),
    .next_stride (anchor_stride)
  );

  // SLOT CHOICE
  assign any_holds = |holds;
  assign any_free = |free;
  assign needs_slot = train_confirmed & ~any_holds;

  always @(*) begin
    free_below[0] = 1'b0;
    unreferenced_below[0] = 1'b0;
    for (i = 1; i < NUM_SLOTS; i = i + 1) begin
      free_below[i] = free_below[i-1] | free[i-1];
      unreferenced_below[i] = unreferenced_below[i-1] | ~referenced[i-1];
    end
  end

  assign lowest_free = free & ~free_below;
  assign lowest_unreferenced = ~referenced & ~unreferenced_below;

  // With no free slot the lowest unreferenced live slot is taken over, and its old stream has none.
  assign allocate = needs_slot ? (any_free ? lowest_free : lowest_unreferenced) : {NUM_SLOTS{1'b0}};
  assign clear_referenced = needs_slot & ~any_free & (&referenced);

  // GATE CANDIDATE
  // The same choice from the slot flops alone, before the id compares. A slot that a victim id
  // frees opens its own gate, so the allocated slot is always this one or the victim's.
  always @(*) begin
    unused_below[0] = 1'b0;
    for (i = 1; i < NUM_SLOTS; i = i + 1) begin
      unused_below[i] = unused_below[i-1] | ~live[i-1];
    end
  end

  assign any_unused = ~&live;
  assign lowest_unused = ~live & ~unused_below;
  assign candidate = any_unused ? lowest_unused : lowest_unreferenced;

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < NUM_SLOTS; slot = slot + 1) begin : g_slot
      l2pf_slot u_slot (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (scan_en),
        .clear             (flush_clear),
        .victim_check      (victim_check),
        .victim_id         (u_victim_id),
        .migrate_check     (migrate_check),
        .old_id            (u_old_id),
        .migrate_up        (u_link_up),
        .u_id              (u_id),
        .train_confirmed   (train_confirmed),
        .train_unconfirmed (train_unconfirmed),
        .keep_allowed      (keep_allowed),
        .allocate          (allocate[slot]),
        .candidate         (candidate[slot]),
        .clear_referenced  (clear_referenced),
        .anchor_address    (anchor_sum[45:0]),
        .anchor_stop       (anchor_sum[46]),
        .anchor_rel        (anchor_rel),
        .anchor_phase      (anchor_phase),
        .anchor_count      (anchor_count),
        .anchor_stride     (anchor_stride),
        .u_s0              (u_s0),
        .u_t0              (u_t0),
        .u_s1              (u_s1),
        .u_t1              (u_t1),
        .u_n0              (u_n0),
        .u_n1              (u_n1),
        .u_dir             (u_dir),
        .hint_value        (hint_value),
        .grant             (grant[slot]),
        .prefetch_distance (prefetch_distance),
        .issue_en          (issue_en),
        .cross_region      (cross_region),
        .valid             (live[slot]),
        .holds             (holds[slot]),
        .free              (free[slot]),
        .eligible          (eligible[slot]),
        .referenced        (referenced[slot]),
        .next_address      (next_address[slot]),
        .hint              (slot_hint[slot])
      );
    end
  endgenerate

  // GRANT
  l2pf_arbiter #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (eligible),
    .enable      (~issue_stall),
    .grant       (grant),
    .grant_valid (grant_valid)
  );

  always @(*) begin
    grant_address = 46'd0;
    grant_hint = 1'b0;
    for (i = 0; i < NUM_SLOTS; i = i + 1) begin
      grant_address = grant_address | ({46{grant[i]}} & next_address[i]);
      grant_hint = grant_hint | (grant[i] & slot_hint[i]);
    end
  end

  // FILTER STAGE REGISTER
  always @(posedge clk) begin
    if (reset) begin
      f_valid <= 1'b0;
    end else if (!issue_stall) begin
      f_valid <= grant_valid;
    end

    if (!issue_stall) begin
      f_address <= grant_address;
      f_hint <= grant_hint;
    end
  end

endmodule
