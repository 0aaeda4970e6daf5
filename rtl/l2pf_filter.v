// Duplicate filter over the last 32 addresses sent on to the request register.
module l2pf_filter (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        flush_clear,
  input  wire        f_valid,
  input  wire [45:0] f_address,
  input  wire        issue_stall,
  output wire        pass,
  output wire        duplicate
);

  localparam ENTRIES = 32;
  localparam GROUPS = 8;
  localparam GROUP_SIZE = ENTRIES / GROUPS;

  reg  [ENTRIES-1:0] valid;
  reg  [4:0]         write_pointer;  // oldest entry

  wire [ENTRIES-1:0] hit;
  wire               match;
  wire               candidate;
  wire [ENTRIES-1:0] write_select;

  // COMPARE
  assign match = |hit;
  assign candidate = f_valid & ~issue_stall;
  assign pass = candidate & ~match;
  assign duplicate = candidate & match;

  // INSERT
  assign write_select = pass ? ({{(ENTRIES-1){1'b0}}, 1'b1} << write_pointer) : {ENTRIES{1'b0}};

  always @(posedge clk) begin
    if (reset || flush_clear) begin
      valid <= {ENTRIES{1'b0}};
    end else begin
      valid <= valid | write_select;
    end

    if (reset) begin
      write_pointer <= 5'd0;
    end else if (pass) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // ENTRY GROUPS
  genvar group;
  genvar member;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      wire group_clk;

      // The gate opens for any candidate while the write pointer is in this group, ahead of the
      // duplicate compare, so its enable starts near flops. Each entry still loads on its own select.
      l2pf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (candidate & (write_pointer[4:2] == group)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (member = 0; member < GROUP_SIZE; member = member + 1) begin : g_entry
        reg [45:0] address;

        always @(posedge group_clk) begin
          if (write_select[group*GROUP_SIZE + member]) begin
            address <= f_address;
          end
        end

        assign hit[group*GROUP_SIZE + member] = valid[group*GROUP_SIZE + member] & (address == f_address);
      end
    end
  endgenerate

endmodule
