// ==================================================================
// ipred_predict.sv
// Prediction datapath from reference array to beats
// ==================================================================

module ipred_predict
  import ipred_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  picture_t                            picture,

  input  logic                                blk_valid,
  output logic                                blk_ready,
  input  block_t                              blk,
  input  logic [REF_SAMPLES*SAMPLE_BITS-1:0]  ref_array,

  output logic                                beat_valid,
  input  logic                                beat_ready,
  output logic [LANES*SAMPLE_BITS-1:0]        beat_pred,
  output logic                                beat_last
);

  localparam int SPAN     = 40;
  localparam int RAW_SPAN = 44;
  localparam int ROW_SPAN = 8;

  // The stages run freely. A beat is issued only against a credit, a free
  // place in the output queue, so beat_ready never reaches the datapath.
  localparam int QUEUE = 7;

  logic       credit;
  logic [2:0] credits_q;
  logic [2:0] credits_next;

  // ----------------------------------------------------------------
  // Angle and index generator
  // ----------------------------------------------------------------
  logic                    take;
  logic                    issue_final;
  logic [8:0]               span_shift;
  logic [SPAN_COPIES*8-1:0] span_select;
  logic [ROW_COPIES*7-1:0]  row_shift;
  logic signed [9:0]       issue_base;
  logic                    issue_depth10;
  logic [3:0]              s0_kind;
  logic [1:0]              s0_dc_mode;
  logic [2:0]              s0_format;
  logic [2:0]              s0_log2_w;
  logic [2:0]              s0_log2_h;
  logic                    s0_left_avail;
  logic                    s0_above_avail;
  logic                    s0_corner_avail;
  logic                    s0_depth10;
  logic                    s0_const_filtered;
  logic [3:0]              s0_filter;
  logic [1:0]              s0_row_kind;
  logic                    s0_doubled;
  logic signed [8:0]       s0_top_end;
  logic signed [8:0]       s0_left_end;
  logic [6:0]              s0_double_width;
  logic [1:0]              s0_strength_top;
  logic [1:0]              s0_strength_left;
  logic                    s0_upsample_top;
  logic                    s0_upsample_left;
  logic                    s0_corner_filter;
  logic [5:0]              s1_row_first;
  logic [3:0]              s1_kind;
  logic [2:0]              s1_log2_w;
  logic [LANES*6-1:0]      s2_offset0;
  logic [LANES*6-1:0]      s2_offset1;
  logic                    s3_valid;
  logic                    s3_last;
  logic                    s3_final;
  logic [LANES-1:0]        s3_write;
  logic [LANES*10-1:0]     s3_weight0;
  logic [LANES*10-1:0]     s3_weight1;
  logic [LANES*10-1:0]     s3_weight2;
  logic [LANES*10-1:0]     s3_weight3;
  logic [LANES*2-1:0]      s3_row_select;
  logic [LANES*2-1:0]      s3_constant_select;
  logic [LANES*10-1:0]     s3_cross;
  logic                    s3_use_top_right;
  logic                    s3_use_plane;
  logic                    s3_use_cross;
  logic [3:0]              s3_right_shift;
  logic                    s3_round;
  logic                    s3_depth10;

  ipred_angle u_angle (
    .clk                (clk),
    .rst_n              (rst_n),
    .credit             (credit),
    .picture            (picture),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk                (blk),
    .take               (take),
    .issue_final        (issue_final),
    .span_shift         (span_shift),
    .span_select        (span_select),
    .row_shift          (row_shift),
    .issue_base         (issue_base),
    .issue_depth10      (issue_depth10),
    .s0_kind            (s0_kind),
    .s0_dc_mode         (s0_dc_mode),
    .s0_format          (s0_format),
    .s0_log2_w          (s0_log2_w),
    .s0_log2_h          (s0_log2_h),
    .s0_left_avail      (s0_left_avail),
    .s0_above_avail     (s0_above_avail),
    .s0_corner_avail    (s0_corner_avail),
    .s0_depth10         (s0_depth10),
    .s0_const_filtered  (s0_const_filtered),
    .s0_filter          (s0_filter),
    .s0_row_kind        (s0_row_kind),
    .s0_doubled         (s0_doubled),
    .s0_top_end         (s0_top_end),
    .s0_left_end        (s0_left_end),
    .s0_double_width    (s0_double_width),
    .s0_strength_top    (s0_strength_top),
    .s0_strength_left   (s0_strength_left),
    .s0_upsample_top    (s0_upsample_top),
    .s0_upsample_left   (s0_upsample_left),
    .s0_corner_filter   (s0_corner_filter),
    .s1_row_first       (s1_row_first),
    .s1_kind            (s1_kind),
    .s1_log2_w          (s1_log2_w),
    .s2_offset0         (s2_offset0),
    .s2_offset1         (s2_offset1),
    .s3_valid           (s3_valid),
    .s3_last            (s3_last),
    .s3_final           (s3_final),
    .s3_write           (s3_write),
    .s3_weight0         (s3_weight0),
    .s3_weight1         (s3_weight1),
    .s3_weight2         (s3_weight2),
    .s3_weight3         (s3_weight3),
    .s3_row_select      (s3_row_select),
    .s3_constant_select (s3_constant_select),
    .s3_cross           (s3_cross),
    .s3_use_top_right   (s3_use_top_right),
    .s3_use_plane       (s3_use_plane),
    .s3_use_cross       (s3_use_cross),
    .s3_right_shift     (s3_right_shift),
    .s3_round           (s3_round),
    .s3_depth10         (s3_depth10)
  );

  // ----------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------
  logic [REF_SAMPLES*SAMPLE_BITS-1:0] array_q;
  logic [RAW_SPAN*SAMPLE_BITS-1:0]    raw_span;
  logic [ROW_SPAN*SAMPLE_BITS-1:0]    raw_rows;
  logic [SPAN*12-1:0]                 span;
  logic [LANES*12-1:0]                tap0;
  logic [LANES*12-1:0]                tap1;

  ipred_window #(
    .SPAN     (SPAN),
    .RAW_SPAN (RAW_SPAN),
    .ROW_SPAN (ROW_SPAN)
  ) u_window (
    .clk        (clk),
    .advance    (1'b1),
    .take       (take),
    .ref_array  (ref_array),
    .array_q    (array_q),
    .span_shift (span_select),
    .row_shift  (row_shift),
    .raw_span_q (raw_span),
    .raw_rows_q (raw_rows),
    .span       (span),
    .offset0    (s2_offset0),
    .offset1    (s2_offset1),
    .tap0       (tap0),
    .tap1       (tap1)
  );

  // ----------------------------------------------------------------
  // Reference filter
  // ----------------------------------------------------------------
  logic [4*12-1:0] rows;
  logic            strong_flat;

  ipred_reffilt #(
    .SPAN     (SPAN),
    .RAW_SPAN (RAW_SPAN),
    .ROW_SPAN (ROW_SPAN)
  ) u_reffilt (
    .clk            (clk),
    .advance        (1'b1),
    .array          (array_q),
    .issue_base     (issue_base),
    .issue_depth10  (issue_depth10),
    .filter_kind    (s0_filter),
    .row_kind       (s0_row_kind),
    .doubled        (s0_doubled),
    .top_end        (s0_top_end),
    .left_end       (s0_left_end),
    .double_width   (s0_double_width),
    .strength_top   (s0_strength_top),
    .strength_left  (s0_strength_left),
    .upsample_top   (s0_upsample_top),
    .upsample_left  (s0_upsample_left),
    .corner_filter  (s0_corner_filter),
    .left_avail     (s0_left_avail),
    .above_avail    (s0_above_avail),
    .corner_avail   (s0_corner_avail),
    .row_shift      (row_shift[6:0]),
    .raw_span       (raw_span),
    .raw_rows       (raw_rows),
    .span_q         (span),
    .rows_q         (rows),
    .strong_q       (strong_flat)
  );

  // ----------------------------------------------------------------
  // DC, plane and corner constants
  // ----------------------------------------------------------------
  logic [4*12-1:0]    dc_first;
  logic [4*12-1:0]    dc_second;
  logic [11:0]        top_right;
  logic [11:0]        bottom_left;
  logic [11:0]        corner;
  logic [4*15-1:0]    plane_b;
  logic [4*15-1:0]    plane_c;
  logic signed [19:0] plane_extra;
  logic               parity;

  ipred_dcsum u_dcsum (
    .clk            (clk),
    .array_q        (array_q),
    .kind           (s0_kind),
    .dc_mode        (s0_dc_mode),
    .format         (s0_format),
    .log2_w         (s0_log2_w),
    .log2_h         (s0_log2_h),
    .left_avail     (s0_left_avail),
    .above_avail    (s0_above_avail),
    .corner_avail   (s0_corner_avail),
    .depth10        (s0_depth10),
    .const_filtered (s0_const_filtered),
    .filter_kind    (s0_filter),
    .row_first      (s1_row_first),
    .strong_flat    (strong_flat),
    .dc_first_q     (dc_first),
    .dc_second_q    (dc_second),
    .top_right_q    (top_right),
    .bottom_left_q  (bottom_left),
    .corner_q       (corner),
    .plane_b_q      (plane_b),
    .plane_c_q      (plane_c),
    .plane_extra_q  (plane_extra),
    .parity_q       (parity)
  );

  // ----------------------------------------------------------------
  // Form of the lanes' weighted sum
  // ----------------------------------------------------------------
  // Decoded in the filter stage from the mode kind. Every lane registers
  // its own copy of the selects, to keep their fanout within the lane.
  localparam logic [3:0] KIND_ANGULAR     = 4'd0;
  localparam logic [3:0] KIND_DC          = 4'd1;
  localparam logic [3:0] KIND_DC_EDGE     = 4'd2;
  localparam logic [3:0] KIND_EDGE_V      = 4'd3;
  localparam logic [3:0] KIND_EDGE_H      = 4'd4;
  localparam logic [3:0] KIND_TRUE_MOTION = 4'd5;
  localparam logic [3:0] KIND_HORIZONTAL  = 4'd6;
  localparam logic [3:0] KIND_PLANAR      = 4'd7;
  localparam logic [3:0] KIND_SMOOTH      = 4'd8;
  localparam logic [3:0] KIND_SMOOTH_V    = 4'd9;
  localparam logic [3:0] KIND_SMOOTH_H    = 4'd10;
  localparam logic [3:0] KIND_BILINEAR    = 4'd11;
  localparam logic [3:0] KIND_PLANE       = 4'd12;
  localparam logic [3:0] KIND_ZERO        = 4'd13;

  localparam logic [1:0] COMMON_NONE        = 2'd0;
  localparam logic [1:0] COMMON_CORNER      = 2'd1;
  localparam logic [1:0] COMMON_BOTTOM_LEFT = 2'd2;
  localparam logic [1:0] COMMON_TOP_RIGHT   = 2'd3;

  localparam logic [1:0] BASE_NONE = 2'd0;
  localparam logic [1:0] BASE_TAP1 = 2'd1;
  localparam logic [1:0] BASE_TAP0 = 2'd2;
  localparam logic [1:0] BASE_ROW  = 2'd3;

  localparam logic [1:0] FIRST_OFF        = 2'd0;
  localparam logic [1:0] FIRST_DIFFERENCE = 2'd1;
  localparam logic [1:0] FIRST_PLANE      = 2'd2;

  localparam logic [1:0] SECOND_OFF        = 2'd0;
  localparam logic [1:0] SECOND_DIFFERENCE = 2'd1;
  localparam logic [1:0] SECOND_CONSTANT   = 2'd2;
  localparam logic [1:0] SECOND_PLANE      = 2'd3;

  logic       first_tap1;
  logic [1:0] first_common;
  logic [1:0] second_common;
  logic [1:0] base_from;
  logic       base_wide;
  logic       base_gated;
  logic       corner_bottom_left;
  logic       corner_top_right;
  logic [3:0] corner_shift;
  logic [1:0] first_mode;
  logic [1:0] second_mode;

  always_comb begin
    first_tap1         = 1'b0;
    first_common       = COMMON_NONE;
    second_common      = COMMON_NONE;
    base_from          = BASE_NONE;
    base_wide          = 1'b0;
    base_gated         = 1'b0;
    corner_bottom_left = 1'b0;
    corner_top_right   = 1'b0;
    corner_shift       = 4'd8;
    first_mode         = FIRST_OFF;
    second_mode        = SECOND_OFF;
    case (s1_kind)
      KIND_ANGULAR: begin
        first_tap1 = 1'b1;
        base_from  = BASE_TAP1;
        first_mode = FIRST_DIFFERENCE;
      end
      KIND_DC: begin
        second_mode = SECOND_CONSTANT;
      end
      KIND_DC_EDGE: begin
        base_from   = BASE_ROW;
        base_gated  = 1'b1;
        first_mode  = FIRST_DIFFERENCE;
        second_mode = SECOND_CONSTANT;
      end
      KIND_EDGE_V: begin
        second_common = COMMON_CORNER;
        base_from     = BASE_TAP0;
        base_wide     = 1'b1;
        second_mode   = SECOND_DIFFERENCE;
      end
      KIND_EDGE_H: begin
        first_common = COMMON_CORNER;
        base_from    = BASE_ROW;
        base_wide    = 1'b1;
        first_mode   = FIRST_DIFFERENCE;
      end
      KIND_TRUE_MOTION: begin
        second_common = COMMON_CORNER;
        base_from     = BASE_TAP0;
        second_mode   = SECOND_DIFFERENCE;
      end
      KIND_HORIZONTAL: begin
        base_from = BASE_ROW;
      end
      KIND_PLANAR, KIND_BILINEAR, KIND_SMOOTH: begin
        first_common       = COMMON_BOTTOM_LEFT;
        second_common      = COMMON_TOP_RIGHT;
        corner_bottom_left = 1'b1;
        corner_top_right   = 1'b1;
        first_mode         = FIRST_DIFFERENCE;
        second_mode        = SECOND_DIFFERENCE;
        if (s1_kind == KIND_PLANAR) begin
          corner_shift = {1'b0, s1_log2_w};
        end else if (s1_kind == KIND_BILINEAR) begin
          corner_shift = {s1_log2_w, 1'b0} - 4'd2;
        end
      end
      KIND_SMOOTH_V: begin
        first_common       = COMMON_BOTTOM_LEFT;
        corner_bottom_left = 1'b1;
        first_mode         = FIRST_DIFFERENCE;
      end
      KIND_SMOOTH_H: begin
        second_common    = COMMON_TOP_RIGHT;
        corner_top_right = 1'b1;
        second_mode      = SECOND_DIFFERENCE;
      end
      KIND_PLANE: begin
        first_mode  = FIRST_PLANE;
        second_mode = SECOND_PLANE;
      end
      default: begin
      end
    endcase
  end

  // The rounding of the last stage follows the angle generator's shift of
  // each kind. It is decoded here as well, so that the products stage
  // takes its rounding row from a register.
  logic       round;
  logic [3:0] right_shift;

  always_comb begin
    round = (s1_kind != KIND_EDGE_V) && (s1_kind != KIND_EDGE_H) && (s1_kind != KIND_PLANE) && (s1_kind != KIND_ZERO);
    case (s1_kind)
      KIND_DC_EDGE:                 right_shift = 4'd9;
      KIND_EDGE_V, KIND_EDGE_H:     right_shift = 4'd8;
      KIND_PLANAR:                  right_shift = 4'(s1_log2_w) + 4'd3;
      KIND_SMOOTH:                  right_shift = 4'd11;
      KIND_SMOOTH_V, KIND_SMOOTH_H: right_shift = 4'd10;
      KIND_BILINEAR:                right_shift = {s1_log2_w, 1'b1};
      KIND_PLANE:                   right_shift = 4'd5;
      default:                      right_shift = 4'd7;
    endcase
  end

  // ----------------------------------------------------------------
  // Tap select stage: shared operands and the beat constant
  // ----------------------------------------------------------------
  logic [1:0] first_common_q;
  logic [1:0] second_common_q;
  logic       corner_bottom_left_q;
  logic       corner_top_right_q;
  logic [3:0] corner_shift_q;
  logic       round_q;
  logic [3:0] right_shift_q;
  logic [2:0] tile_log2;
  logic [3:0] row_select_q [LANES];

  assign tile_log2 = (s1_log2_w > 3'd4) ? 3'd4 : s1_log2_w;

  always_ff @(posedge clk) begin
    first_common_q       <= first_common;
    second_common_q      <= second_common;
    corner_bottom_left_q <= corner_bottom_left;
    corner_top_right_q   <= corner_top_right;
    corner_shift_q       <= corner_shift;
    round_q              <= round;
    right_shift_q        <= right_shift;
  end

  // each lane is one sample of a row of the beat's tile
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      row_select_q[l] <= 4'd1 << 2'(l >> tile_log2);
    end
  end

  function automatic logic [11:0] common_value(input logic [1:0] choice, input logic [11:0] corner_value,
                                               input logic [11:0] bottom_left_value, input logic [11:0] top_right_value);
    case (choice)
      COMMON_CORNER:      common_value = corner_value;
      COMMON_BOTTOM_LEFT: common_value = bottom_left_value;
      COMMON_TOP_RIGHT:   common_value = top_right_value;
      default:            common_value = 12'd0;
    endcase
  endfunction

  logic [11:0] first_common_value;
  logic [11:0] second_common_value;

  assign first_common_value  = common_value(first_common_q, corner, bottom_left, top_right);
  assign second_common_value = common_value(second_common_q, corner, bottom_left, top_right);

  // The lanes keep their negated rows narrow and their products unsigned.
  // The ones and offsets that this leaves out come with the rounding.
  localparam logic [24:0] OFFSET_M     = (25'd1 << 8) - (25'd1 << 23);
  localparam logic [24:0] OFFSET_G     = (25'd1 << 14) - (25'd1 << 23);
  localparam logic [24:0] OFFSET_B     = -(25'h7FFF * 25'h0FF);
  localparam logic [24:0] OFFSET_EXTRA = -(25'd1 << 19);
  localparam logic [24:0] OFFSETS      = OFFSET_M + OFFSET_M + OFFSET_G + OFFSET_B + (25'd1 << 22) + OFFSET_EXTRA;

  logic [24:0] corner_terms;

  assign corner_terms = ((corner_bottom_left_q ? 25'(bottom_left) : 25'd0)
                       + (corner_top_right_q ? 25'(top_right) : 25'd0)) << corner_shift_q;

  // ----------------------------------------------------------------
  // Products stage: beat constants
  // ----------------------------------------------------------------
  // a table of constants, so that the offsets cost no adder
  logic [24:0] rounding_table [32];

  for (genvar r = 0; r < 32; r++) begin : g_rounding
    localparam logic [24:0] HALF = (r >= 16) ? 25'd1 << ((r - 16 + 15) % 16) : 25'd0;

    assign rounding_table[r] = HALF + OFFSETS;
  end

  logic [24:0] beat_constant_q;
  logic [24:0] rounding_q;

  always_ff @(posedge clk) begin
    beat_constant_q <= corner_terms;
    rounding_q      <= rounding_table[{round_q, right_shift_q}];
  end

`ifndef SYNTHESIS
  // the rounding decoded here matches the angle generator's shift
  always_ff @(posedge clk) begin
    if (rst_n && s3_valid && rounding_q != rounding_table[{s3_round, s3_right_shift}]) begin
      $error("rounding of kind with shift %0d and round %0d differs from the angle generator", s3_right_shift, s3_round);
    end
  end

  // the coarse shift has no step of 256
  logic [8:0] span_shift_s2_q;
  logic [8:0] span_shift_s3_q;
  logic [8:0] span_shift_s4_q;

  always_ff @(posedge clk) begin
    span_shift_s2_q <= span_shift;
    span_shift_s3_q <= span_shift_s2_q;
    span_shift_s4_q <= span_shift_s3_q;
    if (rst_n && s3_valid && span_shift_s4_q[8]) begin
      $error("span shift %0d beyond the coarse shifter", span_shift_s4_q);
    end
  end

  // the lanes multiply by the low nine bits of a weight
  logic [1:0] first_mode_s2_q;
  logic [1:0] second_mode_s2_q;
  logic [1:0] first_mode_q;
  logic [1:0] second_mode_q;

  always_ff @(posedge clk) begin
    first_mode_s2_q  <= first_mode;
    second_mode_s2_q <= second_mode;
    first_mode_q     <= first_mode_s2_q;
    second_mode_q    <= second_mode_s2_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n && s3_valid) begin
      for (int l = 0; l < LANES; l++) begin
        logic signed [9:0] first_weight;
        logic signed [9:0] second_weight;

        first_weight  = (first_mode_q == FIRST_PLANE) ? $signed(s3_weight2[l*10 +: 10]) : $signed(s3_weight0[l*10 +: 10]);
        second_weight = (second_mode_q == SECOND_DIFFERENCE) ? $signed(s3_weight2[l*10 +: 10]) : $signed(s3_weight3[l*10 +: 10]);
        if (s3_write[l] && first_mode_q != FIRST_OFF && (first_weight > 10'sd255 || first_weight < -10'sd256)) begin
          $error("lane %0d first weight %0d outside 9 signed bits", l, first_weight);
        end
        if (s3_write[l] && second_mode_q != SECOND_OFF && (second_weight > 10'sd255 || second_weight < -10'sd256)) begin
          $error("lane %0d second weight %0d outside 9 signed bits", l, second_weight);
        end
      end
    end
  end
`endif

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------
  logic [LANES*SAMPLE_BITS-1:0] lane_sample;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [11:0]        row_sample;
    logic [11:0]        constant;
    logic signed [19:0] extra;

    always_comb begin
      row_sample = '0;
      for (int r = 0; r < 4; r++) begin
        row_sample = row_sample | (rows[r*12 +: 12] & {12{row_select_q[l][r]}});
      end
    end

    // one copy of the sums for every four lanes
    localparam int GROUP = l / 4;

    assign constant = (s3_constant_select[l*2 +: 2] == 2'd2) ? dc_second[GROUP*12 +: 12] : dc_first[GROUP*12 +: 12];

    always_comb begin
      if (s3_use_plane) begin
        extra = plane_extra;
      end else if (s3_use_cross && parity) begin
        extra = $signed({10'd0, s3_cross[l*10 +: 10]});
      end else begin
        extra = 20'sd0;
      end
    end

    ipred_lane u_lane (
      .clk           (clk),
      .tap0          (tap0[l*12 +: 12]),
      .tap1          (tap1[l*12 +: 12]),
      .row_sample    (row_sample),
      .first_common  (first_common_value),
      .second_common (second_common_value),
      .first_tap1    (first_tap1),
      .base_from     (base_from),
      .constant      (constant),
      .plane_b       ($signed(plane_b[GROUP*15 +: 15])),
      .plane_c       ($signed(plane_c[GROUP*15 +: 15])),
      .weight0       ($signed(s3_weight0[l*10 +: 10])),
      .weight2       ($signed(s3_weight2[l*10 +: 10])),
      .weight3       ($signed(s3_weight3[l*10 +: 10])),
      .extra         (extra),
      .beat_constant (beat_constant_q),
      .rounding      (rounding_q),
      .first_mode    (first_mode),
      .second_mode   (second_mode),
      .base_wide     (base_wide),
      .base_gated    (base_gated),
      .right_shift   (s3_right_shift),
      .depth10       (s3_depth10),
      .sample        (lane_sample[l*SAMPLE_BITS +: SAMPLE_BITS])
    );
  end

  // ----------------------------------------------------------------
  // Beat assembly
  // ----------------------------------------------------------------
  // The first pass of a split beat parks its lanes until the second pass.
  logic                         s4_valid;
  logic                         s4_last;
  logic                         s4_final;
  logic [LANES-1:0]             s4_write;
  logic [LANES*SAMPLE_BITS-1:0] parked_q;
  logic [LANES*SAMPLE_BITS-1:0] merged;
  logic                         arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_last  <= s3_last;
    s4_final <= s3_final;
    s4_write <= s3_write;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    assign merged[l*SAMPLE_BITS +: SAMPLE_BITS] = s4_write[l] ? lane_sample[l*SAMPLE_BITS +: SAMPLE_BITS]
                                                               : parked_q[l*SAMPLE_BITS +: SAMPLE_BITS];
  end

  always_ff @(posedge clk) begin
    if (s4_valid && !s4_final) begin
      parked_q <= merged;
    end
  end

  assign arrive = s4_valid && s4_final;

  // ----------------------------------------------------------------
  // Output queue, headed by the beat_pred register
  // ----------------------------------------------------------------
  // The entries behind the head form a ring. An arriving beat is written
  // at the write pointer even when the head takes it, so that each
  // entry's enable is the arrival and one pointer bit. The ring is empty
  // whenever the head takes the beat, so that slot is free.
  localparam int RING = QUEUE - 1;

  logic [LANES*SAMPLE_BITS:0] entry_q [RING];
  logic [RING-1:0]            write_q;
  logic [RING-1:0]            read_q;
  logic [2:0]                 count_q;
  logic                       queued_q;
  logic [LANES*SAMPLE_BITS:0] oldest;
  logic                       pop;
  logic                       head_free;
  logic                       push;
  logic                       shift_out;

  assign pop       = beat_valid && beat_ready;
  assign head_free = !beat_valid || pop;
  assign push      = arrive && !(head_free && !queued_q);
  assign shift_out = head_free && queued_q;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RING; i++) begin
      oldest = oldest | (entry_q[i] & {(LANES*SAMPLE_BITS+1){read_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      count_q    <= 3'd0;
      queued_q   <= 1'b0;
      write_q    <= RING'(1);
      read_q     <= RING'(1);
    end else begin
      if (head_free) begin
        beat_valid <= queued_q || arrive;
      end
      count_q  <= count_q + 3'(push) - 3'(shift_out);
      queued_q <= (count_q + 3'(push) - 3'(shift_out)) != 3'd0;
      if (push) begin
        write_q <= {write_q[RING-2:0], write_q[RING-1]};
      end
      if (shift_out) begin
        read_q <= {read_q[RING-2:0], read_q[RING-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (queued_q) begin
        {beat_last, beat_pred} <= oldest;
      end else if (arrive) begin
        {beat_last, beat_pred} <= {s4_last, merged};
      end
    end
  end

  for (genvar i = 0; i < RING; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (arrive && write_q[i]) begin
        entry_q[i] <= {s4_last, merged};
      end
    end
  end

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------
  // The credit flag is registered beside the count, because it gates the
  // take that enables the 2,580 flip-flops of the array copy.
  assign credits_next = credits_q - 3'(issue_final) + 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(QUEUE);
      credit    <= 1'b1;
    end else begin
      credits_q <= credits_next;
      credit    <= (credits_next != 3'd0);
    end
  end

endmodule
