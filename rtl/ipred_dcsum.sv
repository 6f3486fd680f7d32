// ==================================================================
// ipred_dcsum.sv
// Shared sums for DC, plane and corner constants
// ==================================================================

module ipred_dcsum
  import ipred_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                                clk,

  // shift stage: the array and its block's controls
  input  logic [REF_SAMPLES*SAMPLE_BITS-1:0]  array_q,
  input  logic [3:0]                          kind,
  input  logic [1:0]                          dc_mode,
  input  logic [2:0]                          format,
  input  logic [2:0]                          log2_w,
  input  logic [2:0]                          log2_h,
  input  logic                                left_avail,
  input  logic                                above_avail,
  input  logic                                corner_avail,
  input  logic                                depth10,
  input  logic                                const_filtered,
  input  logic [3:0]                          filter_kind,

  // filter stage
  input  logic [5:0]                          row_first,
  input  logic                                strong_flat,

  // tap select stage
  output logic [11:0]                         top_right_q,
  output logic [11:0]                         bottom_left_q,
  output logic [11:0]                         corner_q,

  // products stage
  output logic [COPIES*12-1:0]                dc_first_q,
  output logic [COPIES*12-1:0]                dc_second_q,
  output logic [COPIES*15-1:0]                plane_b_q,
  output logic [COPIES*15-1:0]                plane_c_q,
  output logic signed [19:0]                  plane_extra_q,
  output logic                                parity_q
);

  localparam logic [3:0] KIND_PLANAR = 4'd7;

  localparam logic [3:0] FILTER_STRONG = 4'd2;

  localparam logic [1:0] DC_SQUARE = 2'd0;
  localparam logic [1:0] DC_AVAIL  = 2'd1;
  localparam logic [1:0] DC_AV1    = 2'd2;
  localparam logic [1:0] DC_CHROMA = 2'd3;

  function automatic logic [9:0] sample(input logic [REF_SAMPLES*SAMPLE_BITS-1:0] a, input int position);
    sample = a[(128 + position)*10 +: 10];
  endfunction

  // ================================================================
  // Stage A: reads of the array
  // ================================================================

  // ----------------------------------------------------------------
  // Edge parts of 4, 4 and then 8 samples
  // ----------------------------------------------------------------
  // Any edge length from 4 to 64 is a whole number of leading parts.
  localparam int PARTS = 9;

  function automatic int part_last(int part);
    return (part == 0) ? 4 : 8 * part;
  endfunction

  function automatic int part_first(int part);
    return (part == 0) ? 1 : part_last(part - 1) + 1;
  endfunction

  // one row of full adders, the carry word shifted up
  function automatic logic [25:0] full_adders(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    return {a ^ b ^ c, 13'((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // eight samples reduced to two words by four rows of full adders, then added
  function automatic logic [12:0] eight_sum(input logic [79:0] values);
    logic [12:0] row [8];
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] third;
    logic [25:0] fourth;
    logic [25:0] fifth;
    logic [25:0] sixth;

    for (int i = 0; i < 8; i++) begin
      row[i] = 13'(values[i*10 +: 10]);
    end
    first  = full_adders(row[0], row[1], row[2]);
    second = full_adders(row[3], row[4], row[5]);
    third  = full_adders(first[25:13], first[12:0], second[25:13]);
    fourth = full_adders(second[12:0], row[6], row[7]);
    fifth  = full_adders(third[25:13], third[12:0], fourth[25:13]);
    sixth  = full_adders(fifth[25:13], fifth[12:0], fourth[12:0]);
    return sixth[25:13] + sixth[12:0];
  endfunction

  logic [12:0] top_part  [PARTS];
  logic [12:0] left_part [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [79:0] top_samples;
    logic [79:0] left_samples;

    always_comb begin
      top_samples  = '0;
      left_samples = '0;
      for (int p = part_first(k); p <= part_last(k); p++) begin
        top_samples[(p - part_first(k))*10 +: 10]  = sample(array_q, p);
        left_samples[(p - part_first(k))*10 +: 10] = sample(array_q, -p);
      end
    end

    assign top_part[k]  = eight_sum(top_samples);
    assign left_part[k] = eight_sum(left_samples);
  end

  // ----------------------------------------------------------------
  // H.264 Intra 8x8 DC over the filtered edge
  // ----------------------------------------------------------------
  // The eight filtered samples of an edge sum to the plain sum of its
  // first eight samples plus a correction, a quarter of the end samples'
  // linear terms less the low bits that each [1 2 1] term rounds off. The
  // correction is added in stage B as rows of samples shifted right by
  // two, with the samples subtracted taken inverted, and a carry that
  // this stage forms from the low two bits of every term. The constants
  // join the DC offset.
  function automatic logic [1:0] dropped(input logic [9:0] first, input logic [9:0] middle, input logic [9:0] last);
    return 2'(first[1:0] + {middle[0], 1'b0} + last[1:0] + 2'd2);
  endfunction

  logic [3:0] top_carry;
  logic [3:0] left_carry;

  // Both corner cases are summed in full and picked last, to keep
  // corner_avail off the adders.
  always_comb begin
    logic [5:0] top_low;
    logic [5:0] left_low;
    logic [5:0] top_with_corner;
    logic [5:0] top_without_corner;
    logic [5:0] left_with_corner;
    logic [5:0] left_without_corner;

    top_low  = 6'(sample(array_q, 9) & 10'd3) + 6'(~sample(array_q, 8) & 10'd3);
    left_low = '0;
    for (int i = 1; i < 8; i++) begin
      top_low  = top_low + {4'd0, ~dropped(sample(array_q, i), sample(array_q, i + 1), sample(array_q, i + 2))};
      left_low = left_low + {4'd0, ~dropped(sample(array_q, -i), sample(array_q, -i - 1),
                                         (i == 7) ? sample(array_q, -8) : sample(array_q, -i - 2))};
    end

    top_with_corner     = top_low + 6'd2 + 6'(sample(array_q, 0) & 10'd3) + 6'(~sample(array_q, 1) & 10'd3)
                        + {4'd0, ~dropped(sample(array_q, 0), sample(array_q, 1), sample(array_q, 2))};
    top_without_corner  = top_low + 6'd1 + {4'd0, ~dropped(sample(array_q, 1), sample(array_q, 1), sample(array_q, 2))};
    left_with_corner    = left_low + 6'd1 + 6'(sample(array_q, 0) & 10'd3) + 6'(~sample(array_q, -1) & 10'd3)
                        + {4'd0, ~dropped(sample(array_q, 0), sample(array_q, -1), sample(array_q, -2))};
    left_without_corner = left_low + {4'd0, ~dropped(sample(array_q, -1), sample(array_q, -1), sample(array_q, -2))};

    top_carry  = corner_avail ? top_with_corner[5:2] : top_without_corner[5:2];
    left_carry = corner_avail ? left_with_corner[5:2] : left_without_corner[5:2];
  end

  // ----------------------------------------------------------------
  // Corner candidates for every block size
  // ----------------------------------------------------------------
  // Candidate i belongs to an edge of 4 << i samples: the sample at the
  // edge's end and the two beyond it.
  logic [9:0] end_top      [5];
  logic [9:0] end_left     [5];
  logic [9:0] beyond_top   [4];
  logic [9:0] beyond_left  [4];
  logic [9:0] further_top  [4];
  logic [9:0] further_left [4];

  for (genvar i = 0; i < 5; i++) begin : g_end
    assign end_top[i]  = sample(array_q, 4 << i);
    assign end_left[i] = sample(array_q, -(4 << i));
  end

  for (genvar i = 0; i < 4; i++) begin : g_beyond
    assign beyond_top[i]  = sample(array_q, (4 << i) + 1);
    assign beyond_left[i] = sample(array_q, -(4 << i) - 1);
    assign further_top[i]  = sample(array_q, (4 << i) + 2);
    assign further_left[i] = sample(array_q, -(4 << i) - 2);
  end

  logic [9:0] corner;

  assign corner = sample(array_q, 0);

  // ----------------------------------------------------------------
  // Size selects
  // ----------------------------------------------------------------
  // Sizes outside the range of a select take its first entry, and the
  // half length wraps with log2_w, as the sums expect.
  logic [4:0] end_top_select;
  logic [4:0] end_left_select;
  logic [3:0] beyond_select;
  logic [3:0] half_top_select;
  logic [3:0] half_left_select;
  logic       planar;
  logic       strong_allowed;

  always_comb begin
    end_top_select  = 5'd1;
    end_left_select = 5'd1;
    beyond_select   = 4'd1;
    for (int s = 3; s <= 6; s++) begin
      if (log2_w == 3'(s)) begin
        end_top_select = 5'd1 << (s - 2);
      end
      if (log2_h == 3'(s)) begin
        end_left_select = 5'd1 << (s - 2);
      end
    end
    for (int s = 3; s <= 5; s++) begin
      if (log2_w == 3'(s)) begin
        beyond_select = 4'd1 << (s - 2);
      end
    end
  end

  assign half_top_select  = 4'd1 << 2'(log2_w - 3'd2);
  assign half_left_select = 4'd1 << 2'(log2_h - 3'd2);

  // The filter reports flat edges for every block, whatever its filter.
  // Only a block under strong smoothing may take the ramp corners.
  assign planar         = (kind == KIND_PLANAR);
  assign strong_allowed = planar && (filter_kind == FILTER_STRONG);

  // ----------------------------------------------------------------
  // Plane differences of the block's half length
  // ----------------------------------------------------------------
  // Difference x of half length h pairs the samples x either side of h
  // and is kept with 1024 added, so that every weighted row is positive.
  // The differences of every half length are formed while the half length
  // is decoded, and then picked. Beyond the half length the pick is 1024,
  // which the slope constant takes back.
  logic [10:0] top_candidate  [30];
  logic [10:0] left_candidate [30];
  logic [10:0] top_difference  [16];
  logic [10:0] left_difference [16];

  for (genvar h = 2; h <= 16; h = h * 2) begin : g_half
    for (genvar x = 1; x <= h; x++) begin : g_candidate
      assign top_candidate[h+x-3]  = {1'b0, sample(array_q, h + x)} + {1'b0, ~sample(array_q, h - x)} + 11'd1;
      assign left_candidate[h+x-3] = {1'b0, sample(array_q, -h - x)} + {1'b0, ~sample(array_q, -h + x)} + 11'd1;
    end
  end

  always_comb begin
    for (int x = 1; x <= 16; x++) begin
      logic top_beyond;
      logic left_beyond;

      top_beyond  = 1'b1;
      left_beyond = 1'b1;
      top_difference[x-1]  = '0;
      left_difference[x-1] = '0;
      for (int j = 0; j < 4; j++) begin
        if (x <= (2 << j)) begin
          top_beyond  = top_beyond && !half_top_select[j];
          left_beyond = left_beyond && !half_left_select[j];
          top_difference[x-1]  = top_difference[x-1] | (half_top_select[j] ? top_candidate[(2 << j) + x - 3] : 11'd0);
          left_difference[x-1] = left_difference[x-1]
                               | (half_left_select[j] ? left_candidate[(2 << j) + x - 3] : 11'd0);
        end
      end
      top_difference[x-1][10]  = top_difference[x-1][10] | top_beyond;
      left_difference[x-1][10] = left_difference[x-1][10] | left_beyond;
    end
  end

  // ----------------------------------------------------------------
  // DC rounding and divisor
  // ----------------------------------------------------------------
  // Only the division by 3 or 5 of rectangular AV1 blocks is left for the
  // last stage.
  logic [2:0] small_log2;
  logic [1:0] ratio;
  logic       both_edges;
  logic       use_top;
  logic       use_left;
  logic       h264_filtered;
  logic       top_corrected;
  logic       left_corrected;
  logic [7:0] dc_offset;
  logic [2:0] dc_shift;

  assign small_log2     = (log2_w < log2_h) ? log2_w : log2_h;
  assign ratio          = (log2_w == log2_h) ? 2'd0
                        : ((log2_w - log2_h == 3'd1) || (log2_h - log2_w == 3'd1)) ? 2'd1 : 2'd2;
  assign both_edges     = (dc_mode == DC_SQUARE) || (left_avail && above_avail);
  assign use_top        = both_edges || above_avail;
  assign use_left       = both_edges || (!above_avail && left_avail);
  assign h264_filtered  = (format == FMT_H264) && (log2_w == 3'd3) && (dc_mode == DC_AVAIL);
  assign top_corrected  = use_top && h264_filtered;
  assign left_corrected = use_left && h264_filtered;

  // constant parts of the corrections, a quarter of each rounded down,
  // with 1024 added
  logic [12:0] correction_constant;

  always_comb begin
    correction_constant = 13'd1024;
    if (top_corrected && left_corrected) begin
      correction_constant = corner_avail ? 13'd252 : 13'd764;
    end else if (top_corrected) begin
      correction_constant = corner_avail ? 13'd510 : 13'd766;
    end else if (left_corrected) begin
      correction_constant = corner_avail ? 13'd766 : 13'd1022;
    end
  end

  always_comb begin
    dc_offset = 8'd1 << log2_w;
    dc_shift  = log2_w + 3'd1;
    if (!both_edges && above_avail) begin
      dc_offset = 8'd1 << (log2_w - 3'd1);
      dc_shift  = log2_w;
    end else if (!both_edges && left_avail) begin
      dc_offset = 8'd1 << (log2_h - 3'd1);
      dc_shift  = log2_h;
    end else if (dc_mode == DC_AV1) begin
      case (ratio)
        2'd0: begin
          dc_offset = 8'd1 << small_log2;
          dc_shift  = small_log2 + 3'd1;
        end
        2'd1: begin
          dc_offset = 8'd3 << (small_log2 - 3'd1);
          dc_shift  = small_log2;
        end
        default: begin
          dc_offset = 8'd5 << (small_log2 - 3'd1);
          dc_shift  = small_log2;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Stage A registers
  // ----------------------------------------------------------------
  logic [12:0]        top_part_q  [PARTS];
  logic [12:0]        left_part_q [PARTS];
  logic signed [12:0] dc_offset_q;
  logic [2:0]         dc_shift_a_q;
  logic               dc_none_a_q;
  logic [1:0]         divisor_a_q;
  logic               chroma_a_q;
  logic               left_avail_q;
  logic               above_avail_q;
  logic               depth10_a_q;
  logic [10:0]        top_difference_q  [16];
  logic [10:0]        left_difference_q [16];
  logic [2:0]         log2_w_a_q;
  logic [2:0]         log2_h_a_q;
  logic [9:0]         end_top_q      [5];
  logic [9:0]         end_left_q     [5];
  logic [9:0]         beyond_top_q   [4];
  logic [9:0]         beyond_left_q  [4];
  logic [9:0]         further_top_q  [4];
  logic [9:0]         further_left_q [4];
  logic [4:0]         end_top_select_q;
  logic [4:0]         end_left_select_q;
  logic [3:0]         beyond_select_q;
  logic               planar_q;
  logic               filtered_q;
  logic               strong_allowed_q;
  logic [9:0]         corner_a_q;

  // Parts outside the used edges are cleared here, away from the sum. An
  // H.264 Intra 8x8 edge is 8 wide, so its correction rows take the top
  // parts 2 to 8, which it leaves clear. The corner sample, which both
  // corrections can hold, takes one part, doubled when both apply. The
  // constants take another, with the 1024 added to them taken back from
  // the offset, to keep the block's controls off any adder.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      top_part_q[k]  <= (use_top && (1 << log2_w) >= part_last(k)) ? top_part[k] : 13'd0;
      left_part_q[k] <= (use_left && (1 << log2_h) >= part_last(k)) ? left_part[k] : 13'd0;
    end
    if (top_corrected) begin
      top_part_q[2] <= 13'(sample(array_q, 9) >> 2);
      top_part_q[3] <= {5'd0, 8'(~sample(array_q, 8) >> 2)};
    end
    if ((top_corrected || left_corrected) && corner_avail) begin
      top_part_q[4] <= (top_corrected && left_corrected) ? 13'(sample(array_q, 0) >> 2) << 1
                                                         : 13'(sample(array_q, 0) >> 2);
    end
    if (top_corrected && corner_avail) begin
      top_part_q[5] <= {5'd0, 8'(~sample(array_q, 1) >> 2)};
    end
    if (left_corrected && corner_avail) begin
      top_part_q[7] <= {5'd0, 8'(~sample(array_q, -1) >> 2)};
    end
    if (top_corrected || left_corrected) begin
      top_part_q[6] <= correction_constant;
      top_part_q[8] <= (top_corrected ? 13'(top_carry) : 13'd0) + (left_corrected ? 13'(left_carry) : 13'd0);
    end
    dc_offset_q          <= $signed({5'd0, dc_offset}) - ((top_corrected || left_corrected) ? 13'sd1024 : 13'sd0);
    dc_shift_a_q         <= dc_shift;
    dc_none_a_q          <= !both_edges && !above_avail && !left_avail;
    divisor_a_q          <= (dc_mode == DC_AV1 && both_edges) ? ratio : 2'd0;
    chroma_a_q           <= (dc_mode == DC_CHROMA);
    left_avail_q         <= left_avail;
    above_avail_q        <= above_avail;
    depth10_a_q          <= depth10;
    for (int d = 0; d < 16; d++) begin
      top_difference_q[d]  <= top_difference[d];
      left_difference_q[d] <= left_difference[d];
    end
    log2_w_a_q           <= log2_w;
    log2_h_a_q           <= log2_h;
    for (int i = 0; i < 5; i++) begin
      end_top_q[i]  <= end_top[i];
      end_left_q[i] <= end_left[i];
    end
    for (int i = 0; i < 4; i++) begin
      beyond_top_q[i]  <= beyond_top[i];
      beyond_left_q[i] <= beyond_left[i];
      further_top_q[i]  <= further_top[i];
      further_left_q[i] <= further_left[i];
    end
    end_top_select_q     <= end_top_select;
    end_left_select_q    <= end_left_select;
    beyond_select_q      <= beyond_select;
    planar_q             <= planar;
    filtered_q           <= planar && const_filtered;
    strong_allowed_q     <= strong_allowed;
    corner_a_q           <= corner;
  end

  // ================================================================
  // Stage B: sums
  // ================================================================

  // ----------------------------------------------------------------
  // DC sum of the used edges
  // ----------------------------------------------------------------
  logic [17:0] dc_sum;

  always_comb begin
    dc_sum = 18'(dc_offset_q);
    for (int k = 0; k < PARTS; k++) begin
      dc_sum = dc_sum + 18'(top_part_q[k]) + 18'(left_part_q[k]);
    end
  end

  // ----------------------------------------------------------------
  // H.264 chroma DC for the two 4x4 blocks of the beat
  // ----------------------------------------------------------------
  // Both halves are worked out and row_first picks one last, because it
  // arrives late in this stage.
  logic [9:0] half;
  logic [9:0] chroma_dc [2];
  logic [9:0] chroma_half_dc [2][2];

  assign half = depth10_a_q ? 10'd512 : 10'd128;

  for (genvar lower = 0; lower < 2; lower++) begin : g_chroma_half
    logic [11:0] chroma_left;

    assign chroma_left = 12'((lower == 1) ? left_part_q[1] : left_part_q[0]);

    for (genvar i = 0; i < 2; i++) begin : g_chroma
      logic [11:0] top;

      assign top = 12'(top_part_q[i]);

      always_comb begin
        chroma_half_dc[lower][i] = half;
        if (i == lower) begin
          if (left_avail_q && above_avail_q) begin
            chroma_half_dc[lower][i] = 10'((13'(top) + 13'(chroma_left) + 13'd4) >> 3);
          end else if (left_avail_q) begin
            chroma_half_dc[lower][i] = 10'((chroma_left + 12'd2) >> 2);
          end else if (above_avail_q) begin
            chroma_half_dc[lower][i] = 10'((top + 12'd2) >> 2);
          end
        end else if (i == 1) begin
          if (above_avail_q) begin
            chroma_half_dc[lower][i] = 10'((top + 12'd2) >> 2);
          end else if (left_avail_q) begin
            chroma_half_dc[lower][i] = 10'((chroma_left + 12'd2) >> 2);
          end
        end else begin
          if (left_avail_q) begin
            chroma_half_dc[lower][i] = 10'((chroma_left + 12'd2) >> 2);
          end else if (above_avail_q) begin
            chroma_half_dc[lower][i] = 10'((top + 12'd2) >> 2);
          end
        end
      end
    end
  end

  assign chroma_dc[0] = row_first[2] ? chroma_half_dc[1][0] : chroma_half_dc[0][0];
  assign chroma_dc[1] = row_first[2] ? chroma_half_dc[1][1] : chroma_half_dc[0][1];

  // ----------------------------------------------------------------
  // Plane gradients in carry-save form
  // ----------------------------------------------------------------
  // Difference x enters once for every set bit of x, 33 rows in all. The
  // rows are reduced by full adders to a sum and a carry word, and the
  // carry is resolved in stage C together with the slope factor.
  localparam int ROWS  = 33;
  localparam int WIDTH = 19;
  localparam int LEVELS = 8;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int row_difference(int row);
    int index;
    index = 0;
    for (int x = 1; x <= 16; x++) begin
      for (int b = 0; b < 5; b++) begin
        if (((x >> b) & 1) == 1) begin
          if (index == row) begin
            return x;
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_shift(int row);
    int index;
    index = 0;
    for (int x = 1; x <= 16; x++) begin
      for (int b = 0; b < 5; b++) begin
        if (((x >> b) & 1) == 1) begin
          if (index == row) begin
            return b;
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  logic [WIDTH-1:0] gradient_h_sum;
  logic [WIDTH-1:0] gradient_h_carry;
  logic [WIDTH-1:0] gradient_v_sum;
  logic [WIDTH-1:0] gradient_v_carry;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] h_row [rows_after(level)];
    logic [WIDTH-1:0] v_row [rows_after(level)];

    if (level == 0) begin : g_rows
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign h_row[r] = WIDTH'(top_difference_q[row_difference(r) - 1]) << row_shift(r);
        assign v_row[r] = WIDTH'(left_difference_q[row_difference(r) - 1]) << row_shift(r);
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int TRIPLES = ABOVE / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
        logic [WIDTH-1:0] h_a;
        logic [WIDTH-1:0] h_b;
        logic [WIDTH-1:0] h_c;
        logic [WIDTH-1:0] v_a;
        logic [WIDTH-1:0] v_b;
        logic [WIDTH-1:0] v_c;

        assign h_a = g_level[level-1].h_row[3*t];
        assign h_b = g_level[level-1].h_row[3*t + 1];
        assign h_c = g_level[level-1].h_row[3*t + 2];
        assign v_a = g_level[level-1].v_row[3*t];
        assign v_b = g_level[level-1].v_row[3*t + 1];
        assign v_c = g_level[level-1].v_row[3*t + 2];

        assign h_row[2*t]     = h_a ^ h_b ^ h_c;
        assign h_row[2*t + 1] = ((h_a & h_b) | (h_a & h_c) | (h_b & h_c)) << 1;
        assign v_row[2*t]     = v_a ^ v_b ^ v_c;
        assign v_row[2*t + 1] = ((v_a & v_b) | (v_a & v_c) | (v_b & v_c)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < ABOVE; r++) begin : g_pass
        assign h_row[r - TRIPLES] = g_level[level-1].h_row[r];
        assign v_row[r - TRIPLES] = g_level[level-1].v_row[r];
      end
    end
  end

  assign gradient_h_sum   = g_level[LEVELS].h_row[0];
  assign gradient_h_carry = g_level[LEVELS].h_row[1];
  assign gradient_v_sum   = g_level[LEVELS].v_row[0];
  assign gradient_v_carry = g_level[LEVELS].v_row[1];

  // ----------------------------------------------------------------
  // Strong corners
  // ----------------------------------------------------------------
  // The ramp sample 64 c + 33 (end - c) + 32 is summed as 31 c + 33 end
  // + 32, from the corner and the samples 64 away.
  logic [11:0] top_right_strong;
  logic [11:0] bottom_left_strong;

  assign top_right_strong   = {10'(({2'b00, corner_a_q, 5'd0} - {7'd0, corner_a_q} + {2'b00, end_top_q[4], 5'd0}
                                    + {7'd0, end_top_q[4]} + 17'd32) >> 6), 2'b00};
  assign bottom_left_strong = {10'(({2'b00, corner_a_q, 5'd0} - {7'd0, corner_a_q} + {2'b00, end_left_q[4], 5'd0}
                                    + {7'd0, end_left_q[4]} + 17'd32) >> 6), 2'b00};

  // ----------------------------------------------------------------
  // Planar and plane corners
  // ----------------------------------------------------------------
  logic [9:0]  end_top_value;
  logic [9:0]  end_left_value;
  logic [9:0]  smooth_top  [4];
  logic [9:0]  smooth_left [4];
  logic [9:0]  beyond_top_value;
  logic [9:0]  beyond_left_value;
  logic [11:0] top_right_value;
  logic [11:0] bottom_left_value;
  logic        use_strong;
  logic [11:0] top_right_chosen;
  logic [11:0] bottom_left_chosen;

  for (genvar i = 0; i < 4; i++) begin : g_smooth
    assign smooth_top[i]  = 10'(({2'b00, end_top_q[i]} + {1'b0, beyond_top_q[i], 1'b0} + {2'b00, further_top_q[i]}
                                 + 12'd2) >> 2);
    assign smooth_left[i] = 10'(({2'b00, end_left_q[i]} + {1'b0, beyond_left_q[i], 1'b0} + {2'b00, further_left_q[i]}
                                 + 12'd2) >> 2);
  end

  always_comb begin
    end_top_value     = '0;
    end_left_value    = '0;
    beyond_top_value  = '0;
    beyond_left_value = '0;
    for (int i = 0; i < 5; i++) begin
      end_top_value  = end_top_value | (end_top_select_q[i] ? end_top_q[i] : 10'd0);
      end_left_value = end_left_value | (end_left_select_q[i] ? end_left_q[i] : 10'd0);
    end
    for (int i = 0; i < 4; i++) begin
      if (beyond_select_q[i]) begin
        beyond_top_value  = beyond_top_value | (filtered_q ? smooth_top[i] : beyond_top_q[i]);
        beyond_left_value = beyond_left_value | (filtered_q ? smooth_left[i] : beyond_left_q[i]);
      end
    end
  end

  // planar reads the corner samples one beyond the block, smoothed where the block is
  assign top_right_value    = {planar_q ? beyond_top_value : end_top_value, 2'b00};
  assign bottom_left_value  = {planar_q ? beyond_left_value : end_left_value, 2'b00};
  assign use_strong         = strong_allowed_q && strong_flat;
  assign top_right_chosen   = use_strong ? top_right_strong : top_right_value;
  assign bottom_left_chosen = use_strong ? bottom_left_strong : bottom_left_value;

  // ----------------------------------------------------------------
  // Slope constants and cases
  // ----------------------------------------------------------------
  // The slope of a size is (factor x gradient + rounding) >> shift, with
  // the factors 13, 17, 5 and 11. The offset of 1024 in each of the 16
  // differences adds 1024 x 136 to the weighted sum, which is taken back
  // with the rounding.
  function automatic logic signed [25:0] slope_constant(input int size);
    int factor;
    int rounding;
    case (size)
      2:       begin factor = 13; rounding = 2;   end
      3:       begin factor = 17; rounding = 16;  end
      4:       begin factor = 5;  rounding = 32;  end
      default: begin factor = 11; rounding = 512; end
    endcase
    return 26'(rounding - factor * 1024 * 136);
  endfunction

  // one-hot case of a size code: 4, 8, 16, and every other code
  function automatic logic [3:0] slope_case(input logic [2:0] size);
    case (size)
      3'd2:    slope_case = 4'b0001;
      3'd3:    slope_case = 4'b0010;
      3'd4:    slope_case = 4'b0100;
      default: slope_case = 4'b1000;
    endcase
  endfunction

  // separate copies for the four scaled rows of a slope, and for the low
  // and high half of each row
  function automatic logic [23:0] scale_copies(input logic [3:0] slope);
    return {2{slope[3], slope[0], slope, slope[3], slope[0], slope}};
  endfunction

  logic signed [25:0] slope_constants [8];

  for (genvar z = 0; z < 8; z++) begin : g_slope_constant
    assign slope_constants[z] = slope_constant(z);
  end

  // ----------------------------------------------------------------
  // DC shift and pick
  // ----------------------------------------------------------------
  // One-hot shifts, each zero unless its path gives the DC value. The
  // third is taken only for shifts 2 to 5 and the fifth for 2 to 4, which
  // are all that block shapes within 4:1 and sides of 4 to 64 can give.
  logic [7:0] direct_shift;
  logic [3:0] third_shift;
  logic [2:0] fifth_shift;
  logic       dc_fill;

  always_comb begin
    direct_shift = '0;
    third_shift  = '0;
    fifth_shift  = '0;
    dc_fill      = 1'b0;
    if (dc_none_a_q) begin
      dc_fill = 1'b1;
    end else if (divisor_a_q == 2'd1) begin
      for (int k = 2; k <= 5; k++) begin
        third_shift[k-2] = (dc_shift_a_q == 3'(k));
      end
    end else if (divisor_a_q == 2'd2) begin
      for (int k = 2; k <= 4; k++) begin
        fifth_shift[k-2] = (dc_shift_a_q == 3'(k));
      end
    end else begin
      direct_shift = 8'd1 << dc_shift_a_q;
    end
  end

  // ----------------------------------------------------------------
  // Stage B registers
  // ----------------------------------------------------------------
  // The DC sum is registered in three copies, for the third, the fifth and
  // the plain shift, and the shifts of the third and the fifth in two, one
  // for each half of the shifted sum, to split their fanout. Synthesis
  // keeps the copies apart.
  logic [17:0]        dc_sum_q;
  (* keep *)
  logic [17:0]        dc_third_sum_q;
  (* keep *)
  logic [17:0]        dc_fifth_sum_q;
  logic [7:0]         direct_shift_q;
  (* keep *)
  logic [7:0]         third_shift_q;
  (* keep *)
  logic [5:0]         fifth_shift_q;
  logic               dc_fill_q;
  logic               chroma_q;
  logic [9:0]         half_q;
  logic [9:0]         chroma_dc_q [2];
  logic [WIDTH-1:0]   gradient_h_sum_q;
  logic [WIDTH-1:0]   gradient_h_carry_q;
  logic [WIDTH-1:0]   gradient_v_sum_q;
  logic [WIDTH-1:0]   gradient_v_carry_q;
  // The slope cases are registered in copies, one for each row they gate,
  // to split their fanout. Synthesis keeps them apart.
  (* keep *)
  logic [3:0]         slope_w_q;
  (* keep *)
  logic [3:0]         slope_h_q;
  (* keep *)
  logic [23:0]        scale_w_q;
  (* keep *)
  logic [23:0]        scale_h_q;
  logic signed [25:0] slope_constant_w_q;
  logic signed [25:0] slope_constant_h_q;
  logic               parity_b_q;
  logic [10:0]        plane_a_b_q;

  always_ff @(posedge clk) begin
    dc_sum_q           <= dc_sum;
    dc_third_sum_q     <= dc_sum;
    dc_fifth_sum_q     <= dc_sum;
    direct_shift_q     <= direct_shift;
    third_shift_q      <= {2{third_shift}};
    fifth_shift_q      <= {2{fifth_shift}};
    dc_fill_q          <= dc_fill;
    chroma_q           <= chroma_a_q;
    half_q             <= half;
    chroma_dc_q[0]     <= chroma_dc[0];
    chroma_dc_q[1]     <= chroma_dc[1];
    gradient_h_sum_q   <= gradient_h_sum;
    gradient_h_carry_q <= gradient_h_carry;
    gradient_v_sum_q   <= gradient_v_sum;
    gradient_v_carry_q <= gradient_v_carry;
    slope_w_q          <= slope_case(log2_w_a_q);
    slope_h_q          <= slope_case(log2_h_a_q);
    scale_w_q          <= scale_copies(slope_case(log2_w_a_q));
    scale_h_q          <= scale_copies(slope_case(log2_h_a_q));
    slope_constant_w_q <= slope_constants[log2_w_a_q];
    slope_constant_h_q <= slope_constants[log2_h_a_q];
    top_right_q        <= top_right_chosen;
    bottom_left_q      <= bottom_left_chosen;
    parity_b_q         <= top_right_chosen[2] ^ bottom_left_chosen[2];
    plane_a_b_q        <= 11'(end_left_value) + 11'(end_top_value);
    corner_q           <= {corner_a_q, 2'b00};
  end

  // ================================================================
  // Stage C: divisions and slopes
  // ================================================================

  // ----------------------------------------------------------------
  // DC value
  // ----------------------------------------------------------------
  // Division by 3 and 5 as a multiply by 0x5556 or 0x3334 and a shift by
  // 16, exact below 8192. Partial products below bit 11 (bit 10 for the
  // fifth) are left out and made up by a constant of 5 (4) units of that
  // bit, which gives the same product bits above 16 for every 13-bit sum.
  logic [12:0] third_sum;
  logic [12:0] fifth_sum;
  logic [16:0] third_total;
  logic [16:0] fifth_total;
  logic [9:0]  dc_plain;
  logic [9:0]  dc;

  always_comb begin
    third_sum = '0;
    fifth_sum = '0;
    dc_plain  = dc_fill_q ? half_q : 10'd0;
    for (int k = 0; k < 8; k++) begin
      dc_plain = dc_plain | (direct_shift_q[k] ? 10'(dc_sum_q >> k) : 10'd0);
    end
    for (int k = 2; k <= 5; k++) begin
      third_sum[6:0]  = third_sum[6:0] | (third_shift_q[k-2] ? 7'(dc_third_sum_q >> k) : 7'd0);
      third_sum[12:7] = third_sum[12:7] | (third_shift_q[k+2] ? 6'(dc_third_sum_q >> (k + 7)) : 6'd0);
    end
    for (int k = 2; k <= 4; k++) begin
      fifth_sum[6:0]  = fifth_sum[6:0] | (fifth_shift_q[k-2] ? 7'(dc_fifth_sum_q >> k) : 7'd0);
      fifth_sum[12:7] = fifth_sum[12:7] | (fifth_shift_q[k+1] ? 6'(dc_fifth_sum_q >> (k + 7)) : 6'd0);
    end
  end

  always_comb begin
    third_total = 17'd5;
    fifth_total = 17'd4;
    for (int b = 0; b < 16; b++) begin
      if (((16'h5556 >> b) & 16'd1) == 16'd1) begin
        third_total = third_total + 17'(({16'd0, third_sum} << b) >> 11);
      end
      if (((16'h3334 >> b) & 16'd1) == 16'd1) begin
        fifth_total = fifth_total + 17'(({16'd0, fifth_sum} << b) >> 10);
      end
    end
  end

  assign dc = dc_plain | 10'(third_total >> 5) | 10'(fifth_total >> 6);

  // ----------------------------------------------------------------
  // Plane slopes
  // ----------------------------------------------------------------
  // a row gated by one select copy for its low half and one for its high half
  function automatic logic [25:0] halves(input logic [25:0] row, input logic low, input logic high);
    return {high ? row[25:13] : 13'd0, low ? row[12:0] : 13'd0};
  endfunction

  function automatic logic [51:0] slope_adders(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return {a ^ b ^ c, 26'((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Scaled rows of a slope reduced to a sum and a carry word. Sum and
  // carry are scaled apart, so that their carry joins the rest. The rows
  // straight from registers are added first, so that the gated rows pass
  // three rows of full adders.
  function automatic logic [51:0] slope_words(input logic [WIDTH-1:0] sum, input logic [WIDTH-1:0] carry,
                                              input logic [23:0] scale, input logic signed [25:0] constant);
    logic [25:0] sum_high;
    logic [25:0] sum_middle;
    logic [25:0] carry_high;
    logic [25:0] carry_middle;
    logic [51:0] direct;
    logic [51:0] gated;
    logic [51:0] joined;
    logic [51:0] upper;

    sum_high     = halves(26'(sum) << 3, scale[0], scale[12]) | halves(26'(sum) << 4, scale[1], scale[13])
                 | halves(26'(sum) << 2, scale[2], scale[14]) | halves(26'(sum) << 3, scale[3], scale[15]);
    sum_middle   = halves(26'(sum) << 2, scale[4], scale[16]) | halves(26'(sum) << 1, scale[5], scale[17]);
    carry_high   = halves(26'(carry) << 3, scale[6], scale[18]) | halves(26'(carry) << 4, scale[7], scale[19])
                 | halves(26'(carry) << 2, scale[8], scale[20]) | halves(26'(carry) << 3, scale[9], scale[21]);
    carry_middle = halves(26'(carry) << 2, scale[10], scale[22]) | halves(26'(carry) << 1, scale[11], scale[23]);

    direct = slope_adders(26'(sum), 26'(carry), 26'(constant));
    gated  = slope_adders(sum_high, sum_middle, carry_high);
    joined = slope_adders(direct[51:26], direct[25:0], carry_middle);
    upper  = slope_adders(gated[51:26], gated[25:0], joined[51:26]);
    return slope_adders(joined[25:0], upper[51:26], upper[25:0]);
  endfunction

  // the slope's rounding shift, picked one-hot by size
  function automatic logic signed [14:0] slope_shift(input logic [24:0] scaled, input logic [3:0] slope);
    return (slope[0] ? scaled[16:2] : 15'd0) | (slope[1] ? scaled[19:5] : 15'd0)
         | (slope[2] ? scaled[20:6] : 15'd0) | (slope[3] ? scaled[24:10] : 15'd0);
  endfunction

  // The carry of each slope is resolved by a parallel prefix whose levels
  // carry keep, because synthesis otherwise maps the sum into a ripple
  // that the wires to the lanes cannot afford.
  localparam int SCALED = 25;
  localparam int PREFIX = 5;

  logic [51:0]       slope_word [2];
  logic [SCALED-1:0] scaled [2];

  assign slope_word[0] = slope_words(gradient_h_sum_q, gradient_h_carry_q, scale_w_q, slope_constant_w_q);
  assign slope_word[1] = slope_words(gradient_v_sum_q, gradient_v_carry_q, scale_h_q, slope_constant_h_q);

  for (genvar n = 0; n < 2; n++) begin : g_slope
    for (genvar level = 0; level <= PREFIX; level++) begin : g_prefix
      (* keep *) logic [SCALED-1:0] carry_generate;
      (* keep *) logic [SCALED-1:0] carry_propagate;

      if (level == 0) begin : g_bits
        assign carry_generate  = slope_word[n][50:26] & slope_word[n][24:0];
        assign carry_propagate = slope_word[n][50:26] ^ slope_word[n][24:0];
      end else begin : g_merge
        for (genvar i = 0; i < SCALED; i++) begin : g_bit
          localparam int LOW = ((i >> (level - 1)) << (level - 1)) - 1;

          if (((i >> (level - 1)) & 1) == 1) begin : g_join
            assign carry_generate[i]  = g_prefix[level-1].carry_generate[i]
                                      | (g_prefix[level-1].carry_propagate[i] & g_prefix[level-1].carry_generate[LOW]);
            assign carry_propagate[i] = g_prefix[level-1].carry_propagate[i]
                                      & g_prefix[level-1].carry_propagate[LOW];
          end else begin : g_pass
            assign carry_generate[i]  = g_prefix[level-1].carry_generate[i];
            assign carry_propagate[i] = g_prefix[level-1].carry_propagate[i];
          end
        end
      end
    end

    assign scaled[n] = g_prefix[0].carry_propagate ^ {g_prefix[PREFIX].carry_generate[SCALED-2:0], 1'b0};
  end

  // ----------------------------------------------------------------
  // Stage C registers
  // ----------------------------------------------------------------
  logic [11:0]        dc_first_next;
  logic [11:0]        dc_second_next;
  logic signed [14:0] plane_b_next;
  logic signed [14:0] plane_c_next;

  assign dc_first_next  = chroma_q ? {chroma_dc_q[0], 2'b00} : {dc, 2'b00};
  assign dc_second_next = chroma_q ? {chroma_dc_q[1], 2'b00} : {dc, 2'b00};
  assign plane_b_next   = slope_shift(scaled[0], slope_w_q);
  assign plane_c_next   = slope_shift(scaled[1], slope_h_q);

  always_ff @(posedge clk) begin
    plane_extra_q <= $signed({5'd0, plane_a_b_q, 4'd0}) + 20'sd16;
    parity_q      <= parity_b_q;
  end

  // Each bit of these reaches nine partial-product rows in every lane, so
  // they are registered once for each group of lanes. Every copy is a
  // register of its own, so that synthesis keeps them apart.
  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    (* keep *) logic [11:0] dc_first_copy;
    (* keep *) logic [11:0] dc_second_copy;
    (* keep *) logic [14:0] plane_b_copy;
    (* keep *) logic [14:0] plane_c_copy;

    always_ff @(posedge clk) begin
      dc_first_copy  <= dc_first_next;
      dc_second_copy <= dc_second_next;
      plane_b_copy   <= plane_b_next;
      plane_c_copy   <= plane_c_next;
    end

    assign dc_first_q[g*12 +: 12]  = dc_first_copy;
    assign dc_second_q[g*12 +: 12] = dc_second_copy;
    assign plane_b_q[g*15 +: 15]   = plane_b_copy;
    assign plane_c_q[g*15 +: 15]   = plane_c_copy;
  end

endmodule
