// ==================================================================
// ipred_seq.sv
// Descriptor intake, block ordering and write scoreboard
// ==================================================================

module ipred_seq
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready_q,
  input  logic [63:0] desc_data,
  input  logic        ctrl_enable,

  output picture_t    picture,

  output logic        asm_valid,
  input  logic        asm_ready,
  output block_t      asm_block,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output block_t      cmd_block,

  output logic        rsh_valid,
  input  logic        rsh_ready,
  output block_t      rsh_block,

  input  logic        retire,
  output logic        read_clear,
  input  logic        block_done,
  input  logic        resid_beat,

  output logic        busy,
  output logic        in_picture,
  output logic        ev_pic_start,
  output logic        ev_pic_done,
  output logic        ev_desc_err,
  output logic [7:0]  ev_err_info,
  output logic        ev_resid_err
);

  localparam int TABLE_DEPTH = 16;
  localparam int TABLE_BITS  = $clog2(TABLE_DEPTH);
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // Region in 4-sample units, with the part of each edge that the block
  // reads (left rows left_y0 to read_y1, above columns above_x0 to read_x1)
  typedef struct packed {
    logic [1:0]  plane;
    logic [10:0] x0;
    logic [10:0] y0;
    logic [10:0] x1;
    logic [10:0] y1;
    logic        read_left;
    logic [10:0] left_y0;
    logic [10:0] read_y1;
    logic        read_above;
    logic [10:0] above_x0;
    logic [10:0] read_x1;
    logic        read_corner;
  } region_t;

  // ----------------------------------------------------------------
  // Descriptor words
  // ----------------------------------------------------------------
  logic [63:0] word;
  logic [63:0] skid;
  logic [1:0]  word_count;
  logic        word_push;
  logic        word_pop;
  logic [3:0]  kind;

  assign word_push = desc_valid && desc_ready_q;
  assign kind      = word[63:60];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count   <= '0;
      desc_ready_q <= 1'b0;
    end else begin
      logic [1:0] count_next;
      count_next   = word_count + 2'(word_push) - 2'(word_pop);
      word_count   <= count_next;
      desc_ready_q <= ctrl_enable && (count_next <= 2'd1);
    end
  end

  // Head word and skid
  always_ff @(posedge clk) begin
    if (word_push && ((word_count == 2'd0) || ((word_count == 2'd1) && word_pop))) begin
      word <= desc_data;
    end else if (word_pop && (word_count == 2'd2)) begin
      word <= skid;
    end
    if (word_push) begin
      skid <= desc_data;
    end
  end

  // ----------------------------------------------------------------
  // Picture and superblock state
  // ----------------------------------------------------------------
  picture_t    picture_q;
  logic        picture_open;
  logic        sb_open;
  logic [11:0] sb_x_q;
  logic [11:0] sb_y_q;
  logic [5:0]  sb_right_q;
  logic [5:0]  sb_bottom_q;
  logic [23:0] resid_count;
  logic        resid_carry;
  logic [5:0]  blocks_open;
  logic        block_pushed;
  logic        drained;

  assign picture    = picture_q;
  assign in_picture = picture_open;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  picture_t    new_picture;
  logic        picture_legal;
  logic [4:0]  sb_shift;
  logic        sb_inside;
  logic [16:0] sb_right_units;
  logic [16:0] sb_bottom_units;
  logic [5:0]  sb_right;
  logic [5:0]  sb_bottom;
  block_t      block;
  logic [3:0]  block_reason;
  logic [2:0]  sb_units_log;
  logic [5:0]  sb_units;
  logic        size_legal;
  logic        inside_sb;
  logic        format_size_legal;
  logic        mode_legal;
  logic [5:0]  right_room;
  logic [5:0]  bottom_room;
  logic signed [6:0] width_room;
  logic signed [6:0] height_room;
  logic [4:0]  width_units;
  logic [4:0]  height_units;

  always_comb begin
    new_picture.format        = word[59:57];
    new_picture.depth10       = word[56];
    new_picture.sb_size       = word[55:54];
    new_picture.width_m1      = word[53:41];
    new_picture.height_m1     = word[40:28];
    new_picture.constrained   = word[27];
    new_picture.strong_smooth = word[26];
    new_picture.edge_filter   = word[25];

    picture_legal = !new_picture.width_m1[12] && !new_picture.height_m1[12]
                 && (new_picture.width_m1[2:0] == 3'd7) && (new_picture.height_m1[2:0] == 3'd7);
    case (new_picture.format)
      FMT_H264: picture_legal = picture_legal && (new_picture.sb_size == 2'd0);
      FMT_HEVC: picture_legal = picture_legal && (new_picture.sb_size != 2'd3);
      FMT_VP9:  picture_legal = picture_legal && (new_picture.sb_size == 2'd2);
      FMT_AV1:  picture_legal = picture_legal && new_picture.sb_size[1];
      FMT_AVS2: picture_legal = picture_legal && (new_picture.sb_size != 2'd3);
      default:  picture_legal = 1'b0;
    endcase

    // Superblock start
    sb_shift  = 5'd4 + 5'(picture_q.sb_size);
    sb_inside = ((13'(word[55:44]) << sb_shift) <= picture_q.width_m1)
             && ((13'(word[43:32]) << sb_shift) <= picture_q.height_m1);

    // Luma units from the superblock to the right and bottom edges,
    // saturated at 63, which no block inside a superblock reaches
    sb_right_units  = 17'(picture_q.width_m1[12:2]) + 17'd1 - (17'(word[55:44]) << (sb_shift - 5'd2));
    sb_bottom_units = 17'(picture_q.height_m1[12:2]) + 17'd1 - (17'(word[43:32]) << (sb_shift - 5'd2));
    sb_right        = (sb_right_units > 17'd63) ? 6'd63 : 6'(sb_right_units);
    sb_bottom       = (sb_bottom_units > 17'd63) ? 6'd63 : 6'(sb_bottom_units);

    // Block fields
    block.pass         = (kind == KIND_PASS);
    block.intra        = (kind == KIND_INTRA) || word[14];
    block.plane        = word[59:58];
    block.log2_w       = word[57:55];
    block.log2_h       = word[54:52];
    block.sb_x         = sb_x_q;
    block.sb_y         = sb_y_q;
    block.x4           = word[51:47];
    block.y4           = word[46:42];
    block.mode         = block.pass ? 6'd0 : word[41:36];
    block.angle_delta  = (!block.pass && (picture_q.format == FMT_AV1) && (word[41:36] >= 6'd1) && (word[41:36] <= 6'd8))
                       ? word[35:33] : 3'd0;
    block.smooth_nbr   = !block.pass && word[32];
    block.left_avail   = !block.pass && word[29];
    block.above_avail  = !block.pass && word[28];
    block.corner_avail = !block.pass && word[27];
    block.ar_units     = block.pass ? 5'd0 : word[26:22];
    block.bl_units     = block.pass ? 5'd0 : word[21:17];
    block.resid        = word[16];
    block.col_order    = word[15];

    sb_units_log = (block.plane == 2'd0) ? 3'(picture_q.sb_size) + 3'd2 : 3'(picture_q.sb_size) + 3'd1;
    sb_units     = 6'd1 << sb_units_log;

    // Part of the block inside the picture, with chroma distances half
    // the luma ones. A block that starts past an edge keeps its size.
    right_room          = (block.plane == 2'd0) ? sb_right_q : (sb_right_q >> 1);
    bottom_room         = (block.plane == 2'd0) ? sb_bottom_q : (sb_bottom_q >> 1);
    width_room          = $signed({1'b0, right_room}) - $signed({2'b00, block.x4});
    height_room         = $signed({1'b0, bottom_room}) - $signed({2'b00, block.y4});
    width_units         = 5'd1 << (block.log2_w - 3'd2);
    height_units        = 5'd1 << (block.log2_h - 3'd2);
    block.inside_width  = (width_room > 7'sd0 && width_room < $signed({2'b00, width_units}))
                        ? 5'(width_room) : width_units;
    block.inside_height = (height_room > 7'sd0 && height_room < $signed({2'b00, height_units}))
                        ? 5'(height_room) : height_units;

    size_legal = (block.plane != 2'd3)
              && (block.log2_w >= 3'd2) && (block.log2_w <= 3'd6)
              && (block.log2_h >= 3'd2) && (block.log2_h <= 3'd6)
              && ((block.log2_w > block.log2_h) ? (block.log2_w - block.log2_h <= 3'd2)
                                                 : (block.log2_h - block.log2_w <= 3'd2));
    inside_sb  = (6'(block.x4) + (6'd1 << (block.log2_w - 3'd2)) <= sb_units)
              && (6'(block.y4) + (6'd1 << (block.log2_h - 3'd2)) <= sb_units);

    format_size_legal = 1'b1;
    mode_legal        = 1'b1;
    case (picture_q.format)
      FMT_H264: begin
        if (block.plane == 2'd0) begin
          format_size_legal = (block.log2_w == block.log2_h) && (block.log2_w <= 3'd4);
          mode_legal        = (block.log2_w == 3'd4) ? (block.mode <= 6'd3) : (block.mode <= 6'd8);
        end else begin
          format_size_legal = (block.log2_w == 3'd3) && (block.log2_h == 3'd3);
          mode_legal        = (block.mode <= 6'd3);
        end
      end
      FMT_HEVC: begin
        format_size_legal = (block.log2_w == block.log2_h) && (block.log2_w <= 3'd5);
        mode_legal        = (block.mode <= 6'd34);
      end
      FMT_VP9: begin
        format_size_legal = (block.log2_w == block.log2_h) && (block.log2_w <= 3'd5);
        mode_legal        = (block.mode <= 6'd9);
      end
      FMT_AV1: begin
        mode_legal = (block.mode <= 6'd11);
      end
      default: begin
        format_size_legal = (block.log2_w == block.log2_h) && (block.log2_w <= 3'd5);
        mode_legal        = (block.mode <= 6'd32);
      end
    endcase

    if (!picture_open) begin
      block_reason = ERR_NO_PICTURE;
    end else if (!sb_open) begin
      block_reason = ERR_NO_SB;
    end else if (!size_legal || (!block.pass && !format_size_legal)) begin
      block_reason = ERR_SIZE;
    end else if (!inside_sb) begin
      block_reason = ERR_OUTSIDE;
    end else if (!block.pass && !mode_legal) begin
      block_reason = ERR_MODE;
    end else begin
      block_reason = 4'd0;
    end
  end

  // ----------------------------------------------------------------
  // Block queue, read by reference assembly, by reconstruction and by
  // the residual intake
  // ----------------------------------------------------------------
  // Each reader has its own head. The residual intake reads a block's
  // shape as soon as it is decoded, so that the residual beats of a
  // tiled block can be laid out while the blocks ahead of it are still
  // being predicted. Sixteen entries let descriptors run that far ahead
  // of the assembly while long blocks are output.
  typedef logic [QUEUE_BITS-1:0] queue_ptr_t;
  typedef logic [QUEUE_BITS:0]   queue_count_t;

  block_t       queue [QUEUE_DEPTH];
  region_t      region_store [QUEUE_DEPTH];
  region_t      new_region;
  queue_ptr_t   queue_tail;
  queue_ptr_t   asm_head;
  queue_ptr_t   cmd_head;
  queue_ptr_t   rsh_head;
  queue_count_t asm_count;
  queue_count_t cmd_count;
  queue_count_t rsh_count;
  logic        rsh_pop;
  logic        queue_full;
  logic        block_push;
  logic        block_take;
  logic        decoded_valid;
  block_t      decoded_block;
  region_t     decoded_region;
  logic        asm_pop;
  logic        cmd_pop;

  assign cmd_valid  = (cmd_count != '0);
  assign cmd_pop    = cmd_valid && cmd_ready;
  assign rsh_valid  = (rsh_count != '0);
  assign rsh_pop    = rsh_valid && rsh_ready;
  assign queue_full = asm_count[QUEUE_BITS] || cmd_count[QUEUE_BITS] || rsh_count[QUEUE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
      asm_head   <= '0;
      cmd_head   <= '0;
      rsh_head   <= '0;
      asm_count  <= '0;
      cmd_count  <= '0;
      rsh_count  <= '0;
    end else begin
      if (block_push) begin
        queue_tail <= queue_tail + queue_ptr_t'(1);
      end
      if (asm_pop) begin
        asm_head <= asm_head + queue_ptr_t'(1);
      end
      if (cmd_pop) begin
        cmd_head <= cmd_head + queue_ptr_t'(1);
      end
      if (rsh_pop) begin
        rsh_head <= rsh_head + queue_ptr_t'(1);
      end
      asm_count <= asm_count + queue_count_t'(block_push) - queue_count_t'(asm_pop);
      cmd_count <= cmd_count + queue_count_t'(block_push) - queue_count_t'(cmd_pop);
      rsh_count <= rsh_count + queue_count_t'(block_push) - queue_count_t'(rsh_pop);
    end
  end

  // Every reader's head block is kept in a register of its own, loaded
  // from the entry at the head or the one behind it, so that no reader
  // waits on the queue's read select and a pop only picks between two
  // registered candidates.
  function automatic block_t queue_pick(input queue_ptr_t position);
    queue_pick = (block_push && (queue_tail == position)) ? decoded_block : queue[position];
  endfunction

  always_ff @(posedge clk) begin
    asm_block <= asm_pop ? queue_pick(asm_head + queue_ptr_t'(1)) : queue_pick(asm_head);
    cmd_block <= cmd_pop ? queue_pick(cmd_head + queue_ptr_t'(1)) : queue_pick(cmd_head);
    rsh_block <= rsh_pop ? queue_pick(rsh_head + queue_ptr_t'(1)) : queue_pick(rsh_head);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (asm_count == '0 || asm_block == queue[asm_head])
        else $error("seq: assembly head register differs from the queue");
      assert (cmd_count == '0 || cmd_block == queue[cmd_head])
        else $error("seq: reconstruction head register differs from the queue");
      assert (rsh_count == '0 || rsh_block == queue[rsh_head])
        else $error("seq: residual head register differs from the queue");
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (block_push) begin
      queue[queue_tail]        <= decoded_block;
      region_store[queue_tail] <= decoded_region;
    end
  end

  // A legal block waits one cycle in the decoded register, which keeps
  // the checks apart from the queue writes
  assign block_push = decoded_valid && !queue_full && (blocks_open < 6'd62);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else if (block_take) begin
      decoded_valid <= (block_reason == 4'd0);
    end else if (block_push) begin
      decoded_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      decoded_block  <= block;
      decoded_region <= new_region;
    end
  end

  // ----------------------------------------------------------------
  // Pending-write scoreboard
  // ----------------------------------------------------------------
  // One entry for every block issued to reference assembly whose
  // neighbour-store writes have not landed. The newest entry is the
  // block in assembly (B) and the one before it the block just ahead
  // (A), whose samples are forwarded. B may read the stores once no
  // older entry writes what it reads.
  region_t     issue_region;

  // Region of the queue head, kept in a register of its own. Both
  // candidates are selected from registers, so asm_pop, which waits for
  // the assembly's ready, only picks one of them at the end.
  region_t     hold_region;
  region_t     step_region;

  always_comb begin
    queue_ptr_t head_next;
    head_next   = asm_head + queue_ptr_t'(1);
    hold_region = (block_push && (asm_head == queue_tail)) ? decoded_region : region_store[asm_head];
    step_region = (block_push && (head_next == queue_tail)) ? decoded_region : region_store[head_next];
  end

  always_ff @(posedge clk) begin
    issue_region <= asm_pop ? step_region : hold_region;
  end
  region_t     table_region [TABLE_DEPTH];
  region_t     reader;
  logic [TABLE_BITS-1:0] table_head;
  logic [TABLE_BITS:0]   table_count;

  // Region of a new block
  always_comb begin
    logic [10:0] base_x;
    logic [10:0] base_y;
    logic [5:0]  end_x;
    logic [5:0]  end_y;
    logic [5:0]  left_start;
    logic [5:0]  above_start;

    base_x = 11'(sb_x_q) << sb_units_log;
    base_y = 11'(sb_y_q) << sb_units_log;
    end_x  = 6'(block.x4) + (6'd1 << (block.log2_w - 3'd2));
    end_y  = 6'(block.y4) + (6'd1 << (block.log2_h - 3'd2));

    new_region.plane   = block.plane;
    new_region.x0      = base_x + 11'(block.x4);
    new_region.y0      = base_y + 11'(block.y4);
    new_region.x1      = base_x + 11'(end_x);
    new_region.y1      = base_y + 11'(end_y);
    new_region.read_x1 = base_x + 11'(end_x + 6'(block.ar_units));
    new_region.read_y1 = base_y + 11'(end_y + 6'(block.bl_units));

    // Reads follow the availability fields. A block at the top of a
    // superblock below the picture top also reads its last above unit for
    // the top corner store.
    left_start  = block.left_avail ? 6'(block.y4) : end_y;
    above_start = block.above_avail ? 6'(block.x4) : (block.y4 == 5'd0) ? end_x - 6'd1 : end_x;

    new_region.read_left   = block.left_avail || (block.bl_units != 5'd0);
    new_region.left_y0     = base_y + 11'(left_start);
    new_region.read_above  = block.above_avail || (block.ar_units != 5'd0)
                          || ((block.y4 == 5'd0) && (sb_y_q != 12'd0));
    new_region.above_x0    = base_x + 11'(above_start);
    new_region.read_corner = block.corner_avail;
  end

  // The block in assembly is checked against every entry but itself and
  // the block ahead, whose samples are forwarded. The corner never comes
  // from the forward path, so it is checked against the block ahead too.
  // In the cycle after it was issued the answer still belongs to the
  // block before, so it is held busy for that cycle. The answer can only
  // turn clear a cycle late, never busy.
  logic [TABLE_DEPTH-1:0] entry_conflict;

  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      region_t               entry;
      logic [TABLE_BITS-1:0] position;
      logic                  older;
      logic                  ahead;
      logic                  left_column;
      logic                  above_row;
      logic                  left_hit;
      logic                  above_hit;
      logic                  corner_hit;

      entry    = table_region[e];
      position = TABLE_BITS'(e) - table_head;
      older    = (table_count > (TABLE_BITS+1)'(2)) && ({1'b0, position} < table_count - (TABLE_BITS+1)'(2));
      ahead    = (table_count > (TABLE_BITS+1)'(1)) && ({1'b0, position} < table_count - (TABLE_BITS+1)'(1));

      left_column = (entry.x0 < reader.x0) && (reader.x0 <= entry.x1);
      above_row   = (entry.y0 < reader.y0) && (reader.y0 <= entry.y1);
      left_hit    = reader.read_left && left_column
                 && (entry.y1 > reader.left_y0) && (entry.y0 < reader.read_y1);
      above_hit   = reader.read_above && above_row
                 && (entry.x1 > reader.above_x0) && (entry.x0 < reader.read_x1);
      corner_hit  = reader.read_corner && left_column && above_row;

      entry_conflict[e] = (entry.plane == reader.plane)
                       && ((older && (left_hit || above_hit)) || (ahead && corner_hit));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_clear <= 1'b0;
    end else begin
      read_clear <= !asm_pop && (entry_conflict == '0);
    end
  end

  assign asm_valid  = (asm_count != '0) && (table_count != (TABLE_BITS+1)'(TABLE_DEPTH));
  assign asm_pop    = asm_valid && asm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head  <= '0;
      table_count <= '0;
    end else begin
      if (retire) begin
        table_head <= table_head + TABLE_BITS'(1);
      end
      table_count <= table_count + (TABLE_BITS+1)'(asm_pop) - (TABLE_BITS+1)'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (asm_pop) begin
      table_region[table_head + TABLE_BITS'(table_count)] <= issue_region;
      reader                                     <= issue_region;
    end
  end

  // ----------------------------------------------------------------
  // Descriptor handling
  // ----------------------------------------------------------------
  logic word_valid;
  logic word_held;
  logic drained_q;
  logic picture_legal_q;

  assign word_valid = (word_count != 2'd0);
  assign drained    = (blocks_open == 6'd0) && (asm_count == '0) && (cmd_count == '0) && (rsh_count == '0)
                   && (table_count == '0) && !decoded_valid;
  assign busy       = !drained;

  // Picture starts and ends wait for the engine to drain, so they are
  // decided from registered checks one cycle after reaching the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_held       <= 1'b0;
      drained_q       <= 1'b0;
      picture_legal_q <= 1'b0;
    end else begin
      word_held       <= word_valid && !word_pop;
      drained_q       <= drained;
      picture_legal_q <= picture_legal;
    end
  end

  always_comb begin
    word_pop   = 1'b0;
    block_take = 1'b0;
    if (word_valid) begin
      case (kind)
        KIND_PICTURE: word_pop = word_held && (!picture_legal_q || drained_q);
        KIND_END:     word_pop = word_held && (!picture_open || drained_q);
        // Illegal blocks pass at the pace of legal ones, so that the
        // checks steer only the decoded flag and the error event
        KIND_INTRA,
        KIND_PASS: begin
          word_pop   = !decoded_valid || block_push;
          block_take = word_pop;
        end
        default:      word_pop = 1'b1;
      endcase
    end
  end

  // Picture settings, loaded from registered decisions only
  logic picture_load;

  assign picture_load = word_valid && word_held && (kind == KIND_PICTURE) && picture_legal_q && drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_q <= '0;
    end else if (picture_load) begin
      picture_q <= new_picture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_open <= 1'b0;
      sb_open      <= 1'b0;
      sb_x_q       <= '0;
      sb_y_q       <= '0;
      sb_right_q   <= '0;
      sb_bottom_q  <= '0;
      resid_count  <= '0;
      resid_carry  <= 1'b0;
      blocks_open  <= '0;
      block_pushed <= 1'b0;
      ev_pic_start <= 1'b0;
      ev_pic_done  <= 1'b0;
      ev_desc_err  <= 1'b0;
      ev_resid_err <= 1'b0;
    end else begin
      ev_pic_start <= 1'b0;
      ev_pic_done  <= 1'b0;
      ev_desc_err  <= 1'b0;
      ev_resid_err <= 1'b0;

      // Counted a cycle late, while still queued
      block_pushed <= block_push;
      blocks_open  <= blocks_open + 6'(block_pushed) - 6'(block_done);
      // The count is compared only after the picture has drained, so its
      // upper half may take the carry a cycle late
      if (resid_beat) begin
        resid_count[11:0] <= resid_count[11:0] + 12'd1;
      end
      resid_carry <= resid_beat && (resid_count[11:0] == 12'hfff);
      if (resid_carry) begin
        resid_count[23:12] <= resid_count[23:12] + 12'd1;
      end

      if (word_pop) begin
        case (kind)
          KIND_PICTURE: begin
            if (picture_legal_q) begin
              picture_open <= 1'b1;
              sb_open      <= 1'b0;
              resid_count  <= '0;
              resid_carry  <= 1'b0;
              ev_pic_start <= 1'b1;
            end else begin
              picture_open <= 1'b0;
              ev_desc_err  <= 1'b1;
            end
          end
          KIND_SUPERBLOCK: begin
            if (!picture_open || !sb_inside) begin
              ev_desc_err <= 1'b1;
            end else begin
              sb_open     <= 1'b1;
              sb_x_q      <= word[55:44];
              sb_y_q      <= word[43:32];
              sb_right_q  <= sb_right;
              sb_bottom_q <= sb_bottom;
            end
          end
          KIND_INTRA,
          KIND_PASS: begin
            if (block_reason != 4'd0) begin
              ev_desc_err <= 1'b1;
            end
          end
          KIND_END: begin
            if (!picture_open) begin
              ev_desc_err <= 1'b1;
            end else begin
              picture_open <= 1'b0;
              sb_open      <= 1'b0;
              ev_pic_done  <= 1'b1;
              ev_resid_err <= (word[23:0] != resid_count);
            end
          end
          default: begin
            ev_desc_err <= 1'b1;
          end
        endcase
      end
    end
  end

  // The reason is loaded every cycle and read only with ev_desc_err, so
  // that the checks do not reach its enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_err_info <= '0;
    end else begin
      case (kind)
        KIND_PICTURE:    ev_err_info <= {ERR_PICTURE, kind};
        KIND_SUPERBLOCK: ev_err_info <= {ERR_NO_PICTURE, kind};
        KIND_INTRA,
        KIND_PASS:       ev_err_info <= {block_reason, kind};
        KIND_END:        ev_err_info <= {ERR_NO_PICTURE, kind};
        default:         ev_err_info <= {ERR_KIND, kind};
      endcase
    end
  end

endmodule
