// One-cycle training update of a stream state word.
module l2pf_train (
  input  [63:0] state_in,
  input  [5:0]  offset,
  input         migrate,
  input         link_up,
  input  [2:0]  threshold,
  input         dir_a,         // direction of n0*s0 + t0
  input         dir_c,         // direction of the whole period
  input  [10:0] sum_b,         // n0*s0 + t0 + n1*s1
  output [63:0] state_out,
  output        trained,
  output        match,
  output        was_confirmed,
  output        confirmed,
  output        link_request
);

  localparam MODE_LEARN_S0  = 3'd1;
  localparam MODE_LEARN_S1  = 3'd2;
  localparam MODE_LEARN_T1  = 3'd3;
  localparam MODE_VERIFY    = 3'd4;
  localparam MODE_CONFIRMED = 3'd5;

  // FIELDS
  wire [5:0] last   = state_in[5:0];
  wire [7:0] s0     = state_in[13:6];
  wire [7:0] t0     = state_in[21:14];
  wire [7:0] s1     = state_in[29:22];
  wire [7:0] t1     = state_in[37:30];
  wire [1:0] n0     = state_in[39:38];
  wire [1:0] n1     = state_in[41:40];
  wire [1:0] phase  = state_in[43:42];
  wire [1:0] count  = state_in[45:44];
  wire [2:0] mode   = state_in[48:46];
  wire [2:0] recur  = state_in[51:49];
  wire [2:0] conf   = state_in[54:52];
  wire       linked = state_in[56];
  wire       dir    = state_in[55];

  wire learn_s0  = (mode == MODE_LEARN_S0);
  wire learn_s1  = (mode == MODE_LEARN_S1);
  wire learn_t1  = (mode == MODE_LEARN_T1);
  wire verify    = (mode == MODE_VERIFY);
  wire confirm   = (mode == MODE_CONFIRMED);

  // DELTA
  // A crossing adds or removes the 64 lines of a region, which only touches bits 7:6.
  wire [7:0] crossing = migrate ? {~link_up, 1'b1, 6'd0} : 8'd0;
  wire [7:0] delta = {2'b00, offset} - {2'b00, last} + crossing;
  wire       still = !migrate && (offset == last);

  // STRIDE COMPARES
  wire equal_s0 = (delta == s0);
  wire equal_t0 = (delta == t0);
  wire equal_s1 = (delta == s1);
  wire equal_t1 = (delta == t1);

  assign match = (phase == 2'd0 && equal_s0)
               | (phase == 2'd1 && equal_t0)
               | (phase == 2'd2 && equal_s1)
               | (phase == 2'd3 && equal_t1);

  // POSITION ADVANCE
  wire [2:0] count_plus = {1'b0, count} + 3'd1;
  reg  [1:0] advance_phase;
  reg  [1:0] advance_count;
  reg        period_done;

  always @(*) begin
    advance_phase = 2'd0;
    advance_count = 2'd0;
    period_done = 1'b0;
    case (phase)
      2'd0: begin
        if (count_plus < {1'b0, n0}) begin
          advance_count = count_plus[1:0];
        end else begin
          advance_phase = 2'd1;
        end
      end
      2'd1: begin
        if (n1 == 2'd0) begin
          period_done = 1'b1;
        end else begin
          advance_phase = 2'd2;
        end
      end
      2'd2: begin
        advance_phase = 2'd2;
        if (count_plus < {1'b0, n1}) begin
          advance_count = count_plus[1:0];
        end else begin
          advance_phase = 2'd3;
        end
      end
      default: begin
        period_done = 1'b1;
      end
    endcase
  end

  // DIRECTION OF A NEW PATTERN ENDING IN THIS DELTA
  wire [10:0] sum_e = sum_b + {{3{delta[7]}}, delta};
  wire        dir_e = !sum_e[10] && ((sum_e != 11'd0) || !s0[7]);

  // NEXT STATE
  reg [7:0] s0_next;
  reg [7:0] t0_next;
  reg [7:0] s1_next;
  reg [7:0] t1_next;
  reg [1:0] n0_next;
  reg [1:0] n1_next;
  reg [1:0] phase_next;
  reg [1:0] count_next;
  reg [2:0] mode_next;
  reg [2:0] recur_next;
  reg [2:0] conf_next;
  reg       dir_next;
  reg       dir_pattern;
  reg       restart;
  reg       promote;

  wire [2:0] threshold_used = (threshold == 3'd0) ? 3'd1 : threshold;

  always @(*) begin
    s0_next = s0;
    t0_next = t0;
    s1_next = s1;
    t1_next = t1;
    n0_next = n0;
    n1_next = n1;
    phase_next = phase;
    count_next = count;
    mode_next = mode;
    recur_next = recur;
    conf_next = conf;
    dir_next = dir;
    dir_pattern = dir_c;
    restart = 1'b0;
    promote = 1'b0;

    if (learn_s0) begin
      dir_pattern = !s0[7];
      if (equal_s0 && n0 != 2'd3) begin
        n0_next = n0 + 2'd1;
      end else if (equal_s0) begin
        t0_next = s0;
        n1_next = 2'd0;
        phase_next = 2'd0;
        count_next = 2'd0;
        recur_next = 3'd1;
        mode_next = MODE_VERIFY;
      end else begin
        t0_next = delta;
        mode_next = MODE_LEARN_S1;
      end
    end else if (learn_s1) begin
      dir_pattern = dir_a;
      if (equal_s0) begin
        // This delta is the first s0 of the next period.
        n1_next = 2'd0;
        recur_next = 3'd1;
        mode_next = MODE_VERIFY;
        phase_next = (n0 > 2'd1) ? 2'd0 : 2'd1;
        count_next = (n0 > 2'd1) ? 2'd1 : 2'd0;
      end else begin
        s1_next = delta;
        n1_next = 2'd1;
        mode_next = MODE_LEARN_T1;
      end
    end else if (learn_t1) begin
      dir_pattern = dir_e;
      if (equal_s1 && n1 != 2'd3) begin
        n1_next = n1 + 2'd1;
      end else begin
        t1_next = delta;
        recur_next = 3'd1;
        phase_next = 2'd0;
        count_next = 2'd0;
        mode_next = MODE_VERIFY;
      end
    end else if (verify) begin
      if (match) begin
        phase_next = advance_phase;
        count_next = advance_count;
        if (period_done && recur != 3'd7) begin
          recur_next = recur + 3'd1;
        end
      end else begin
        restart = 1'b1;
      end
    end else if (confirm) begin
      phase_next = advance_phase;
      count_next = advance_count;
      if (match && conf != 3'd7) begin
        conf_next = conf + 3'd1;
      end else if (!match) begin
        conf_next = conf - 3'd1;
        restart = (conf <= 3'd1);
      end
    end else begin
      // new entry
      s0_next = delta;
      n0_next = 2'd1;
      mode_next = MODE_LEARN_S0;
    end

    if (restart) begin
      s0_next = delta;
      n0_next = 2'd1;
      recur_next = 3'd0;
      mode_next = MODE_LEARN_S0;
    end

    if (mode_next == MODE_VERIFY && recur_next >= threshold_used) begin
      promote = 1'b1;
      mode_next = MODE_CONFIRMED;
      conf_next = 3'd4;
      dir_next = dir_pattern;
    end
  end

  // OUTPUTS
  assign link_request = !still && (migrate || (promote && !linked));
  assign trained = !still;
  assign was_confirmed = confirm;
  assign confirmed = still ? confirm : (mode_next == MODE_CONFIRMED);

  assign state_out = still ? state_in : {
    7'd0,
    linked || link_request,
    dir_next,
    conf_next,
    recur_next,
    mode_next,
    count_next,
    phase_next,
    n1_next,
    n0_next,
    t1_next,
    s1_next,
    t0_next,
    s0_next,
    offset
  };

endmodule
