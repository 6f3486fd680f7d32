// ==================================================================
// ipred_lane.sv
// One prediction lane: two weighted products, sum, clip
// ==================================================================

module ipred_lane (
  input  logic               clk,

  // filter stage: form of the beat's weighted sum
  input  logic               first_tap1,
  input  logic [1:0]         base_from,
  input  logic [1:0]         first_mode,
  input  logic [1:0]         second_mode,
  input  logic               base_wide,
  input  logic               base_gated,

  // tap select stage
  input  logic [11:0]        tap0,
  input  logic [11:0]        tap1,
  input  logic [11:0]        row_sample,
  input  logic [11:0]        first_common,
  input  logic [11:0]        second_common,

  // products stage
  input  logic [11:0]        constant,
  input  logic signed [14:0] plane_b,
  input  logic signed [14:0] plane_c,
  input  logic signed [9:0]  weight0,
  input  logic signed [9:0]  weight2,
  input  logic signed [9:0]  weight3,
  input  logic signed [19:0] extra,
  input  logic [24:0]        beat_constant,
  input  logic [24:0]        rounding,
  input  logic [3:0]         right_shift,
  input  logic               depth10,

  output logic [9:0]         sample
);

  localparam logic [1:0] BASE_TAP1 = 2'd1;
  localparam logic [1:0] BASE_TAP0 = 2'd2;
  localparam logic [1:0] BASE_ROW  = 2'd3;

  localparam logic [1:0] FIRST_DIFFERENCE = 2'd1;
  localparam logic [1:0] FIRST_PLANE      = 2'd2;

  localparam logic [1:0] SECOND_DIFFERENCE = 2'd1;
  localparam logic [1:0] SECOND_CONSTANT   = 2'd2;
  localparam logic [1:0] SECOND_PLANE      = 2'd3;

  // ----------------------------------------------------------------
  // Tap select stage: differences and base term
  // ----------------------------------------------------------------
  // Every pair of weights that sums to a power of two is taken as that
  // power times one operand plus one weight times the difference of the
  // two operands, so every mode needs two multipliers:
  //   base + beat constant + first weight x (tap0 - first operand)
  //                        + second weight x (row - second operand)
  // The power terms of the corner values are the same in every lane and
  // come with the beat constant.

  // The beat's form is registered in every lane to keep its fanout local,
  // decoded into one flag for each select. The registers carry keep,
  // because flat synthesis merges flip-flops with equal inputs and would
  // drive all 16 lanes from one copy. Kept mode codes of two bits made
  // the FSM extraction of synthesis fail, so only flags are registered.
  (* keep *) logic        first_tap1_q;
  (* keep *) logic [2:0]  base_select_q;
  (* keep *) logic        first_plane_s2_q;
  (* keep *) logic        first_weight0_s2_q;
  (* keep *) logic        second_constant_s2_q;
  (* keep *) logic        second_plane_s2_q;
  (* keep *) logic        second_weight2_s2_q;
  (* keep *) logic        base_wide_s2_q;
  (* keep *) logic        base_gated_s2_q;

  always_ff @(posedge clk) begin
    first_tap1_q         <= first_tap1;
    base_select_q        <= {base_from == BASE_ROW, base_from == BASE_TAP0, base_from == BASE_TAP1};
    first_plane_s2_q     <= (first_mode == FIRST_PLANE);
    first_weight0_s2_q   <= (first_mode == FIRST_DIFFERENCE);
    second_constant_s2_q <= (second_mode == SECOND_CONSTANT);
    second_plane_s2_q    <= (second_mode == SECOND_PLANE);
    second_weight2_s2_q  <= (second_mode == SECOND_DIFFERENCE);
    base_wide_s2_q       <= base_wide;
    base_gated_s2_q      <= base_gated;
  end

  logic [11:0]        base;
  logic [11:0]        first_tap_q;
  logic [11:0]        first_operand_q;
  logic signed [12:0] second_difference_q;
  logic [11:0]        base_q;

  assign base = (tap1 & {12{base_select_q[0]}})
              | (tap0 & {12{base_select_q[1]}})
              | (row_sample & {12{base_select_q[2]}});

  // operand and weight selects of the products stage, with the plane
  // flag in one copy for each operand
  (* keep *) logic first_plane_a_q;
  (* keep *) logic first_plane_b_q;
  (* keep *) logic first_weight0_q;
  (* keep *) logic first_weight2_q;
  (* keep *) logic second_constant_q;
  (* keep *) logic second_plane_q;
  (* keep *) logic second_weight2_q;
  (* keep *) logic second_weight3_q;
  (* keep *) logic base_wide_q;
  (* keep *) logic base_gated_q;

  always_ff @(posedge clk) begin
    first_plane_a_q     <= first_plane_s2_q;
    first_plane_b_q     <= first_plane_s2_q;
    first_weight0_q     <= first_weight0_s2_q;
    first_weight2_q     <= first_plane_s2_q;
    second_constant_q   <= second_constant_s2_q;
    second_plane_q      <= second_plane_s2_q;
    second_weight2_q    <= second_weight2_s2_q;
    second_weight3_q    <= second_constant_s2_q || second_plane_s2_q;
    base_wide_q         <= base_wide_s2_q;
    base_gated_q        <= base_gated_s2_q;
    first_tap_q         <= tap0;
    first_operand_q     <= first_tap1_q ? tap1 : first_common;
    second_difference_q <= $signed({1'b0, row_sample}) - $signed({1'b0, second_common});
    base_q              <= base;
  end

  // ----------------------------------------------------------------
  // Products stage operands
  // ----------------------------------------------------------------
  // A multiplier and a weight, each made unsigned by inverting its sign
  // bit, multiply as an AND array. The offsets come back as two negated
  // rows and a constant:
  //   m g = (m + 2^14)(g + 2^8) - 2^8 (m + 2^14) - 2^14 (g + 2^8) + 2^22
  // Every weight that a lane uses lies within 9 signed bits.
  //
  // The first product takes its difference a - b unresolved, which keeps
  // the subtraction out of the tap select stage. Both operands are
  // unsigned, and for plane a = plane_b + 2^14 and b = 2^14:
  //   (a - b) w = a g - b g - 2^8 a + 2^8 b
  logic signed [14:0] second_multiplier;
  logic signed [9:0]  first_weight;
  logic signed [9:0]  second_weight;
  logic [14:0]        first_a;
  logic [14:0]        first_b;
  logic [14:0]        second_m;
  logic [8:0]         first_g;
  logic [8:0]         second_g;
  logic               base_used;

  assign first_a       = first_plane_a_q ? (plane_b ^ 15'h4000) : 15'(first_tap_q);
  assign first_b       = first_plane_b_q ? 15'h4000 : 15'(first_operand_q);
  assign first_weight  = (weight0 & {10{first_weight0_q}}) | (weight2 & {10{first_weight2_q}});

  assign second_multiplier = second_constant_q ? $signed({3'b000, constant})
                           : second_plane_q    ? plane_c
                           :                     15'(second_difference_q);
  assign second_weight     = (weight2 & {10{second_weight2_q}}) | (weight3 & {10{second_weight3_q}});

  assign second_m   = second_multiplier ^ 15'h4000;
  assign first_g    = first_weight[8:0] ^ 9'h100;
  assign second_g   = second_weight[8:0] ^ 9'h100;
  assign base_used  = !base_gated_q || (weight2 != 10'sd0);

  // ----------------------------------------------------------------
  // Products stage: rows reduced to carry-save form
  // ----------------------------------------------------------------
  // The carry is resolved in the next stage, together with the shift.
  // Every weighted sum lies below 2^22 in magnitude (256 x 8190 for
  // smooth at most), so the rows are kept to 25 bits.
  localparam int WIDTH  = 25;
  localparam int ROWS   = 32;
  localparam int LEVELS = 8;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] base_row;

  // The negated rows are kept as narrow as their operands. The ones above
  // and below them, the offsets of both products and of the extra term
  // come with the rounding row. The top partial row of each weight is
  // merged with its offset row, so that it takes the operand once when
  // the weight is negative.
  assign base_row = base_wide_q ? WIDTH'(base_q) << 6 : WIDTH'(base_q) << 5;

  assign row[0]  = base_used ? base_row : '0;
  assign row[1]  = beat_constant;
  assign row[10] = WIDTH'({~(first_a & {15{!first_g[8]}})}) << 8;
  assign row[19] = WIDTH'(first_b & {15{!first_g[8]}}) << 8;
  assign row[28] = WIDTH'({~(second_m & {15{!second_g[8]}})}) << 8;
  assign row[29] = WIDTH'({~second_g}) << 14;
  assign row[30] = WIDTH'({~extra[19], extra[18:0]});
  assign row[31] = rounding;

  for (genvar j = 0; j < 8; j++) begin : g_partial
    assign row[2 + j]  = first_g[j] ? WIDTH'(first_a) << j : '0;
    assign row[11 + j] = WIDTH'({~(first_b & {15{first_g[j]}})}) << j;
    assign row[20 + j] = second_g[j] ? WIDTH'(second_m) << j : '0;
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] node [rows_after(level)];

    if (level == 0) begin : g_rows
      assign node = row;
    end else begin : g_reduce
      localparam int ABOVE   = rows_after(level - 1);
      localparam int TRIPLES = ABOVE / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].node[3*t];
        assign b = g_level[level-1].node[3*t + 1];
        assign c = g_level[level-1].node[3*t + 2];

        assign node[2*t]     = a ^ b ^ c;
        assign node[2*t + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < ABOVE; r++) begin : g_pass
        assign node[r - TRIPLES] = g_level[level-1].node[r];
      end
    end
  end

  // The shift is registered as a one-hot select, and the clip limit as a
  // mask of the sum bits that reach past it, so that neither waits on a
  // decode after the carry is resolved.
  logic [WIDTH-1:0]            sum_q;
  logic [WIDTH-1:0]            carry_q;
  (* keep *) logic [15:0]      shift_select_q;
  (* keep *) logic [WIDTH-2:8] overflow_mask_q;
  (* keep *) logic             depth10_q;
  logic [4:0]                  limit_bit;

  assign limit_bit = 5'(right_shift) + (depth10 ? 5'd10 : 5'd8);

  always_ff @(posedge clk) begin
    sum_q          <= g_level[LEVELS].node[0];
    carry_q        <= g_level[LEVELS].node[1];
    shift_select_q <= 16'd1 << right_shift;
    depth10_q      <= depth10;
    for (int j = 8; j < WIDTH - 1; j++) begin
      overflow_mask_q[j] <= (5'(j) >= limit_bit);
    end
  end

  // ----------------------------------------------------------------
  // Sum, shift and clip
  // ----------------------------------------------------------------
  // A positive sum is above the limit when any bit at or past the shift
  // plus the sample width is set. Below the limit its upper bits are zero.
  logic [WIDTH-1:0]        total;
  logic [WIDTH+15-1:0]     extended;
  logic [9:0]              shifted;
  logic                    negative;
  logic                    overflow;
  logic [9:0]              maximum;

  // The carry is resolved by a parallel prefix whose levels carry keep.
  // Synthesis sees slack here that the wires to the output queue take,
  // and would otherwise map the sum back into a ripple.
  localparam int PREFIX = $clog2(WIDTH);

  for (genvar level = 0; level <= PREFIX; level++) begin : g_prefix
    (* keep *) logic [WIDTH-1:0] carry_generate;
    (* keep *) logic [WIDTH-1:0] carry_propagate;

    if (level == 0) begin : g_bits
      assign carry_generate  = sum_q & carry_q;
      assign carry_propagate = sum_q ^ carry_q;
    end else begin : g_merge
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam int LOW = ((i >> (level - 1)) << (level - 1)) - 1;

        if (((i >> (level - 1)) & 1) == 1) begin : g_join
          assign carry_generate[i]  = g_prefix[level-1].carry_generate[i]
                                    | (g_prefix[level-1].carry_propagate[i] & g_prefix[level-1].carry_generate[LOW]);
          assign carry_propagate[i] = g_prefix[level-1].carry_propagate[i] & g_prefix[level-1].carry_propagate[LOW];
        end else begin : g_pass
          assign carry_generate[i]  = g_prefix[level-1].carry_generate[i];
          assign carry_propagate[i] = g_prefix[level-1].carry_propagate[i];
        end
      end
    end
  end

  assign total    = g_prefix[0].carry_propagate ^ {g_prefix[PREFIX].carry_generate[WIDTH-2:0], 1'b0};
  assign extended = {{15{total[WIDTH-1]}}, total};
  assign negative = total[WIDTH-1];
  assign overflow = |(total[WIDTH-2:8] & overflow_mask_q);
  assign maximum  = depth10_q ? 10'd1023 : 10'd255;

  always_comb begin
    shifted = '0;
    for (int k = 0; k < 16; k++) begin
      shifted = shifted | (extended[k +: 10] & {10{shift_select_q[k]}});
    end
  end

  always_comb begin
    if (negative) begin
      sample = 10'd0;
    end else if (overflow) begin
      sample = maximum;
    end else begin
      sample = shifted;
    end
  end

endmodule
