// ==================================================================
// ipred_angle.sv
// Mode tables, beat order, tap positions and lane weights
// ==================================================================

module ipred_angle
  import ipred_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  credit,
  input  picture_t              picture,

  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  block_t                blk,

  // issue cycle
  output logic                  take,
  output logic                  issue_final,

  // shift stage
  output logic [8:0]               span_shift,
  output logic [SPAN_COPIES*8-1:0] span_select,
  output logic [ROW_COPIES*7-1:0]  row_shift,
  output logic signed [9:0]     issue_base,
  output logic                  issue_depth10,
  output logic [3:0]            s0_kind,
  output logic [1:0]            s0_dc_mode,
  output logic [2:0]            s0_format,
  output logic [2:0]            s0_log2_w,
  output logic [2:0]            s0_log2_h,
  output logic                  s0_left_avail,
  output logic                  s0_above_avail,
  output logic                  s0_corner_avail,
  output logic                  s0_depth10,
  output logic                  s0_const_filtered,
  output logic [3:0]            s0_filter,
  output logic [1:0]            s0_row_kind,
  output logic                  s0_doubled,
  output logic signed [8:0]     s0_top_end,
  output logic signed [8:0]     s0_left_end,
  output logic [6:0]            s0_double_width,
  output logic [1:0]            s0_strength_top,
  output logic [1:0]            s0_strength_left,
  output logic                  s0_upsample_top,
  output logic                  s0_upsample_left,
  output logic                  s0_corner_filter,

  // filter stage
  output logic [5:0]            s1_row_first,
  output logic [3:0]            s1_kind,
  output logic [2:0]            s1_log2_w,

  // tap select stage
  output logic [LANES*6-1:0]    s2_offset0,
  output logic [LANES*6-1:0]    s2_offset1,

  // products stage
  output logic                  s3_valid,
  output logic                  s3_last,
  output logic                  s3_final,
  output logic [LANES-1:0]      s3_write,
  output logic [LANES*10-1:0]   s3_weight0,
  output logic [LANES*10-1:0]   s3_weight1,
  output logic [LANES*10-1:0]   s3_weight2,
  output logic [LANES*10-1:0]   s3_weight3,
  output logic [LANES*2-1:0]    s3_row_select,
  output logic [LANES*2-1:0]    s3_constant_select,
  output logic [LANES*10-1:0]   s3_cross,
  output logic                  s3_use_top_right,
  output logic                  s3_use_plane,
  output logic                  s3_use_cross,
  output logic [3:0]            s3_right_shift,
  output logic                  s3_round,
  output logic                  s3_depth10
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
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

  localparam logic [3:0] FILTER_RAW         = 4'd0;
  localparam logic [3:0] FILTER_SMOOTH      = 4'd1;
  localparam logic [3:0] FILTER_STRONG      = 4'd2;
  localparam logic [3:0] FILTER_SUM         = 4'd3;
  localparam logic [3:0] FILTER_H264        = 4'd4;
  localparam logic [3:0] FILTER_AV1         = 4'd5;
  localparam logic [3:0] FILTER_DOUBLE      = 4'd6;
  localparam logic [3:0] FILTER_DOUBLE_H264 = 4'd7;
  localparam logic [3:0] FILTER_UPSAMPLE    = 4'd8;

  localparam logic [1:0] ROW_RAW    = 2'd0;
  localparam logic [1:0] ROW_SMOOTH = 2'd1;
  localparam logic [1:0] ROW_STRONG = 2'd2;
  localparam logic [1:0] ROW_H264   = 2'd3;

  localparam logic [1:0] DC_SQUARE = 2'd0;
  localparam logic [1:0] DC_AVAIL  = 2'd1;
  localparam logic [1:0] DC_AV1    = 2'd2;
  localparam logic [1:0] DC_CHROMA = 2'd3;

  localparam logic [2:0] SHAPE_A         = 3'd0;
  localparam logic [2:0] SHAPE_L         = 3'd1;
  localparam logic [2:0] SHAPE_ZONE2     = 3'd2;
  localparam logic [2:0] SHAPE_NEAR      = 3'd3;
  localparam logic [2:0] SHAPE_TWO_SIDED = 3'd4;
  localparam logic [2:0] SHAPE_MAIN_V    = 3'd5;
  localparam logic [2:0] SHAPE_MAIN_H    = 3'd6;

  // ----------------------------------------------------------------
  // Block parameters
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [2:0]         format;
    logic               depth10;
    logic               luma;
    logic [2:0]         log2_w;
    logic [2:0]         log2_h;
    logic [3:0]         kind;
    logic [3:0]         filter;
    logic [1:0]         row_kind;
    logic [1:0]         dc_mode;
    logic [2:0]         shape;
    logic signed [20:0] a_start;
    logic signed [20:0] a_step_x;
    logic signed [20:0] a_step_y;
    logic signed [20:0] l_start;
    logic signed [20:0] l_step_x;
    logic signed [20:0] l_step_y;
    logic signed [20:0] b1_delta;
    logic               a_invert;
    logic               l_invert;
    logic signed [2:0]  a_next;
    logic signed [2:0]  l_next;
    logic               a_double;
    logic               l_double;
    logic               doubled;
    logic               high_clamp;
    logic               low_clamp;
    logic signed [9:0]  high_limit;
    logic signed [9:0]  high_value;
    logic signed [9:0]  low_limit;
    logic signed [9:0]  low_value;
    logic [12:0]        inverse;
    logic [2:0]         column_code;
    logic               split_floor;
    logic signed [8:0]  top_end;
    logic signed [8:0]  left_end;
    logic [6:0]         double_width;
    logic [1:0]         strength_top;
    logic [1:0]         strength_left;
    logic               upsample_top;
    logic               upsample_left;
    logic               corner_filter;
    logic               left_avail;
    logic               above_avail;
    logic               corner_avail;
    logic               const_filtered;
    logic [1:0]         rom_x;
    logic [1:0]         rom_y;
  } params_t;

  // ----------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------
  function automatic logic signed [6:0] hevc_angle(input logic [5:0] mode);
    case (mode)
      6'd2, 6'd34:  hevc_angle = 7'sd32;
      6'd3, 6'd33:  hevc_angle = 7'sd26;
      6'd4, 6'd32:  hevc_angle = 7'sd21;
      6'd5, 6'd31:  hevc_angle = 7'sd17;
      6'd6, 6'd30:  hevc_angle = 7'sd13;
      6'd7, 6'd29:  hevc_angle = 7'sd9;
      6'd8, 6'd28:  hevc_angle = 7'sd5;
      6'd9, 6'd27:  hevc_angle = 7'sd2;
      6'd11, 6'd25: hevc_angle = -7'sd2;
      6'd12, 6'd24: hevc_angle = -7'sd5;
      6'd13, 6'd23: hevc_angle = -7'sd9;
      6'd14, 6'd22: hevc_angle = -7'sd13;
      6'd15, 6'd21: hevc_angle = -7'sd17;
      6'd16, 6'd20: hevc_angle = -7'sd21;
      6'd17, 6'd19: hevc_angle = -7'sd26;
      6'd18:        hevc_angle = -7'sd32;
      default:      hevc_angle = 7'sd0;
    endcase
  endfunction

  function automatic logic [12:0] hevc_inverse(input logic [5:0] mode);
    case (mode)
      6'd11, 6'd25: hevc_inverse = 13'd4096;
      6'd12, 6'd24: hevc_inverse = 13'd1638;
      6'd13, 6'd23: hevc_inverse = 13'd910;
      6'd14, 6'd22: hevc_inverse = 13'd630;
      6'd15, 6'd21: hevc_inverse = 13'd482;
      6'd16, 6'd20: hevc_inverse = 13'd390;
      6'd17, 6'd19: hevc_inverse = 13'd315;
      6'd18:        hevc_inverse = 13'd256;
      default:      hevc_inverse = 13'd0;
    endcase
  endfunction

  // intraPredAngle of the horizontal modes with a projected side, 11 to 17
  function automatic logic signed [6:0] column_angle(input logic [2:0] code);
    case (code)
      3'd0:    column_angle = -7'sd2;
      3'd1:    column_angle = -7'sd5;
      3'd2:    column_angle = -7'sd9;
      3'd3:    column_angle = -7'sd13;
      3'd4:    column_angle = -7'sd17;
      3'd5:    column_angle = -7'sd21;
      default: column_angle = -7'sd26;
    endcase
  endfunction

  function automatic logic [12:0] column_inverse(input logic [2:0] code);
    case (code)
      3'd0:    column_inverse = 13'd4096;
      3'd1:    column_inverse = 13'd1638;
      3'd2:    column_inverse = 13'd910;
      3'd3:    column_inverse = 13'd630;
      3'd4:    column_inverse = 13'd482;
      3'd5:    column_inverse = 13'd390;
      default: column_inverse = 13'd315;
    endcase
  endfunction

  // Projection term of a column, evaluated on constants only
  function automatic logic signed [20:0] column_term(input logic [2:0] code, input int column);
    int index;
    if (code == 3'd7) begin
      column_term = 21'sd0;
    end else begin
      index = ((column + 1) * int'(column_angle(code))) >>> 5;
      column_term = 21'(-index * int'(column_inverse(code)));
    end
  endfunction

  // Projected-side term of row y against row 0 in the vertical modes, on constants only
  function automatic logic signed [20:0] row_term(input logic [5:0] mode, input int row);
    int angle;
    int steps;
    angle = int'(hevc_angle(mode));
    steps = (((row + 1) * angle) >>> 5) - (angle >>> 5);
    row_term = 21'(steps * int'(hevc_inverse(mode)));
  endfunction

  function automatic logic [9:0] av1_derivative(input logic [7:0] angle);
    case (angle)
      8'd3:    av1_derivative = 10'd1023;
      8'd6:    av1_derivative = 10'd547;
      8'd9:    av1_derivative = 10'd372;
      8'd14:   av1_derivative = 10'd273;
      8'd17:   av1_derivative = 10'd215;
      8'd20:   av1_derivative = 10'd178;
      8'd23:   av1_derivative = 10'd151;
      8'd26:   av1_derivative = 10'd132;
      8'd29:   av1_derivative = 10'd116;
      8'd32:   av1_derivative = 10'd102;
      8'd36:   av1_derivative = 10'd90;
      8'd39:   av1_derivative = 10'd80;
      8'd42:   av1_derivative = 10'd71;
      8'd45:   av1_derivative = 10'd64;
      8'd48:   av1_derivative = 10'd57;
      8'd51:   av1_derivative = 10'd51;
      8'd54:   av1_derivative = 10'd45;
      8'd58:   av1_derivative = 10'd40;
      8'd61:   av1_derivative = 10'd35;
      8'd64:   av1_derivative = 10'd31;
      8'd67:   av1_derivative = 10'd27;
      8'd70:   av1_derivative = 10'd23;
      8'd73:   av1_derivative = 10'd19;
      8'd76:   av1_derivative = 10'd15;
      8'd81:   av1_derivative = 10'd11;
      8'd84:   av1_derivative = 10'd7;
      8'd87:   av1_derivative = 10'd3;
      default: av1_derivative = 10'd0;
    endcase
  endfunction

  function automatic logic [1:0] av1_strength(input logic [7:0] size, input logic smooth, input logic [7:0] d);
    logic [1:0] s;
    s = 2'd0;
    if (!smooth) begin
      if (size <= 8'd8) begin
        if (d >= 8'd56) s = 2'd1;
      end else if (size <= 8'd16) begin
        if (d >= 8'd40) s = 2'd1;
      end else if (size <= 8'd24) begin
        if (d >= 8'd8)  s = 2'd1;
        if (d >= 8'd16) s = 2'd2;
        if (d >= 8'd32) s = 2'd3;
      end else if (size <= 8'd32) begin
        if (d >= 8'd1)  s = 2'd1;
        if (d >= 8'd4)  s = 2'd2;
        if (d >= 8'd32) s = 2'd3;
      end else begin
        if (d >= 8'd1)  s = 2'd3;
      end
    end else begin
      if (size <= 8'd8) begin
        if (d >= 8'd40) s = 2'd1;
        if (d >= 8'd64) s = 2'd2;
      end else if (size <= 8'd16) begin
        if (d >= 8'd20) s = 2'd1;
        if (d >= 8'd48) s = 2'd2;
      end else if (size <= 8'd24) begin
        if (d >= 8'd4)  s = 2'd3;
      end else begin
        if (d >= 8'd1)  s = 2'd3;
      end
    end
    av1_strength = s;
  endfunction

  function automatic logic av1_upsample(input logic [7:0] size, input logic smooth, input logic [7:0] d);
    if (d == 8'd0 || d >= 8'd40) begin
      av1_upsample = 1'b0;
    end else if (smooth) begin
      av1_upsample = size <= 8'd8;
    end else begin
      av1_upsample = size <= 8'd16;
    end
  endfunction

  // AV1 angle, its distances from the axes and the four derivatives, as
  // one table over mode and delta, so the block decode adds nothing here
  typedef struct packed {
    logic signed [9:0] angle;
    logic [7:0]        delta_top;
    logic [7:0]        delta_left;
    logic [9:0]        dx_near;
    logic [9:0]        dy_far;
    logic [9:0]        dx_zone2;
    logic [9:0]        dy_zone2;
  } av1_geometry_t;

  function automatic logic signed [9:0] av1_base(input int mode);
    case (mode)
      1:       av1_base = 10'sd90;
      2:       av1_base = 10'sd180;
      3:       av1_base = 10'sd45;
      4:       av1_base = 10'sd135;
      5:       av1_base = 10'sd113;
      6:       av1_base = 10'sd157;
      7:       av1_base = 10'sd203;
      8:       av1_base = 10'sd67;
      default: av1_base = 10'sd0;
    endcase
  endfunction

  function automatic av1_geometry_t av1_entry(input int mode, input int delta);
    av1_geometry_t g;
    g.angle      = av1_base(mode) + 10'sd3 * 10'(delta);
    g.delta_top  = (g.angle >= 10'sd90) ? 8'(g.angle - 10'sd90) : 8'(10'sd90 - g.angle);
    g.delta_left = (g.angle >= 10'sd180) ? 8'(g.angle - 10'sd180) : 8'(10'sd180 - g.angle);
    g.dx_near    = av1_derivative(8'(g.angle));
    g.dy_far     = av1_derivative(8'(10'sd270 - g.angle));
    g.dx_zone2   = av1_derivative(8'(10'sd180 - g.angle));
    g.dy_zone2   = av1_derivative(8'(g.angle - 10'sd90));
    return g;
  endfunction

  function automatic av1_geometry_t av1_geometry(input logic [5:0] mode, input logic [2:0] delta);
    av1_geometry_t g;
    logic          directional;
    directional = (mode >= 6'd1) && (mode <= 6'd8);
    g = '0;
    for (int m = 0; m <= 8; m++) begin
      for (int d = -4; d <= 3; d++) begin
        if (((m == 0) ? !directional : (mode == 6'(m))) && delta == 3'(d)) begin
          g = av1_entry(m, d);
        end
      end
    end
    return g;
  endfunction

  // AVS2 direction as multiplier and shift, dx/dy for the top and dy/dx for the left
  function automatic logic [10:0] avs2_top(input logic [5:0] mode);
    logic [6:0] m;
    logic [3:0] s;
    case (mode)
      6'd3, 6'd21, 6'd27: begin m = 7'd11; s = 4'd2; end
      6'd4, 6'd20, 6'd28: begin m = 7'd2;  s = 4'd0; end
      6'd5, 6'd19, 6'd29: begin m = 7'd11; s = 4'd3; end
      6'd6, 6'd18, 6'd30: begin m = 7'd1;  s = 4'd0; end
      6'd7, 6'd17, 6'd31: begin m = 7'd93; s = 4'd7; end
      6'd8, 6'd16, 6'd32: begin m = 7'd1;  s = 4'd1; end
      6'd9, 6'd15:        begin m = 7'd93; s = 4'd8; end
      6'd10, 6'd14:       begin m = 7'd1;  s = 4'd2; end
      6'd11, 6'd13:       begin m = 7'd1;  s = 4'd3; end
      6'd22, 6'd26:       begin m = 7'd4;  s = 4'd0; end
      6'd23, 6'd25:       begin m = 7'd8;  s = 4'd0; end
      default:            begin m = 7'd0;  s = 4'd0; end
    endcase
    avs2_top = {m, s};
  endfunction

  function automatic logic [10:0] avs2_left(input logic [5:0] mode);
    logic [6:0] m;
    logic [3:0] s;
    case (mode)
      6'd3, 6'd21, 6'd27: begin m = 7'd93; s = 4'd8; end
      6'd4, 6'd20, 6'd28: begin m = 7'd1;  s = 4'd1; end
      6'd5, 6'd19, 6'd29: begin m = 7'd93; s = 4'd7; end
      6'd6, 6'd18, 6'd30: begin m = 7'd1;  s = 4'd0; end
      6'd7, 6'd17, 6'd31: begin m = 7'd11; s = 4'd3; end
      6'd8, 6'd16, 6'd32: begin m = 7'd2;  s = 4'd0; end
      6'd9, 6'd15:        begin m = 7'd11; s = 4'd2; end
      6'd10, 6'd14:       begin m = 7'd4;  s = 4'd0; end
      6'd11, 6'd13:       begin m = 7'd8;  s = 4'd0; end
      6'd22, 6'd26:       begin m = 7'd1;  s = 4'd2; end
      6'd23, 6'd25:       begin m = 7'd1;  s = 4'd3; end
      default:            begin m = 7'd0;  s = 4'd0; end
    endcase
    avs2_left = {m, s};
  endfunction

  function automatic logic signed [20:0] avs2_slope(input logic [10:0] entry);
    avs2_slope = 21'({14'd0, entry[10:4]} << (4'd8 - entry[3:0]));
  endfunction

  function automatic logic [7:0] smooth_weight(input logic [2:0] size, input logic [5:0] index);
    case ({size, index})
      {3'd2, 6'd0}: smooth_weight = 8'd255;
      {3'd2, 6'd1}: smooth_weight = 8'd149;
      {3'd2, 6'd2}: smooth_weight = 8'd85;
      {3'd2, 6'd3}: smooth_weight = 8'd64;
      {3'd3, 6'd0}: smooth_weight = 8'd255;
      {3'd3, 6'd1}: smooth_weight = 8'd197;
      {3'd3, 6'd2}: smooth_weight = 8'd146;
      {3'd3, 6'd3}: smooth_weight = 8'd105;
      {3'd3, 6'd4}: smooth_weight = 8'd73;
      {3'd3, 6'd5}: smooth_weight = 8'd50;
      {3'd3, 6'd6}: smooth_weight = 8'd37;
      {3'd3, 6'd7}: smooth_weight = 8'd32;
      {3'd4, 6'd0}: smooth_weight = 8'd255;
      {3'd4, 6'd1}: smooth_weight = 8'd225;
      {3'd4, 6'd2}: smooth_weight = 8'd196;
      {3'd4, 6'd3}: smooth_weight = 8'd170;
      {3'd4, 6'd4}: smooth_weight = 8'd145;
      {3'd4, 6'd5}: smooth_weight = 8'd123;
      {3'd4, 6'd6}: smooth_weight = 8'd102;
      {3'd4, 6'd7}: smooth_weight = 8'd84;
      {3'd4, 6'd8}: smooth_weight = 8'd68;
      {3'd4, 6'd9}: smooth_weight = 8'd54;
      {3'd4, 6'd10}: smooth_weight = 8'd43;
      {3'd4, 6'd11}: smooth_weight = 8'd33;
      {3'd4, 6'd12}: smooth_weight = 8'd26;
      {3'd4, 6'd13}: smooth_weight = 8'd20;
      {3'd4, 6'd14}: smooth_weight = 8'd17;
      {3'd4, 6'd15}: smooth_weight = 8'd16;
      {3'd5, 6'd0}: smooth_weight = 8'd255;
      {3'd5, 6'd1}: smooth_weight = 8'd240;
      {3'd5, 6'd2}: smooth_weight = 8'd225;
      {3'd5, 6'd3}: smooth_weight = 8'd210;
      {3'd5, 6'd4}: smooth_weight = 8'd196;
      {3'd5, 6'd5}: smooth_weight = 8'd182;
      {3'd5, 6'd6}: smooth_weight = 8'd169;
      {3'd5, 6'd7}: smooth_weight = 8'd157;
      {3'd5, 6'd8}: smooth_weight = 8'd145;
      {3'd5, 6'd9}: smooth_weight = 8'd133;
      {3'd5, 6'd10}: smooth_weight = 8'd122;
      {3'd5, 6'd11}: smooth_weight = 8'd111;
      {3'd5, 6'd12}: smooth_weight = 8'd101;
      {3'd5, 6'd13}: smooth_weight = 8'd92;
      {3'd5, 6'd14}: smooth_weight = 8'd83;
      {3'd5, 6'd15}: smooth_weight = 8'd74;
      {3'd5, 6'd16}: smooth_weight = 8'd66;
      {3'd5, 6'd17}: smooth_weight = 8'd59;
      {3'd5, 6'd18}: smooth_weight = 8'd52;
      {3'd5, 6'd19}: smooth_weight = 8'd45;
      {3'd5, 6'd20}: smooth_weight = 8'd39;
      {3'd5, 6'd21}: smooth_weight = 8'd34;
      {3'd5, 6'd22}: smooth_weight = 8'd29;
      {3'd5, 6'd23}: smooth_weight = 8'd25;
      {3'd5, 6'd24}: smooth_weight = 8'd21;
      {3'd5, 6'd25}: smooth_weight = 8'd17;
      {3'd5, 6'd26}: smooth_weight = 8'd14;
      {3'd5, 6'd27}: smooth_weight = 8'd12;
      {3'd5, 6'd28}: smooth_weight = 8'd10;
      {3'd5, 6'd29}: smooth_weight = 8'd9;
      {3'd5, 6'd30}: smooth_weight = 8'd8;
      {3'd5, 6'd31}: smooth_weight = 8'd8;
      {3'd6, 6'd0}: smooth_weight = 8'd255;
      {3'd6, 6'd1}: smooth_weight = 8'd248;
      {3'd6, 6'd2}: smooth_weight = 8'd240;
      {3'd6, 6'd3}: smooth_weight = 8'd233;
      {3'd6, 6'd4}: smooth_weight = 8'd225;
      {3'd6, 6'd5}: smooth_weight = 8'd218;
      {3'd6, 6'd6}: smooth_weight = 8'd210;
      {3'd6, 6'd7}: smooth_weight = 8'd203;
      {3'd6, 6'd8}: smooth_weight = 8'd196;
      {3'd6, 6'd9}: smooth_weight = 8'd189;
      {3'd6, 6'd10}: smooth_weight = 8'd182;
      {3'd6, 6'd11}: smooth_weight = 8'd176;
      {3'd6, 6'd12}: smooth_weight = 8'd169;
      {3'd6, 6'd13}: smooth_weight = 8'd163;
      {3'd6, 6'd14}: smooth_weight = 8'd156;
      {3'd6, 6'd15}: smooth_weight = 8'd150;
      {3'd6, 6'd16}: smooth_weight = 8'd144;
      {3'd6, 6'd17}: smooth_weight = 8'd138;
      {3'd6, 6'd18}: smooth_weight = 8'd133;
      {3'd6, 6'd19}: smooth_weight = 8'd127;
      {3'd6, 6'd20}: smooth_weight = 8'd121;
      {3'd6, 6'd21}: smooth_weight = 8'd116;
      {3'd6, 6'd22}: smooth_weight = 8'd111;
      {3'd6, 6'd23}: smooth_weight = 8'd106;
      {3'd6, 6'd24}: smooth_weight = 8'd101;
      {3'd6, 6'd25}: smooth_weight = 8'd96;
      {3'd6, 6'd26}: smooth_weight = 8'd91;
      {3'd6, 6'd27}: smooth_weight = 8'd86;
      {3'd6, 6'd28}: smooth_weight = 8'd82;
      {3'd6, 6'd29}: smooth_weight = 8'd77;
      {3'd6, 6'd30}: smooth_weight = 8'd73;
      {3'd6, 6'd31}: smooth_weight = 8'd69;
      {3'd6, 6'd32}: smooth_weight = 8'd65;
      {3'd6, 6'd33}: smooth_weight = 8'd61;
      {3'd6, 6'd34}: smooth_weight = 8'd57;
      {3'd6, 6'd35}: smooth_weight = 8'd54;
      {3'd6, 6'd36}: smooth_weight = 8'd50;
      {3'd6, 6'd37}: smooth_weight = 8'd47;
      {3'd6, 6'd38}: smooth_weight = 8'd44;
      {3'd6, 6'd39}: smooth_weight = 8'd41;
      {3'd6, 6'd40}: smooth_weight = 8'd38;
      {3'd6, 6'd41}: smooth_weight = 8'd35;
      {3'd6, 6'd42}: smooth_weight = 8'd32;
      {3'd6, 6'd43}: smooth_weight = 8'd29;
      {3'd6, 6'd44}: smooth_weight = 8'd27;
      {3'd6, 6'd45}: smooth_weight = 8'd25;
      {3'd6, 6'd46}: smooth_weight = 8'd22;
      {3'd6, 6'd47}: smooth_weight = 8'd20;
      {3'd6, 6'd48}: smooth_weight = 8'd18;
      {3'd6, 6'd49}: smooth_weight = 8'd16;
      {3'd6, 6'd50}: smooth_weight = 8'd15;
      {3'd6, 6'd51}: smooth_weight = 8'd13;
      {3'd6, 6'd52}: smooth_weight = 8'd12;
      {3'd6, 6'd53}: smooth_weight = 8'd10;
      {3'd6, 6'd54}: smooth_weight = 8'd9;
      {3'd6, 6'd55}: smooth_weight = 8'd8;
      {3'd6, 6'd56}: smooth_weight = 8'd7;
      {3'd6, 6'd57}: smooth_weight = 8'd6;
      {3'd6, 6'd58}: smooth_weight = 8'd6;
      {3'd6, 6'd59}: smooth_weight = 8'd5;
      {3'd6, 6'd60}: smooth_weight = 8'd5;
      {3'd6, 6'd61}: smooth_weight = 8'd4;
      {3'd6, 6'd62}: smooth_weight = 8'd4;
      {3'd6, 6'd63}: smooth_weight = 8'd4;
      default: smooth_weight = 8'd0;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Decode of one block command
  // ----------------------------------------------------------------
  function automatic params_t decode(input picture_t pic, input block_t b);
    params_t            p;
    logic [7:0]         width;
    logic [7:0]         height;
    logic [7:0]         inside_width;
    logic [7:0]         inside_height;
    logic [7:0]         size_sum;
    logic signed [6:0]  angle;
    logic [12:0]        inverse;
    logic signed [9:0]  av1_angle;
    av1_geometry_t      geometry;
    logic [7:0]         delta_top;
    logic [7:0]         delta_left;
    logic [9:0]         dx;
    logic [9:0]         dy;
    logic signed [20:0] slope_top;
    logic signed [20:0] slope_left;
    logic [5:0]         mode;
    logic [6:0]         distance;
    logic [6:0]         threshold;
    logic signed [9:0]  two_n;

    width         = 8'd1 << b.log2_w;
    height        = 8'd1 << b.log2_h;
    inside_width  = {1'b0, b.inside_width, 2'b00};
    inside_height = {1'b0, b.inside_height, 2'b00};
    size_sum      = width + height;
    mode          = b.mode;
    two_n         = 10'sd2 <<< b.log2_w;

    p                = '0;
    p.format         = pic.format;
    p.depth10        = pic.depth10;
    p.luma           = (b.plane == 2'd0);
    p.log2_w         = b.log2_w;
    p.log2_h         = b.log2_h;
    p.kind           = KIND_ANGULAR;
    p.filter         = FILTER_RAW;
    p.row_kind       = ROW_RAW;
    p.dc_mode        = DC_AVAIL;
    p.shape          = SHAPE_A;
    p.a_start        = 21'sd256;
    p.a_step_x       = 21'sd256;
    p.a_next         = 3'sd1;
    p.l_next         = -3'sd1;
    p.top_end        = 9'(2 * width);
    p.left_end       = -9'(2 * height);
    p.double_width   = 7'(2 * width);
    p.left_avail     = b.left_avail;
    p.above_avail    = b.above_avail;
    p.corner_avail   = b.corner_avail;
    p.rom_x          = 2'd1;
    p.rom_y          = 2'd0;
    p.column_code    = 3'd7;

    if (b.pass) begin
      p.kind = KIND_ZERO;
    end else begin
      case (pic.format)

        // ------------------------------------------------------------
        FMT_HEVC: begin
          angle   = hevc_angle(mode);
          inverse = hevc_inverse(mode);
          p.dc_mode = DC_SQUARE;
          distance  = (mode > 6'd26) ? 7'(mode - 6'd26) : 7'(6'd26 - mode);
          if (((mode > 6'd10) ? 7'(mode - 6'd10) : 7'(6'd10 - mode)) < distance) begin
            distance = (mode > 6'd10) ? 7'(mode - 6'd10) : 7'(6'd10 - mode);
          end
          case (b.log2_w)
            3'd3:    threshold = 7'd7;
            3'd4:    threshold = 7'd1;
            default: threshold = 7'd0;
          endcase
          if (p.luma && mode != 6'd1 && b.log2_w != 3'd2 && distance > threshold) begin
            p.filter   = (pic.strong_smooth && b.log2_w == 3'd5) ? FILTER_STRONG : FILTER_SMOOTH;
            p.row_kind = (pic.strong_smooth && b.log2_w == 3'd5) ? ROW_STRONG : ROW_SMOOTH;
            p.const_filtered = 1'b1;
          end
          if (mode == 6'd0) begin
            p.kind = KIND_PLANAR;
          end else if (mode == 6'd1) begin
            p.kind = (p.luma && b.log2_w != 3'd5) ? KIND_DC_EDGE : KIND_DC;
          end else if (mode == 6'd10) begin
            p.kind = (p.luma && b.log2_w != 3'd5) ? KIND_EDGE_H : KIND_HORIZONTAL;
          end else if (mode == 6'd26) begin
            p.kind = (p.luma && b.log2_w != 3'd5) ? KIND_EDGE_V : KIND_ANGULAR;
          end else if (mode >= 6'd18) begin
            p.shape    = SHAPE_MAIN_V;
            p.a_start  = 21'sd256 + 21'(8 * angle);
            p.a_step_y = 21'(8 * angle);
            p.inverse  = inverse;
            p.l_start  = (angle < 0) ? 21'sd127 : 21'sd127 + 21'(inverse);
            p.l_step_x = 21'(inverse);
            p.l_invert = 1'b0;
            p.b1_delta = 21'(inverse);
          end else begin
            p.shape    = SHAPE_MAIN_H;
            p.a_start  = -21'sd1 - 21'(8 * angle);
            p.a_step_x = -21'(8 * angle);
            p.a_step_y = -21'sd256;
            p.a_invert = 1'b1;
            p.a_next   = -3'sd1;
            p.inverse  = inverse;
            p.l_start  = 21'sd128 - 21'(inverse);
            p.l_step_y = -21'(inverse);
            p.b1_delta = -21'(inverse);
            p.column_code = (mode >= 6'd11) ? 3'(mode - 6'd11) : 3'd7;
          end
        end

        // ------------------------------------------------------------
        FMT_AVS2: begin
          p.top_end  = 9'(two_n);
          p.left_end = -9'(two_n);
          slope_top  = avs2_slope(avs2_top(mode));
          slope_left = avs2_slope(avs2_left(mode));
          if (mode == 6'd0) begin
            p.kind = KIND_DC;
          end else if (mode == 6'd1) begin
            p.kind = KIND_PLANE;
          end else if (mode == 6'd2) begin
            p.kind = KIND_BILINEAR;
          end else if (mode == 6'd12) begin
            p.kind = KIND_ANGULAR;
          end else if (mode == 6'd24) begin
            p.kind = KIND_HORIZONTAL;
          end else begin
            p.filter = FILTER_SUM;
            if (mode < 6'd12) begin
              p.a_start    = 21'sd256 + slope_top;
              p.a_step_y   = slope_top;
              p.high_clamp = 1'b1;
              p.high_limit = two_n + 10'sd1;
              p.high_value = two_n + 10'sd1;
            end else if (mode > 6'd24) begin
              p.shape     = SHAPE_L;
              p.l_start   = -21'sd1 - slope_left;
              p.l_step_x  = -slope_left;
              p.l_step_y  = -21'sd256;
              p.l_invert  = 1'b1;
              p.low_clamp = 1'b1;
              p.low_limit = -two_n - 10'sd1;
              p.low_value = -two_n - 10'sd1;
            end else begin
              p.shape       = SHAPE_TWO_SIDED;
              p.split_floor = 1'b1;
              p.a_start     = slope_top;
              p.a_step_y    = slope_top;
              p.a_next      = -3'sd1;
              p.l_start     = slope_left - 21'sd256;
              p.l_step_x    = slope_left;
              p.l_step_y    = -21'sd256;
              p.l_next      = 3'sd1;
            end
          end
        end

        // ------------------------------------------------------------
        FMT_VP9, FMT_H264: begin
          p.top_end  = 9'(two_n);
          p.left_end = -9'(height);
          if (pic.format == FMT_H264 && !p.luma) begin
            p.top_end  = 9'sd16;
            p.left_end = -9'sd8;
            case (mode[1:0])
              2'd0: begin p.kind = KIND_DC; p.dc_mode = DC_CHROMA; end
              2'd1: p.kind = KIND_HORIZONTAL;
              2'd2: p.kind = KIND_ANGULAR;
              default: p.kind = KIND_PLANE;
            endcase
          end else if (pic.format == FMT_H264 && b.log2_w == 3'd4) begin
            case (mode[1:0])
              2'd0: p.kind = KIND_ANGULAR;
              2'd1: p.kind = KIND_HORIZONTAL;
              2'd2: p.kind = KIND_DC;
              default: p.kind = KIND_PLANE;
            endcase
          end else if (pic.format == FMT_H264 && mode < 6'd3) begin
            case (mode[1:0])
              2'd0: p.kind = KIND_ANGULAR;
              2'd1: p.kind = KIND_HORIZONTAL;
              default: p.kind = KIND_DC;
            endcase
            if (b.log2_w == 3'd3) begin
              p.filter   = FILTER_H264;
              p.row_kind = ROW_H264;
              p.top_end  = 9'sd16;
              p.left_end = -9'sd8;
            end
          end else if (pic.format == FMT_VP9 && (mode < 6'd3 || mode == 6'd9)) begin
            case (mode)
              6'd0:    p.kind = KIND_DC;
              6'd1:    p.kind = KIND_ANGULAR;
              6'd2:    p.kind = KIND_HORIZONTAL;
              default: p.kind = KIND_TRUE_MOTION;
            endcase
          end else begin
            // directional modes read one entry of the doubled array
            p.doubled  = 1'b1;
            p.filter   = (pic.format == FMT_H264 && b.log2_w == 3'd3) ? FILTER_DOUBLE_H264 : FILTER_DOUBLE;
            if (pic.format == FMT_H264 && b.log2_w == 3'd3) begin
              p.top_end  = 9'sd16;
              p.left_end = -9'sd8;
            end
            p.a_step_y = 21'sd0;
            case ((pic.format == FMT_VP9 && mode == 6'd7) ? 6'd8 :
                  (pic.format == FMT_VP9 && mode == 6'd8) ? 6'd7 : mode)
              6'd3: begin
                p.a_start  = 21'sd1024;
                p.a_step_x = 21'sd512;
                p.a_step_y = 21'sd512;
                if (pic.format == FMT_VP9) begin
                  p.high_clamp = 1'b1;
                  p.high_limit = two_n <<< 1;
                  p.high_value = (two_n <<< 1) + 10'sd1;
                end
              end
              6'd4: begin
                p.a_start  = 21'sd0;
                p.a_step_x = 21'sd512;
                p.a_step_y = -21'sd512;
              end
              6'd5: begin
                p.shape    = SHAPE_ZONE2;
                p.a_start  = 21'sd256;
                p.a_step_x = 21'sd512;
                p.a_step_y = -21'sd256;
                p.l_start  = 21'sd512;
                p.l_step_x = 21'sd1024;
                p.l_step_y = -21'sd512;
              end
              6'd6: begin
                p.shape    = SHAPE_NEAR;
                p.a_start  = -21'sd256;
                p.a_step_x = 21'sd256;
                p.a_step_y = -21'sd512;
                p.l_start  = -21'sd512;
                p.l_step_x = 21'sd512;
                p.l_step_y = -21'sd1024;
              end
              6'd7: begin
                p.a_start  = 21'sd768;
                p.a_step_x = 21'sd512;
                p.a_step_y = 21'sd256;
              end
              default: begin
                p.a_start   = -21'sd768;
                p.a_step_x  = -21'sd256;
                p.a_step_y  = -21'sd512;
                p.low_clamp = 1'b1;
                p.low_limit = -two_n - 10'sd1;
                p.low_value = -two_n - 10'sd1;
              end
            endcase
          end
        end

        // ------------------------------------------------------------
        default: begin
          p.dc_mode  = DC_AV1;
          p.top_end  = 9'(size_sum);
          p.left_end = -9'(size_sum);
          geometry   = av1_geometry(mode, b.angle_delta);
          av1_angle  = geometry.angle;
          delta_top  = geometry.delta_top;
          delta_left = geometry.delta_left;
          if (mode == 6'd0) begin
            p.kind = KIND_DC;
          end else if (mode == 6'd9) begin
            p.kind = KIND_SMOOTH;
          end else if (mode == 6'd10) begin
            p.kind = KIND_SMOOTH_V;
          end else if (mode == 6'd11) begin
            p.kind = KIND_SMOOTH_H;
          end else if (av1_angle == 10'sd180) begin
            p.kind = KIND_HORIZONTAL;
          end else if (av1_angle != 10'sd90) begin
            p.filter = FILTER_AV1;
            if (pic.edge_filter) begin
              p.corner_filter = (av1_angle > 10'sd90) && (av1_angle < 10'sd180) && (size_sum >= 8'd24);
              p.strength_top  = b.above_avail ? av1_strength(size_sum, b.smooth_nbr, delta_top) : 2'd0;
              p.strength_left = b.left_avail ? av1_strength(size_sum, b.smooth_nbr, delta_left) : 2'd0;
              p.upsample_top  = av1_upsample(size_sum, b.smooth_nbr, delta_top);
              p.upsample_left = av1_upsample(size_sum, b.smooth_nbr, delta_left);
            end
            p.top_end  = 9'(inside_width + ((av1_angle < 10'sd90) ? height : 8'd0));
            p.left_end = -9'(inside_height + ((av1_angle > 10'sd180) ? width : 8'd0));
            p.doubled  = p.upsample_top | p.upsample_left;
            if (p.doubled) begin
              p.filter = FILTER_UPSAMPLE;
            end
            if (av1_angle < 10'sd90) begin
              dx = geometry.dx_near;
              p.high_clamp = 1'b1;
              if (p.upsample_top) begin
                p.a_start    = 21'sd512 + 21'(8 * dx);
                p.a_step_x   = 21'sd512;
                p.a_step_y   = 21'(8 * dx);
                p.high_limit = 10'(2 * size_sum);
                p.high_value = 10'(2 * size_sum);
              end else begin
                p.a_start    = 21'sd256 + 21'(4 * dx);
                p.a_step_y   = 21'(4 * dx);
                p.high_limit = 10'(size_sum);
                p.high_value = 10'(size_sum);
              end
            end else if (av1_angle > 10'sd180) begin
              dy = geometry.dy_far;
              p.shape    = SHAPE_L;
              p.l_invert = 1'b1;
              if (p.upsample_left) begin
                p.l_start  = -21'sd257 - 21'(8 * dy);
                p.l_step_x = -21'(8 * dy);
                p.l_step_y = -21'sd512;
              end else begin
                p.l_start  = -21'sd1 - 21'(4 * dy);
                p.l_step_x = -21'(4 * dy);
                p.l_step_y = -21'sd256;
              end
            end else begin
              dx = geometry.dx_zone2;
              dy = geometry.dy_zone2;
              p.shape    = SHAPE_ZONE2;
              p.l_invert = 1'b1;
              if (p.upsample_top) begin
                p.a_start  = 21'sd512 - 21'(8 * dx);
                p.a_step_x = 21'sd512;
                p.a_step_y = -21'(8 * dx);
              end else begin
                p.a_start  = 21'sd256 - 21'(4 * dx);
                p.a_step_y = -21'(4 * dx);
                p.a_double = p.doubled;
                p.a_next   = p.doubled ? 3'sd2 : 3'sd1;
              end
              if (p.upsample_left) begin
                p.l_start  = -21'sd257 + 21'(8 * dy);
                p.l_step_x = 21'(8 * dy);
                p.l_step_y = -21'sd512;
              end else begin
                p.l_start  = -21'sd1 + 21'(4 * dy);
                p.l_step_x = 21'(4 * dy);
                p.l_step_y = -21'sd256;
                p.l_double = p.doubled;
                p.l_next   = p.doubled ? -3'sd2 : -3'sd1;
              end
            end
          end
        end
      endcase
    end

    // sign classes of the main slope, the key of the first-beat spans
    if (p.shape == SHAPE_L) begin
      p.rom_x = (p.l_step_x == 0) ? 2'd0 : (p.l_step_x > 0) ? 2'd1 : 2'd2;
      p.rom_y = (p.l_step_y == 0) ? 2'd0 : (p.l_step_y > 0) ? 2'd1 : 2'd2;
    end else begin
      p.rom_x = (p.a_step_x == 0) ? 2'd0 : (p.a_step_x > 0) ? 2'd1 : 2'd2;
      p.rom_y = (p.a_step_y == 0) ? 2'd0 : (p.a_step_y > 0) ? 2'd1 : 2'd2;
      if (p.split_floor) begin
        p.rom_x = 2'd1;
        p.rom_y = 2'd0;
      end
    end
    decode = p;
  endfunction

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------
  function automatic logic in_span(input logic signed [10:0] value);
    in_span = (value >= 11'sd0) && (value <= 11'sd39);
  endfunction

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value != 0 && value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  // Row of a lane from a one-hot choice of 16, 8 and 4 wide tiles
  function automatic logic signed [20:0] pick_row(input logic [2:0] select, input logic signed [20:0] wide,
                                                  input logic signed [20:0] middle, input logic signed [20:0] narrow);
    pick_row = ({21{select[0]}} & wide) | ({21{select[1]}} & middle) | ({21{select[2]}} & narrow);
  endfunction

  // Three operands to two, so that a sum of several takes one carry chain
  typedef struct packed {
    logic signed [20:0] sum;
    logic signed [20:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic signed [20:0] x, input logic signed [20:0] y,
                                     input logic signed [20:0] z);
    pair_t result;
    result.sum   = x ^ y ^ z;
    result.carry = ((x & y) | (x & z) | (y & z)) <<< 1;
    return result;
  endfunction

  typedef struct packed {
    logic signed [10:0] first;
    logic signed [10:0] second;
    logic [4:0]         fraction;
  } place_t;

  typedef struct packed {
    logic [5:0]         x0;
    logic [5:0]         y0;
    logic signed [20:0] a_value;
    logic signed [20:0] l_value;
  } beat_t;

  // AVS2 top candidate of the two-sided modes: whole part subtracted, fraction kept
  function automatic logic signed [20:0] split(input logic signed [20:0] u);
    split = $signed({13'd0, u[7:0]}) - $signed({u[20:8], 8'd0});
  endfunction

  // Side rules of a corner lane, one-hot from the shape
  typedef struct packed {
    logic a_only;
    logic a_from_corner;
    logic a_to_corner;
    logic l_only;
    logic two_sided;
    logic main_v;
    logic main_h;
  } corner_rule_t;

  function automatic corner_rule_t corner_rule(input logic [2:0] shape);
    corner_rule_t rule;
    rule.l_only        = (shape == SHAPE_L);
    rule.a_from_corner = (shape == SHAPE_ZONE2) || (shape == SHAPE_MAIN_V) || (shape == SHAPE_TWO_SIDED);
    rule.a_to_corner   = (shape == SHAPE_NEAR) || (shape == SHAPE_MAIN_H);
    rule.a_only        = !rule.l_only && !rule.a_from_corner && !rule.a_to_corner;
    rule.two_sided     = (shape == SHAPE_TWO_SIDED);
    rule.main_v        = (shape == SHAPE_MAIN_V);
    rule.main_h        = (shape == SHAPE_MAIN_H);
    return rule;
  endfunction

  // Taps of a corner lane. Corners are never half-sample odd, and their
  // side distance counts from the corner itself.
  function automatic place_t place(
    input corner_rule_t       rule,
    input logic signed [20:0] pa,
    input logic signed [20:0] pl,
    input logic signed [20:0] pb,
    input logic               a_invert,
    input logic               l_invert,
    input logic               a_double,
    input logic               l_double,
    input logic signed [2:0]  a_next,
    input logic signed [2:0]  l_next,
    input logic               high_clamp,
    input logic signed [10:0] high_limit,
    input logic signed [10:0] high_value,
    input logic               low_clamp,
    input logic signed [10:0] low_limit,
    input logic signed [10:0] low_value
  );
    logic signed [12:0] whole_a;
    logic signed [12:0] whole_l;
    logic signed [12:0] whole_b;
    logic signed [10:0] tap_a;
    logic signed [10:0] tap_l;
    logic signed [10:0] next_a;
    logic signed [10:0] next_l;
    logic [4:0]         fraction_a;
    logic [4:0]         fraction_l;
    logic               use_a;
    logic               main;
    logic               second_a;
    logic               high;
    logic               low;
    logic signed [12:0] side_distance;
    logic signed [11:0] clamp_distance;
    place_t             q;

    whole_a    = pa >>> 8;
    whole_l    = pl >>> 8;
    whole_b    = pb >>> 8;
    fraction_a = pa[7:3] ^ {5{a_invert}};
    fraction_l = pl[7:3] ^ {5{l_invert}};
    tap_a      = a_double ? {whole_a[9:0], 1'b0} : 11'(whole_a);
    tap_l      = l_double ? {whole_l[9:0], 1'b0} : 11'(whole_l);
    next_a     = tap_a + 11'(a_next);
    next_l     = tap_l + 11'(l_next);
    main       = rule.main_v || rule.main_h;

    side_distance = rule.two_sided ? whole_l : whole_a;

    use_a = rule.a_only || (rule.a_from_corner && side_distance >= 13'sd0)
         || (rule.a_to_corner && side_distance <= 13'sd0);

    // HEVC main reference extended by the projected side
    second_a = rule.main_v ? (side_distance >= -13'sd1) : rule.main_h ? (side_distance <= 13'sd1) : use_a;

    // Clamps come only with one-sided shapes, and never both in one block,
    // so the side is known from the shape.
    q.first        = use_a ? tap_a : tap_l;
    clamp_distance = (rule.l_only ? 12'(tap_l) : 12'(tap_a)) - 12'(high_clamp ? high_limit : low_limit);
    high           = high_clamp && (clamp_distance >= 12'sd0);
    low            = low_clamp && (clamp_distance <= 12'sd0);

    q.second   = second_a ? next_a : main ? 11'(whole_b) : next_l;
    q.fraction = (use_a || main) ? fraction_a : fraction_l;
    if (high) begin
      q.first    = high_value;
      q.second   = high_value + 11'sd1;
      q.fraction = 5'd0;
    end
    if (low) begin
      q.first    = low_value;
      q.second   = low_value - 11'sd1;
      q.fraction = 5'd0;
    end
    place = q;
  endfunction

  // Side step of HEVC vertical modes for the samples crossed, picked
  // one-hot. A negative angle crosses at most four samples in a beat; a
  // positive one has no inverse angle, so other counts give zero either way.
  function automatic logic [3:0] side_select(input logic [3:0] crossed);
    side_select = {crossed == 4'b1100, crossed == 4'b1101, crossed == 4'b1110, crossed == 4'b1111};
  endfunction

  function automatic logic signed [20:0] side_pick(
    input logic [3:0]         crossed,
    input logic signed [20:0] minus_inverse,
    input logic signed [20:0] minus_inverse3
  );
    side_pick = ({21{crossed[0]}} & minus_inverse)
              | ({21{crossed[1]}} & (minus_inverse <<< 1))
              | ({21{crossed[2]}} & minus_inverse3)
              | ({21{crossed[3]}} & (minus_inverse <<< 2));
  endfunction

  // ----------------------------------------------------------------
  // Block geometry
  // ----------------------------------------------------------------
  function automatic logic [2:0] tile_log2(input logic [2:0] size);
    tile_log2 = (size > 3'd4) ? 3'd4 : size;
  endfunction

  params_t decoded;
  params_t params_q;

  // Local copy of the picture settings, a cycle behind the sequencer's
  // register, so that the decode starts beside this unit. The sequencer
  // loads a picture only with the pipeline drained, and its first block
  // reaches this unit many cycles later, so the copy equals the register
  // whenever a block is offered (assertion below).
  picture_t picture_q;

  always_ff @(posedge clk) begin
    picture_q <= picture;
  end

  assign decoded = decode(picture_q, blk);

  logic [2:0] take_tile_w;
  logic [2:0] take_tile_h;
  logic [2:0] take_rows_log2;
  logic [8:0] take_beats;
  logic [2:0] tile_w_log2;
  logic [2:0] rows_log2;
  logic [3:0] per_tile_log2;
  logic [2:0] columns_log2;
  logic [8:0] beats;

  assign take_tile_w    = tile_log2(decoded.log2_w);
  assign take_tile_h    = tile_log2(decoded.log2_h);
  assign take_rows_log2 = 3'd4 - take_tile_w;
  assign take_beats     = 9'd1 << (4'(decoded.log2_w) + 4'(decoded.log2_h) - 4'd4);

  // tile geometry registered with the block
  always_ff @(posedge clk) begin
    if (take) begin
      tile_w_log2   <= take_tile_w;
      rows_log2     <= take_rows_log2;
      per_tile_log2 <= 4'(take_tile_w) + 4'(take_tile_h) - 4'd4;
      columns_log2  <= decoded.log2_w - take_tile_w;
      beats         <= take_beats;
    end
  end

  // ----------------------------------------------------------------
  // Issue control
  // ----------------------------------------------------------------
  logic        busy_q;
  logic        second_pass_q;
  logic        split_q;
  logic [7:0]  beat_q;
  logic [1:0]  tile_x_q;
  logic [1:0]  tile_y_q;
  logic [3:0]  in_tile_q;
  logic        step;
  logic        issue;
  logic        s1_valid;
  logic        first_pass;
  logic [7:0]  beat_next;
  logic [1:0]  tile_x_next;
  logic [1:0]  tile_y_next;
  logic [3:0]  in_tile_next;
  logic        last_beat;

  // a beat is issued only against a free place in the output queue
  assign blk_ready   = credit && !busy_q;
  assign take        = blk_valid && blk_ready;
  assign issue       = take || (busy_q && credit);
  assign first_pass  = busy_q && credit && split_q && !second_pass_q;
  assign step        = busy_q && credit && !first_pass;
  assign issue_final = take || step;
  assign last_beat  = (9'(beat_q) == beats - 9'd1);

  always_comb begin
    beat_next    = beat_q + 8'd1;
    tile_x_next  = tile_x_q;
    tile_y_next  = tile_y_q;
    in_tile_next = in_tile_q + 4'd1;
    if ((5'(in_tile_q) + 5'd1) == (5'd1 << per_tile_log2)) begin
      in_tile_next = 4'd0;
      if ((3'(tile_x_q) + 3'd1) == (3'd1 << columns_log2)) begin
        tile_x_next = 2'd0;
        tile_y_next = tile_y_q + 2'd1;
      end else begin
        tile_x_next = tile_x_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      second_pass_q <= 1'b0;
    end else if (take) begin
      busy_q        <= (take_beats != 9'd1);
      second_pass_q <= 1'b0;
    end else if (first_pass) begin
      second_pass_q <= 1'b1;
    end else if (step) begin
      second_pass_q <= 1'b0;
      if (last_beat) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Sums of the take, formed in the adder bank after the first beats
  localparam int TAKE_SUMS = 12;
  localparam int SUM_BEAT  = 0;
  localparam int SUM_STEP  = 8;

  logic [20:0] take_addend_a [TAKE_SUMS];
  logic [20:0] take_addend_b [TAKE_SUMS];
  logic        take_carry_in [TAKE_SUMS];
  logic [20:0] take_sum      [TAKE_SUMS];

  // Steps scaled by the tile shape are registered with the block, so that
  // the beat iteration does not shift by the tile width.
  logic signed [20:0] down_a_step_q;
  logic signed [20:0] down_l_step_q;
  logic signed [20:0] last_a_step_q;
  logic signed [20:0] last_l_step_q;
  logic signed [20:0] tile_a_step_q;
  logic signed [20:0] tile_l_step_q;
  logic signed [20:0] corner_a_step_q;
  logic signed [20:0] corner_l_step_q;
  logic signed [20:0] minus_inverse_q;
  logic signed [20:0] minus_inverse3_q;

  always_ff @(posedge clk) begin
    if (take) begin
      minus_inverse_q  <= -21'(decoded.inverse);
      minus_inverse3_q <= -21'(decoded.inverse) - (21'(decoded.inverse) <<< 1);
      down_a_step_q   <= decoded.a_step_y <<< take_rows_log2;
      down_l_step_q   <= decoded.l_step_y <<< take_rows_log2;
      last_a_step_q   <= $signed(take_sum[SUM_STEP]);
      last_l_step_q   <= $signed(take_sum[SUM_STEP + 1]);
      tile_a_step_q   <= decoded.a_step_x <<< take_tile_w;
      tile_l_step_q   <= decoded.l_step_x <<< take_tile_w;
      corner_a_step_q <= $signed(take_sum[SUM_STEP + 2]);
      corner_l_step_q <= $signed(take_sum[SUM_STEP + 3]);
    end
  end

  // Side picks of the vertical modes for the first row of the next beat
  // and the last row of this one, for a main fraction that does not or
  // does carry. Only the whole part of each step decides them.
  logic       take_main_v;
  logic [3:0] down_whole;
  logic [3:0] last_whole;
  logic [3:0] down_pick_low_q;
  logic [3:0] down_pick_high_q;
  logic [3:0] last_pick_low_q;
  logic [3:0] last_pick_high_q;

  assign take_main_v = (decoded.shape == SHAPE_MAIN_V);
  assign down_whole  = take_addend_a[SUM_STEP][11:8];
  assign last_whole  = 4'((take_addend_a[SUM_STEP][11:0] - 12'(decoded.a_step_y)) >> 8);

  always_ff @(posedge clk) begin
    if (take) begin
      down_pick_low_q  <= {4{take_main_v}} & side_select(down_whole);
      down_pick_high_q <= {4{take_main_v}} & side_select(down_whole + 4'd1);
      last_pick_low_q  <= {4{take_main_v}} & side_select(last_whole);
      last_pick_high_q <= {4{take_main_v}} & side_select(last_whole + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      params_q  <= decoded;
      beat_q    <= 8'd1;
      tile_x_q  <= 2'd0;
      tile_y_q  <= 2'd0;
      in_tile_q <= 4'd1;
    end else if (step) begin
      beat_q    <= beat_next;
      tile_x_q  <= tile_x_next;
      tile_y_q  <= tile_y_next;
      in_tile_q <= in_tile_next;
    end
  end

  // origin of the issuing beat
  logic [5:0] issue_x0;
  logic [5:0] issue_y0;

  assign issue_x0 = take ? 6'd0 : {tile_x_q, 4'd0};
  assign issue_y0 = take ? 6'd0 : ({tile_y_q, 4'd0} + 6'(in_tile_q << rows_log2));

  // ----------------------------------------------------------------
  // Span bases of the first four beats
  // ----------------------------------------------------------------
  function automatic logic signed [9:0] first_base(input params_t p, input logic [1:0] k, input logic [2:0] tile_w);
    logic signed [9:0] first;
    logic [1:0]        tile;
    tile  = (tile_w == 3'd2) ? 2'd0 : (tile_w == 3'd3) ? 2'd1 : 2'd2;
    first = 10'sd1;
    case ({p.shape, p.doubled, k, tile, p.rom_x, p.rom_y})
      {3'd0, 1'b0, 2'd0, 2'd0, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd0, 2'd0, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd0, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd0, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd0, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd0, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd0, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd0, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd1, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd0, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd0, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd2, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd0, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd0, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd0, 1'b0, 2'd3, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd0, 1'b1, 2'd0, 2'd0, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd6;
      {3'd0, 1'b1, 2'd0, 2'd0, 2'd2, 2'd2}: first = -10'sd9;
      {3'd0, 1'b1, 2'd0, 2'd1, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd2;
      {3'd0, 1'b1, 2'd0, 2'd1, 2'd2, 2'd2}: first = -10'sd12;
      {3'd0, 1'b1, 2'd0, 2'd2, 2'd1, 2'd1}: first = 10'sd3;
      {3'd0, 1'b1, 2'd0, 2'd2, 2'd1, 2'd2}: first = 10'sd0;
      {3'd0, 1'b1, 2'd0, 2'd2, 2'd2, 2'd2}: first = -10'sd18;
      {3'd0, 1'b1, 2'd1, 2'd0, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd1, 2'd1, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd6;
      {3'd0, 1'b1, 2'd1, 2'd1, 2'd2, 2'd2}: first = -10'sd16;
      {3'd0, 1'b1, 2'd1, 2'd2, 2'd1, 2'd1}: first = 10'sd4;
      {3'd0, 1'b1, 2'd1, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd0, 1'b1, 2'd1, 2'd2, 2'd2, 2'd2}: first = -10'sd20;
      {3'd0, 1'b1, 2'd2, 2'd1, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd10;
      {3'd0, 1'b1, 2'd2, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd0, 1'b1, 2'd2, 2'd2, 2'd1, 2'd1}: first = 10'sd5;
      {3'd0, 1'b1, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd4;
      {3'd0, 1'b1, 2'd2, 2'd2, 2'd2, 2'd2}: first = -10'sd22;
      {3'd0, 1'b1, 2'd3, 2'd1, 2'd1, 2'd1}: first = 10'sd2;
      {3'd0, 1'b1, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd14;
      {3'd0, 1'b1, 2'd3, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd0, 1'b1, 2'd3, 2'd2, 2'd1, 2'd1}: first = 10'sd6;
      {3'd0, 1'b1, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd6;
      {3'd0, 1'b1, 2'd3, 2'd2, 2'd2, 2'd2}: first = -10'sd24;
      {3'd1, 1'b0, 2'd0, 2'd0, 2'd2, 2'd2}: first = -10'sd9;
      {3'd1, 1'b0, 2'd0, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd1, 1'b0, 2'd0, 2'd2, 2'd2, 2'd2}: first = -10'sd33;
      {3'd1, 1'b0, 2'd1, 2'd0, 2'd2, 2'd2}: first = -10'sd11;
      {3'd1, 1'b0, 2'd1, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd1, 1'b0, 2'd1, 2'd2, 2'd2, 2'd2}: first = -10'sd34;
      {3'd1, 1'b0, 2'd2, 2'd0, 2'd2, 2'd2}: first = -10'sd15;
      {3'd1, 1'b0, 2'd2, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd1, 1'b0, 2'd2, 2'd2, 2'd2, 2'd2}: first = -10'sd35;
      {3'd1, 1'b0, 2'd3, 2'd0, 2'd2, 2'd2}: first = -10'sd19;
      {3'd1, 1'b0, 2'd3, 2'd1, 2'd2, 2'd2}: first = -10'sd17;
      {3'd1, 1'b0, 2'd3, 2'd2, 2'd2, 2'd2}: first = -10'sd36;
      {3'd1, 1'b1, 2'd0, 2'd0, 2'd2, 2'd2}: first = -10'sd13;
      {3'd1, 1'b1, 2'd0, 2'd1, 2'd2, 2'd2}: first = -10'sd14;
      {3'd1, 1'b1, 2'd1, 2'd0, 2'd2, 2'd2}: first = -10'sd21;
      {3'd1, 1'b1, 2'd1, 2'd1, 2'd2, 2'd2}: first = -10'sd18;
      {3'd1, 1'b1, 2'd2, 2'd1, 2'd2, 2'd2}: first = -10'sd22;
      {3'd1, 1'b1, 2'd3, 2'd1, 2'd2, 2'd2}: first = -10'sd26;
      {3'd2, 1'b0, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd4;
      {3'd2, 1'b0, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd2;
      {3'd2, 1'b0, 2'd0, 2'd2, 2'd1, 2'd2}: first = -10'sd1;
      {3'd2, 1'b0, 2'd1, 2'd0, 2'd1, 2'd2}: first = -10'sd8;
      {3'd2, 1'b0, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd4;
      {3'd2, 1'b0, 2'd1, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd2, 1'b0, 2'd2, 2'd0, 2'd1, 2'd2}: first = -10'sd12;
      {3'd2, 1'b0, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd6;
      {3'd2, 1'b0, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd3;
      {3'd2, 1'b0, 2'd3, 2'd0, 2'd1, 2'd2}: first = -10'sd16;
      {3'd2, 1'b0, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd8;
      {3'd2, 1'b0, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd4;
      {3'd2, 1'b1, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd8;
      {3'd2, 1'b1, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd4;
      {3'd2, 1'b1, 2'd0, 2'd2, 2'd1, 2'd2}: first = 10'sd1;
      {3'd2, 1'b1, 2'd1, 2'd0, 2'd1, 2'd2}: first = -10'sd16;
      {3'd2, 1'b1, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd8;
      {3'd2, 1'b1, 2'd1, 2'd2, 2'd1, 2'd2}: first = 10'sd0;
      {3'd2, 1'b1, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd12;
      {3'd2, 1'b1, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd2, 1'b1, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd16;
      {3'd2, 1'b1, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd4;
      {3'd3, 1'b1, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd7;
      {3'd3, 1'b1, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd3;
      {3'd3, 1'b1, 2'd0, 2'd2, 2'd1, 2'd2}: first = -10'sd1;
      {3'd3, 1'b1, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd7;
      {3'd3, 1'b1, 2'd1, 2'd2, 2'd1, 2'd2}: first = -10'sd3;
      {3'd3, 1'b1, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd11;
      {3'd3, 1'b1, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd5;
      {3'd3, 1'b1, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd15;
      {3'd3, 1'b1, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd7;
      {3'd4, 1'b0, 2'd0, 2'd0, 2'd1, 2'd0}: first = -10'sd4;
      {3'd4, 1'b0, 2'd0, 2'd1, 2'd1, 2'd0}: first = -10'sd2;
      {3'd4, 1'b0, 2'd0, 2'd2, 2'd1, 2'd0}: first = -10'sd1;
      {3'd4, 1'b0, 2'd1, 2'd1, 2'd1, 2'd0}: first = -10'sd4;
      {3'd4, 1'b0, 2'd1, 2'd2, 2'd1, 2'd0}: first = -10'sd2;
      {3'd4, 1'b0, 2'd2, 2'd1, 2'd1, 2'd0}: first = -10'sd6;
      {3'd4, 1'b0, 2'd2, 2'd2, 2'd1, 2'd0}: first = -10'sd3;
      {3'd4, 1'b0, 2'd3, 2'd1, 2'd1, 2'd0}: first = -10'sd8;
      {3'd4, 1'b0, 2'd3, 2'd2, 2'd1, 2'd0}: first = -10'sd4;
      {3'd5, 1'b0, 2'd0, 2'd0, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd0, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd4;
      {3'd5, 1'b0, 2'd0, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd2;
      {3'd5, 1'b0, 2'd0, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd0, 2'd2, 2'd1, 2'd2}: first = 10'sd0;
      {3'd5, 1'b0, 2'd1, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd1, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd4;
      {3'd5, 1'b0, 2'd1, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd1, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd1, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd5, 1'b0, 2'd2, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd2, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd6;
      {3'd5, 1'b0, 2'd2, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd2, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd5, 1'b0, 2'd3, 2'd1, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd3, 2'd1, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd8;
      {3'd5, 1'b0, 2'd3, 2'd2, 2'd1, 2'd0}: first = 10'sd1;
      {3'd5, 1'b0, 2'd3, 2'd2, 2'd1, 2'd1}: first = 10'sd1;
      {3'd5, 1'b0, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd0, 2'd0, 2'd0, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd0, 2'd0, 2'd1, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd0, 2'd0, 2'd2, 2'd2}: first = -10'sd8;
      {3'd6, 1'b0, 2'd0, 2'd1, 2'd0, 2'd2}: first = -10'sd2;
      {3'd6, 1'b0, 2'd0, 2'd1, 2'd1, 2'd2}: first = -10'sd2;
      {3'd6, 1'b0, 2'd0, 2'd1, 2'd2, 2'd2}: first = -10'sd10;
      {3'd6, 1'b0, 2'd0, 2'd2, 2'd0, 2'd2}: first = -10'sd1;
      {3'd6, 1'b0, 2'd0, 2'd2, 2'd1, 2'd2}: first = -10'sd1;
      {3'd6, 1'b0, 2'd0, 2'd2, 2'd2, 2'd2}: first = -10'sd17;
      {3'd6, 1'b0, 2'd1, 2'd1, 2'd0, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd1, 2'd1, 2'd1, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd1, 2'd1, 2'd2, 2'd2}: first = -10'sd12;
      {3'd6, 1'b0, 2'd1, 2'd2, 2'd0, 2'd2}: first = -10'sd2;
      {3'd6, 1'b0, 2'd1, 2'd2, 2'd1, 2'd2}: first = -10'sd2;
      {3'd6, 1'b0, 2'd1, 2'd2, 2'd2, 2'd2}: first = -10'sd18;
      {3'd6, 1'b0, 2'd2, 2'd1, 2'd0, 2'd2}: first = -10'sd6;
      {3'd6, 1'b0, 2'd2, 2'd1, 2'd1, 2'd2}: first = -10'sd6;
      {3'd6, 1'b0, 2'd2, 2'd1, 2'd2, 2'd2}: first = -10'sd14;
      {3'd6, 1'b0, 2'd2, 2'd2, 2'd0, 2'd2}: first = -10'sd3;
      {3'd6, 1'b0, 2'd2, 2'd2, 2'd1, 2'd2}: first = -10'sd3;
      {3'd6, 1'b0, 2'd2, 2'd2, 2'd2, 2'd2}: first = -10'sd19;
      {3'd6, 1'b0, 2'd3, 2'd1, 2'd0, 2'd2}: first = -10'sd8;
      {3'd6, 1'b0, 2'd3, 2'd1, 2'd1, 2'd2}: first = -10'sd8;
      {3'd6, 1'b0, 2'd3, 2'd1, 2'd2, 2'd2}: first = -10'sd16;
      {3'd6, 1'b0, 2'd3, 2'd2, 2'd0, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd3, 2'd2, 2'd1, 2'd2}: first = -10'sd4;
      {3'd6, 1'b0, 2'd3, 2'd2, 2'd2, 2'd2}: first = -10'sd20;
      default: first = 10'sd1;
    endcase
    first_base = first;
  endfunction

  // coarse shift of beat 0, one constant for each entry
  function automatic logic [8:0] first_span(input params_t p, input logic [2:0] tile_w);
    logic [8:0] span;
    logic [1:0] tile;
    tile = (tile_w == 3'd2) ? 2'd0 : (tile_w == 3'd3) ? 2'd1 : 2'd2;
    case ({p.shape, p.doubled, tile, p.rom_x, p.rom_y})
      {3'd0, 1'b1, 2'd0, 2'd1, 2'd1}: span = 9'd135;
      {3'd0, 1'b1, 2'd0, 2'd1, 2'd2}: span = 9'd131;
      {3'd0, 1'b1, 2'd0, 2'd2, 2'd2}: span = 9'd129;
      {3'd0, 1'b1, 2'd1, 2'd1, 2'd1}: span = 9'd135;
      {3'd0, 1'b1, 2'd1, 2'd1, 2'd2}: span = 9'd133;
      {3'd0, 1'b1, 2'd1, 2'd2, 2'd2}: span = 9'd128;
      {3'd0, 1'b1, 2'd2, 2'd1, 2'd1}: span = 9'd135;
      {3'd0, 1'b1, 2'd2, 2'd2, 2'd2}: span = 9'd125;
      {3'd1, 1'b0, 2'd0, 2'd2, 2'd2}: span = 9'd125;
      {3'd1, 1'b0, 2'd1, 2'd2, 2'd2}: span = 9'd117;
      {3'd1, 1'b0, 2'd2, 2'd2, 2'd2}: span = 9'd101;
      {3'd1, 1'b1, 2'd0, 2'd2, 2'd2}: span = 9'd127;
      {3'd1, 1'b1, 2'd1, 2'd2, 2'd2}: span = 9'd127;
      {3'd2, 1'b0, 2'd0, 2'd1, 2'd2}: span = 9'd130;
      {3'd2, 1'b0, 2'd1, 2'd1, 2'd2}: span = 9'd132;
      {3'd2, 1'b0, 2'd2, 2'd1, 2'd2}: span = 9'd133;
      {3'd2, 1'b1, 2'd0, 2'd1, 2'd2}: span = 9'd130;
      {3'd2, 1'b1, 2'd1, 2'd1, 2'd2}: span = 9'd132;
      {3'd3, 1'b1, 2'd0, 2'd1, 2'd2}: span = 9'd130;
      {3'd3, 1'b1, 2'd1, 2'd1, 2'd2}: span = 9'd132;
      {3'd3, 1'b1, 2'd2, 2'd1, 2'd2}: span = 9'd133;
      {3'd4, 1'b0, 2'd0, 2'd1, 2'd0}: span = 9'd130;
      {3'd4, 1'b0, 2'd1, 2'd1, 2'd0}: span = 9'd132;
      {3'd4, 1'b0, 2'd2, 2'd1, 2'd0}: span = 9'd133;
      {3'd5, 1'b0, 2'd0, 2'd1, 2'd2}: span = 9'd130;
      {3'd5, 1'b0, 2'd1, 2'd1, 2'd2}: span = 9'd132;
      {3'd5, 1'b0, 2'd2, 2'd1, 2'd2}: span = 9'd134;
      {3'd6, 1'b0, 2'd0, 2'd0, 2'd2}: span = 9'd130;
      {3'd6, 1'b0, 2'd0, 2'd1, 2'd2}: span = 9'd130;
      {3'd6, 1'b0, 2'd0, 2'd2, 2'd2}: span = 9'd126;
      {3'd6, 1'b0, 2'd1, 2'd0, 2'd2}: span = 9'd132;
      {3'd6, 1'b0, 2'd1, 2'd1, 2'd2}: span = 9'd132;
      {3'd6, 1'b0, 2'd1, 2'd2, 2'd2}: span = 9'd124;
      {3'd6, 1'b0, 2'd2, 2'd0, 2'd2}: span = 9'd133;
      {3'd6, 1'b0, 2'd2, 2'd1, 2'd2}: span = 9'd133;
      {3'd6, 1'b0, 2'd2, 2'd2, 2'd2}: span = 9'd117;
      default: span = p.doubled ? 9'd134 : 9'd135;
    endcase
    first_span = span;
  endfunction

  logic signed [9:0] base0;
  logic signed [9:0] base1;
  logic signed [9:0] base2;
  logic signed [9:0] base3;
  logic signed [9:0] base_q;
  logic signed [9:0] second_base_q;

  // Only beat 0 reads the table in the cycle of the take. Beats 1 to 3
  // read it from the registered block.
  assign base0 = first_base(decoded, 2'd0, take_tile_w);
  assign base1 = first_base(params_q, 2'd1, tile_w_log2);
  assign base2 = first_base(params_q, 2'd2, tile_w_log2);
  assign base3 = first_base(params_q, 2'd3, tile_w_log2);

  logic signed [9:0] next_base;
  logic signed [9:0] issue_start;

  assign next_base   = (beat_q == 8'd1) ? base1 : base_q;
  assign issue_start = take ? base0 : next_base;

  // raw span starts two samples before the span, half as far for doubled arrays
  logic signed [9:0] raw_start;
  logic [8:0]        issue_span;

  assign raw_start  = params_q.doubled ? ((next_base >>> 1) - 10'sd2) : (next_base - 10'sd2);
  assign issue_span = take ? first_span(decoded, take_tile_w) : 9'(raw_start + 10'sd136);

  // ----------------------------------------------------------------
  // Beats 0 to 4 of a new block
  // ----------------------------------------------------------------
  logic signed [20:0] take_a [5];
  logic signed [20:0] take_l [5];
  beat_t              take_beat [4];

  assign take_a[0] = decoded.a_start;
  assign take_l[0] = decoded.l_start;

  for (genvar k = 1; k < 5; k++) begin : g_take
    logic signed [20:0] a_row_step;
    logic signed [20:0] l_row_step;
    logic signed [20:0] l_first;
    logic signed [20:0] l_second;
    logic signed [20:0] projection;
    pair_t              a_pair;
    pair_t              l_pair;

    assign a_row_step = decoded.a_step_y <<< take_rows_log2;
    assign l_row_step = decoded.l_step_y <<< take_rows_log2;

    // the row terms of the first beats come from the mode table directly
    always_comb begin
      case (take_rows_log2)
        3'd0:    projection = row_term(blk.mode, k);
        3'd1:    projection = row_term(blk.mode, 2 * k);
        default: projection = row_term(blk.mode, 4 * k);
      endcase
    end

    // k times the row step as at most two shifted terms
    assign l_first  = (decoded.shape == SHAPE_MAIN_V) ? projection : (k % 2 == 1) ? l_row_step : 21'sd0;
    assign l_second = (decoded.shape == SHAPE_MAIN_V || k < 2) ? 21'sd0 : l_row_step <<< (k / 2);
    assign a_pair   = compress(decoded.a_start, (k % 2 == 1) ? a_row_step : 21'sd0,
                               (k >= 2) ? (a_row_step <<< (k / 2)) : 21'sd0);
    assign l_pair   = compress(decoded.l_start, l_first, l_second);

    assign take_addend_a[SUM_BEAT + k - 1]     = a_pair.sum;
    assign take_addend_b[SUM_BEAT + k - 1]     = a_pair.carry;
    assign take_carry_in[SUM_BEAT + k - 1]     = 1'b0;
    assign take_addend_a[SUM_BEAT + k + 3]     = l_pair.sum;
    assign take_addend_b[SUM_BEAT + k + 3]     = l_pair.carry;
    assign take_carry_in[SUM_BEAT + k + 3]     = 1'b0;

    assign take_a[k] = $signed(take_sum[SUM_BEAT + k - 1]);
    assign take_l[k] = $signed(take_sum[SUM_BEAT + k + 3]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_beat
    assign take_beat[k] = {6'd0, 6'(k << take_rows_log2), take_a[k], take_l[k]};
  end

  // the last row and the last column of a beat are the whole step less one
  assign take_addend_a[SUM_STEP]     = decoded.a_step_y <<< take_rows_log2;
  assign take_addend_b[SUM_STEP]     = ~decoded.a_step_y;
  assign take_addend_a[SUM_STEP + 1] = decoded.l_step_y <<< take_rows_log2;
  assign take_addend_b[SUM_STEP + 1] = ~decoded.l_step_y;
  assign take_addend_a[SUM_STEP + 2] = decoded.a_step_x <<< take_tile_w;
  assign take_addend_b[SUM_STEP + 2] = ~decoded.a_step_x;
  assign take_addend_a[SUM_STEP + 3] = decoded.l_step_x <<< take_tile_w;
  assign take_addend_b[SUM_STEP + 3] = ~decoded.l_step_x;

  for (genvar n = SUM_STEP; n < TAKE_SUMS; n++) begin : g_step_carry
    assign take_carry_in[n] = 1'b1;
  end

  // ABC maps an adder that it takes for short as a ripple chain, and these
  // follow the whole block decode. Each is a Sklansky prefix tree whose
  // levels are kept as nets, so that the mapping keeps five carry levels.
  for (genvar n = 0; n < TAKE_SUMS; n++) begin : g_take_adder
    logic [20:0] half_sum;
    logic [20:0] generated  [6];
    logic [20:0] propagated [6];

    assign half_sum      = take_addend_a[n] ^ take_addend_b[n];
    assign generated[0]  = (take_addend_a[n] & take_addend_b[n]) | {20'd0, half_sum[0] & take_carry_in[n]};
    assign propagated[0] = half_sum;

    for (genvar l = 1; l <= 5; l++) begin : g_level
      localparam int BLOCK = 1 << (l - 1);

      for (genvar k = 0; k < 21; k++) begin : g_bit
        localparam int LOWER = (k / (2 * BLOCK)) * (2 * BLOCK) + BLOCK - 1;

        if ((k / BLOCK) % 2 == 1 && k < 20) begin : g_join
          (* keep *) logic carry;

          assign carry               = generated[l-1][k] | (propagated[l-1][k] & generated[l-1][LOWER]);
          assign generated[l][k]     = carry;

          if (l < 5) begin : g_span
            (* keep *) logic pass;

            assign pass             = propagated[l-1][k] & propagated[l-1][LOWER];
            assign propagated[l][k] = pass;
          end else begin : g_last
            assign propagated[l][k] = 1'b0;
          end
        end else begin : g_pass
          assign generated[l][k]  = generated[l-1][k];
          assign propagated[l][k] = propagated[l-1][k];
        end
      end
    end

    assign take_sum[n] = half_sum ^ {generated[5][19:0], take_carry_in[n]};
  end

  // ----------------------------------------------------------------
  // Lead iterator, three beats ahead of the issue
  // ----------------------------------------------------------------
  logic signed [20:0] value_a_q;
  logic signed [20:0] value_l_q;
  logic signed [20:0] column_a_q;
  logic signed [20:0] column_l_q;
  logic signed [20:0] row_a_q;
  logic signed [20:0] row_l_q;
  logic [1:0]         lead_x_q;
  logic [1:0]         lead_y_q;
  logic [3:0]         lead_in_tile_q;

  logic signed [20:0] down_a;
  logic signed [20:0] down_l;
  logic signed [20:0] last_a;
  logic signed [20:0] across_a;
  logic signed [20:0] across_l;
  logic               tile_end;
  logic               row_end;
  beat_t              lead_beat;

  // Whole samples crossed by the main position, from its fraction alone:
  // (a + d) >>> 8 minus a >>> 8 equals (a[7:0] + d) >>> 8. The count is
  // the step's own whole part, or one more when the fraction carries, so
  // the side step is picked for both and the carry only selects. The
  // carries are registered with the position they belong to. The side
  // step of the vertical modes is zero and only they have picks, so each
  // step is the OR of both terms.
  logic [7:0]         step_fraction;
  logic [8:0]         take_down_fraction;
  logic [8:0]         take_last_fraction;
  logic [8:0]         step_down_fraction;
  logic [8:0]         step_last_fraction;
  logic               down_carry_q;
  logic               last_carry_q;
  logic signed [20:0] down_side_low;
  logic signed [20:0] down_side_high;
  logic signed [20:0] down_side;

  assign down_a        = value_a_q + down_a_step_q;
  assign last_a        = value_a_q + last_a_step_q;
  assign across_a      = column_a_q + (params_q.split_floor ? 21'sd0 : (params_q.a_step_x <<< 4));
  assign across_l      = column_l_q + (params_q.l_step_x <<< 4);
  assign tile_end      = (5'(lead_in_tile_q) + 5'd1) == (5'd1 << per_tile_log2);
  assign row_end       = (3'(lead_x_q) + 3'd1) == (3'd1 << columns_log2);

  assign down_side_low  = side_pick(down_pick_low_q, minus_inverse_q, minus_inverse3_q) | down_l_step_q;
  assign down_side_high = side_pick(down_pick_high_q, minus_inverse_q, minus_inverse3_q) | down_l_step_q;
  assign down_side      = down_carry_q ? down_side_high : down_side_low;

  // The side row of the lead closes its loop in one cycle, so its adder
  // is a kept Sklansky tree as well.
  logic [20:0] down_half;
  logic [20:0] down_generated  [6];
  logic [20:0] down_propagated [6];

  assign down_half          = value_l_q ^ down_side;
  assign down_generated[0]  = value_l_q & down_side;
  assign down_propagated[0] = down_half;

  for (genvar l = 1; l <= 5; l++) begin : g_down_level
    localparam int BLOCK = 1 << (l - 1);

    for (genvar k = 0; k < 21; k++) begin : g_bit
      localparam int LOWER = (k / (2 * BLOCK)) * (2 * BLOCK) + BLOCK - 1;

      if ((k / BLOCK) % 2 == 1 && k < 20) begin : g_join
        (* keep *) logic carry;

        assign carry                  = down_generated[l-1][k] | (down_propagated[l-1][k] & down_generated[l-1][LOWER]);
        assign down_generated[l][k]   = carry;

        if (l < 5) begin : g_span
          (* keep *) logic pass;

          assign pass                  = down_propagated[l-1][k] & down_propagated[l-1][LOWER];
          assign down_propagated[l][k] = pass;
        end else begin : g_last
          assign down_propagated[l][k] = 1'b0;
        end
      end else begin : g_pass
        assign down_generated[l][k]  = down_generated[l-1][k];
        assign down_propagated[l][k] = down_propagated[l-1][k];
      end
    end
  end

  assign down_l = down_half ^ {down_generated[5][19:0], 1'b0};

  assign lead_beat = {{lead_x_q, 4'd0}, {lead_y_q, 4'd0} + 6'(lead_in_tile_q << rows_log2), value_a_q, value_l_q};

  // fraction of the next main position, as value_a_q takes it on a step
  always_comb begin
    if (!tile_end) begin
      step_fraction = down_a[7:0];
    end else if (!row_end) begin
      step_fraction = across_a[7:0];
    end else begin
      step_fraction = (lead_x_q == 2'd0) ? down_a[7:0] : row_a_q[7:0];
    end
  end

  assign take_down_fraction = 9'(take_a[4][7:0]) + 9'(take_addend_a[SUM_STEP][7:0]);
  assign take_last_fraction = 9'(take_a[4][7:0]) + 9'(take_sum[SUM_STEP][7:0]);
  assign step_down_fraction = 9'(step_fraction) + 9'(down_a_step_q[7:0]);
  assign step_last_fraction = 9'(step_fraction) + 9'(last_a_step_q[7:0]);

  always_ff @(posedge clk) begin
    if (take) begin
      down_carry_q <= take_down_fraction[8];
      last_carry_q <= take_last_fraction[8];
    end else if (step) begin
      down_carry_q <= step_down_fraction[8];
      last_carry_q <= step_last_fraction[8];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      value_a_q      <= take_a[4];
      value_l_q      <= take_l[4];
      column_a_q     <= decoded.a_start;
      column_l_q     <= decoded.l_start;
      row_a_q        <= take_a[4];
      row_l_q        <= take_l[4];
      lead_x_q       <= 2'd0;
      lead_y_q       <= 2'd0;
      lead_in_tile_q <= 4'd4;
    end else if (step) begin
      if (!tile_end) begin
        value_a_q      <= down_a;
        value_l_q      <= down_l;
        lead_in_tile_q <= lead_in_tile_q + 4'd1;
      end else if (!row_end) begin
        value_a_q      <= across_a;
        value_l_q      <= across_l;
        column_a_q     <= across_a;
        column_l_q     <= across_l;
        lead_x_q       <= lead_x_q + 2'd1;
        lead_in_tile_q <= 4'd0;
      end else begin
        value_a_q      <= (lead_x_q == 2'd0) ? down_a : row_a_q;
        value_l_q      <= (lead_x_q == 2'd0) ? down_l : row_l_q;
        column_a_q     <= (lead_x_q == 2'd0) ? down_a : row_a_q;
        column_l_q     <= (lead_x_q == 2'd0) ? down_l : row_l_q;
        lead_x_q       <= 2'd0;
        lead_y_q       <= lead_y_q + 2'd1;
        lead_in_tile_q <= 4'd0;
      end
      if (tile_end && lead_x_q == 2'd0) begin
        row_a_q <= down_a;
        row_l_q <= down_l;
      end
    end
  end

  // ----------------------------------------------------------------
  // Beat line: beat k+2, k+1 and k at the issue of beat k
  // ----------------------------------------------------------------
  beat_t              line1_q;
  beat_t              line2_q;
  beat_t              line3_q;

  always_ff @(posedge clk) begin
    if (take) begin
      line3_q <= take_beat[1];
      line2_q <= take_beat[2];
      line1_q <= take_beat[3];
    end else if (step) begin
      line3_q <= line2_q;
      line2_q <= line1_q;
      line1_q <= lead_beat;
    end
  end

  // ----------------------------------------------------------------
  // Corner lanes of beat k+2 and the span of beat k+1
  // ----------------------------------------------------------------
  // Beats 0 to 3 take their bases from the table, so the corners start with beat 4.
  // Projected column terms of the left and right corner columns, for
  // either tile column, registered with the block.
  logic signed [20:0] corner_column   [2][2];
  logic signed [20:0] corner_column_q [2][2];

  for (genvar side = 0; side < 2; side++) begin : g_corner_column
    for (genvar half = 0; half < 2; half++) begin : g_half
      always_comb begin
        corner_column[side][half] = 21'sd0;
        for (int m = 0; m < 7; m++) begin
          if (decoded.column_code == 3'(m)) begin
            if (side == 0) begin
              corner_column[side][half] = column_term(3'(m), 16 * half);
            end else if (take_tile_w == 3'd2) begin
              corner_column[side][half] = column_term(3'(m), 3);
            end else if (take_tile_w == 3'd3) begin
              corner_column[side][half] = column_term(3'(m), 7);
            end else begin
              corner_column[side][half] = column_term(3'(m), 16 * half + 15);
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          corner_column_q[side][half] <= corner_column[side][half];
        end
      end
    end
  end

  // Corner positions are summed as the lead beat moves into the line, so
  // the corner stage starts from registers. They are loaded only by a step,
  // which leaves the corners of beat 3 unset; its base comes from the table.
  logic signed [20:0] last_side;
  logic signed [20:0] corner_a_q [4];
  logic signed [20:0] corner_l_q [4];
  logic signed [20:0] corner_b_q [4];

  // Block flag of the corner sums, kept apart from the shape register,
  // which fans out to every stage.
  (* keep *) logic corner_split_q;

  always_ff @(posedge clk) begin
    if (take) begin
      corner_split_q  <= decoded.split_floor;
    end
  end

  logic signed [20:0] last_side_low;
  logic signed [20:0] last_side_high;

  assign last_side_low  = side_pick(last_pick_low_q, minus_inverse_q, minus_inverse3_q) | last_l_step_q;
  assign last_side_high = side_pick(last_pick_high_q, minus_inverse_q, minus_inverse3_q) | last_l_step_q;
  assign last_side      = last_carry_q ? last_side_high : last_side_low;

  for (genvar c = 0; c < 4; c++) begin : g_corner_sum
    localparam bit RIGHT = (c % 2) == 1;
    localparam bit LAST  = c >= 2;

    logic signed [20:0] row_value;
    logic signed [12:0] split_whole;
    pair_t              a_pair;
    pair_t              early_pair;
    pair_t              early_b_pair;
    pair_t              l_pair;
    pair_t              b_pair;
    logic signed [20:0] a_sum;

    // corners 0 and 1 on the first row, 2 and 3 on the last; 1 and 3 on the right
    assign row_value = LAST ? last_a : value_a_q;
    assign a_pair    = compress(value_a_q, LAST ? last_a_step_q : 21'sd0, RIGHT ? corner_a_step_q : 21'sd0);
    assign a_sum     = a_pair.sum + a_pair.carry;

    // AVS2 two-sided rows count from the column, and their column step is
    // one whole sample, so only the whole part moves.
    assign split_whole = $signed({7'd0, lead_x_q, 4'd1}) + (RIGHT ? corner_a_step_q[20:8] : 13'sd0)
                       - row_value[20:8];

    // the side shift of the last row comes late, so it enters last
    assign early_pair   = compress(value_l_q, RIGHT ? corner_l_step_q : 21'sd0, corner_column_q[c % 2][lead_x_q[0]]);
    assign early_b_pair = compress(early_pair.sum, early_pair.carry, params_q.b1_delta);
    assign l_pair       = compress(early_pair.sum, early_pair.carry, LAST ? last_side : 21'sd0);
    assign b_pair       = compress(early_b_pair.sum, early_b_pair.carry, LAST ? last_side : 21'sd0);

    always_ff @(posedge clk) begin
      if (step) begin
        corner_a_q[c] <= corner_split_q ? {split_whole, row_value[7:0]} : a_sum;
        corner_l_q[c] <= l_pair.sum + l_pair.carry;
        corner_b_q[c] <= b_pair.sum + b_pair.carry;
      end
    end
  end

  // The second tap of a corner counts toward the span only when its
  // weight is not zero, so the corner registers hold the span's own taps.
  logic signed [10:0] corner_first_q [4];
  logic signed [10:0] corner_last_q  [4];

  // side rules of the block in one copy for each corner, for the same reason
  (* keep *) corner_rule_t [3:0] corner_rule_q;
  (* keep *) logic [3:0]  corner_a_double_q;
  (* keep *) logic [3:0]  corner_l_double_q;
  (* keep *) logic [3:0]  corner_high_clamp_q;
  (* keep *) logic [3:0]  corner_low_clamp_q;

  always_ff @(posedge clk) begin
    if (take) begin
      corner_rule_q       <= {4{corner_rule(decoded.shape)}};
      corner_a_double_q   <= {4{decoded.a_double}};
      corner_l_double_q   <= {4{decoded.l_double}};
      corner_high_clamp_q <= {4{decoded.high_clamp}};
      corner_low_clamp_q  <= {4{decoded.low_clamp}};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_corner
    place_t q;

    assign q = place(corner_rule_q[c], corner_a_q[c], corner_l_q[c], corner_b_q[c],
                     params_q.a_invert, params_q.l_invert, corner_a_double_q[c], corner_l_double_q[c],
                     params_q.a_next, params_q.l_next,
                     corner_high_clamp_q[c], 11'(params_q.high_limit), 11'(params_q.high_value),
                     corner_low_clamp_q[c], 11'(params_q.low_limit), 11'(params_q.low_value));

    always_ff @(posedge clk) begin
      if (step) begin
        corner_first_q[c] <= q.first;
        corner_last_q[c]  <= (q.fraction != 5'd0) ? q.second : q.first;
      end
    end
  end

  // Span of the beat from its corner lanes. Every pair of taps is compared
  // at once and the extremes are picked one-hot, ties to the lower index.
  // The beat splits when any pair lies more than 39 apart, which holds
  // exactly when the extremes do, so the split does not wait for them.
  logic signed [10:0] span_tap  [8];
  logic [7:0]         span_min;
  logic [7:0]         span_max;
  logic               span_wide;
  logic signed [10:0] span_low;
  logic signed [10:0] span_high;

  for (genvar c = 0; c < 4; c++) begin : g_corner_span
    assign span_tap[2*c]   = corner_first_q[c];
    assign span_tap[2*c+1] = corner_last_q[c];
  end

  always_comb begin
    logic signed [11:0] distance;

    span_min  = '1;
    span_max  = '1;
    span_wide = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        distance = 12'(span_tap[j]) - 12'(span_tap[i]);
        if (distance < 12'sd0) begin
          span_min[i] = 1'b0;
        end else begin
          span_min[j] = 1'b0;
        end
        if (distance > 12'sd0) begin
          span_max[i] = 1'b0;
        end else begin
          span_max[j] = 1'b0;
        end
        if (distance > 12'sd39 || distance < -12'sd39) begin
          span_wide = 1'b1;
        end
      end
    end
  end

  always_comb begin
    span_low  = '0;
    span_high = '0;
    for (int i = 0; i < 8; i++) begin
      span_low  = span_low | ({11{span_min[i]}} & span_tap[i]);
      span_high = span_high | ({11{span_max[i]}} & span_tap[i]);
    end
  end

  // A span starts no later than 89 past the corner, where it ends on the
  // last sample of a 128-sample reference. The lowest lane of a beat can
  // still interpolate near that end while the others clamp to it, and
  // its own start would lie beyond the coarse shifter. The test runs on
  // the taps, beside the search for the lowest.
  localparam logic signed [10:0] SPAN_LAST_START = 11'sd89;

  logic span_late;

  always_comb begin
    span_late = !params_q.doubled;
    for (int i = 0; i < 8; i++) begin
      span_late = span_late && (span_tap[i] > SPAN_LAST_START);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      split_q       <= 1'b0;
    end else if (first_pass) begin
      base_q        <= second_base_q;
    end else if (step) begin
      if (beat_q == 8'd1) begin
        base_q  <= base2;
        split_q <= 1'b0;
      end else if (beat_q == 8'd2) begin
        base_q  <= base3;
        split_q <= 1'b0;
      end else begin
        base_q        <= span_late ? 10'(SPAN_LAST_START) : 10'(span_low);
        second_base_q <= 10'(span_high - 11'sd39);
        split_q       <= span_wide;
      end
    end
  end

  // ----------------------------------------------------------------
  // Shift stage registers
  // ----------------------------------------------------------------
  // The window cuts the span one cycle after the issue, so the block
  // decode of a take has a cycle of its own.
  logic               s0_valid;
  logic               s0_last;
  logic               s0_final;
  logic [5:0]         s0_x0;
  logic [5:0]         s0_y0;
  beat_t              s0_beat;
  logic               final_pass;

  assign final_pass = take || !first_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  // Whole samples crossed in each row, for the projected side. The count
  // is registered one-hot over its four negative values, which are the
  // only ones with a side step. A take and the beat line each have their
  // own sums, so that the take only selects.
  logic              line_main_v;
  logic [10:0]       take_step3;
  logic [10:0]       step3_q;
  logic [3:0]        crossed [4];
  logic [3:0]        s0_crossed [4];

  assign line_main_v = (params_q.shape == SHAPE_MAIN_V);
  assign take_step3  = 11'(decoded.a_step_y) + (11'(decoded.a_step_y) << 1);

  always_ff @(posedge clk) begin
    if (take) begin
      step3_q <= take_step3;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_crossing
    logic [10:0] take_step;
    logic [10:0] line_step;
    logic [10:0] take_crossing;
    logic [10:0] line_crossing;

    if (r == 3) begin : g_third
      assign take_step = take_step3;
      assign line_step = step3_q;
    end else begin : g_near
      assign take_step = 11'(21'(r) * decoded.a_step_y);
      assign line_step = 11'(21'(r) * params_q.a_step_y);
    end

    assign take_crossing = 11'(decoded.a_start[7:0]) + take_step;
    assign line_crossing = 11'(line3_q.a_value[7:0]) + line_step;
    assign crossed[r]    = take ? {4{take_main_v}} & side_select(4'($signed(take_crossing[10:8])))
                                : {4{line_main_v}} & side_select(4'($signed(line_crossing[10:8])));
  end

  // Each copy of the shifts drives one part of the window's shifters,
  // which load a single register with about 1,700 selects.
  logic                                span_high_q;
  (* keep *) logic [SPAN_COPIES*8-1:0] span_select_q;
  (* keep *) logic [ROW_COPIES*7-1:0]  row_shift_q;

  assign span_shift  = {span_high_q, span_select_q[7:0]};
  assign span_select = span_select_q;
  assign row_shift   = row_shift_q;

  always_ff @(posedge clk) begin
    issue_base    <= issue_start;
    s0_crossed    <= crossed;
    span_high_q   <= issue_span[8];
    span_select_q <= {SPAN_COPIES{issue_span[7:0]}};
    row_shift_q   <= {ROW_COPIES{7'(7'd122 - 7'(issue_y0))}};
    s0_beat       <= take ? take_beat[0] : line3_q;
    s0_x0         <= issue_x0;
    s0_y0         <= issue_y0;
    s0_last       <= take ? (take_beats == 9'd1) : last_beat;
    s0_final      <= final_pass;
  end

  // block constants for the sum tree and the filter
  assign issue_depth10     = params_q.depth10;
  assign s0_kind           = params_q.kind;
  assign s0_dc_mode        = params_q.dc_mode;
  assign s0_format         = params_q.format;
  assign s0_log2_w         = params_q.log2_w;
  assign s0_log2_h         = params_q.log2_h;
  assign s0_left_avail     = params_q.left_avail;
  assign s0_above_avail    = params_q.above_avail;
  assign s0_corner_avail   = params_q.corner_avail;
  assign s0_depth10        = params_q.depth10;
  assign s0_const_filtered = params_q.const_filtered;
  assign s0_filter         = params_q.filter;
  assign s0_row_kind       = params_q.row_kind;
  assign s0_doubled        = params_q.doubled;
  assign s0_top_end        = params_q.top_end;
  assign s0_left_end       = params_q.left_end;
  assign s0_double_width   = params_q.double_width;
  assign s0_strength_top   = params_q.strength_top;
  assign s0_strength_left  = params_q.strength_left;
  assign s0_upsample_top   = params_q.upsample_top;
  assign s0_upsample_left  = params_q.upsample_left;
  assign s0_corner_filter  = params_q.corner_filter;

  // ----------------------------------------------------------------
  // Rows of the issued beat relative to its span
  // ----------------------------------------------------------------
  // params_q still holds the issued block here. A take in this cycle
  // reloads it only at the end of the cycle.
  // Shape and half-sample flags of the row sums in registers of their own.
  // side_from_l names the side whose absolute position decides the source
  // and the clamp.
  (* keep *) logic row_split_q;
  (* keep *) logic row_a_double_q;
  (* keep *) logic row_l_double_q;
  (* keep *) logic side_from_l;

  always_ff @(posedge clk) begin
    if (take) begin
      row_split_q    <= decoded.split_floor;
      row_a_double_q <= decoded.a_double;
      row_l_double_q <= decoded.l_double;
      side_from_l    <= (decoded.shape == SHAPE_TWO_SIDED) || (decoded.shape == SHAPE_L);
    end
  end

  logic signed [9:0]  s0_half_base;
  logic signed [20:0] a_offset;
  logic signed [20:0] l_offset;

  assign s0_half_base = (issue_base + 10'sd1) >>> 1;

  assign a_offset = row_a_double_q ? 21'(s0_half_base) <<< 8 : 21'(issue_base) <<< 8;
  assign l_offset = row_l_double_q ? 21'(s0_half_base) <<< 8 : 21'(issue_base) <<< 8;

  logic signed [20:0] relative_a [4];
  logic signed [20:0] relative_l [4];
  logic signed [20:0] absolute_side [4];

  // Shape flags of the row sums in registers of their own. side_from_l
  // names the side whose absolute position decides the source and clamp.

  for (genvar r = 0; r < 4; r++) begin : g_relative
    logic signed [20:0] lane_a;
    logic signed [20:0] lane_l;
    logic signed [20:0] absolute_a;
    logic signed [20:0] absolute_l;

    // lanes add their index times the step, so the row start is taken back
    assign lane_a    = 21'(r) * tile_a_step_q;
    assign lane_l    = 21'(r) * tile_l_step_q;
    logic signed [20:0] row_a;

    assign row_a     = s0_beat.a_value + 21'(r) * params_q.a_step_y;

    assign absolute_a = (row_split_q ? split(row_a) + $signed({7'd0, s0_beat.x0 + 6'd1, 8'd0}) : row_a) - lane_a;
    assign absolute_l = s0_beat.l_value + side_pick(s0_crossed[r], minus_inverse_q, minus_inverse3_q)
                      + 21'(r) * params_q.l_step_y - lane_l;

    assign relative_a[r]    = absolute_a - a_offset;
    assign relative_l[r]    = absolute_l - l_offset;
    assign absolute_side[r] = side_from_l ? absolute_l : absolute_a;
  end

  // odd multiples of the column steps
  logic signed [20:0] a_times [8];
  logic signed [20:0] l_times [8];

  assign a_times[0] = params_q.a_step_x;
  assign a_times[1] = (params_q.a_step_x <<< 1) + params_q.a_step_x;
  assign a_times[2] = (params_q.a_step_x <<< 2) + params_q.a_step_x;
  assign a_times[3] = (params_q.a_step_x <<< 3) - params_q.a_step_x;
  assign a_times[4] = (params_q.a_step_x <<< 3) + params_q.a_step_x;
  assign a_times[5] = (params_q.a_step_x <<< 3) + a_times[1];
  assign a_times[6] = (params_q.a_step_x <<< 4) - a_times[1];
  assign a_times[7] = (params_q.a_step_x <<< 4) - params_q.a_step_x;

  assign l_times[0] = params_q.l_step_x;
  assign l_times[1] = (params_q.l_step_x <<< 1) + params_q.l_step_x;
  assign l_times[2] = (params_q.l_step_x <<< 2) + params_q.l_step_x;
  assign l_times[3] = (params_q.l_step_x <<< 3) - params_q.l_step_x;
  assign l_times[4] = (params_q.l_step_x <<< 3) + params_q.l_step_x;
  assign l_times[5] = (params_q.l_step_x <<< 3) + l_times[1];
  assign l_times[6] = (params_q.l_step_x <<< 4) - l_times[1];
  assign l_times[7] = (params_q.l_step_x <<< 4) - params_q.l_step_x;

  // Side term of every lane, with the projected column of the beat resolved
  // here, so that the lane stage starts from registers.
  logic [1:0]         column_choice;
  logic signed [20:0] lane_side [LANES];
  logic signed [20:0] side_times [8];

  // column of the lane for each tile shape: 4 wide, 8 wide, 16 wide left, 16 wide right
  assign column_choice = (tile_w_log2 == 3'd2) ? 2'd0 : (tile_w_log2 == 3'd3) ? 2'd1
                       : s0_x0[4] ? 2'd3 : 2'd2;

  for (genvar k = 0; k < 8; k++) begin : g_side_times
    assign side_times[k] = side_from_l ? l_times[k] : a_times[k];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_side
    localparam int SHIFT = trailing_zeros(l);
    localparam int ODD   = (l >> SHIFT) / 2;

    logic signed [20:0] projection;

    always_comb begin
      projection = 21'sd0;
      for (int m = 0; m < 7; m++) begin
        for (int c = 0; c < 4; c++) begin
          if (params_q.column_code == 3'(m) && column_choice == 2'(c)) begin
            projection = column_term(3'(m), (c == 0) ? (l % 4) : (c == 1) ? (l % 8) : (c == 2) ? l : l + 16);
          end
        end
      end
    end

    // Only the horizontal modes with a projected side have a column term,
    // and their side step is zero, so the term replaces the multiple.
    if (l == 0) begin : g_first
      assign lane_side[l] = projection;
    end else begin : g_other
      assign lane_side[l] = (params_q.column_code == 3'd7) ? (l_times[ODD] <<< SHIFT) : projection;
    end
  end

  // clamped taps of the beat
  logic signed [10:0] clamp_first;
  logic signed [10:0] clamp_second;

  assign clamp_first  = params_q.high_clamp ? 11'(params_q.high_value) - 11'(issue_base)
                                            : 11'(params_q.low_value) - 11'(issue_base);
  assign clamp_second = params_q.high_clamp ? clamp_first + 11'sd1 : clamp_first - 11'sd1;

  // ----------------------------------------------------------------
  // Filter stage registers
  // ----------------------------------------------------------------
  typedef struct packed {
    logic signed [20:0] b1_delta;
    logic               a_invert;
    logic               l_invert;
    logic signed [2:0]  a_next;
    logic signed [2:0]  l_next;
  } lane_params_t;

  lane_params_t       lane_q;
  logic signed [20:0] a_times_q [8];
  logic signed [20:0] side_times_q [8];
  logic signed [20:0] lane_side_q [LANES];
  logic signed [20:0] rel_a_q [4];
  logic signed [20:0] rel_l_q [4];
  logic signed [20:0] absolute_side_q [4];
  logic signed [9:0]  clamp_limit_q;
  logic [5:0]         clamp_first_q;
  logic [5:0]         clamp_second_q;
  logic               clamp_first_fits_q;
  logic               clamp_second_fits_q;
  logic               parity_q;
  logic [5:0]         s1_x0;
  logic [5:0]         s1_y0;
  logic               s1_last;
  logic               s1_final;
  logic [1:0]         s1_dc_mode;
  logic [2:0]         s1_log2_h;
  logic               s1_depth10;

  // The row of every lane is registered one-hot (16, 8 and 4 wide tiles)
  // in copies, one for each operand it selects, and so are the rule of its
  // source side and the block flags it reads, so that no select net serves
  // all sixteen lanes. Lanes 0 to 3 always read row 0. Synthesis keeps the
  // copies apart.
  (* keep *) logic [3*LANES-13:0] row_a_select_q;
  (* keep *) logic [3*LANES-13:0] row_l_select_q;
  (* keep *) logic [3*LANES-13:0] row_x_select_q;
  (* keep *) logic [5*LANES-1:0]  side_rule_q;
  (* keep *) logic [4*LANES-1:0]  lane_flags_q;

  logic [2:0] row_select;
  logic [4:0] side_rule;

  assign row_select = {tile_w_log2 == 3'd2, tile_w_log2 == 3'd3, tile_w_log2 == 3'd4};

  // Rules: above unless below the corner, above unless beyond it, above
  // only, and the two projected shapes. A left-only block has none.
  assign side_rule = {params_q.shape == SHAPE_MAIN_H,
                      params_q.shape == SHAPE_MAIN_V,
                      params_q.shape != SHAPE_L && params_q.shape != SHAPE_ZONE2 && params_q.shape != SHAPE_MAIN_V
                        && params_q.shape != SHAPE_TWO_SIDED && params_q.shape != SHAPE_NEAR
                        && params_q.shape != SHAPE_MAIN_H,
                      params_q.shape == SHAPE_NEAR || params_q.shape == SHAPE_MAIN_H,
                      params_q.shape == SHAPE_ZONE2 || params_q.shape == SHAPE_MAIN_V
                        || params_q.shape == SHAPE_TWO_SIDED};

  // half-sample sides and clamps of the block
  always_ff @(posedge clk) begin
    side_rule_q  <= {LANES{side_rule}};
    lane_flags_q <= {LANES{params_q.a_double, params_q.l_double, params_q.high_clamp, params_q.low_clamp}};
  end

  for (genvar l = 4; l < LANES; l++) begin : g_row_select
    always_ff @(posedge clk) begin
      row_a_select_q[3*(l-4) +: 3] <= row_select;
      row_l_select_q[3*(l-4) +: 3] <= row_select;
      row_x_select_q[3*(l-4) +: 3] <= row_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      rel_a_q[r]         <= relative_a[r];
      rel_l_q[r]         <= relative_l[r];
      absolute_side_q[r] <= absolute_side[r];
    end
    a_times_q           <= a_times;
    side_times_q        <= side_times;
    lane_side_q         <= lane_side;
    lane_q.b1_delta     <= params_q.b1_delta;
    lane_q.a_invert     <= params_q.a_invert;
    lane_q.l_invert     <= params_q.l_invert;
    lane_q.a_next       <= params_q.a_next;
    lane_q.l_next       <= params_q.l_next;
    clamp_limit_q       <= params_q.high_clamp ? params_q.high_limit : params_q.low_limit;
    clamp_first_q       <= 6'(clamp_first);
    clamp_second_q      <= 6'(clamp_second);
    clamp_first_fits_q  <= in_span(clamp_first);
    clamp_second_fits_q <= in_span(clamp_second);
    parity_q            <= issue_base[0];
    s1_x0               <= s0_x0;
    s1_y0               <= s0_y0;
    s1_last             <= s0_last;
    s1_final            <= s0_final;
    s1_depth10          <= params_q.depth10;
    s1_kind             <= params_q.kind;
    s1_dc_mode          <= params_q.dc_mode;
    s1_log2_w           <= params_q.log2_w;
    s1_log2_h           <= params_q.log2_h;
  end

  assign s1_row_first = s1_y0;

  // ----------------------------------------------------------------
  // Lane taps
  // ----------------------------------------------------------------
  logic        taps_used;

  assign taps_used   = (s1_kind != KIND_DC) && (s1_kind != KIND_HORIZONTAL) && (s1_kind != KIND_PLANE)
                    && (s1_kind != KIND_SMOOTH_H) && (s1_kind != KIND_ZERO);

  logic [4:0]  lane_fraction [LANES];
  logic        lane_fits [LANES];
  logic [5:0]  lane_offset0 [LANES];
  logic [5:0]  lane_offset1 [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SHIFT  = trailing_zeros(l);
    localparam int ODD    = (l >> SHIFT) / 2;
    localparam int MIDDLE = l >> 3;
    localparam int NARROW = l >> 2;

    logic [4:0]         rule;
    logic               a_double;
    logic               l_double;
    logic               high_clamp;
    logic               low_clamp;
    logic signed [20:0] row_a;
    logic signed [20:0] row_l;
    logic signed [20:0] row_x;
    logic signed [20:0] lane_a;
    logic signed [20:0] lane_l;
    logic signed [20:0] lane_x;
    pair_t              pb_pair;
    logic signed [20:0] pa;
    logic signed [20:0] pl;
    logic signed [20:0] pb;
    logic signed [20:0] px;
    logic signed [12:0] whole_a;
    logic signed [12:0] whole_l;
    logic signed [12:0] whole_b;
    logic signed [12:0] whole_x;
    logic [4:0]         fraction_a;
    logic [4:0]         fraction_l;
    logic signed [10:0] tap_a;
    logic signed [10:0] tap_l;
    logic signed [10:0] next_a;
    logic signed [10:0] next_l;
    logic               x_below;
    logic               x_zero;
    logic               x_minus_one;
    logic               x_one;
    logic               use_a;
    logic               second_main;
    logic               second_projected;
    logic               high;
    logic               low;
    logic               clamped;
    logic               fits_a;
    logic               fits_l;
    logic               fits_next_a;
    logic               fits_next_l;
    logic               fits_b;
    logic               first_fits;
    logic               second_fits;
    logic [4:0]         fraction;

    assign rule = side_rule_q[5*l +: 5];

    assign {a_double, l_double, high_clamp, low_clamp} = lane_flags_q[4*l +: 4];

    if (l < 4) begin : g_near_rows
      assign row_a = rel_a_q[0];
      assign row_l = rel_l_q[0];
      assign row_x = absolute_side_q[0];
    end else begin : g_far_rows
      assign row_a = pick_row(row_a_select_q[3*(l-4) +: 3], rel_a_q[0], rel_a_q[MIDDLE], rel_a_q[NARROW]);
      assign row_l = pick_row(row_l_select_q[3*(l-4) +: 3], rel_l_q[0], rel_l_q[MIDDLE], rel_l_q[NARROW]);
      assign row_x = pick_row(row_x_select_q[3*(l-4) +: 3], absolute_side_q[0], absolute_side_q[MIDDLE],
                              absolute_side_q[NARROW]);
    end

    if (l == 0) begin : g_first
      assign lane_a = 21'sd0;
      assign lane_x = 21'sd0;
    end else begin : g_other
      assign lane_a = a_times_q[ODD] <<< SHIFT;
      assign lane_x = side_times_q[ODD] <<< SHIFT;
    end

    assign lane_l  = lane_side_q[l];
    assign pb_pair = compress(row_l, lane_l, lane_q.b1_delta);

    assign pa = row_a + lane_a;
    assign pl = row_l + lane_l;
    assign pb = pb_pair.sum + pb_pair.carry;

    // The deciding side is added again without the span base, so that its
    // whole part is the distance from the corner with no subtraction after.
    assign px = row_x + lane_x;

    // candidates on both sides
    assign whole_a    = pa >>> 8;
    assign whole_l    = pl >>> 8;
    assign whole_b    = pb >>> 8;
    assign whole_x    = px >>> 8;
    assign fraction_a = pa[7:3] ^ {5{lane_q.a_invert}};
    assign fraction_l = pl[7:3] ^ {5{lane_q.l_invert}};
    assign tap_a      = a_double ? {whole_a[9:0], parity_q} : 11'(whole_a);
    assign tap_l      = l_double ? {whole_l[9:0], parity_q} : 11'(whole_l);
    assign next_a     = tap_a + 11'(lane_q.a_next);
    assign next_l     = tap_l + 11'(lane_q.l_next);

    assign fits_a      = in_span(tap_a);
    assign fits_l      = in_span(tap_l);
    assign fits_next_a = in_span(next_a);
    assign fits_next_l = in_span(next_l);
    assign fits_b      = in_span(11'(whole_b));

    // distance of the deciding side from the corner
    assign x_below     = whole_x[12];
    assign x_zero      = (whole_x == 13'sd0);
    assign x_minus_one = (whole_x == -13'sd1);
    assign x_one       = (whole_x == 13'sd1);

    assign use_a = (rule[0] && !x_below) || (rule[1] && (x_below || x_zero)) || rule[2];

    // second tap: next main sample, or the next projected side sample
    assign second_main      = rule[3] ? (!x_below || x_minus_one)
                            : rule[4] ? (x_below || x_zero || x_one) : use_a;
    assign second_projected = (rule[3] || rule[4]) && !second_main;

    // Clamps come only with one-sided shapes on whole-sample positions, and
    // never both in one block, so the clamped tap is the deciding side's.
    assign high    = high_clamp && (whole_x >= 13'(clamp_limit_q));
    assign low     = low_clamp && (whole_x <= 13'(clamp_limit_q));
    assign clamped = high || low;

    assign fraction = clamped ? 5'd0 : (use_a || rule[3] || rule[4]) ? fraction_a : fraction_l;

    // span checks of every candidate
    assign first_fits  = clamped ? clamp_first_fits_q : use_a ? fits_a : fits_l;
    assign second_fits = clamped ? clamp_second_fits_q
                       : second_main ? fits_next_a : second_projected ? fits_b : fits_next_l;

    assign lane_fraction[l] = fraction;
    assign lane_fits[l]     = !taps_used || (first_fits && (second_fits || fraction == 5'd0));

    always_comb begin
      if (clamped) begin
        lane_offset0[l] = clamp_first_fits_q ? clamp_first_q : 6'd0;
        lane_offset1[l] = clamp_second_fits_q ? clamp_second_q : 6'd0;
      end else begin
        lane_offset0[l] = use_a ? (fits_a ? 6'(tap_a) : 6'd0) : (fits_l ? 6'(tap_l) : 6'd0);
        lane_offset1[l] = second_main ? (fits_next_a ? 6'(next_a) : 6'd0)
                        : second_projected ? (fits_b ? 6'(whole_b) : 6'd0)
                        : (fits_next_l ? 6'(next_l) : 6'd0);
      end
    end
  end

  // ----------------------------------------------------------------
  // Tap select stage registers
  // ----------------------------------------------------------------
  logic               s2_valid;
  logic               s2_last;
  logic               s2_final;
  logic [3:0]         s2_kind;
  logic [2:0]         s2_log2_w;
  logic [2:0]         s2_log2_h;
  logic [1:0]         s2_dc_mode;
  logic               s2_depth10;
  logic [5:0]         s2_y0;
  logic [4:0]         s2_fraction [LANES];
  logic [LANES-1:0]   s2_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_last    <= s1_last;
    s2_final   <= s1_final;
    s2_kind    <= s1_kind;
    s2_log2_w  <= s1_log2_w;
    s2_log2_h  <= s1_log2_h;
    s2_dc_mode <= s1_dc_mode;
    s2_depth10 <= s1_depth10;
    s2_y0      <= s1_y0;
    for (int l = 0; l < LANES; l++) begin
      s2_fraction[l]          <= lane_fraction[l];
      s2_fits[l]              <= lane_fits[l];
      s2_offset0[l*6 +: 6]    <= lane_offset0[l];
      s2_offset1[l*6 +: 6]    <= lane_offset1[l];
    end
  end

  // ----------------------------------------------------------------
  // Lane places and table weights, taken in the filter stage
  // ----------------------------------------------------------------
  // Every lane gets its own copy of the tile width and the kind, its own
  // place in the tile and its smooth weight as registers, so that the
  // weight stage starts from lane registers. Synthesis keeps the copies
  // apart.
  (* keep *) logic [3*LANES-1:0] s1_tile_w_lane;
  (* keep *) logic [4*LANES-1:0] s2_kind_lane;
  (* keep *) logic [15:0]        s2_kind_row;
  logic [1:0]                    s2_row [LANES];
  logic [3:0]                    s2_column [LANES];
  logic [5:0]                    s2_x [LANES];
  logic [7:0]                    s2_wx [LANES];
  logic [7:0]                    s2_wy [4];
  logic [9:0]                    s2_cross [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_place
    logic [1:0] row;
    logic [3:0] column;
    logic [5:0] x;
    logic [5:0] y;

    always_ff @(posedge clk) begin
      s1_tile_w_lane[3*l +: 3] <= tile_w_log2;
    end

    assign row    = 2'(l >> s1_tile_w_lane[3*l +: 3]);
    assign column = 4'(l) & ((4'd1 << s1_tile_w_lane[3*l +: 3]) - 4'd1);
    assign x      = s1_x0 + 6'(column);
    assign y      = s1_y0 + 6'(row);

    // Only the bilinear mode reads the product, and its blocks are at most
    // 32 wide and tall.
    always_ff @(posedge clk) begin
      s2_kind_lane[4*l +: 4] <= s1_kind;
      s2_row[l]              <= row;
      s2_column[l]           <= column;
      s2_x[l]                <= x;
      s2_wx[l]               <= smooth_weight(s1_log2_w, {s1_x0[5:4], column});
      s2_cross[l]            <= 10'(x[4:0]) * 10'(y[4:0]);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_place_row
    always_ff @(posedge clk) begin
      s2_kind_row[4*r +: 4] <= s1_kind;
      s2_wy[r]              <= smooth_weight(s1_log2_h, {s1_y0[5:2], 2'(s1_y0[1:0] + 2'(r))});
    end
  end

  // ----------------------------------------------------------------
  // Lane weights
  // ----------------------------------------------------------------
  logic [6:0] width2;
  logic [6:0] height2;
  logic [5:0] x_centre;
  logic [5:0] y_centre;
  logic [1:0] shift;

  assign width2   = 7'd1 << s2_log2_w;
  assign height2  = 7'd1 << s2_log2_h;
  assign x_centre = 6'(width2 >> 1) - 6'd1;
  assign y_centre = 6'(height2 >> 1) - 6'd1;

  // bilinear shift taken into its weights, which stay below 33
  assign shift = (s2_kind == KIND_BILINEAR) ? 2'(s2_log2_w - 3'd2) : 2'd0;

  // row parts of the weights
  logic signed [9:0] row_weight0 [4];
  logic signed [9:0] row_weight3 [4];

  for (genvar r = 0; r < 4; r++) begin : g_row_weight
    logic [3:0]  kind;
    logic [5:0]  y;
    logic [7:0]  wy;
    logic [7:0]  distance;
    logic [9:0]  plane_weight;
    logic        plane_negative;

    assign kind           = s2_kind_row[4*r +: 4];
    assign y              = s2_y0 + 6'(r);
    assign wy             = s2_wy[r];
    assign distance       = (y > y_centre) ? 8'(y - y_centre) : 8'(y_centre - y);
    assign plane_negative = (y < y_centre);
    assign plane_weight   = plane_negative ? -10'(distance) : 10'(distance);

    always_comb begin
      row_weight0[r] = 10'sd0;
      row_weight3[r] = 10'sd0;
      case (kind)
        KIND_DC: begin
          row_weight3[r] = 10'sd32;
        end
        KIND_DC_EDGE: begin
          row_weight0[r] = (y == 6'd0) ? 10'sd32 : 10'sd0;
          row_weight3[r] = (y == 6'd0) ? 10'sd96 : 10'sd128;
        end
        KIND_EDGE_V: begin
          row_weight0[r] = 10'sd64;
        end
        KIND_EDGE_H: begin
          row_weight0[r] = (y == 6'd0) ? 10'sd32 : 10'sd0;
          row_weight3[r] = (y == 6'd0) ? -10'sd32 : 10'sd0;
        end
        KIND_TRUE_MOTION: begin
          row_weight0[r] = 10'sd32;
          row_weight3[r] = -10'sd32;
        end
        KIND_PLANAR, KIND_BILINEAR: begin
          row_weight0[r] = $signed(10'(8'(width2) - 8'd1 - 8'(y)) << shift);
          row_weight3[r] = $signed(10'(8'(y) + 8'd1) << shift);
        end
        KIND_SMOOTH, KIND_SMOOTH_V: begin
          row_weight0[r] = $signed(10'(wy));
          row_weight3[r] = $signed(10'(8'(9'd256 - 9'(wy))));
        end
        KIND_PLANE: begin
          row_weight3[r] = $signed(plane_weight);
        end
        default: begin
        end
      endcase
    end
  end

  logic signed [9:0] weight0 [LANES];
  logic signed [9:0] weight1 [LANES];
  logic signed [9:0] weight2 [LANES];
  logic signed [9:0] weight3 [LANES];
  logic [1:0]        constant_select [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_weight
    logic [3:0] kind;
    logic [1:0] row;
    logic [3:0] column;
    logic [5:0] x;
    logic [4:0] f;
    logic [7:0] wx;
    logic       left;
    logic [7:0] distance;
    logic [9:0] plane_weight;
    logic       plane_negative;

    assign kind           = s2_kind_lane[4*l +: 4];
    assign row            = s2_row[l];
    assign column         = s2_column[l];
    assign x              = s2_x[l];
    assign f              = s2_fraction[l];
    assign wx             = s2_wx[l];
    assign left           = (x == 6'd0);
    assign distance       = (x > x_centre) ? 8'(x - x_centre) : 8'(x_centre - x);
    assign plane_negative = (x < x_centre);
    assign plane_weight   = plane_negative ? -10'(distance) : 10'(distance);

    always_comb begin
      weight0[l] = (kind == KIND_ANGULAR) ? $signed(10'(6'd32 - 6'(f))) : row_weight0[row];
      weight1[l] = 10'sd0;
      weight2[l] = 10'sd0;
      weight3[l] = row_weight3[row];
      constant_select[l] = 2'd0;
      case (kind)
        KIND_ANGULAR: begin
          weight1[l] = $signed(10'(f));
        end
        KIND_DC: begin
          constant_select[l] = (s2_dc_mode == DC_CHROMA && column >= 4'd4) ? 2'd2 : 2'd1;
        end
        KIND_DC_EDGE: begin
          weight2[l] = left ? 10'sd32 : 10'sd0;
          weight3[l] = row_weight3[row] - (left ? 10'sd32 : 10'sd0);
          constant_select[l] = 2'd1;
        end
        KIND_EDGE_V: begin
          weight2[l] = left ? 10'sd32 : 10'sd0;
          weight3[l] = left ? -10'sd32 : 10'sd0;
          constant_select[l] = 2'd3;
        end
        KIND_EDGE_H: begin
          weight2[l] = 10'sd64;
          constant_select[l] = 2'd3;
        end
        KIND_TRUE_MOTION: begin
          weight2[l] = 10'sd32;
          constant_select[l] = 2'd3;
        end
        KIND_HORIZONTAL: begin
          weight2[l] = 10'sd32;
        end
        KIND_PLANAR, KIND_BILINEAR: begin
          weight1[l] = $signed(10'(8'(x) + 8'd1) << shift);
          weight2[l] = $signed(10'(8'(width2) - 8'd1 - 8'(x)) << shift);
        end
        KIND_SMOOTH: begin
          weight1[l] = $signed(10'(8'(9'd256 - 9'(wx))));
          weight2[l] = $signed(10'(wx));
        end
        KIND_SMOOTH_H: begin
          weight1[l] = $signed(10'(8'(9'd256 - 9'(wx))));
          weight2[l] = $signed(10'(wx));
        end
        KIND_PLANE: begin
          weight2[l] = $signed(plane_weight);
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Products stage registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_last          <= s2_last;
    s3_final         <= s2_final;
    s3_depth10       <= s2_depth10;
    s3_use_top_right <= (s2_kind == KIND_PLANAR) || (s2_kind == KIND_SMOOTH)
                     || (s2_kind == KIND_SMOOTH_H) || (s2_kind == KIND_BILINEAR);
    s3_use_plane     <= (s2_kind == KIND_PLANE);
    s3_use_cross     <= (s2_kind == KIND_BILINEAR);
    s3_round         <= (s2_kind != KIND_EDGE_V) && (s2_kind != KIND_EDGE_H)
                     && (s2_kind != KIND_PLANE) && (s2_kind != KIND_ZERO);
    case (s2_kind)
      KIND_DC_EDGE:                 s3_right_shift <= 4'd9;
      KIND_EDGE_V, KIND_EDGE_H:     s3_right_shift <= 4'd8;
      KIND_PLANAR:                  s3_right_shift <= 4'(s2_log2_w) + 4'd3;
      KIND_SMOOTH:                  s3_right_shift <= 4'd11;
      KIND_SMOOTH_V, KIND_SMOOTH_H: s3_right_shift <= 4'd10;
      KIND_BILINEAR:                s3_right_shift <= {s2_log2_w, 1'b1};
      KIND_PLANE:                   s3_right_shift <= 4'd5;
      default:                      s3_right_shift <= 4'd7;
    endcase
    for (int l = 0; l < LANES; l++) begin
      s3_write[l]                  <= s2_valid && s2_fits[l];
      s3_weight0[l*10 +: 10]       <= weight0[l];
      s3_weight1[l*10 +: 10]       <= weight1[l];
      s3_weight2[l*10 +: 10]       <= weight2[l];
      s3_weight3[l*10 +: 10]       <= weight3[l];
      s3_row_select[l*2 +: 2]      <= s2_row[l];
      s3_constant_select[l*2 +: 2] <= constant_select[l];
      s3_cross[l*10 +: 10]         <= s2_cross[l];
    end
  end

`ifndef SYNTHESIS
  // The decode takes the local copy of the picture settings
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!blk_valid || (picture_q == picture))
        else $error("angle: block offered while the picture copy differs from the sequencer's register");
    end
  end
`endif

endmodule
