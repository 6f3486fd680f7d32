// ==================================================================
// ipred_refasm.sv
// Reference array assembly and substitution
// ==================================================================

module ipred_refasm
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  picture_t     picture,

  input  logic         asm_valid,
  output logic         asm_ready,
  input  block_t       asm_block,

  output logic         line_read_valid,
  input  logic         line_read_ready,
  output logic [10:0]  line_read_unit,
  output logic [7:0]   line_read_next_row,
  input  logic [327:0] line_read_data,
  output logic [10:0]  line_corner_unit,
  input  logic [10:0]  line_corner_data,
  output logic         line_corner_write,
  output logic [10:0]  line_corner_write_unit,
  output logic [10:0]  line_corner_write_data,

  output logic         row_read_valid,
  output logic [5:0]   row_read_unit,
  input  logic [81:0]  row_read_data,
  output logic         column_read_valid,
  output logic [5:0]   column_read_unit,
  input  logic [81:0]  column_read_data,
  output logic [1:0]   corner_read_plane,
  output logic [5:0]   corner_read_diagonal,
  input  logic [10:0]  corner_read_data,

  input  logic         cap_valid,
  input  logic         cap_last,
  input  logic [159:0] cap_samples,
  input  logic         retire,
  input  logic         read_clear,

  output logic         blk_valid,
  input  logic         blk_ready,
  output block_t       blk,
  output logic [REF_SAMPLES*SAMPLE_BITS-1:0] ref_array
);

  localparam int SLOTS     = 32;
  localparam int SCAN      = 2*SLOTS + 1;
  localparam int UNIT_BITS = 41;

  localparam logic [1:0] MODE_OWN    = 2'd0;
  localparam logic [1:0] MODE_FILL   = 2'd1;
  localparam logic [1:0] MODE_SUB    = 2'd2;
  localparam logic [1:0] MODE_ABOVE0 = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PLAN,
    HOLD,
    FETCH,
    SETTLE,
    READY,
    PASS
  } state_t;

  state_t state;
  logic   forward_armed;
  logic   forward_done;
  logic   substitute_now;
  logic   pass_push;
  logic   fill_now;
  logic   present_valid;

  // ----------------------------------------------------------------
  // Block order counters
  // ----------------------------------------------------------------
  logic [4:0] planned_count;
  logic [4:0] retired_count;
  logic [4:0] captured_count;
  logic       capture_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_count  <= '0;
      captured_count <= '0;
      capture_open   <= 1'b0;
    end else begin
      if (retire) begin
        retired_count <= retired_count + 5'd1;
      end
      if (cap_valid) begin
        if (cap_last) begin
          captured_count <= captured_count + 5'd1;
        end
        capture_open <= !cap_last;
      end
    end
  end

  // ----------------------------------------------------------------
  // Block taken for assembly (B) and the block ahead (A)
  // ----------------------------------------------------------------
  block_t      b_block;
  logic [1:0]  b_plane;
  logic [10:0] b_x;
  logic [10:0] b_y;
  logic [4:0]  b_width;
  logic [4:0]  b_height;
  logic [5:0]  b_left_units;
  logic [5:0]  b_above_units;
  logic [4:0]  b_ar_units;
  logic        b_sb_top;
  logic [10:0] b_line_base;
  logic [10:0] b_line_origin;
  logic        b_left_some;
  logic        b_above_some;
  logic [SLOTS-1:0] b_left_used;
  logic [SLOTS-1:0] b_above_used;
  logic [15:0] b_left_want;
  logic [15:0] b_above_want;
  logic [5:0]  b_diagonal;
  logic [5:0]  b_column_base;
  logic [5:0]  b_row_base;
  logic [7:0]  b_line_row [5];

  logic        a_valid;
  logic [1:0]  a_plane;
  logic [2:0]  a_log2_w;
  logic [2:0]  a_log2_h;
  logic signed [7:0] a_dy;
  logic signed [7:0] a_dx;
  logic signed [7:0] a_dy_end;
  logic signed [7:0] a_dx_end;
  logic        a_right_meets;
  logic        a_bottom_meets;
  logic [4:0]  a_index;
  logic        a_landed;
  logic        a_started;

  logic [2:0]  accept_units_log;
  logic [10:0] accept_x;
  logic [10:0] accept_y;
  logic [4:0]  accept_width;
  logic [4:0]  accept_height;
  logic        accept;
  logic        asm_empty;
  logic        asm_top;
  logic        asm_bypass;
  logic        top_open;

  // Top corner captures waiting for the above line
  localparam int TOP_CAPTURES = 4;

  logic [10:0] top_unit [TOP_CAPTURES];
  logic [1:0]  top_head;
  logic [1:0]  top_tail;
  logic [2:0]  top_count;
  logic        top_want;
  logic        top_fire;
  logic        top_push;
  logic [2:0]  top_stage;
  logic [10:0] top_stage_unit [3];
  logic        top_write;
  logic        top_busy;

  // The next block may enter in the substitution cycle, or in the cycle
  // in which the block ahead passes the assembly. The state decode takes
  // its own copy of the ready, apart from the loads of the block registers.
  (* keep *) logic asm_ready_state;
  logic            accept_state;

  assign accept       = asm_valid && asm_ready;
  assign accept_state = asm_valid && asm_ready_state;

  // A block that reads no neighbour passes the assembly. Its array is the
  // fill of every slot, or nothing for a pass-through block. A block at
  // the top of a superblock below the picture top also leaves its last
  // above unit in the top corner store. It passes when that unit can be
  // captured behind it, and is assembled otherwise.
  assign asm_empty  = asm_block.pass
                   || (!asm_block.left_avail && !asm_block.above_avail && !asm_block.corner_avail
                       && (asm_block.ar_units == 5'd0) && (asm_block.bl_units == 5'd0));
  assign asm_top    = (asm_block.y4 == 5'd0) && (asm_block.sb_y != 12'd0);
  assign asm_bypass = asm_empty && (!asm_top || top_open);

  always_comb begin
    accept_units_log = (asm_block.plane == 2'd0) ? 3'(picture.sb_size) + 3'd2 : 3'(picture.sb_size) + 3'd1;
    accept_x         = (11'(asm_block.sb_x) << accept_units_log) + 11'(asm_block.x4);
    accept_y         = (11'(asm_block.sb_y) << accept_units_log) + 11'(asm_block.y4);
    accept_width     = 5'd1 << (asm_block.log2_w - 3'd2);
    accept_height    = 5'd1 << (asm_block.log2_h - 3'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid       <= 1'b0;
      planned_count <= '0;
    end else if (accept) begin
      a_valid       <= 1'b1;
      planned_count <= planned_count + 5'd1;
    end
  end

  // The pairs to read and the read addresses of every pick are worked
  // out as the block is taken, so that a read request leaves the pick
  // through a short adder or a select only
  logic [5:0]  accept_left_units;
  logic [5:0]  accept_above_units;
  logic [5:0]  accept_store_base;
  logic [10:0] accept_line_origin;
  logic [SLOTS-1:0] accept_left_used;
  logic [SLOTS-1:0] accept_above_used;

  always_comb begin
    accept_left_units  = 6'(accept_height) + 6'(asm_block.bl_units);
    accept_above_units = 6'(accept_width) + 6'(asm_block.ar_units);

    // Slots whose samples or flags the block uses. An edge marked
    // unavailable is substituted from other slots or filled, so it is
    // not read. A block at the top of a superblock always reads its last
    // above unit, which it leaves in the top corner store for the next
    // top-row block.
    for (int m = 0; m < SLOTS; m++) begin
      accept_left_used[m]  = (5'(m) < accept_height) ? asm_block.left_avail : (6'(m) < accept_left_units);
      accept_above_used[m] = (5'(m) < accept_width) ? asm_block.above_avail : (6'(m) < accept_above_units);
    end
    if (asm_block.y4 == 5'd0) begin
      accept_above_used[accept_width - 5'd1] = 1'b1;
    end
    case (asm_block.plane)
      2'd0:    accept_store_base = 6'd0;
      2'd1:    accept_store_base = 6'd32;
      default: accept_store_base = 6'd48;
    endcase
    // Luma units stay below 1024 and chroma units below 512
    case (asm_block.plane)
      2'd0:    accept_line_origin = {1'b0, accept_x[9:0]};
      2'd1:    accept_line_origin = {2'b10, accept_x[8:0]};
      default: accept_line_origin = {2'b11, accept_x[8:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int k = 0; k < 16; k++) begin
        b_left_want[k] <= (accept_x != 11'd0) && (accept_left_used[2*k +: 2] != '0);
        if (asm_block.y4 == 5'd0) begin
          b_above_want[k] <= (accept_y != 11'd0) && (k < 4) && (accept_above_used[8*(k % 4) +: 8] != '0);
        end else begin
          b_above_want[k] <= (accept_y != 11'd0) && (accept_above_used[2*k +: 2] != '0);
        end
      end
      b_left_used   <= accept_left_used;
      b_above_used  <= accept_above_used;
      b_diagonal    <= 6'(accept_x - accept_y);
      b_column_base <= accept_store_base + 6'(asm_block.y4);
      b_row_base    <= accept_store_base + 6'(asm_block.x4);
      for (int j = 0; j < 5; j++) begin
        b_line_row[j] <= accept_line_origin[10:3] + 8'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      b_block       <= asm_block;
      b_plane       <= asm_block.plane;
      b_x           <= accept_x;
      b_y           <= accept_y;
      b_width       <= accept_width;
      b_height      <= accept_height;
      b_left_units  <= accept_left_units;
      b_above_units <= accept_above_units;
      b_ar_units    <= asm_block.ar_units;
      b_sb_top      <= (asm_block.y4 == 5'd0);
      b_left_some   <= (accept_x != 11'd0) && (accept_left_used[1:0] != '0);
      b_above_some  <= (accept_y != 11'd0) && ((asm_block.y4 == 5'd0) ? (accept_above_used[7:0] != '0)
                                                                      : (accept_above_used[1:0] != '0));
      b_line_origin <= accept_line_origin;
      case (asm_block.plane)
        2'd0:    b_line_base <= 11'd0;
        2'd1:    b_line_base <= 11'd1024;
        default: b_line_base <= 11'd1536;
      endcase

      a_plane   <= b_plane;
      a_log2_w  <= b_block.log2_w;
      a_log2_h  <= b_block.log2_h;
      a_dy      <= 8'(b_y - accept_y);
      a_dx      <= 8'(b_x - accept_x);
      a_dy_end  <= 8'(b_y + 11'(b_height) - accept_y);
      a_dx_end  <= 8'(b_x + 11'(b_width) - accept_x);
      a_right_meets  <= (b_x + 11'(b_width)) == accept_x;
      a_bottom_meets <= (b_y + 11'(b_height)) == accept_y;
      a_index   <= planned_count - 5'd1;
      a_landed  <= !a_valid || (retired_count == planned_count);
    end
  end

  // A seen at the capture port
  always_comb begin
    logic [4:0] distance;
    distance  = a_index - captured_count;
    a_started = (distance == 5'd0) ? (capture_open || cap_valid) : (distance == 5'd31);
  end

  // ----------------------------------------------------------------
  // Forward plan
  // ----------------------------------------------------------------
  // Samples of the block ahead that B reads are written straight from
  // the capture port into B's slots, and the store reads of those slots
  // are dropped, because the stores get them only after A's last beat.
  // B's above-left sample never comes from A: in any decoding order the
  // blocks above and left of B lie between such an A and B.
  logic              same_plane;
  logic              left_touch;
  logic              above_touch;
  logic [SLOTS-1:0]  cover_left;
  logic [SLOTS-1:0]  cover_above;
  logic              covers;

  // Slots of B that A covers
  always_comb begin
    same_plane  = a_valid && !a_landed && (a_plane == b_plane);
    left_touch  = same_plane && a_right_meets;
    above_touch = same_plane && a_bottom_meets;
    for (int m = 0; m < SLOTS; m++) begin
      cover_left[m]  = left_touch && (8'(m) >= a_dy) && (8'(m) < a_dy_end) && b_left_used[m];
      cover_above[m] = above_touch && (8'(m) >= a_dx) && (8'(m) < a_dx_end) && b_above_used[m];
    end
    covers = (cover_left != '0) || (cover_above != '0);
  end

  logic              forward_left;
  logic              forward_above;
  logic [SLOTS-1:0]  mask_left;
  logic [SLOTS-1:0]  mask_above;
  logic [4:0]        forward_index;
  logic              forward_expected;
  logic              forward_beat_seen;
  logic              left_forward_now;
  logic [3:0]        above_forward_now;
  (* keep *) logic [3:0] forward_expected_above;

  // cap_valid comes from the output stage with a large fanout, so it
  // meets only a few late gates here. Whether A's next beat is the one
  // to forward is registered from the next state of the counts.
  assign forward_beat_seen = cap_valid && forward_expected;

  // ----------------------------------------------------------------
  // Fetch control
  // ----------------------------------------------------------------
  logic [15:0] left_want;
  logic [15:0] left_fresh;
  logic [15:0] left_pending;
  logic [15:0] left_taken;
  logic [15:0] left_rearm;
  logic [3:0]  left_pick;
  logic [15:0] above_want;
  logic [15:0] above_fresh;
  logic [15:0] above_pending;
  logic [15:0] above_taken;
  logic [15:0] above_rearm;
  logic [3:0]  above_pick;
  logic [15:0] left_pending_next;
  logic [15:0] above_pending_next;
  logic        left_pending_any;
  logic        above_pending_any;
  logic        plan_q;
  logic        plan_load;
  logic        reading_q;
  logic        array_free_q;
  logic        corner_issue;
  logic        corner_wanted;
  logic        issuing;
  logic        too_late;
  logic        restart;
  logic        left_fire;
  logic        above_fire;
  logic        line_fire;
  logic        row_fire;
  logic [1:0]  column_stage_valid;
  logic [3:0]  column_stage_pair [2];
  logic [2:0]  row_stage_valid;
  logic [3:0]  row_stage_pair [3];
  logic [2:0]  line_stage_valid;
  logic [1:0]  line_stage_group [3];
  logic        corner_stage_valid;
  logic        fetch_done;
  logic        plan_late;

  // Reads go by unit pair (line buffer: by group of eight units). A pair
  // that the block ahead covers completely is not read at all.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic left_covered;
      logic above_covered;

      left_want[k] = b_left_want[k];
      left_covered = 1'b1;
      for (int j = 0; j < 2; j++) begin
        if (b_left_used[2*k + j] && !cover_left[2*k + j]) begin
          left_covered = 1'b0;
        end
      end
      left_fresh[k] = left_want[k] && !left_covered;

      above_covered = 1'b1;
      if (b_sb_top) begin
        above_want[k] = b_above_want[k];
        if (k < 4) begin
          for (int j = 0; j < 8; j++) begin
            if (b_above_used[8*k + j] && !cover_above[8*k + j]) begin
              above_covered = 1'b0;
            end
          end
        end
      end else begin
        above_want[k] = b_above_want[k];
        for (int j = 0; j < 2; j++) begin
          if (b_above_used[2*k + j] && !cover_above[2*k + j]) begin
            above_covered = 1'b0;
          end
        end
      end
      above_fresh[k] = above_want[k] && !above_covered;
    end

    // The read enables reach clock gates at the macros, so they come
    // from registers kept for them alone
    issuing    = reading_q && read_clear && array_free_q;
    left_fire  = issuing && (plan_q ? b_left_some : left_pending_any);
    above_fire = issuing && (plan_q ? b_above_some : above_pending_any);
    line_fire  = above_fire && b_sb_top && line_read_ready && !top_want;
    row_fire   = above_fire && !b_sb_top;
    left_taken  = left_fire ? (16'd1 << left_pick) : '0;
    above_taken = (row_fire || line_fire) ? (16'd1 << above_pick) : '0;

    column_read_valid = left_fire;
    column_read_unit   = b_column_base + 6'({left_pick, 1'b0});
    row_read_valid     = row_fire;
    row_read_unit      = b_row_base + 6'({above_pick, 1'b0});
    line_read_valid    = top_want || (above_fire && b_sb_top);
    line_read_unit     = top_want ? top_unit[top_head] : {b_line_row[above_pick[1:0]], b_line_origin[2:0]};
    line_read_next_row = top_want ? top_unit[top_head][10:3] + 8'd1 : b_line_row[3'(above_pick[1:0]) + 3'd1];

    corner_read_plane    = b_plane;
    corner_read_diagonal = b_diagonal;
    line_corner_unit     = b_line_base + b_x - 11'd1;

    // FETCH lasts two cycles at least, because the slot modes load from
    // the plan a cycle after PLAN and the substitution selects a cycle
    // after the modes
    fetch_done = (state == FETCH) && !plan_late && (left_pending == '0) && (above_pending == '0)
              && !corner_wanted && (column_stage_valid == '0) && (row_stage_valid == '0) && (line_stage_valid == '0)
              && !corner_stage_valid;
  end

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  // The next block is taken while the array still waits for its
  // handshake, and reads the stores once no block offered or queued for
  // prediction uses the slots. blk_ready only moves the offer queue, so no
  // stall reaches the slots.
  logic       offer_pop;
  logic [1:0] offer_count;
  logic [1:0] offer_count_next;
  logic       slots_offered;
  logic       slots_offered_next;
  logic [1:0] fill_offered;
  logic [1:0] fill_offered_next;
  logic       slots_filled;
  logic       slots_filled_next;
  logic       head_slots;
  logic       head_fill;
  logic       next_pass;
  logic [2:0] picture_format;
  logic       picture_depth10;

  // Too late to forward once A has reached the capture port; B then
  // reads everything from the stores after A has landed
  assign too_late     = covers && a_started;
  assign restart      = (state == HOLD) && (retired_count == planned_count - 5'd1);

  // The corner waits for FETCH, a cycle after the block just presented
  // has left its above-left sample in the top corner store
  assign corner_issue = issuing && corner_wanted && (state == FETCH) && !(b_sb_top && top_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_wanted <= 1'b0;
    end else begin
      if (accept) begin
        corner_wanted <= asm_block.corner_avail;
      end else if (restart) begin
        corner_wanted <= b_block.corner_avail;
      end else if (corner_issue) begin
        corner_wanted <= 1'b0;
      end
    end
  end

  state_t state_next;
  logic   forward_armed_next;
  logic   forward_done_next;

  always_comb begin
    state_next         = state;
    forward_armed_next = forward_armed;
    forward_done_next  = forward_done;
    case (state)
      IDLE: begin
        if (accept_state) begin
          state_next = asm_bypass ? PASS : PLAN;
        end
      end
      PASS: begin
        if (pass_push && accept_state) begin
          state_next = asm_bypass ? PASS : PLAN;
        end else if (pass_push) begin
          state_next = IDLE;
        end
      end
      PLAN: begin
        forward_done_next  = 1'b0;
        forward_armed_next = covers && !too_late;
        if (too_late) begin
          state_next = HOLD;
        end else begin
          state_next = FETCH;
        end
      end
      HOLD: begin
        if (restart) begin
          state_next = FETCH;
        end
      end
      // Modes follow the read flags only under constrained intra
      FETCH: begin
        if (fetch_done && picture.constrained) begin
          state_next = SETTLE;
        end else if (fetch_done) begin
          state_next = READY;
        end
      end
      SETTLE: begin
        state_next = READY;
      end
      default: begin
        if (accept_state) begin
          state_next = asm_bypass ? PASS : PLAN;
        end else if (substitute_now) begin
          state_next = IDLE;
        end
      end
    endcase

    if (forward_beat_seen && cap_last) begin
      forward_done_next = 1'b1;
    end
  end

  // Offer queue and slot use after this cycle
  always_comb begin
    offer_count_next   = offer_count + 2'(substitute_now || pass_push) - 2'(offer_pop);
    slots_offered_next = substitute_now || (slots_offered && !(offer_pop && head_slots));
    fill_offered_next  = fill_offered + 2'(pass_push && !b_block.pass) - 2'(offer_pop && head_fill);
    // The fill follows the format and bit depth, which change only
    // while the engine is drained
    if (substitute_now || (accept_state && !asm_bypass)
        || (picture.format != picture_format) || (picture.depth10 != picture_depth10)) begin
      slots_filled_next = 1'b0;
    end else if (fill_now) begin
      slots_filled_next = 1'b1;
    end else begin
      slots_filled_next = slots_filled;
    end
    next_pass = accept_state ? asm_block.pass : b_block.pass;
  end

  // asm_ready, the substitution and the pass are registered from the
  // next state, so the intake and the slot loads see them straight from
  // flip-flops. The next state is READY only from FETCH, SETTLE or READY,
  // where the forward flags keep their values, so the plan's cover decode
  // stays off this path.
  logic ready_next;
  logic idle_next;
  logic substitute_next;
  logic pass_push_next;
  logic fill_next;

  // The slots are loaded only while no queued block uses them. A block
  // that passes needs the fill only when the slots do not hold it yet,
  // and the fill can be loaded behind other filled blocks.
  // The next state decoded apart from the plan's cover, as a block is taken
  // only in IDLE, in its substitution or in its pass
  assign ready_next      = ((state == FETCH) && fetch_done && !picture.constrained) || (state == SETTLE)
                        || ((state == READY) && !accept_state && !substitute_now);
  assign idle_next       = !accept_state && ((state == IDLE) || substitute_now || pass_push);
  assign substitute_next = ready_next && (!forward_armed || forward_done || (forward_beat_seen && cap_last))
                        && !slots_offered_next && (fill_offered_next == 2'd0) && (offer_count_next != 2'd2)
                        && !(b_sb_top && top_busy);
  assign pass_push_next  = ((accept_state && asm_bypass) || ((state == PASS) && !pass_push))
                        && (offer_count_next != 2'd2) && (next_pass || !slots_offered_next);
  assign fill_next       = pass_push_next && !next_pass && !slots_filled_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      forward_armed   <= 1'b0;
      forward_done    <= 1'b0;
      asm_ready       <= 1'b1;
      asm_ready_state <= 1'b1;
      substitute_now  <= 1'b0;
      pass_push       <= 1'b0;
      fill_now        <= 1'b0;
      slots_filled    <= 1'b0;
    end else begin
      state           <= state_next;
      forward_armed   <= forward_armed_next;
      forward_done    <= forward_done_next;
      asm_ready       <= idle_next || substitute_next || pass_push_next;
      asm_ready_state <= idle_next || substitute_next || pass_push_next;
      substitute_now  <= substitute_next;
      pass_push       <= pass_push_next;
      fill_now        <= fill_next;
      slots_filled    <= slots_filled_next;
    end
  end

  // The masks are loaded whole, and a plan that came too late turns them
  // off by its own flag, so too_late does not reach every mask bit
  logic mask_on;

  always_ff @(posedge clk) begin
    if (plan_load) begin
      forward_left  <= left_touch;
      forward_above <= above_touch;
      forward_index <= a_index;
      mask_left     <= cover_left;
      mask_above    <= cover_above;
      mask_on       <= !too_late;
    end
  end

  logic [4:0] captured_count_next;
  logic [4:0] forward_index_next;

  assign captured_count_next = captured_count + 5'(cap_valid && cap_last);
  assign forward_index_next  = plan_load ? a_index : forward_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_expected       <= 1'b0;
      forward_expected_above <= '0;
    end else begin
      forward_expected       <= forward_armed_next && !forward_done_next && (captured_count_next == forward_index_next);
      forward_expected_above <= {4{forward_armed_next && !forward_done_next && (captured_count_next == forward_index_next)}};
    end
  end

  always_comb begin
    if (state == PLAN) begin
      left_pending_next  = left_fresh & ~left_taken;
      above_pending_next = above_fresh & ~above_taken;
    end else if (restart) begin
      left_pending_next  = left_want;
      above_pending_next = above_want;
    end else begin
      left_pending_next  = (left_pending & ~left_taken) | left_rearm;
      above_pending_next = (above_pending & ~above_taken) | above_rearm;
    end
  end

  // The pair to read next is the first pending one, registered from the
  // next pending set. No pair is pending in the plan cycle, which reads
  // pair 0 before the cover is known, so pair 0 is picked then as well.
  function automatic logic [3:0] first_pair(input logic [15:0] pairs);
    first_pair = '0;
    for (int k = 15; k >= 0; k--) begin
      if (pairs[k]) begin
        first_pair = 4'(k);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_pick  <= '0;
      above_pick <= '0;
    end else begin
      left_pick  <= first_pair(left_pending_next);
      above_pick <= first_pair(above_pending_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_pending       <= '0;
      above_pending      <= '0;
      left_pending_any   <= 1'b0;
      above_pending_any  <= 1'b0;
      plan_q             <= 1'b0;
      plan_late          <= 1'b0;
      reading_q          <= 1'b0;
      array_free_q       <= 1'b1;
      column_stage_valid <= '0;
      row_stage_valid    <= '0;
      line_stage_valid   <= '0;
      corner_stage_valid <= 1'b0;
    end else begin
      left_pending      <= left_pending_next;
      above_pending     <= above_pending_next;
      left_pending_any  <= (left_pending_next != '0);
      above_pending_any <= (above_pending_next != '0);

      // Copies of the state for the read enables
      plan_q       <= accept && !asm_bypass;
      plan_late    <= plan_q;
      reading_q    <= (accept && !asm_bypass) || ((state == PLAN) && !too_late) || restart
                   || ((state == FETCH) && !fetch_done);
      array_free_q <= !slots_offered_next && (fill_offered_next == 2'd0);
      column_stage_valid <= {column_stage_valid[0], left_fire};
      row_stage_valid    <= {row_stage_valid[1:0], row_fire};
      line_stage_valid   <= {line_stage_valid[1:0], line_fire};
      corner_stage_valid <= corner_issue;
    end
  end

  // Load enable of the plan registers. It has no reset, so synthesis
  // keeps it apart from plan_q and the state, which drive the reads. The
  // above hit decode, which ends in a wide OR, takes a copy of its own.
  (* keep *) logic plan_hit;

  always_ff @(posedge clk) begin
    plan_load <= accept && !asm_bypass;
    plan_hit  <= accept && !asm_bypass;
  end

  always_ff @(posedge clk) begin
    column_stage_pair[0] <= left_pick;
    column_stage_pair[1] <= column_stage_pair[0];
    row_stage_pair[0]    <= above_pick;
    row_stage_pair[1]    <= row_stage_pair[0];
    row_stage_pair[2]    <= row_stage_pair[1];
    line_stage_group[0]  <= above_pick[1:0];
    line_stage_group[1]  <= line_stage_group[0];
    line_stage_group[2]  <= line_stage_group[1];
  end

  // ----------------------------------------------------------------
  // Forward targets of the next beat of A
  // ----------------------------------------------------------------
  localparam int REACH = 17;

  logic [2:0]   tile_width_log;
  logic [2:0]   row_step;
  logic [7:0]   tile_beats;
  logic [2:0]   tiles_across;
  logic [2:0]   tile_shift;
  logic [7:0]   beats_left;
  logic [2:0]   columns_left;
  logic [2:0]   rows_left;
  logic [1:0]   row_phase;
  logic [REACH+SLOTS-1:0] left_place;
  logic [REACH+SLOTS-1:0] left_place_tile;
  logic                   left_place_any;
  logic signed [7:0]      above_target;
  logic         right_edge;
  logic         bottom_edge;
  logic [3:0]   right_mask;
  logic [3:0]   bottom_mask;
  logic [SLOTS-1:0] above_hit;
  logic             above_hit_any;
  logic         beat_narrow;
  logic         beat_medium;

  logic [39:0]       right_samples;
  logic [SLOTS-1:0]  forward_left_write;
  logic [3:0]        forward_left_mask;
  logic [SLOTS-1:0]  forward_above_write;
  logic [39:0]       forward_unit [4];

  function automatic logic [9:0] sample(input logic [159:0] beat, input int index);
    sample = beat[SAMPLE_BITS*index +: SAMPLE_BITS];
  endfunction

  // Position of A's coming beat, kept in registers so that a captured
  // beat only meets a per-slot enable. The right column's slot is a
  // one-hot place reaching REACH slots above B, as A may start higher.
  // The above target moves only between tiles, at least three beats
  // before a tile's bottom row, so its decode is registered.
  always_comb begin
    tile_width_log = (a_log2_w > 3'd4) ? 3'd4 : a_log2_w;
    row_step       = 3'(5'd16 >> tile_width_log);
    tile_beats     = (a_log2_h > 3'd4) ? (8'd1 << tile_width_log) : (8'd1 << (a_log2_h + tile_width_log - 3'd4));
    tiles_across   = (a_log2_w > 3'd4) ? 3'(8'd1 << (a_log2_w - 3'd4)) : 3'd1;
    tile_shift     = (a_log2_h > 3'd4) ? 3'd4 : 3'(a_log2_h - 3'd2);
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      beats_left      <= tile_beats - 8'd1;
      columns_left    <= tiles_across - 3'd1;
      rows_left       <= (a_log2_h > 3'd4) ? 3'(8'd1 << (a_log2_h - 3'd4)) - 3'd1 : 3'd0;
      row_phase       <= '0;
      for (int k = 0; k < REACH + SLOTS; k++) begin
        left_place[k]      <= (a_dy == 8'(k - REACH));
        left_place_tile[k] <= (a_dy == 8'(k - REACH));
      end
    end else if (forward_beat_seen) begin
      if (beats_left != 8'd0) begin
        beats_left <= beats_left - 8'd1;
        row_phase  <= row_phase + 2'(row_step);
        if (3'(row_phase) + row_step >= 3'd4) begin
          left_place <= left_place << 1;
        end
      end else if (columns_left != 3'd0) begin
        beats_left   <= tile_beats - 8'd1;
        columns_left <= columns_left - 3'd1;
        row_phase    <= '0;
        left_place   <= left_place_tile;
      end else begin
        beats_left      <= tile_beats - 8'd1;
        columns_left    <= tiles_across - 3'd1;
        rows_left       <= rows_left - 3'd1;
        row_phase       <= '0;
        left_place      <= left_place_tile << tile_shift;
        left_place_tile <= left_place_tile << tile_shift;
      end
    end
  end

  // The above target moves with the tile column. The unit of the beat
  // that each slot position takes is registered as a one-hot pick from
  // the next target and the beat width, so that the captured samples
  // meet one select on their way to the slots.
  logic signed [7:0] above_target_next;
  logic [3:0]        forward_pick [4];

  always_comb begin
    above_target_next = above_target;
    if (plan_load) begin
      above_target_next = a_dx;
    end else if (forward_beat_seen && (beats_left == 8'd0)) begin
      if (columns_left != 3'd0) begin
        above_target_next = above_target + 8'(4'd1 << (tile_width_log - 3'd2));
      end else begin
        above_target_next = a_dx;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] first_unit;
    first_unit   = (tile_width_log == 3'd2) ? 2'd3 : (tile_width_log == 3'd3) ? 2'd2 : 2'd0;
    above_target <= above_target_next;
    for (int r = 0; r < 4; r++) begin
      logic [1:0] offset;
      logic [2:0] unit;
      offset          = 2'(r) - above_target_next[1:0];
      unit            = 3'(offset) + 3'(first_unit);
      forward_pick[r] <= (unit < 3'd4) ? (4'd1 << unit[1:0]) : 4'd0;
    end
  end

  // Whether the right column's place lies among B's slots is registered
  // with the place, because it gates the forward select of every left slot
  always_ff @(posedge clk) begin
    if (plan_load) begin
      left_place_any <= $unsigned(a_dy) < 8'(SLOTS);
    end else if (forward_beat_seen) begin
      if (beats_left != 8'd0) begin
        if (3'(row_phase) + row_step >= 3'd4) begin
          left_place_any <= left_place[REACH-1 +: SLOTS] != '0;
        end
      end else if (columns_left != 3'd0) begin
        left_place_any <= left_place_tile[REACH +: SLOTS] != '0;
      end else begin
        left_place_any <= (left_place_tile << tile_shift) >> REACH != '0;
      end
    end
  end

  // The last row of beats is registered with the counters, because
  // it gates the forward select of every above slot
  always_ff @(posedge clk) begin
    if (plan_load) begin
      bottom_edge <= (tile_beats == 8'd1) && (a_log2_h <= 3'd4);
    end else if (forward_beat_seen) begin
      if (beats_left != 8'd0) begin
        bottom_edge <= (beats_left == 8'd1) && (rows_left == 3'd0);
      end else if (columns_left != 3'd0) begin
        bottom_edge <= (tile_beats == 8'd1) && (rows_left == 3'd0);
      end else begin
        bottom_edge <= (tile_beats == 8'd1) && (rows_left == 3'd1);
      end
    end
  end

  always_comb begin
    right_edge  = (columns_left == 3'd0);

    // A beat is forwarded at the earliest in the cycle after PLAN, when
    // the registered width flags hold A's width
    if (beat_narrow) begin
      right_mask = 4'b1111;
    end else if (beat_medium) begin
      right_mask = row_phase[1] ? 4'b1100 : 4'b0011;
    end else begin
      right_mask = 4'b0001 << row_phase;
    end
    case (tile_width_log)
      3'd2:    bottom_mask = 4'b0001;
      3'd3:    bottom_mask = 4'b0011;
      default: bottom_mask = 4'b1111;
    endcase
  end

  // Decoded from A's offset directly in PLAN, as A may already be
  // in prediction and send its beat in the next cycle
  // Any hit is registered beside the hits, because the forward select
  // it gates drives every above slot
  always_ff @(posedge clk) begin
    logic signed [7:0] hit_target;
    hit_target    = plan_hit ? a_dx : above_target;
    above_hit_any <= 1'b0;
    for (int n = 0; n < SLOTS; n++) begin
      above_hit[n] <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (bottom_mask[j] && (hit_target == 8'(n - j))) begin
          above_hit[n]  <= 1'b1;
          above_hit_any <= 1'b1;
        end
      end
    end
    beat_narrow <= (tile_width_log == 3'd2);
    beat_medium <= (tile_width_log == 3'd3);
  end

  // Samples of the captured beat
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (beat_narrow) begin
        right_samples[10*p +: 10] = sample(cap_samples, 4*p + 3);
      end else if (beat_medium) begin
        right_samples[10*p +: 10] = sample(cap_samples, p[0] ? 15 : 7);
      end else begin
        right_samples[10*p +: 10] = sample(cap_samples, 15);
      end
    end

    left_forward_now    = cap_valid && forward_expected && forward_left && right_edge && left_place_any;
    // One copy of the forward decision for every eight above slots
    for (int g = 0; g < 4; g++) begin
      above_forward_now[g] = cap_valid && forward_expected_above[g] && forward_above && bottom_edge && above_hit_any;
    end
    forward_left_write  = {SLOTS{left_forward_now}} & left_place[REACH +: SLOTS];
    forward_left_mask   = right_mask;
    for (int n = 0; n < SLOTS; n++) begin
      forward_above_write[n] = above_forward_now[n / 8] && above_hit[n];
    end

    // Slot n takes unit n - target of the bottom row
    for (int r = 0; r < 4; r++) begin
      forward_unit[r] = '0;
      for (int u = 0; u < 4; u++) begin
        forward_unit[r] = forward_unit[r] | (cap_samples[40*u +: 40] & {40{forward_pick[r][u]}});
      end
    end

  end

  // ----------------------------------------------------------------
  // Reference array
  // ----------------------------------------------------------------
  // Left slot m holds rows 4m to 4m+3 (sample i is row 4m+i), above slot
  // n holds columns 4n to 4n+3
  logic [39:0]      left_slot [SLOTS];
  logic [39:0]      above_slot [SLOTS];
  logic [SLOTS-1:0] left_flag;
  logic [SLOTS-1:0] above_flag;
  logic [9:0]       corner_slot;
  logic             corner_flag;
  logic             a_intra;
  logic             b_intra_ahead;
  logic [9:0]       slot_value [SCAN];
  logic [1:0]  left_mode [SLOTS];
  logic [1:0]  above_mode [SLOTS];
  logic [1:0]  corner_mode;
  logic [SLOTS-1:0] left_fill_now;
  logic [SLOTS-1:0] above_fill_now;
  logic        corner_fill_now;
  logic [9:0]  left_fill;
  logic [9:0]  above_fill;
  logic [9:0]  corner_fill;
  logic        effective_left;
  logic        effective_above;
  logic        effective_corner;
  logic        effective_ar;
  logic [1:0]  next_left_mode [SLOTS];
  logic [1:0]  next_above_mode [SLOTS];
  logic [1:0]  next_corner_mode;
  logic [9:0]  next_left_fill;
  logic [9:0]  next_above_fill;
  logic [9:0]  next_corner_fill;
  logic        next_effective_left;
  logic        next_effective_above;
  logic        next_effective_corner;
  logic        next_effective_ar;
  logic [9:0]      scan_first [SCAN];
  logic [9:0]      scan_last [SCAN];
  logic [9:0]      prefix_value [8][SCAN];
  logic [9:0]      first_owned;
  logic [9:0]      substitute [SCAN];

  // Intra flag of A
  always_ff @(posedge clk) begin
    if (accept) begin
      a_intra       <= b_intra_ahead;
      b_intra_ahead <= asm_block.intra;
    end
  end

  // Above read return bus
  logic             above_return_valid;
  logic [1:0]       above_return_group;
  logic [7:0]       above_return_mask;
  logic [40:0]      above_return_unit [8];

  // The slots that a return fills, and the source of each unit of the
  // bus, are decoded a stage ahead. Each unit of the bus has its own copy
  // of the source select.
  logic [SLOTS-1:0]  above_return_hit;
  (* keep *) logic [7:0] above_return_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_return_hit  <= '0;
      above_return_line <= '0;
    end else begin
      for (int n = 0; n < SLOTS; n++) begin
        above_return_hit[n] <= (row_stage_valid[1] && (row_stage_pair[1] == 4'(n / 2)))
                            || (line_stage_valid[1] && (line_stage_group[1] == 2'(n / 8)));
      end
      above_return_line <= {8{line_stage_valid[1]}};
    end
  end

  always_comb begin
    above_return_valid = row_stage_valid[2] || line_stage_valid[2];
    above_return_group = line_stage_valid[2] ? line_stage_group[2] : row_stage_pair[2][3:2];
    above_return_mask  = line_stage_valid[2] ? 8'hff : (8'h03 << {row_stage_pair[2][1:0], 1'b0});
    for (int j = 0; j < 8; j++) begin
      above_return_unit[j] = above_return_line[j] ? line_read_data[UNIT_BITS*j +: UNIT_BITS]
                                                  : row_read_data[UNIT_BITS*(j % 2) +: UNIT_BITS];
    end
  end

  // A forward beat always wins a slot over a read return. A read that
  // returns in the same cycle is dropped and its pair read again, because
  // the forward data exist only in that cycle. The left side shares one
  // write bus. The above slots pick their source themselves, so that the
  // forward decision reaches only their enables.
  logic             left_clash;
  logic             above_clash;
  logic [SLOTS-1:0] column_return_hit;
  logic [39:0]      left_bus [2];

  // Left slots that a column return fills, decoded a stage ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_return_hit <= '0;
    end else begin
      for (int m = 0; m < SLOTS; m++) begin
        column_return_hit[m] <= column_stage_valid[0] && (column_stage_pair[0] == 4'(m / 2));
      end
    end
  end

  always_comb begin
    left_clash  = column_stage_valid[1] && left_forward_now;
    above_clash = above_return_valid && above_forward_now[0];
    left_rearm  = left_clash ? (16'd1 << column_stage_pair[1]) : '0;
    above_rearm = !above_clash ? '0
                : line_stage_valid[2] ? (16'd1 << line_stage_group[2]) : (16'd1 << row_stage_pair[2]);

    for (int k = 0; k < 2; k++) begin
      left_bus[k] = left_forward_now ? right_samples : column_read_data[UNIT_BITS*k +: 40];
    end
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_left
    logic read_hit;
    logic fill;
    assign read_hit = column_return_hit[m] && !(mask_left[m] && mask_on) && !left_forward_now;
    assign fill     = left_fill_now[m];

    always_ff @(posedge clk) begin
      if (fill) begin
        left_slot[m] <= {4{slot_value[SLOTS-1-m]}};
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (read_hit || (forward_left_write[m] && forward_left_mask[p])) begin
            left_slot[m][10*p +: 10] <= left_bus[m % 2][10*p +: 10];
          end
        end
      end
      if (read_hit) begin
        left_flag[m] <= column_read_data[UNIT_BITS*(m % 2) + 40];
      end else if (plan_load && cover_left[m]) begin
        left_flag[m] <= a_intra;
      end
    end
  end

  for (genvar n = 0; n < SLOTS; n++) begin : g_above
    logic read_hit;
    logic fill;
    assign read_hit = above_return_hit[n] && !(mask_above[n] && mask_on) && !above_forward_now[n / 8];
    assign fill     = above_fill_now[n];

    always_ff @(posedge clk) begin
      if (fill) begin
        above_slot[n] <= {4{slot_value[SLOTS+1+n]}};
      end else if (forward_above_write[n]) begin
        above_slot[n] <= forward_unit[n % 4];
      end else if (read_hit) begin
        above_slot[n] <= above_return_unit[n % 8][39:0];
      end
      if (read_hit) begin
        above_flag[n] <= above_return_unit[n % 8][40];
      end else if (plan_load && cover_above[n]) begin
        above_flag[n] <= a_intra;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corner_stage_valid) begin
      corner_slot <= b_sb_top ? line_corner_data[9:0] : corner_read_data[9:0];
      corner_flag <= b_sb_top ? line_corner_data[10] : corner_read_data[10];
    end else if (corner_fill_now) begin
      corner_slot <= slot_value[SLOTS];
    end
  end

  // ----------------------------------------------------------------
  // Substitution modes
  // ----------------------------------------------------------------


  // Slot classes of B. VP9 and AV1 repeat the picture's last column and
  // row past its edge, so such units take the substitute path.
  logic [SLOTS-1:0] in_left;
  logic [SLOTS-1:0] in_above;
  logic [SLOTS-1:0] in_right;
  logic [SLOTS-1:0] inside_left;

  // Picture size in luma units
  logic [10:0] picture_width_units;
  logic [10:0] picture_height_units;
  logic        picture_clamp;
  (* keep *) logic [7:0] picture_constrained;

  // Local copies of the picture settings, which change only while the
  // engine is drained. The constrained flag has one copy for every eight
  // slot flags.
  always_ff @(posedge clk) begin
    picture_width_units  <= 11'((picture.width_m1 + 13'd1) >> 2);
    picture_height_units <= 11'((picture.height_m1 + 13'd1) >> 2);
    picture_clamp        <= (picture.format == FMT_VP9) || (picture.format == FMT_AV1);
    picture_format       <= picture.format;
    picture_depth10      <= picture.depth10;
    picture_constrained  <= {8{picture.constrained}};
  end

  // Slot classes, with the picture-edge limits, are registered in PLAN,
  // so that the modes start from flip-flops. A slot's own availability,
  // everything but its intra flag, is registered with them.
  logic [SLOTS-1:0] left_static_ok;
  logic [SLOTS-1:0] above_static_ok;

  always_ff @(posedge clk) begin
    if (plan_load) begin
      logic signed [11:0] above_limit;
      logic signed [11:0] left_limit;
      logic               plan_in_left;
      logic               plan_in_below;
      logic               plan_in_above;
      logic               plan_in_right;
      logic               plan_inside_above;
      logic               plan_inside_left;

      if (b_plane == 2'd0) begin
        above_limit = 12'(picture_width_units) - 12'(b_x);
        left_limit  = 12'(picture_height_units) - 12'(b_y);
      end else begin
        above_limit = 12'(picture_width_units >> 1) - 12'(b_x);
        left_limit  = 12'(picture_height_units >> 1) - 12'(b_y);
      end

      for (int m = 0; m < SLOTS; m++) begin
        plan_in_left      = 5'(m) < b_height;
        plan_in_below     = (5'(m) >= b_height) && (6'(m) < b_left_units);
        plan_in_above     = 5'(m) < b_width;
        plan_in_right     = (5'(m) >= b_width) && (6'(m) < b_above_units);
        plan_inside_above = !picture_clamp || (12'(m) < above_limit);
        plan_inside_left  = !picture_clamp || (12'(m) < left_limit);

        in_left[m]         <= plan_in_left;
        in_above[m]        <= plan_in_above;
        in_right[m]        <= plan_in_right;
        inside_left[m]     <= plan_inside_left;
        left_static_ok[m]  <= (plan_in_left ? b_block.left_avail : plan_in_below) && plan_inside_left;
        above_static_ok[m] <= (plan_in_above ? b_block.above_avail : plan_in_right) && plan_inside_above;
      end
    end
  end

  always_comb begin
    logic [9:0]       base;
    logic [SLOTS-1:0] left_unit_ok;
    logic [SLOTS-1:0] above_unit_ok;
    logic             corner_ok;
    logic             any_ok;
    logic             have_left;
    logic             have_above;
    logic             left_ok;
    logic             above_ok;
    logic             right_ok;
    logic             right_any;

    base = picture_depth10 ? 10'd512 : 10'd128;

    for (int m = 0; m < SLOTS; m++) begin
      left_unit_ok[m]  = left_static_ok[m] && (!picture_constrained[m / 4] || left_flag[m]);
      above_unit_ok[m] = above_static_ok[m] && (!picture_constrained[m / 4] || above_flag[m]);
    end
    corner_ok  = b_block.corner_avail && (!picture_constrained[0] || corner_flag);
    any_ok     = (left_unit_ok != '0) || (above_unit_ok != '0) || corner_ok;
    have_left  = left_unit_ok[0];
    have_above = above_unit_ok[0];
    left_ok    = b_block.left_avail && ((in_left & ~left_unit_ok) == '0);
    above_ok   = b_block.above_avail && ((in_above & ~above_unit_ok) == '0);
    right_ok   = above_ok && (b_ar_units >= b_width) && ((in_right & ~above_unit_ok) == '0);
    right_any  = (in_right & above_unit_ok) != '0;

    next_left_fill        = base;
    next_above_fill       = base;
    next_corner_fill      = base;
    next_effective_left   = have_left;
    next_effective_above  = have_above;
    next_effective_corner = corner_ok;
    next_effective_ar     = 1'b1;

    case (picture_format)
      FMT_HEVC: begin
        for (int m = 0; m < SLOTS; m++) begin
          next_left_mode[m]  = !any_ok ? MODE_FILL : (left_unit_ok[m] ? MODE_OWN : MODE_SUB);
          next_above_mode[m] = !any_ok ? MODE_FILL : (above_unit_ok[m] ? MODE_OWN : MODE_SUB);
        end
        next_corner_mode = !any_ok ? MODE_FILL : (corner_ok ? MODE_OWN : MODE_SUB);
      end

      // Edges count only when whole; a partial above-right repeats p[W-1,-1]
      FMT_H264: begin
        for (int m = 0; m < SLOTS; m++) begin
          next_left_mode[m]  = left_ok ? MODE_OWN : MODE_FILL;
          next_above_mode[m] = !above_ok ? MODE_FILL
                             : (in_above[m] || (right_ok && in_right[m])) ? MODE_OWN : MODE_SUB;
        end
        next_corner_mode      = corner_ok ? MODE_OWN : MODE_FILL;
        next_effective_left   = left_ok;
        next_effective_above  = above_ok;
        next_effective_ar     = right_ok;
      end

      FMT_VP9: begin
        for (int m = 0; m < SLOTS; m++) begin
          next_left_mode[m]  = !(have_left && in_left[m]) ? MODE_FILL : inside_left[m] ? MODE_OWN : MODE_SUB;
          next_above_mode[m] = !have_above ? MODE_FILL : above_unit_ok[m] ? MODE_OWN : MODE_SUB;
        end
        next_left_fill   = base + 10'd1;
        next_above_fill  = base - 10'd1;
        next_corner_mode = corner_ok ? MODE_OWN : MODE_FILL;
        next_corner_fill = have_above ? base + 10'd1 : base - 10'd1;
      end

      FMT_AV1: begin
        for (int m = 0; m < SLOTS; m++) begin
          next_left_mode[m]  = have_left ? (left_unit_ok[m] ? MODE_OWN : MODE_SUB)
                             : have_above ? MODE_SUB : MODE_FILL;
          next_above_mode[m] = have_above ? (above_unit_ok[m] ? MODE_OWN : MODE_SUB)
                             : have_left ? MODE_SUB : MODE_FILL;
        end
        next_left_fill   = base + 10'd1;
        next_above_fill  = base - 10'd1;
        next_corner_mode = corner_ok ? MODE_OWN : have_above ? MODE_ABOVE0 : have_left ? MODE_SUB : MODE_FILL;
      end

      default: begin
        for (int m = 0; m < SLOTS; m++) begin
          next_left_mode[m]  = !have_left ? MODE_FILL : left_unit_ok[m] ? MODE_OWN : MODE_SUB;
          // The above-right counts even without the above row
          next_above_mode[m] = above_unit_ok[m] ? MODE_OWN
                             : in_above[m] ? (have_above ? MODE_SUB : MODE_FILL)
                             : (have_above || right_any) ? MODE_SUB : MODE_FILL;
        end
        next_corner_mode = corner_ok ? MODE_OWN : have_above ? MODE_ABOVE0 : have_left ? MODE_SUB : MODE_FILL;
      end
    endcase
  end

  // Fill of a block that reads no neighbour
  logic [9:0] empty_left_fill;
  logic [9:0] empty_above_fill;
  logic [9:0] empty_corner_fill;

  always_ff @(posedge clk) begin
    logic [9:0] base;
    base = picture.depth10 ? 10'd512 : 10'd128;
    case (picture.format)
      FMT_VP9: begin
        empty_left_fill   <= base + 10'd1;
        empty_above_fill  <= base - 10'd1;
        empty_corner_fill <= base - 10'd1;
      end
      FMT_AV1: begin
        empty_left_fill   <= base + 10'd1;
        empty_above_fill  <= base - 10'd1;
        empty_corner_fill <= base;
      end
      default: begin
        empty_left_fill   <= base;
        empty_above_fill  <= base;
        empty_corner_fill <= base;
      end
    endcase
  end

  // Each slot's fill is registered beside its mode, so that no single
  // net enables all the slots
  always_ff @(posedge clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      left_mode[m]      <= fill_next ? MODE_FILL : next_left_mode[m];
      above_mode[m]     <= fill_next ? MODE_FILL : next_above_mode[m];
      left_fill_now[m]  <= fill_next || (substitute_next && (next_left_mode[m] != MODE_OWN));
      above_fill_now[m] <= fill_next || (substitute_next && (next_above_mode[m] != MODE_OWN));
    end
    corner_fill_now  <= fill_next || (substitute_next && (next_corner_mode != MODE_OWN));
    corner_mode      <= fill_next ? MODE_FILL : next_corner_mode;
    left_fill        <= fill_next ? empty_left_fill : next_left_fill;
    above_fill       <= fill_next ? empty_above_fill : next_above_fill;
    corner_fill      <= fill_next ? empty_corner_fill : next_corner_fill;
    effective_left   <= next_effective_left;
    effective_above  <= next_effective_above;
    effective_corner <= next_effective_corner;
    effective_ar     <= next_effective_ar;
  end

  // ----------------------------------------------------------------
  // Substitution
  // ----------------------------------------------------------------
  // Scan order runs up the left column, through the corner and along
  // the above row, which is the array's element order. An unavailable
  // unit copies the last sample of the nearest owned unit before it,
  // or the first owned sample when none comes before. The selects are
  // registered a cycle ahead (SETTLE under constrained intra).
  logic [SCAN-1:0]   own;
  logic [SCAN-1:0]   next_take [7];
  logic [SCAN-1:0]   next_first;
  logic [SCAN-1:0]   next_from_prefix;
  logic [SCAN-1:0]   take [7];
  logic [SCAN-1:0]   first_hit;
  logic [SCAN-1:0]   from_prefix;

  // Kogge-Stone prefix selects. Flag d of element i tells whether an
  // owned unit lies among the 2^d elements ending at i. Every node
  // feeds two others at most, which keeps the value network free of
  // the wide fanouts of a Sklansky tree.
  logic [SCAN-1:0]   owned_within [8];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      own[i]         = (left_mode[SLOTS-1-i] == MODE_OWN);
      own[SLOTS+1+i] = (above_mode[i] == MODE_OWN);
    end
    own[SLOTS] = (corner_mode == MODE_OWN);

    owned_within[0] = own;
    for (int d = 0; d < 7; d++) begin
      for (int i = 0; i < SCAN; i++) begin
        if (i >= (1 << d)) begin
          owned_within[d+1][i] = owned_within[d][i] | owned_within[d][i - (1 << d)];
          next_take[d][i]      = !owned_within[d][i];
        end else begin
          owned_within[d+1][i] = owned_within[d][i];
          next_take[d][i]      = 1'b0;
        end
      end
    end

    for (int i = 0; i < SCAN; i++) begin
      next_from_prefix[i] = (i > 0) && owned_within[7][(i > 0) ? i - 1 : 0];
      next_first[i]       = own[i] && !next_from_prefix[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 7; d++) begin
      take[d] <= next_take[d];
    end
    first_hit   <= next_first;
    from_prefix <= next_from_prefix;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      scan_first[s] = left_slot[SLOTS-1-s][39:30];
      scan_last[s]  = left_slot[SLOTS-1-s][9:0];
    end
    scan_first[SLOTS] = corner_slot;
    scan_last[SLOTS]  = corner_slot;
    for (int s = 0; s < SLOTS; s++) begin
      scan_first[SLOTS+1+s] = above_slot[s][9:0];
      scan_last[SLOTS+1+s]  = above_slot[s][39:30];
    end

    for (int s = 0; s < SCAN; s++) begin
      prefix_value[0][s] = scan_last[s];
    end
    for (int d = 0; d < 7; d++) begin
      for (int s = 0; s < SCAN; s++) begin
        if (s >= (1 << d)) begin
          prefix_value[d+1][s] = take[d][s] ? prefix_value[d][s - (1 << d)] : prefix_value[d][s];
        end else begin
          prefix_value[d+1][s] = prefix_value[d][s];
        end
      end
    end

    first_owned = '0;
    for (int s = 0; s < SCAN; s++) begin
      first_owned = first_owned | ({10{first_hit[s]}} & scan_first[s]);
    end

    for (int s = 0; s < SCAN; s++) begin
      substitute[s] = from_prefix[s] ? prefix_value[7][(s == 0) ? 0 : s - 1] : first_owned;
    end
  end

  // Values of unowned slots
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_value[SLOTS-1-m] = (left_mode[m] == MODE_FILL) ? left_fill : substitute[SLOTS-1-m];
    end
    case (corner_mode)
      MODE_FILL:   slot_value[SLOTS] = corner_fill;
      MODE_ABOVE0: slot_value[SLOTS] = above_slot[0][9:0];
      default:     slot_value[SLOTS] = substitute[SLOTS];
    endcase
    for (int n = 0; n < SLOTS; n++) begin
      slot_value[SLOTS+1+n] = (above_mode[n] == MODE_FILL) ? above_fill : substitute[SLOTS+1+n];
    end
  end

  // ----------------------------------------------------------------
  // Offer to prediction
  // ----------------------------------------------------------------
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      for (int i = 0; i < 4; i++) begin
        ref_array[SAMPLE_BITS*(REF_CORNER-1-4*m-i) +: SAMPLE_BITS] = left_slot[m][10*i +: 10];
      end
    end
    ref_array[SAMPLE_BITS*REF_CORNER +: SAMPLE_BITS] = corner_slot;
    for (int n = 0; n < SLOTS; n++) begin
      for (int i = 0; i < 4; i++) begin
        ref_array[SAMPLE_BITS*(REF_CORNER+1+4*n+i) +: SAMPLE_BITS] = above_slot[n][10*i +: 10];
      end
    end
    ref_array[SAMPLE_BITS*(REF_SAMPLES-1) +: SAMPLE_BITS] = above_slot[SLOTS-1][39:30];
  end

  // Offer queue of two blocks. The head is offered to prediction. At
  // most one assembled block is queued, and the slots hold its array, or
  // the fill for the filled blocks queued.
  block_t push_block;
  logic   push_valid;
  logic   push_slots;
  logic   push_fill;
  block_t behind_block;
  logic   behind_valid;
  logic   behind_slots;
  logic   behind_fill;

  always_comb begin
    push_valid = substitute_now || pass_push;
    push_slots = substitute_now;
    push_fill  = pass_push && !b_block.pass;
    push_block = b_block;
    if (substitute_now) begin
      push_block.ar_units     = effective_ar ? b_ar_units : 5'd0;
      push_block.left_avail   = effective_left;
      push_block.above_avail  = effective_above;
      push_block.corner_avail = effective_corner;
    end
  end

  assign offer_pop   = present_valid && blk_ready;
  assign offer_count = 2'(present_valid) + 2'(behind_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      head_slots    <= 1'b0;
      head_fill     <= 1'b0;
      behind_valid  <= 1'b0;
      behind_slots  <= 1'b0;
      behind_fill   <= 1'b0;
      slots_offered <= 1'b0;
      fill_offered  <= '0;
    end else begin
      if (!present_valid || blk_ready) begin
        if (behind_valid) begin
          present_valid <= 1'b1;
          head_slots    <= behind_slots;
          head_fill     <= behind_fill;
          behind_valid  <= push_valid;
          behind_slots  <= push_slots;
          behind_fill   <= push_fill;
        end else begin
          present_valid <= push_valid;
          head_slots    <= push_slots;
          head_fill     <= push_fill;
        end
      end else if (push_valid) begin
        behind_valid <= 1'b1;
        behind_slots <= push_slots;
        behind_fill  <= push_fill;
      end
      slots_offered <= slots_offered_next;
      fill_offered  <= fill_offered_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!present_valid || blk_ready) begin
      blk <= behind_valid ? behind_block : push_block;
    end
    if (push_valid) begin
      behind_block <= push_block;
    end
  end

  assign blk_valid = present_valid;

`ifndef SYNTHESIS
  // Selects of the substitution against the modes they were taken from
  logic [SCAN-1:0] own_before;

  always_ff @(posedge clk) begin
    own_before <= own;
    if (rst_n) begin
      assert (!substitute_now || (own == own_before))
        else $error("refasm: substitution selects taken from other slot modes");
      assert (plan_q == (state == PLAN))
        else $error("refasm: plan copy differs from the state");
      assert (plan_load == (state == PLAN))
        else $error("refasm: plan load copy differs from the state");
      assert (reading_q == ((state == PLAN) || (state == FETCH)))
        else $error("refasm: read copy differs from the state");
      assert (array_free_q == (!slots_offered && (fill_offered == 2'd0)))
        else $error("refasm: array copy differs from the offer queue");
      assert (substitute_now == ((state == READY) && (!forward_armed || forward_done) && !slots_offered
                                 && (fill_offered == 2'd0) && (offer_count != 2'd2)))
        else $error("refasm: registered substitution differs from the state");
      assert (pass_push == ((state == PASS) && (offer_count != 2'd2) && (b_block.pass || !slots_offered)))
        else $error("refasm: registered pass differs from the state");
      assert (asm_ready == ((state == IDLE) || substitute_now || pass_push))
        else $error("refasm: registered ready differs from the state");
      assert (slots_offered == (head_slots && present_valid || behind_slots && behind_valid))
        else $error("refasm: slot use differs from the offer queue");
      assert (fill_offered == 2'(head_fill && present_valid) + 2'(behind_fill && behind_valid))
        else $error("refasm: fill count differs from the offer queue");
      assert (!(push_valid && (offer_count == 2'd2)))
        else $error("refasm: offer queue overrun");
      assert ((asm_ready_state == asm_ready) && (plan_hit == plan_load))
        else $error("refasm: ready or plan copy differs");
      assert (!(top_push && (top_count == 3'(TOP_CAPTURES))))
        else $error("refasm: top corner capture overrun");
      assert (!(top_fire && line_fire))
        else $error("refasm: capture and assembly read the line in one cycle");
      assert (forward_expected == (forward_armed && !forward_done && (captured_count == forward_index)))
        else $error("refasm: registered forward beat differs from the counts");
      assert (above_return_line == {8{line_stage_valid[2]}})
        else $error("refasm: return source copy differs from the line stage");
      for (int n = 0; n < SLOTS; n++) begin
        assert (above_return_hit[n] == (above_return_valid && (above_return_group == 2'(n / 8))
                                         && above_return_mask[n % 8]))
          else $error("refasm: registered return hit differs from the stages");
      end
      assert (!plan_q || ((left_pending == '0) && (above_pending == '0)))
        else $error("refasm: pairs pending in the plan cycle");
      assert ((left_pick == first_pair(left_pending)) && (above_pick == first_pair(above_pending)))
        else $error("refasm: registered pick differs from the pending pairs");
      assert (!forward_expected || (left_place_any == (left_place[REACH +: SLOTS] != '0)))
        else $error("refasm: registered place flag differs from the place");
      for (int m = 0; m < SLOTS; m++) begin
        assert (column_return_hit[m] == (column_stage_valid[1] && (column_stage_pair[1] == 4'(m / 2))))
          else $error("refasm: registered column hit differs from the stages");
      end
      for (int r = 0; r < 4; r++) begin
        logic [1:0]   unit;
        logic [159:0] bottom;
        unit   = 2'(r) - above_target[1:0];
        bottom = beat_narrow ? {120'd0, cap_samples[159:120]} : beat_medium ? {80'd0, cap_samples[159:80]} : cap_samples;
        assert (!forward_expected || (forward_unit[r] == bottom[40*unit +: 40]))
          else $error("refasm: registered unit pick differs from the beat width and target");
      end
      assert (idle_next == (state_next == IDLE))
        else $error("refasm: idle decode differs from the next state");
      assert (pass_push_next == ((state_next == PASS) && (offer_count_next != 2'd2) && (next_pass || !slots_offered_next)))
        else $error("refasm: pass decode differs from the next state");
      assert (substitute_next == ((state_next == READY) && (!forward_armed_next || forward_done_next) && !slots_offered_next
                                  && (fill_offered_next == 2'd0) && (offer_count_next != 2'd2)))
        else $error("refasm: substitution decode differs from the next state");
      assert (forward_expected_above == {4{forward_expected}})
        else $error("refasm: forward beat copies differ");
      assert (above_hit_any == (above_hit != '0))
        else $error("refasm: registered hit differs from the hits");
      assert (!(cap_valid && forward_expected) || (bottom_edge == ((rows_left == 3'd0) && (beats_left == 8'd0))))
        else $error("refasm: registered bottom edge differs from the counters");
    end
  end
`endif

  // ----------------------------------------------------------------
  // Top corner capture
  // ----------------------------------------------------------------
  // The unit is read once no block that reaches the bottom of the
  // superblock above is in flight, so the line holds its final value. The
  // read leaves within a few cycles of the intake, long before a later
  // block can write the line from its output. Each block records whether
  // it writes the line, and the writers in flight are counted by plane,
  // superblock row parity and the low bits of the superblock column, so
  // that the end of the row above does not hold back a new row.
  localparam int WRITER_GROUPS = 24;

  logic [31:0] writer_flag;
  logic [4:0]  writer_group [32];
  logic [4:0]  writers [WRITER_GROUPS];
  logic [WRITER_GROUPS-1:0] writers_none;
  logic        accept_writer;
  logic [4:0]  accept_group;
  logic [4:0]  above_group;
  logic        retire_writer;
  logic [4:0]  retire_group;

  assign accept_writer = (6'(asm_block.y4) + 6'(accept_height)) == (6'd1 << accept_units_log);
  assign accept_group  = {asm_block.plane, asm_block.sb_x[1:0], asm_block.sb_y[0]};
  assign above_group   = {asm_block.plane, asm_block.sb_x[1:0], !asm_block.sb_y[0]};
  assign retire_writer = retire && writer_flag[retired_count];
  assign retire_group  = writer_group[retired_count];

  always_ff @(posedge clk) begin
    if (accept) begin
      writer_flag[planned_count]  <= accept_writer;
      writer_group[planned_count] <= accept_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < WRITER_GROUPS; g++) begin
        writers[g] <= '0;
      end
      writers_none <= '1;
    end else begin
      for (int g = 0; g < WRITER_GROUPS; g++) begin
        logic [4:0] count;
        count = writers[g]
              + 5'(accept && accept_writer && (accept_group == 5'(g)))
              - 5'(retire_writer && (retire_group == 5'(g)));
        writers[g]      <= count;
        writers_none[g] <= (count == 5'd0);
      end
    end
  end

  assign top_open = writers_none[above_group] && (top_count < 3'd3);
  assign top_push = accept && asm_bypass && asm_top;
  assign top_want = (top_count != 3'd0);
  assign top_fire = top_want && line_read_ready;
  assign top_busy = top_want || (top_stage != '0) || top_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_head  <= '0;
      top_tail  <= '0;
      top_count <= '0;
      top_stage <= '0;
      top_write <= 1'b0;
    end else begin
      if (top_push) begin
        top_tail <= top_tail + 2'd1;
      end
      if (top_fire) begin
        top_head <= top_head + 2'd1;
      end
      top_count <= top_count + 3'(top_push) - 3'(top_fire);
      top_stage <= {top_stage[1:0], top_fire};
      top_write <= top_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (top_push) begin
      top_unit[top_tail] <= accept_line_origin + 11'(accept_width) - 11'd1;
    end
    top_stage_unit[0] <= top_unit[top_head];
    top_stage_unit[1] <= top_stage_unit[0];
    top_stage_unit[2] <= top_stage_unit[1];
  end

  // Top corner for the next block, from the assembled block or a capture.
  // An assembled block at the top waits for the captures ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_corner_write <= 1'b0;
    end else begin
      line_corner_write <= (substitute_now && b_sb_top) || top_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (top_stage[2]) begin
      line_corner_write_unit <= top_stage_unit[2];
      line_corner_write_data <= {line_read_data[40], line_read_data[39:30]};
    end else if (substitute_now) begin
      line_corner_write_unit <= b_line_base + b_x + 11'(b_width) - 11'd1;
      line_corner_write_data <= {above_flag[b_width - 5'd1], above_slot[b_width - 5'd1][39:30]};
    end
  end

endmodule
