// Stream, state and link tables with the lookup and training stages L, M, S and T.
module l2pf_table (
  input             clk,
  input             reset,
  input             flush_block,
  input             flush_clear,
  input      [2:0]  confirm_threshold,

  input             head_valid,
  input      [45:0] head_addr,
  input             head_type,
  input             head_drop,
  output            lookup_take,
  output            pipe_busy,

  output reg        u_valid,
  output reg [1:0]  u_kind,
  output reg        u_trained,
  output reg [8:0]  u_id,
  output reg        u_victim_valid,
  output     [8:0]  u_victim_id,
  output reg [8:0]  u_old_id,
  output reg        u_link_up,
  output reg        u_was_confirmed,
  output reg        u_confirmed,
  output reg        u_match,
  output reg [45:0] u_addr,
  output     [7:0]  u_s0,
  output     [7:0]  u_t0,
  output     [7:0]  u_s1,
  output     [7:0]  u_t1,
  output     [1:0]  u_n0,
  output     [1:0]  u_n1,
  output     [1:0]  u_phase,
  output     [1:0]  u_count,
  output            u_dir,
  output     [2:0]  u_conf,

  output            count_alloc,
  output            count_migrate
);

  localparam KIND_DROP    = 2'd0;
  localparam KIND_HIT     = 2'd1;
  localparam KIND_ALLOC   = 2'd2;
  localparam KIND_MIGRATE = 2'd3;

  // FUNCTIONS
  function [7:0] lowest8;
    input [7:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 8; i = i + 1) begin
        lowest8[i] = bits[i] && !seen;
        seen = seen || bits[i];
      end
    end
  endfunction

  function [3:0] lowest4;
    input [3:0] bits;
    begin
      lowest4[0] = bits[0];
      lowest4[1] = bits[1] && !bits[0];
      lowest4[2] = bits[2] && !bits[1] && !bits[0];
      lowest4[3] = bits[3] && !bits[2] && !bits[1] && !bits[0];
    end
  endfunction

  function [2:0] encode8;
    input [7:0] onehot;
    begin
      encode8[0] = onehot[1] || onehot[3] || onehot[5] || onehot[7];
      encode8[1] = onehot[2] || onehot[3] || onehot[6] || onehot[7];
      encode8[2] = onehot[4] || onehot[5] || onehot[6] || onehot[7];
    end
  endfunction

  function [7:0] way_onehot;
    input [2:0] way;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        way_onehot[i] = (way == i[2:0]);
      end
    end
  endfunction

  // A tree bit of 0 points the victim search to the lower half.
  function [7:0] plru8_victim;
    input [6:0] tree;
    begin
      plru8_victim[0] = !tree[0] && !tree[1] && !tree[3];
      plru8_victim[1] = !tree[0] && !tree[1] && tree[3];
      plru8_victim[2] = !tree[0] && tree[1] && !tree[4];
      plru8_victim[3] = !tree[0] && tree[1] && tree[4];
      plru8_victim[4] = tree[0] && !tree[2] && !tree[5];
      plru8_victim[5] = tree[0] && !tree[2] && tree[5];
      plru8_victim[6] = tree[0] && tree[2] && !tree[6];
      plru8_victim[7] = tree[0] && tree[2] && tree[6];
    end
  endfunction

  function [6:0] plru8_touch;
    input [6:0] tree;
    input [7:0] way;
    begin
      plru8_touch[0] = |way[3:0];
      plru8_touch[1] = (|way[3:0]) ? (way[0] || way[1]) : tree[1];
      plru8_touch[2] = (|way[7:4]) ? (way[4] || way[5]) : tree[2];
      plru8_touch[3] = (way[0] || way[1]) ? way[0] : tree[3];
      plru8_touch[4] = (way[2] || way[3]) ? way[2] : tree[4];
      plru8_touch[5] = (way[4] || way[5]) ? way[4] : tree[5];
      plru8_touch[6] = (way[6] || way[7]) ? way[6] : tree[6];
    end
  endfunction

  function [3:0] plru4_victim;
    input [2:0] tree;
    begin
      plru4_victim[0] = !tree[0] && !tree[1];
      plru4_victim[1] = !tree[0] && tree[1];
      plru4_victim[2] = tree[0] && !tree[2];
      plru4_victim[3] = tree[0] && tree[2];
    end
  endfunction

  function [2:0] plru4_touch;
    input [2:0] tree;
    input [3:0] way;
    begin
      plru4_touch[0] = way[0] || way[1];
      plru4_touch[1] = (way[0] || way[1]) ? way[0] : tree[1];
      plru4_touch[2] = (way[2] || way[3]) ? way[2] : tree[2];
    end
  endfunction

  // Lowest free way that the forward link does not take, else the tree victim, moved to
  // the other way of its pair when the forward link has that way.
  function [3:0] return_way;
    input [3:0] kept;
    input [3:0] victim;
    input [3:0] taken;
    reg   [3:0] free;
    begin
      free = ~kept & ~taken;
      if (|free) begin
        return_way = lowest4(free);
      end else if (|(victim & taken)) begin
        return_way = {victim[2], victim[3], victim[0], victim[1]};
      end else begin
        return_way = victim;
      end
    end
  endfunction

  // Direction of n0*s0 + t0, direction of the whole period, and n0*s0 + t0 + n1*s1,
  // from state bits 41:6. A sum of 0 takes the sign of s0.
  function [12:0] pattern_sums;
    input [35:0] pattern;
    reg [10:0] s0;
    reg [10:0] t0;
    reg [10:0] s1;
    reg [10:0] t1;
    reg [1:0]  n0;
    reg [1:0]  n1;
    reg [10:0] sum_a;
    reg [10:0] sum_b;
    reg [10:0] sum_c;
    begin
      s0 = {{3{pattern[7]}}, pattern[7:0]};
      t0 = {{3{pattern[15]}}, pattern[15:8]};
      s1 = {{3{pattern[23]}}, pattern[23:16]};
      t1 = {{3{pattern[31]}}, pattern[31:24]};
      n0 = pattern[33:32];
      n1 = pattern[35:34];
      sum_a = (n0[0] ? s0 : 11'd0) + (n0[1] ? {s0[9:0], 1'b0} : 11'd0) + t0;
      sum_b = sum_a + (n1[0] ? s1 : 11'd0) + (n1[1] ? {s1[9:0], 1'b0} : 11'd0);
      sum_c = sum_b + ((n1 != 2'd0) ? t1 : 11'd0);
      pattern_sums[12] = !sum_a[10] && ((sum_a != 11'd0) || !pattern[7]);
      pattern_sums[11] = !sum_c[10] && ((sum_c != 11'd0) || !pattern[7]);
      pattern_sums[10:0] = sum_b;
    end
  endfunction

  // PIPELINE REGISTERS
  reg         m_valid;
  reg  [45:0] m_addr;
  reg         m_type;
  reg         m_drop;
  reg  [5:0]  m_set_plus;
  reg  [5:0]  m_set_minus;
  reg  [5:0]  m_set_plus2;
  reg  [5:0]  m_set_minus2;
  reg  [2:0]  m_set_equal;       // set of S, T, U equals the set in M
  reg  [2:0]  m_region_equal;    // region of S, T, U equals the region in M
  reg  [7:0]  m_valid_ways;      // valid bits of the set in M

  reg         s_valid;
  reg  [1:0]  s_kind;
  reg  [45:0] s_addr;
  reg  [5:0]  s_set_plus;
  reg  [5:0]  s_set_minus;
  reg  [5:0]  s_set_plus2;
  reg  [5:0]  s_set_minus2;
  reg  [7:0]  s_way;
  reg  [7:0]  s_read_way;
  reg  [8:0]  s_read_id;
  reg         s_victim_valid;
  reg  [3:0]  s_link_way;
  reg         s_link_up;

  reg         t_valid;
  reg  [1:0]  t_kind;
  reg  [45:0] t_addr;
  reg  [7:0]  t_way;
  reg         t_victim_valid;
  reg  [3:0]  t_link_way;
  reg         t_link_up;
  reg  [8:0]  t_old_id;
  reg  [63:0] t_state;
  reg  [12:0] t_sums;
  reg         t_forward;
  reg  [39:0] t_region_plus;
  reg  [39:0] t_region_minus;
  reg  [5:0]  t_set_plus2;
  reg  [5:0]  t_set_minus2;
  reg         t_region_top;
  reg         t_region_bottom;
  wire [15:0] t_read_valid;
  wire [15:0] t_read_dir;
  wire [47:0] t_read_way;
  wire [11:0] t_read_plru;

  reg  [63:0] u_state;
  reg  [3:0]  u_plus_links;
  reg  [3:0]  u_minus_links;
  reg  [39:0] u_region_plus;
  reg  [39:0] u_region_minus;

  // TABLE FLOP OUTPUTS
  wire [511:0] stream_valid;
  wire [447:0] stream_plru;
  wire [255:0] link_valid;
  wire [767:0] link_way;
  wire [255:0] link_dir;
  wire [191:0] link_plru;

  // MACRO PORTS
  wire [511:0] tag_read_data;
  wire [511:0] state_read_data;
  wire [255:0] link_read_data;
  wire         tag_read_enable;
  wire [5:0]   tag_read_set;
  wire [7:0]   state_read_enable;
  wire [47:0]  state_read_set;
  wire [7:0]   tag_write_enable;
  wire [7:0]   state_write_enable;
  wire [63:0]  state_write_data;
  wire [3:0]   link_write_enable;
  wire [3:0]   link_write_plus;

  // L STAGE
  wire [5:0] head_set = head_addr[11:6];
  wire       hold;

  assign lookup_take = head_valid && !flush_block && !hold;
  assign tag_read_enable = hold || (head_valid && !flush_block && !head_drop);
  assign tag_read_set = hold ? m_addr[11:6] : head_set;

  always @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (!hold) begin
      m_valid <= head_valid && !flush_block;
    end
  end

  always @(posedge clk) begin
    if (!hold) begin
      m_addr <= head_addr;
      m_type <= head_type;
      m_drop <= head_drop;
      m_set_plus <= head_set + 6'd1;
      m_set_minus <= head_set - 6'd1;
      m_set_plus2 <= head_set + 6'd2;
      m_set_minus2 <= head_set - 6'd2;
    end
  end

  // M STAGE: TAG COMPARE
  wire [5:0]  m_set = m_addr[11:6];
  wire [33:0] m_tag = m_addr[45:12];
  wire [39:0] m_region = m_addr[45:6];
  wire        m_lookup = m_valid && !m_drop;

  wire [6:0] m_plru = stream_plru[m_set * 7 +: 7];

  wire [7:0] tag_equal;

  genvar way_index;
  generate
    for (way_index = 0; way_index < 8; way_index = way_index + 1) begin : g_tag_equal
      assign tag_equal[way_index] = (tag_read_data[way_index * 64 +: 34] == m_tag);
    end
  endgenerate

  // M STAGE: TAG BYPASS
  // Tags are written at the end of T and a read on that edge returns the old word,
  // so the allocations of the events in S, T and U override the macro, newest first.
  wire [7:0] bypass_s = {8{s_valid && s_kind[1] && m_set_equal[0]}} & s_way;
  wire [7:0] bypass_t = {8{t_valid && t_kind[1] && m_set_equal[1]}} & t_way;
  wire [7:0] bypass_u = {8{u_valid && u_kind[1] && m_set_equal[2]}} & way_onehot(u_id[2:0]);
  wire       same_s = m_region_equal[0];
  wire       same_t = m_region_equal[1];
  wire       same_u = m_region_equal[2];
  wire [7:0] bypass_any = bypass_s | bypass_t | bypass_u;
  wire [7:0] bypass_match = (bypass_s & {8{same_s}})
                          | (~bypass_s & bypass_t & {8{same_t}})
                          | (~bypass_s & ~bypass_t & bypass_u & {8{same_u}});
  wire [7:0] way_match = (bypass_any & bypass_match) | (~bypass_any & tag_equal);
  wire [7:0] hit_ways = way_match & m_valid_ways & {8{m_lookup}};
  wire       m_hit = |hit_ways;

  // M STAGE: LINK COMPARE
  // The links written by the event in U are not yet in the macro read. They lie in
  // the sets on either side of that event, so at most one of them is in this set.
  wire [3:0]  m_link_valid = link_valid[{m_set, 2'b00} +: 4];
  wire [3:0]  m_link_dir = link_dir[{m_set, 2'b00} +: 4];
  wire [11:0] m_link_way = link_way[m_set * 12 +: 12];
  wire [3:0]  key_equal;

  genvar link_index;
  generate
    for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : g_key_equal
      assign key_equal[link_index] = (link_read_data[link_index * 64 +: 34] == m_tag);
    end
  endgenerate

  wire [3:0] key_bypass_plus = {4{u_region_plus[5:0] == m_set}} & u_plus_links;
  wire [3:0] key_bypass_minus = {4{u_region_minus[5:0] == m_set}} & u_minus_links;
  wire       key_same_plus = (u_region_plus == m_region);
  wire       key_same_minus = (u_region_minus == m_region);
  wire [3:0] key_bypass = key_bypass_plus | key_bypass_minus;
  wire [3:0] key_match = (key_bypass_plus & {4{key_same_plus}})
                       | (key_bypass_minus & {4{key_same_minus}})
                       | (~key_bypass & key_equal);
  wire [3:0] link_hits = key_match & m_link_valid;
  wire       m_link_hit = |link_hits;

  // Among equal keys, an offset below 32 takes the up link, otherwise the down link.
  wire [3:0] link_preferred = link_hits & (m_addr[5] ? ~m_link_dir : m_link_dir);
  wire [3:0] link_chosen = (|link_preferred) ? lowest4(link_preferred) : lowest4(link_hits);
  wire       m_link_up = |(link_chosen & m_link_dir);
  wire [2:0] m_old_way = ({3{link_chosen[0]}} & m_link_way[2:0])
                       | ({3{link_chosen[1]}} & m_link_way[5:3])
                       | ({3{link_chosen[2]}} & m_link_way[8:6])
                       | ({3{link_chosen[3]}} & m_link_way[11:9]);
  wire [7:0] m_old_ways = way_onehot(m_old_way);
  wire [5:0] m_old_set = m_link_up ? m_set_minus : m_set_plus;

  // M STAGE: HOLD
  // A miss waits while S or T holds a live event one or two sets away, since that
  // event can still change the links of this set.
  wire s_live = s_valid && (s_kind != KIND_DROP);
  wire t_live = t_valid && (t_kind != KIND_DROP);
  wire near_s = s_live && ((m_set == s_set_plus) || (m_set == s_set_minus)
                           || (m_set == s_set_plus2) || (m_set == s_set_minus2));
  wire near_t = t_live && ((m_set == t_region_plus[5:0]) || (m_set == t_region_minus[5:0])
                           || (m_set == t_set_plus2) || (m_set == t_set_minus2));

  assign hold = m_lookup && !m_hit && (near_s || near_t);

  // M STAGE: KIND AND VICTIM
  wire m_migrate = m_lookup && !m_hit && m_link_hit;
  wire m_alloc = m_lookup && !m_hit && !m_link_hit && !m_type;
  wire [1:0] m_kind = {m_alloc || m_migrate, m_hit || m_migrate};
  wire m_commit = m_valid && !hold && (m_hit || m_migrate || m_alloc);

  wire [7:0] m_invalid_ways = ~m_valid_ways;
  wire [7:0] m_victim = (|m_invalid_ways) ? lowest8(m_invalid_ways) : plru8_victim(m_plru);
  wire [7:0] m_way = m_hit ? hit_ways : m_victim;
  wire [6:0] m_plru_touched = plru8_touch(m_plru, m_way);
  wire [7:0] m_allocated = (m_alloc || m_migrate) ? m_victim : 8'd0;

  // M STAGE: STATE READ
  assign state_read_enable = hit_ways | ({8{m_migrate && !hold}} & m_old_ways);

  generate
    for (way_index = 0; way_index < 8; way_index = way_index + 1) begin : g_state_read_set
      assign state_read_set[way_index * 6 +: 6] = hit_ways[way_index] ? m_set : m_old_set;
    end
  endgenerate

  // STREAM VALID AND PLRU
  genvar set_index;
  generate
    for (set_index = 0; set_index < 64; set_index = set_index + 1) begin : g_stream_set
      localparam [5:0] SET = set_index;
      reg [7:0] valid;
      reg [6:0] plru;

      assign stream_valid[set_index * 8 +: 8] = valid;
      assign stream_plru[set_index * 7 +: 7] = plru;

      always @(posedge clk) begin
        if (reset || flush_clear) begin
          valid <= 8'd0;
          plru <= 7'd0;
        end else if (m_commit && (m_set == SET)) begin
          valid <= valid | m_allocated;
          plru <= m_plru_touched;
        end else if (m_commit && m_migrate && (m_old_set == SET)) begin
          valid <= valid & ~m_old_ways;
        end
      end
    end
  endgenerate

  // M STAGE: COMPARES FOR THE NEXT LOOKUP
  // The hit decides the hold, and the hold picks the read set of the 12 tag and link banks.
  // So the set and region compares with S, T and U and the valid bits of the set are made a
  // cycle ahead for the event that enters M, and the hit starts from flops and the tag banks.
  wire [39:0] head_region = head_addr[45:6];
  wire [7:0]  head_valid_ways = stream_valid[{head_set, 3'b000} +: 8];

  wire [2:0] head_set_equal;
  wire [2:0] head_region_equal;
  assign head_set_equal[0] = (m_set == head_set);
  assign head_set_equal[1] = (s_addr[11:6] == head_set);
  assign head_set_equal[2] = (t_addr[11:6] == head_set);
  assign head_region_equal[0] = (m_region == head_region);
  assign head_region_equal[1] = (s_addr[45:6] == head_region);
  assign head_region_equal[2] = (t_addr[45:6] == head_region);

  // A held event stays in M while S empties and the others move on one stage.
  always @(posedge clk) begin
    if (hold) begin
      m_set_equal <= {m_set_equal[1:0], 1'b1};
      m_region_equal <= {m_region_equal[1:0], 1'b1};
    end else begin
      m_set_equal <= head_set_equal;
      m_region_equal <= head_region_equal;
    end
  end

  // The valid bits of the next set as this cycle's update leaves them
  always @(posedge clk) begin
    if (reset || flush_clear) begin
      m_valid_ways <= 8'd0;
    end else if (hold) begin
      m_valid_ways <= m_valid_ways;
    end else if (m_commit && head_set_equal[0]) begin
      m_valid_ways <= head_valid_ways | m_allocated;
    end else if (m_commit && m_migrate && (m_old_set == head_set)) begin
      m_valid_ways <= head_valid_ways & ~m_old_ways;
    end else begin
      m_valid_ways <= head_valid_ways;
    end
  end

  // M TO S
  always @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= m_valid && !hold;
    end
  end

  always @(posedge clk) begin
    s_kind <= m_kind;
    s_addr <= m_addr;
    s_set_plus <= m_set_plus;
    s_set_minus <= m_set_minus;
    s_set_plus2 <= m_set_plus2;
    s_set_minus2 <= m_set_minus2;
    s_way <= m_way;
    s_read_way <= m_hit ? hit_ways : m_old_ways;
    s_read_id <= m_hit ? {m_set, encode8(hit_ways)} : {m_old_set, m_old_way};
    s_victim_valid <= (m_alloc || m_migrate) && (&m_valid_ways);
    s_link_way <= link_chosen;
    s_link_up <= m_link_up;
  end

  // S STAGE: STATE SELECT AND FORWARDING
  reg [63:0] s_state_read;

  integer select_index;
  always @(*) begin
    s_state_read = 64'd0;
    for (select_index = 0; select_index < 8; select_index = select_index + 1) begin
      s_state_read = s_state_read | (state_read_data[select_index * 64 +: 64] & {64{s_read_way[select_index]}});
    end
  end

  wire        s_reads = s_valid && ((s_kind == KIND_HIT) || (s_kind == KIND_MIGRATE));
  wire        u_writes = u_valid && (u_kind != KIND_DROP);
  wire        s_forward = u_writes && (u_id == s_read_id);
  wire [63:0] s_state = s_forward ? u_state : s_state_read;
  wire [12:0] s_sums = pattern_sums(s_state[41:6]);
  wire [8:0]  t_id = {t_addr[11:6], encode8(t_way)};
  wire [39:0] s_region = s_addr[45:6];

  // S TO T
  always @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= s_valid;
    end
  end

  always @(posedge clk) begin
    t_kind <= s_kind;
    t_addr <= s_addr;
    t_way <= s_way;
    t_victim_valid <= s_victim_valid;
    t_link_way <= s_link_way;
    t_link_up <= s_link_up;
    t_old_id <= s_read_id;
    t_state <= s_state;
    t_sums <= s_sums;
    t_forward <= s_reads && t_live && (t_id == s_read_id);
    t_region_plus <= s_region + 40'd1;
    t_region_minus <= s_region - 40'd1;
    t_set_plus2 <= s_set_plus2;
    t_set_minus2 <= s_set_minus2;
    t_region_top <= &s_region;
    t_region_bottom <= ~|s_region;
  end

  // T STAGE: TRAINING
  wire [5:0]  t_set = t_addr[11:6];
  wire [5:0]  t_set_plus = t_region_plus[5:0];
  wire [5:0]  t_set_minus = t_region_minus[5:0];
  wire [2:0]  t_way_number = encode8(t_way);
  wire        t_commit = t_valid && (t_kind != KIND_DROP);
  wire        t_migrate = t_valid && (t_kind == KIND_MIGRATE);
  wire        t_alloc = (t_kind == KIND_ALLOC);
  wire [63:0] t_state_in = t_forward ? u_state : t_state;
  wire [12:0] t_sums_in = t_forward ? pattern_sums(u_state[41:6]) : t_sums;

  wire [63:0] trained_state;
  wire        train_delta;
  wire        train_match;
  wire        train_was_confirmed;
  wire        train_confirmed;
  wire        train_link;

  l2pf_train u_train (
    .state_in      (t_state_in),
    .offset        (t_addr[5:0]),
    .migrate       (t_kind == KIND_MIGRATE),
    .link_up       (t_link_up),
    .threshold     (confirm_threshold),
    .dir_a         (t_sums_in[12]),
    .dir_c         (t_sums_in[11]),
    .sum_b         (t_sums_in[10:0]),
    .state_out     (trained_state),
    .trained       (train_delta),
    .match         (train_match),
    .was_confirmed (train_was_confirmed),
    .confirmed     (train_confirmed),
    .link_request  (train_link)
  );

  assign state_write_data = t_alloc ? {58'd0, t_addr[5:0]} : trained_state;
  wire t_dir = state_write_data[55];

  // T STAGE: LINK CLEARS
  // An entry that is evicted or left by a migration loses the up links in the set
  // above and the down links in the set below that name its way. In the event's own
  // set the only link naming the entry left is the one the migration came through.
  // The four sets come from the link read registers that S loads (read port 0 the set
  // above, 1 the set below, 2 the far set, 3 the event's own set).
  wire [3:0]  plus_valid = t_read_valid[0 +: 4];
  wire [3:0]  plus_dir = t_read_dir[0 +: 4];
  wire [11:0] plus_way = t_read_way[0 +: 12];
  wire [2:0]  plus_plru = t_read_plru[0 +: 3];
  wire [3:0]  minus_valid = t_read_valid[4 +: 4];
  wire [3:0]  minus_dir = t_read_dir[4 +: 4];
  wire [11:0] minus_way = t_read_way[12 +: 12];
  wire [2:0]  minus_plru = t_read_plru[3 +: 3];
  wire [3:0]  self_valid = t_read_valid[12 +: 4];
  wire [5:0]  far_set = t_link_up ? t_set_minus2 : t_set_plus2;
  wire [3:0]  far_valid = t_read_valid[8 +: 4];
  wire [3:0]  far_dir = t_read_dir[8 +: 4];
  wire [11:0] far_way = t_read_way[24 +: 12];
  wire [2:0]  t_old_way = t_old_id[2:0];
  wire        evict = t_valid && t_victim_valid;

  reg [3:0] clear_plus;
  reg [3:0] clear_minus;
  reg [3:0] clear_far;

  integer clear_index;
  always @(*) begin
    for (clear_index = 0; clear_index < 4; clear_index = clear_index + 1) begin
      clear_plus[clear_index] = evict && plus_dir[clear_index]
                                && (plus_way[clear_index * 3 +: 3] == t_way_number);
      clear_minus[clear_index] = evict && !minus_dir[clear_index]
                                 && (minus_way[clear_index * 3 +: 3] == t_way_number);
      clear_far[clear_index] = (far_dir[clear_index] != t_link_up)
                               && (far_way[clear_index * 3 +: 3] == t_old_way);
    end
  end

  wire [3:0] plus_kept = plus_valid & ~clear_plus;
  wire [3:0] minus_kept = minus_valid & ~clear_minus;
  wire [3:0] self_kept = self_valid & ~t_link_way;
  wire [3:0] far_kept = far_valid & ~clear_far;

  // T STAGE: NEW LINKS
  // The trained direction settles last in this stage, so the links are chosen for
  // both directions and it selects between them at the end.
  wire [3:0] plus_victim = plru4_victim(plus_plru);
  wire [3:0] minus_victim = plru4_victim(minus_plru);
  wire [3:0] forward_up = (&plus_kept) ? plus_victim : lowest4(~plus_kept);
  wire [3:0] forward_down = (&minus_kept) ? minus_victim : lowest4(~minus_kept);
  wire [3:0] return_up = return_way(minus_kept, minus_victim, forward_up & {4{!t_region_top}});
  wire [3:0] return_down = return_way(plus_kept, plus_victim, forward_down & {4{!t_region_bottom}});

  wire       forward_make = t_commit && !t_alloc && train_link;
  wire       forward_make_up = forward_make && !t_region_top;
  wire       forward_make_down = forward_make && !t_region_bottom;
  wire       return_make_up = t_migrate && t_link_up;
  wire       return_make_down = t_migrate && !t_link_up;

  wire [3:0] plus_write_up = {4{forward_make_up}} & forward_up;
  wire [3:0] plus_write_down = {4{return_make_down}} & return_down;
  wire [3:0] minus_write_up = {4{return_make_up}} & return_up;
  wire [3:0] minus_write_down = {4{forward_make_down}} & forward_down;
  wire [2:0] plus_touched_up = plru4_touch(plus_plru, forward_up);
  wire [2:0] plus_touched_down = plru4_touch(plus_plru, return_down);
  wire [2:0] minus_touched_up = plru4_touch(minus_plru, return_up);
  wire [2:0] minus_touched_down = plru4_touch(minus_plru, forward_down);

  wire [3:0] plus_write = t_dir ? plus_write_up : plus_write_down;
  wire [3:0] minus_write = t_dir ? minus_write_up : minus_write_down;
  wire [2:0] plus_touched = t_dir ? plus_touched_up : plus_touched_down;
  wire [2:0] minus_touched = t_dir ? minus_touched_up : minus_touched_down;

  // Bank address select. A bank that is not written may point either way.
  assign link_write_enable = plus_write | minus_write;
  assign link_write_plus = t_dir ? (forward_up & {4{!t_region_top}}) : return_down;

  // LINK FLOPS
  generate
    for (set_index = 0; set_index < 64; set_index = set_index + 1) begin : g_link_set
      localparam [5:0] SET = set_index;
      reg [3:0]  valid;
      reg [11:0] way;
      reg [3:0]  dir;
      reg [2:0]  plru;

      wire       at_plus = (t_set_plus == SET);
      wire       at_minus = (t_set_minus == SET);
      wire       at_far = (far_set == SET);
      wire       at_self = (t_set == SET);
      wire [3:0] written = ({4{at_plus}} & plus_write) | ({4{at_minus}} & minus_write);

      assign link_valid[set_index * 4 +: 4] = valid;
      assign link_way[set_index * 12 +: 12] = way;
      assign link_dir[set_index * 4 +: 4] = dir;
      assign link_plru[set_index * 3 +: 3] = plru;

      always @(posedge clk) begin
        if (reset || flush_clear) begin
          valid <= 4'd0;
          plru <= 3'd0;
        end else if (t_commit && at_plus) begin
          valid <= plus_kept | plus_write;
          if (|plus_write) begin
            plru <= plus_touched;
          end
        end else if (t_commit && at_minus) begin
          valid <= minus_kept | minus_write;
          if (|minus_write) begin
            plru <= minus_touched;
          end
        end else if (t_migrate && at_far) begin
          valid <= far_kept;
        end else if (t_migrate && at_self) begin
          valid <= self_kept;
        end
      end

      // Every link in the set above its entry is an up link.
      integer entry;
      always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
          if (written[entry]) begin
            way[entry * 3 +: 3] <= t_way_number;
            dir[entry] <= at_plus;
          end
        end
      end
    end
  endgenerate

  // S STAGE: LINK READ
  // S reads the link sets that its event will use in T and loads them into registers,
  // so that T starts from flops instead of four 64-way selects. Each port takes the
  // write that the event in T makes at the end of this cycle, in the priority of the
  // link flops above, so that its register holds what the set holds when S moves to T.
  wire [5:0]  s_set = s_addr[11:6];
  wire [5:0]  s_far_set = s_link_up ? s_set_minus2 : s_set_plus2;
  wire [23:0] s_read_sets = {s_set, s_far_set, s_set_minus, s_set_plus};

  genvar port_index;
  generate
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : g_link_read
      wire [5:0]  read_set = s_read_sets[port_index * 6 +: 6];
      wire [3:0]  read_valid = link_valid[{read_set, 2'b00} +: 4];
      wire [3:0]  read_dir = link_dir[{read_set, 2'b00} +: 4];
      wire [11:0] read_way = link_way[read_set * 12 +: 12];
      wire [2:0]  read_plru = link_plru[read_set * 3 +: 3];

      wire       at_plus = (t_set_plus == read_set);
      wire       at_minus = (t_set_minus == read_set);
      wire       at_far = (far_set == read_set);
      wire       at_self = (t_set == read_set);
      wire [3:0] written = ({4{at_plus}} & plus_write) | ({4{at_minus}} & minus_write);

      reg [3:0]  valid;
      reg [11:0] way;
      reg [3:0]  dir;
      reg [2:0]  plru;

      assign t_read_valid[port_index * 4 +: 4] = valid;
      assign t_read_dir[port_index * 4 +: 4] = dir;
      assign t_read_way[port_index * 12 +: 12] = way;
      assign t_read_plru[port_index * 3 +: 3] = plru;

      always @(posedge clk) begin
        if (reset || flush_clear) begin
          valid <= 4'd0;
          plru <= 3'd0;
        end else if (t_commit && at_plus) begin
          valid <= plus_kept | plus_write;
          plru <= (|plus_write) ? plus_touched : read_plru;
        end else if (t_commit && at_minus) begin
          valid <= minus_kept | minus_write;
          plru <= (|minus_write) ? minus_touched : read_plru;
        end else if (t_migrate && at_far) begin
          valid <= far_kept;
          plru <= read_plru;
        end else if (t_migrate && at_self) begin
          valid <= self_kept;
          plru <= read_plru;
        end else begin
          valid <= read_valid;
          plru <= read_plru;
        end
      end

      integer entry;
      always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
          way[entry * 3 +: 3] <= written[entry] ? t_way_number : read_way[entry * 3 +: 3];
          dir[entry] <= written[entry] ? at_plus : read_dir[entry];
        end
      end
    end
  endgenerate

  // T STAGE: TAG AND STATE WRITES
  assign tag_write_enable = {8{t_valid && t_kind[1]}} & t_way;
  assign state_write_enable = {8{t_commit}} & t_way;

  // T TO U
  always @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= t_valid;
    end
  end

  always @(posedge clk) begin
    u_kind <= t_kind;
    u_trained <= t_commit && !t_alloc && train_delta;
    u_id <= {t_set, t_way_number};
    u_victim_valid <= t_victim_valid;
    u_old_id <= t_old_id;
    u_link_up <= t_link_up;
    u_was_confirmed <= !t_alloc && train_was_confirmed;
    u_confirmed <= !t_alloc && train_confirmed;
    u_match <= !t_alloc && train_match;
    u_addr <= t_addr;
    u_state <= state_write_data;
    u_plus_links <= plus_write;
    u_minus_links <= minus_write;
    u_region_plus <= t_region_plus;
    u_region_minus <= t_region_minus;
  end

  // U BUNDLE
  assign u_victim_id = u_id;
  assign u_s0 = u_state[13:6];
  assign u_t0 = u_state[21:14];
  assign u_s1 = u_state[29:22];
  assign u_t1 = u_state[37:30];
  assign u_n0 = u_state[39:38];
  assign u_n1 = u_state[41:40];
  assign u_phase = u_state[43:42];
  assign u_count = u_state[45:44];
  assign u_dir = u_state[55];
  assign u_conf = u_state[54:52];

  assign count_alloc = u_valid && (u_kind == KIND_ALLOC);
  assign count_migrate = u_valid && (u_kind == KIND_MIGRATE);
  assign pipe_busy = m_valid || s_valid || t_valid || u_valid;

  // MACROS
  generate
    for (way_index = 0; way_index < 8; way_index = way_index + 1) begin : g_way
      l2pf_sram_64x64 u_tag_ram (
        .clk           (clk),
        .read_enable   (tag_read_enable),
        .read_address  (tag_read_set),
        .read_data     (tag_read_data[way_index * 64 +: 64]),
        .write_enable  (tag_write_enable[way_index]),
        .write_address (t_set),
        .write_data    ({30'd0, t_addr[45:12]})
      );

      l2pf_sram_64x64 u_state_ram (
        .clk           (clk),
        .read_enable   (state_read_enable[way_index]),
        .read_address  (state_read_set[way_index * 6 +: 6]),
        .read_data     (state_read_data[way_index * 64 +: 64]),
        .write_enable  (state_write_enable[way_index]),
        .write_address (t_set),
        .write_data    (state_write_data)
      );
    end

    for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : g_link
      wire [5:0]  write_set = link_write_plus[link_index] ? t_set_plus : t_set_minus;
      wire [33:0] write_key = link_write_plus[link_index] ? t_region_plus[39:6] : t_region_minus[39:6];

      l2pf_sram_64x64 u_link_ram (
        .clk           (clk),
        .read_enable   (tag_read_enable),
        .read_address  (tag_read_set),
        .read_data     (link_read_data[link_index * 64 +: 64]),
        .write_enable  (link_write_enable[link_index]),
        .write_address (write_set),
        .write_data    ({30'd0, write_key})
      );
    end
  endgenerate

endmodule
