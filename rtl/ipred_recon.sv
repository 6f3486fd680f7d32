// ==================================================================
// ipred_recon.sv
// Residual queue, transpose tile, add, clip and output
// ==================================================================

module ipred_recon
  import ipred_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  picture_t                           picture,

  input  logic                               cmd_valid,
  output logic                               cmd_ready,
  input  block_t                             cmd,

  input  logic                               rsh_valid,
  output logic                               rsh_ready,
  input  block_t                             rsh,

  input  logic                               beat_valid,
  output logic                               beat_ready,
  input  logic [LANES*SAMPLE_BITS-1:0]       beat_pred,
  input  logic                               beat_last,

  input  logic                               resid_valid,
  output logic                               resid_ready_q,
  input  logic [LANES*RESID_BITS-1:0]        resid_data,

  output logic                               recon_valid_q,
  input  logic                               recon_ready,
  output logic [LANES*SAMPLE_BITS-1:0]       recon_data,
  output logic                               recon_last,

  output logic                               cap_valid,
  output block_t                             cap_block,
  output logic [7:0]                         cap_index,
  output logic [LANES*SAMPLE_BITS-1:0]       cap_samples,
  output logic                               cap_last,

  output logic                               ev_resid_beat,
  output logic                               ev_out_beat,
  output logic                               ev_stall,
  output logic                               ev_block_done
);

  localparam int QUEUE_DEPTH  = 2;
  localparam int READY_DEPTH  = 5;
  localparam int CMD_DEPTH    = 8;
  localparam int CMD_BITS     = $clog2(CMD_DEPTH);
  localparam int RESID_DEPTH  = 16;
  localparam int RCMD_BITS    = $clog2(RESID_DEPTH);
  // Residual store: one ring of 64 places in the four tile macros, each
  // place one word a macro (16 samples). A queued beat takes one place
  // and a tile as many places as it has beats.
  localparam int STORE_DEPTH  = 64;
  localparam int STORE_BITS   = $clog2(STORE_DEPTH);
  localparam int TILE_RECORDS = 16;
  localparam int RECORD_BITS  = $clog2(TILE_RECORDS);
  localparam int BEAT_BITS   = LANES * RESID_BITS;
  localparam int SQUARE_BITS = 4 * RESID_BITS;

  // Macro of a 2x2 square: (R + C), (2R + C) for 4-row tiles, (R + 2C)
  // for 4-column tiles, each mod 4, so that every write and every read
  // cycle touches four different macros.
  localparam logic [1:0] MAP_SUM        = 2'd0;
  localparam logic [1:0] MAP_DOUBLE_ROW = 2'd1;
  localparam logic [1:0] MAP_DOUBLE_COL = 2'd2;

  typedef logic [BEAT_BITS-1:0]   beat_t;
  typedef logic [CMD_BITS:0]      cmd_count_t;
  typedef logic [RCMD_BITS:0]     rcmd_count_t;
  typedef logic [SQUARE_BITS-1:0] square_t;

  typedef struct packed {
    block_t block;
    logic   depth10;
  } out_cmd_t;

  typedef struct packed {
    logic       col_order;
    logic       tiled;
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [1:0] map;
    logic [3:0] tile_last;
    logic [7:0] block_last;
  } resid_cmd_t;

  typedef struct packed {
    logic [2:0]      column;
    logic [3:0][1:0] pick;
    logic            upper;
    logic            writes;
    logic            tile_start;
    logic            tile_end;
    logic            block_end;
  } beat_decode_t;

  function automatic logic [1:0] macro_of(input logic [1:0] map, input logic [2:0] row, input logic [2:0] col);
    case (map)
      MAP_DOUBLE_ROW: macro_of = {row[0], 1'b0} + col[1:0];
      MAP_DOUBLE_COL: macro_of = row[1:0] + {col[0], 1'b0};
      default:        macro_of = row[1:0] + col[1:0];
    endcase
  endfunction

  // Place of a square's word in its tile, counted from the tile's first
  // place. A tile of B beats uses places 0 to B-1 in every macro: rows of
  // squares and the column half for 16-wide tiles, rows for 8-wide tiles,
  // and row pairs for 4-wide tiles, whose map puts the two rows of a pair
  // in macros two apart.
  function automatic logic [3:0] offset_of(input logic [1:0] width_code, input logic [2:0] row, input logic [2:0] col);
    case (width_code)
      2'd2:    offset_of = {row, col[2]};
      2'd1:    offset_of = 4'(row);
      default: offset_of = 4'(row >> 1);
    endcase
  endfunction

  // Square pick[m] of a beat goes to macro m. Queued beats are not
  // rotated.
  function automatic beat_decode_t decode_of(input resid_cmd_t head, input logic [7:0] beat);
    logic [3:0] tile_beat;
    logic [1:0] rotation;
    tile_beat = beat[3:0] & head.tile_last;
    case (head.height_code)
      2'd2:    decode_of.column = 3'(tile_beat >> 1);
      2'd1:    decode_of.column = 3'(tile_beat);
      default: decode_of.column = 3'(2 * tile_beat);
    endcase
    rotation = head.tiled ? macro_of(head.map, 3'd0, decode_of.column) : 2'd0;
    for (int m = 0; m < 4; m++) begin
      decode_of.pick[m] = 2'(m) - rotation;
    end
    decode_of.upper     = head.height_code == 2'd2 && tile_beat[0];
    decode_of.writes    = head.height_code != 2'd2 || tile_beat[0];
    decode_of.tile_start = tile_beat == 4'd0;
    decode_of.tile_end  = tile_beat == head.tile_last;
    decode_of.block_end = beat == head.block_last;
  endfunction

  function automatic logic [RESID_BITS-1:0] sample_of(input beat_t beat, input int index);
    sample_of = beat[RESID_BITS*index +: RESID_BITS];
  endfunction

  // Index in a column-ordered 4x4 beat of raster sample s
  function automatic int transposed(input int s);
    transposed = 4 * (s % 4) + s / 4;
  endfunction

  function automatic square_t square_of(input logic [RESID_BITS-1:0] top_left,
                                        input logic [RESID_BITS-1:0] top_right,
                                        input logic [RESID_BITS-1:0] bottom_left,
                                        input logic [RESID_BITS-1:0] bottom_right);
    square_of = {bottom_right, bottom_left, top_right, top_left};
  endfunction

  // ----------------------------------------------------------------
  // Command queues
  // ----------------------------------------------------------------
  out_cmd_t   out_cmds [CMD_DEPTH];
  logic [CMD_BITS-1:0] out_cmd_write;
  logic [CMD_BITS-1:0] out_cmd_read;
  cmd_count_t          out_cmd_count;
  rcmd_count_t         resid_cmd_count;
  logic       cmd_take;
  logic       out_cmd_push;
  logic       out_cmd_pop;
  logic       resid_cmd_push;
  logic       resid_cmd_pop;
  cmd_count_t          out_cmd_count_next;
  rcmd_count_t         resid_cmd_count_next;
  out_cmd_t   out_head;
  out_cmd_t   out_current;
  logic       out_current_valid;
  logic       out_current_valid_next;
  logic       out_block_end;
  logic       out_load;
  resid_cmd_t resid_head;
  resid_cmd_t resid_spare;
  resid_cmd_t resid_incoming;
  logic       out_head_valid;
  logic       resid_head_valid;
  logic       resid_spare_valid;

  // Residual shape of a block, decoded as the block leaves the
  // sequencer's queue, ahead of its command
  logic       cmd_tiled;
  logic [1:0] cmd_width_code;
  logic [1:0] cmd_height_code;
  logic [1:0] cmd_map;
  logic [3:0] cmd_tile_last;
  logic [7:0] cmd_block_last;

  assign cmd_tiled       = rsh.col_order && !(rsh.log2_w == 3'd2 && rsh.log2_h == 3'd2);
  assign cmd_width_code  = (rsh.log2_w >= 3'd4) ? 2'd2 : 2'(rsh.log2_w - 3'd2);
  assign cmd_height_code = (rsh.log2_h >= 3'd4) ? 2'd2 : 2'(rsh.log2_h - 3'd2);
  assign cmd_tile_last   = 4'((5'd1 << (3'(cmd_width_code) + 3'(cmd_height_code))) - 5'd1);
  assign cmd_block_last  = 8'((9'd1 << (4'(rsh.log2_w) + 4'(rsh.log2_h) - 4'd4)) - 9'd1);

  always_comb begin
    if (cmd_height_code == 2'd0) begin
      cmd_map = MAP_DOUBLE_ROW;
    end else if (cmd_width_code == 2'd0) begin
      cmd_map = MAP_DOUBLE_COL;
    end else begin
      cmd_map = MAP_SUM;
    end
  end

  assign cmd_take       = cmd_valid && cmd_ready;
  assign out_cmd_push   = cmd_take;
  assign resid_cmd_push = rsh_valid && rsh_ready && rsh.resid;

  assign out_cmd_count_next   = out_cmd_count + cmd_count_t'(out_cmd_push) - cmd_count_t'(out_cmd_pop);
  assign resid_cmd_count_next = resid_cmd_count + rcmd_count_t'(resid_cmd_push) - rcmd_count_t'(resid_cmd_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cmd_write   <= '0;
      out_cmd_read    <= '0;
      out_cmd_count   <= '0;
      resid_cmd_count <= '0;
      cmd_ready       <= 1'b0;
      rsh_ready       <= 1'b0;
    end else begin
      out_cmd_write   <= out_cmd_write + CMD_BITS'(out_cmd_push);
      out_cmd_read    <= out_cmd_read + CMD_BITS'(out_cmd_pop);
      out_cmd_count   <= out_cmd_count_next;
      resid_cmd_count <= resid_cmd_count_next;
      cmd_ready       <= out_cmd_count_next < cmd_count_t'(CMD_DEPTH);
      rsh_ready       <= resid_cmd_count_next < rcmd_count_t'(RESID_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (out_cmd_push) begin
      out_cmds[out_cmd_write] <= {cmd, picture.depth10};
    end
  end

  // The residual command queue is a head register and a queue behind
  // it, so that the shape fields reach the writes straight from
  // registers.
  resid_cmd_t           resid_queue [RESID_DEPTH];
  logic [RCMD_BITS-1:0] resid_queue_read;
  logic [RCMD_BITS-1:0] resid_queue_write;
  logic                 resid_head_load;
  logic                 resid_queue_push;
  logic                 resid_queue_pop;

  assign resid_incoming    = {rsh.col_order, cmd_tiled, cmd_width_code, cmd_height_code, cmd_map,
                              cmd_tile_last, cmd_block_last};
  assign resid_head_valid  = resid_cmd_count != '0;
  assign resid_spare_valid = resid_cmd_count > rcmd_count_t'(1);
  assign resid_spare       = resid_queue[resid_queue_read];
  assign resid_head_load   = resid_cmd_pop || !resid_head_valid;
  assign resid_queue_pop   = resid_head_load && resid_spare_valid;
  assign resid_queue_push  = resid_cmd_push && !(resid_head_load && !resid_spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_queue_read  <= '0;
      resid_queue_write <= '0;
    end else begin
      resid_queue_read  <= resid_queue_read + RCMD_BITS'(resid_queue_pop);
      resid_queue_write <= resid_queue_write + RCMD_BITS'(resid_queue_push);
    end
  end

  always_ff @(posedge clk) begin
    if (resid_head_load) begin
      resid_head <= resid_spare_valid ? resid_spare : resid_incoming;
    end
    if (resid_queue_push) begin
      resid_queue[resid_queue_write] <= resid_incoming;
    end
  end

  // The head command is kept in a register of its own, so that the output
  // stage does not wait on the queue's read select. Both candidates are
  // selected from registers, and the pop only picks one at the end.
  out_cmd_t            out_head_stay;
  out_cmd_t            out_head_step;
  logic [CMD_BITS-1:0] out_cmd_step;

  assign out_cmd_step  = out_cmd_read + CMD_BITS'(1);
  assign out_head_stay = (out_cmd_push && (out_cmd_write == out_cmd_read)) ? {cmd, picture.depth10}
                                                                             : out_cmds[out_cmd_read];
  assign out_head_step = (out_cmd_push && (out_cmd_write == out_cmd_step)) ? {cmd, picture.depth10}
                                                                             : out_cmds[out_cmd_step];

  always_ff @(posedge clk) begin
    out_head <= out_cmd_pop ? out_head_step : out_head_stay;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && out_head_valid) begin
      assert (out_head == out_cmds[out_cmd_read])
        else $error("recon: head command register differs from the queue");
    end
  end
`endif

  // The block being output sits in its own register, so that the add
  // and beat_ready are not behind the queue's read select.
  assign out_load    = out_head_valid && (!out_current_valid || out_block_end);
  assign out_cmd_pop = out_load;

  assign out_current_valid_next = out_load || (out_current_valid && !out_block_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_current_valid <= 1'b0;
    end else begin
      out_current_valid <= out_current_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_current <= out_head;
    end
  end
  assign out_head_valid   = out_cmd_count != '0;

  // ----------------------------------------------------------------
  // Residual queue
  // ----------------------------------------------------------------
  // The queue is the port registers, a head and a spare. Two entries
  // carry one beat a cycle with a registered ready, and the head feeds
  // the writes without a read select.
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic [1:0] queue_claimed;
  logic       resid_take;
  logic       queue_pop;
  beat_t      queue_head;
  beat_t      queue_spare;
  logic       queue_head_valid;
  logic       queue_spare_valid;

  // The ready is registered twice, one copy for the port on the west
  // edge and one for the take beside the queue, so that neither crosses
  // the outline after its register.
  (* keep *) logic resid_ready_port;
  (* keep *) logic resid_ready_local;

  assign resid_ready_q    = resid_ready_port;
  assign resid_take       = resid_valid && resid_ready_local;
  assign queue_count_next = queue_count + 2'(resid_take) - 2'(queue_pop);

  // The ready counts every ready cycle as a taken beat, so that
  // resid_valid, which arrives late from the west edge, reaches only the
  // count and not the ready registers. A cycle without a beat can thus
  // hold the ready low for one cycle while the head waits.
  assign queue_claimed = queue_count + 2'(resid_ready_local) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count       <= '0;
      resid_ready_port  <= 1'b0;
      resid_ready_local <= 1'b0;
    end else begin
      queue_count       <= queue_count_next;
      resid_ready_port  <= queue_claimed < 2'(QUEUE_DEPTH);
      resid_ready_local <= queue_claimed < 2'(QUEUE_DEPTH);
    end
  end

  assign queue_head_valid  = queue_count != 2'd0;
  assign queue_spare_valid = queue_count == 2'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (queue_pop || !queue_head_valid) begin
      queue_head <= queue_spare_valid ? queue_spare : resid_data;
    end
    if (!queue_spare_valid) begin
      queue_spare <= resid_data;
    end
  end

  // ----------------------------------------------------------------
  // Residual block shape
  // ----------------------------------------------------------------
  logic [1:0] tile_width_code;
  logic [1:0] tile_height_code;
  logic       tiled;
  logic [1:0] tile_map;
  logic [7:0] resid_beat;
  logic       tile_beat_last;
  logic       block_beat_last;
  logic       tile_writes;
  logic       tile_upper;
  logic [2:0] tile_column;
  beat_decode_t head_decode;
  beat_decode_t head_decode_next;
  resid_cmd_t   resid_head_next;

  assign tile_width_code  = resid_head.width_code;
  assign tile_height_code = resid_head.height_code;
  assign tiled            = resid_head.tiled;
  assign tile_map         = resid_head.map;

  // The head beat's place in its tile is decoded a cycle ahead, for the
  // beat that will be at the head after this cycle's pops.
  always_comb begin
    resid_head_next  = resid_head;
    head_decode_next = head_decode;
    if (resid_cmd_pop || !resid_head_valid) begin
      resid_head_next  = resid_spare_valid ? resid_spare : resid_incoming;
      head_decode_next = decode_of(resid_head_next, 8'd0);
    end else if (queue_pop) begin
      head_decode_next = decode_of(resid_head, resid_beat + 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_decode <= '0;
    end else begin
      head_decode <= head_decode_next;
    end
  end

  assign tile_beat_last  = head_decode.tile_end;
  assign block_beat_last = head_decode.block_end;
  assign tile_writes     = head_decode.writes;
  assign tile_upper      = head_decode.upper;
  assign tile_column     = head_decode.column;

  // ----------------------------------------------------------------
  // Residual store state
  // ----------------------------------------------------------------
  // Places are counted in port order with one bit more than the ring
  // needs. store_write is the first place after the last queued beat or
  // finished tile, and a tile being written takes the places from there.
  // store_read is the first place not yet read. A tile's reads take its
  // places in order, so every read frees one place. Every finished tile
  // leaves a record of its first place and shape for the reader.
  typedef logic [STORE_BITS:0] place_t;

  typedef struct packed {
    place_t     base;
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [1:0] map;
  } tile_record_t;

  place_t       store_write;
  place_t       store_read;
  place_t       store_write_next;
  place_t       store_read_next;
  logic [STORE_BITS:0] store_space_next;
  logic [4:0]   tile_beats;
  logic [4:0]   tile_beats_next;

  // Column pairs of 16-row tiles are written in two cycles. The lower
  // half is laid out with the upper half and waits here one cycle. The
  // tile is handed to the reader with the upper half, because the reader
  // reaches rows 8 to 15 two cycles later at the earliest.
  beat_t      column_hold;
  logic       lower_pending;
  square_t    lower_data [4];
  logic [STORE_BITS-1:0] lower_addr [4];

  // ----------------------------------------------------------------
  // Residual director
  // ----------------------------------------------------------------
  // Row-ordered beats, and column-ordered 4x4 beats, bypass the tile
  // layout and take one place each. Beats and tiles may run a whole ring
  // ahead of their output, so that a tiled block behind a run of short
  // blocks can fill its first tile before its output is due. A tile
  // starts once the ring has room for all of it and a record place is
  // free.
  logic [2:0] ready_space;
  logic       ready_pop;
  logic       ready_room;
  logic       blocked;
  logic       lower_pending_next;
  logic       head_go;
  logic       direct_go;
  logic       tile_go;

  // The lower half of a 16-row column pair takes the write ports in the
  // cycle after the pair, so a direct beat then waits one cycle, and so
  // does a beat of the next column pair that writes. Whether the head
  // beat is blocked is registered from the next state of its flags,
  // because the pops fan out to every head register.
  assign head_go   = queue_head_valid && resid_head_valid && !blocked;
  assign direct_go = head_go && !tiled;
  assign tile_go   = head_go && tiled;

  assign queue_pop     = direct_go || tile_go;
  assign resid_cmd_pop = queue_pop && block_beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_beat <= '0;
    end else if (resid_cmd_pop) begin
      resid_beat <= '0;
    end else if (queue_pop) begin
      resid_beat <= resid_beat + 8'd1;
    end
  end

  assign tile_beats      = 5'(resid_head.tile_last) + 5'd1;
  assign tile_beats_next = 5'(resid_head_next.tile_last) + 5'd1;

  // ----------------------------------------------------------------
  // Tile and queue writes
  // ----------------------------------------------------------------
  // The data and addresses follow only the head registers, and the go
  // decisions gate just the write enable, so that the decision logic
  // does not reach the wide square selects.
  // The four squares of a beat are formed by its pattern, and macro m
  // takes square pick[m] or the waiting lower half. Both selects are
  // one-hot and registered from the next state of the head, so that the
  // wide selects start at registers. Patterns: 0 a row-ordered queued
  // beat, 1 a column-ordered 4x4 beat, 2 a 16-row tile, 3 an 8-row tile,
  // 4 a 4-row tile.
  localparam int PATTERNS = 5;

  logic                write_valid;
  logic [2:0]          write_row [4];
  logic [2:0]          write_col [4];
  square_t             candidate [4][PATTERNS];
  square_t             pattern_square [4];
  square_t             lower_square [4];
  logic [PATTERNS-1:0] write_pattern;
  logic [PATTERNS-1:0] write_pattern_next;
  logic [3:0]          write_pick [4];
  logic [3:0]          write_pick_next [4];
  logic                write_lower;
  square_t             write_square [4];

  assign write_valid = lower_pending || direct_go || (tile_go && tile_writes);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // Queued beats go in as two rows of 8. A column-ordered 4x4 beat
      // is transposed on the way in, so that every queued beat reads back
      // alike.
      candidate[i][0] = square_of(sample_of(queue_head, 2*i),
                                  sample_of(queue_head, 2*i + 1),
                                  sample_of(queue_head, 8 + 2*i),
                                  sample_of(queue_head, 9 + 2*i));
      candidate[i][1] = square_of(sample_of(queue_head, transposed(2*i)),
                                  sample_of(queue_head, transposed(2*i + 1)),
                                  sample_of(queue_head, transposed(8 + 2*i)),
                                  sample_of(queue_head, transposed(9 + 2*i)));
      candidate[i][2] = square_of(sample_of(column_hold, 2*i),
                                  sample_of(queue_head, 2*i),
                                  sample_of(column_hold, 2*i + 1),
                                  sample_of(queue_head, 2*i + 1));
      candidate[i][3] = square_of(sample_of(queue_head, 2*i),
                                  sample_of(queue_head, 8 + 2*i),
                                  sample_of(queue_head, 2*i + 1),
                                  sample_of(queue_head, 9 + 2*i));
      candidate[i][4] = square_of(sample_of(queue_head, 8*(i%2) + 2*(i/2)),
                                  sample_of(queue_head, 8*(i%2) + 4 + 2*(i/2)),
                                  sample_of(queue_head, 8*(i%2) + 2*(i/2) + 1),
                                  sample_of(queue_head, 8*(i%2) + 4 + 2*(i/2) + 1));

      lower_square[i] = square_of(sample_of(column_hold, 8 + 2*i),
                                  sample_of(queue_head, 8 + 2*i),
                                  sample_of(column_hold, 9 + 2*i),
                                  sample_of(queue_head, 9 + 2*i));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pattern_square[i] = '0;
      for (int k = 0; k < PATTERNS; k++) begin
        pattern_square[i] = pattern_square[i] | (candidate[i][k] & {SQUARE_BITS{write_pattern[k]}});
      end
    end
    for (int m = 0; m < 4; m++) begin
      write_square[m] = lower_data[m] & {SQUARE_BITS{write_lower}};
      for (int i = 0; i < 4; i++) begin
        write_square[m] = write_square[m] | (pattern_square[i] & {SQUARE_BITS{write_pick[m][i]}});
      end
    end
  end

  always_comb begin
    write_pattern_next = '0;
    if (!resid_head_next.tiled) begin
      write_pattern_next[resid_head_next.col_order ? 1 : 0] = 1'b1;
    end else begin
      case (resid_head_next.height_code)
        2'd2:    write_pattern_next[2] = 1'b1;
        2'd1:    write_pattern_next[3] = 1'b1;
        default: write_pattern_next[4] = 1'b1;
      endcase
    end
    for (int m = 0; m < 4; m++) begin
      write_pick_next[m] = lower_pending_next ? 4'd0 : 4'd1 << head_decode_next.pick[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pattern <= '0;
      write_lower   <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        write_pick[m] <= '0;
      end
    end else begin
      write_pattern <= write_pattern_next;
      write_lower   <= lower_pending_next;
      for (int m = 0; m < 4; m++) begin
        write_pick[m] <= write_pick_next[m];
      end
    end
  end

  // Rows and columns of the squares of a tile beat
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (tile_height_code)
        2'd2, 2'd1: begin
          write_row[i] = 3'(i);
          write_col[i] = tile_column;
        end
        default: begin
          write_row[i] = 3'(i / 2);
          write_col[i] = tile_column + 3'(i % 2);
        end
      endcase
    end
  end

  // The head is captured whenever it is the beat to keep. A head that
  // does not go is captured again in the next cycle.
  always_ff @(posedge clk) begin
    if (tiled && !tile_writes) begin
      column_hold <= queue_head;
    end
    if (tiled && tile_upper) begin
      for (int m = 0; m < 4; m++) begin
        lower_data[m] <= lower_square[head_decode.pick[m]];
        lower_addr[m] <= store_write[STORE_BITS-1:0]
                         + STORE_BITS'(offset_of(tile_width_code, 3'(4 + head_decode.pick[m]), tile_column));
      end
    end
  end

  assign lower_pending_next = tile_go && tile_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_pending <= 1'b0;
    end else begin
      lower_pending <= lower_pending_next;
    end
  end

  // ----------------------------------------------------------------
  // Tile and queue reads
  // ----------------------------------------------------------------
  // Reads follow the port order. A finished tile goes next once the read
  // place has reached its first place. The choice of the next read is
  // registered from the next state.
  // The second row of a 16-wide row pair is pushed a cycle after the
  // first, so no read whose data would be pushed in that cycle is issued.
  logic [3:0]  read_count;
  logic [1:0]  read_width_code;
  logic [1:0]  read_height_code;
  logic [3:0]  read_beats_mask;
  logic        read_last;
  logic        tile_next;
  logic        direct_waiting;
  logic        pair_issued;
  logic        push_clash;
  logic        tile_read_go;
  logic        direct_read_go;
  logic        read_go;
  logic [2:0]  read_row [4];
  logic [2:0]  read_col [4];
  logic [1:0]  read_macro [4];

  // Places of the ready queue neither filled nor promised to a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_space <= 3'(READY_DEPTH);
    end else begin
      ready_space <= ready_space - 3'(read_go) + 3'(ready_pop);
    end
  end

  assign ready_room = ready_space != 3'd0 || ready_pop;

  assign read_width_code  = record_head.width_code;
  assign read_height_code = record_head.height_code;
  assign read_beats_mask  = (4'd1 << (3'(read_width_code) + 3'(read_height_code))) - 4'd1;
  assign read_last        = read_count == read_beats_mask;
  assign push_clash       = pair_issued && !(tile_next && read_width_code == 2'd2 && !read_count[0]);
  assign tile_read_go     = tile_next && ready_room && !push_clash;
  assign direct_read_go   = !tile_next && direct_waiting && ready_room && !push_clash;
  assign read_go          = tile_read_go || direct_read_go;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (read_width_code)
        2'd2: begin
          read_row[i] = 3'(read_count >> 1);
          read_col[i] = 3'(4 * read_count[0] + i);
        end
        2'd1: begin
          read_row[i] = 3'(read_count);
          read_col[i] = 3'(i);
        end
        default: begin
          read_row[i] = 3'(2 * read_count + 4'(i / 2));
          read_col[i] = 3'(i % 2);
        end
      endcase
      read_macro[i] = tile_next ? macro_of(record_head.map, read_row[i], read_col[i]) : 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count  <= '0;
      pair_issued <= 1'b0;
    end else begin
      pair_issued <= tile_read_go && read_width_code == 2'd2 && read_count[0];
      if (tile_read_go) begin
        read_count <= read_last ? 4'd0 : read_count + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Store handover
  // ----------------------------------------------------------------
  tile_record_t           tile_records [TILE_RECORDS];
  tile_record_t           record_head;
  tile_record_t           record_head_next;
  tile_record_t           record_incoming;
  logic [RECORD_BITS:0]   record_count;
  logic [RECORD_BITS:0]   record_count_next;
  logic [RECORD_BITS-1:0] record_read;
  logic [RECORD_BITS-1:0] record_write;
  logic                   record_push;
  logic                   record_pop;
  logic                   record_head_load;
  logic                   record_queue_pop;
  logic                   record_queue_push;
  logic                   record_spare_valid;
  logic                   tile_write_done;
  logic                   tile_read_done;

  assign tile_write_done = tile_go && tile_beat_last;
  assign tile_read_done  = tile_read_go && read_last;
  assign record_push     = tile_write_done;
  assign record_pop      = tile_read_done;
  assign record_incoming = '{base: store_write, width_code: tile_width_code,
                             height_code: tile_height_code, map: tile_map};

  assign store_write_next = store_write + place_t'(direct_go) + (tile_write_done ? place_t'(tile_beats) : '0);
  // A tile's reads take its places in order, one a read, so every read
  // frees one place.
  assign store_read_next  = store_read + place_t'(read_go);
  assign store_space_next = (STORE_BITS+1)'(STORE_DEPTH) - (store_write_next - store_read_next);

  // The record queue is a head register and a queue behind it, like the
  // residual commands.
  assign record_count_next  = record_count + (RECORD_BITS+1)'(record_push) - (RECORD_BITS+1)'(record_pop);
  assign record_spare_valid = record_count > (RECORD_BITS+1)'(1);
  assign record_head_load   = record_pop || record_count == '0;
  assign record_queue_pop   = record_head_load && record_spare_valid;
  assign record_queue_push  = record_push && !(record_head_load && !record_spare_valid);
  assign record_head_next   = record_head_load ? (record_spare_valid ? tile_records[record_read] : record_incoming)
                                               : record_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write    <= '0;
      store_read     <= '0;
      record_count   <= '0;
      record_read    <= '0;
      record_write   <= '0;
      blocked        <= 1'b0;
      tile_next      <= 1'b0;
      direct_waiting <= 1'b0;
    end else begin
      store_write    <= store_write_next;
      store_read     <= store_read_next;
      record_count   <= record_count_next;
      record_read    <= record_read + RECORD_BITS'(record_queue_pop);
      record_write   <= record_write + RECORD_BITS'(record_queue_push);
      tile_next      <= (tile_next && !tile_read_done)
                        || (record_count_next != '0 && record_head_next.base == store_read_next);
      direct_waiting <= store_read_next != store_write_next;
      // A tile waits at its first beat until the ring holds all of it and
      // its record has a place; later beats wait only for the lower half.
      blocked        <= resid_head_next.tiled
                        ? (head_decode_next.tile_start
                           && ((store_space_next < (STORE_BITS+1)'(tile_beats_next))
                               || record_count_next == (RECORD_BITS+1)'(TILE_RECORDS)))
                          || (head_decode_next.writes && lower_pending_next)
                        : store_space_next == '0 || lower_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    record_head <= record_head_next;
    if (record_queue_push) begin
      tile_records[record_write] <= record_incoming;
    end
  end

  // ----------------------------------------------------------------
  // Tile macros
  // ----------------------------------------------------------------
  logic [5:0]  macro_write_addr [4];
  logic [63:0] macro_write_data [4];
  logic [5:0]  macro_read_addr [4];
  logic [63:0] macro_read_data [4];

  // Macro inputs come straight from registers, one cycle after the
  // decision. Writes and reads are delayed alike, so the buffer flags
  // and queue pointers keep their order against the accesses.
  logic        write_enable_q;
  logic [5:0]  write_addr_q [4];
  logic [63:0] write_data_q [4];
  logic        read_enable_q;
  logic [5:0]  read_addr_q [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write_data[m] = {16'd0, write_square[m]};
      if (lower_pending) begin
        macro_write_addr[m] = lower_addr[m];
      end else if (!tiled) begin
        macro_write_addr[m] = store_write[STORE_BITS-1:0];
      end else begin
        macro_write_addr[m] = store_write[STORE_BITS-1:0]
                            + STORE_BITS'(offset_of(tile_width_code, write_row[head_decode.pick[m]],
                                                    write_col[head_decode.pick[m]]));
      end

      macro_read_addr[m] = '0;
      for (int i = 0; i < 4; i++) begin
        if (read_macro[i] == 2'(m)) begin
          macro_read_addr[m] = tile_next ? record_head.base[STORE_BITS-1:0]
                                           + STORE_BITS'(offset_of(read_width_code, read_row[i], read_col[i]))
                                         : store_read[STORE_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
      read_enable_q  <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      write_addr_q[m] <= macro_write_addr[m];
      write_data_q[m] <= macro_write_data[m];
      read_addr_q[m]  <= macro_read_addr[m];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_tile
    ipred_sram_2p u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .wr_en       (write_enable_q),
      .wr_addr     (write_addr_q[m]),
      .wr_data     (write_data_q[m]),
      .wr_mask     ({16'h0000, {SQUARE_BITS{1'b1}}}),
      .rd_en       (read_enable_q),
      .rd_addr     (read_addr_q[m]),
      .rd_data     (macro_read_data[m])
    );
  end

  // ----------------------------------------------------------------
  // Read data assembly
  // ----------------------------------------------------------------
  logic       fetch_first;
  logic       fetch_second;
  logic       fetch_push;
  logic       fetch_wide;
  logic       fetch_medium;
  logic [1:0] fetch_macro [4];
  logic [1:0] issue_layout;
  logic       issue_second;
  logic [1:0] issue_macro [4];
  square_t    fetch_square [4];
  square_t    first_half [4];
  logic       second_row_pending;
  logic [RESID_BITS*8-1:0] second_row;
  logic       read_push;
  beat_t      read_beat;

  // The loads and selects of the returning data are decoded as the read
  // is issued, because each of them drives a whole beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_first  <= 1'b0;
      fetch_second <= 1'b0;
      fetch_push   <= 1'b0;
    end else begin
      fetch_first  <= read_enable_q && issue_layout == 2'd2 && !issue_second;
      fetch_second <= read_enable_q && issue_layout == 2'd2 && issue_second;
      fetch_push   <= read_enable_q && !(issue_layout == 2'd2 && !issue_second);
    end
  end

  // Queued beats read back as two rows of 8
  always_ff @(posedge clk) begin
    if (read_go) begin
      issue_layout     <= tile_next ? read_width_code : 2'd1;
      issue_second     <= read_count[0];
      for (int i = 0; i < 4; i++) begin
        issue_macro[i] <= read_macro[i];
      end
    end
    if (read_enable_q) begin
      fetch_wide       <= issue_layout == 2'd2;
      fetch_medium     <= issue_layout == 2'd1;
      for (int i = 0; i < 4; i++) begin
        fetch_macro[i] <= issue_macro[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fetch_square[i] = macro_read_data[fetch_macro[i]][SQUARE_BITS-1:0];
    end
  end

  // Left halves of a 16-wide row pair
  always_ff @(posedge clk) begin
    if (fetch_first) begin
      for (int i = 0; i < 4; i++) begin
        first_half[i] <= fetch_square[i];
      end
    end
  end

  // Right half of the pair's second row
  always_ff @(posedge clk) begin
    if (fetch_second) begin
      for (int c = 0; c < 8; c++) begin
        second_row[RESID_BITS*c +: RESID_BITS] <= fetch_square[c/2][RESID_BITS*(2 + c%2) +: RESID_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_row_pending <= 1'b0;
    end else begin
      second_row_pending <= fetch_second;
    end
  end

  assign read_push = second_row_pending || fetch_push;

  always_comb begin
    if (second_row_pending) begin
      for (int c = 0; c < 16; c++) begin
        if (c < 8) begin
          read_beat[RESID_BITS*c +: RESID_BITS] = first_half[c/2][RESID_BITS*(2 + c%2) +: RESID_BITS];
        end else begin
          read_beat[RESID_BITS*c +: RESID_BITS] = second_row[RESID_BITS*(c - 8) +: RESID_BITS];
        end
      end
    end else if (fetch_wide) begin
      for (int c = 0; c < 16; c++) begin
        if (c < 8) begin
          read_beat[RESID_BITS*c +: RESID_BITS] = first_half[c/2][RESID_BITS*(c%2) +: RESID_BITS];
        end else begin
          read_beat[RESID_BITS*c +: RESID_BITS] = fetch_square[c/2 - 4][RESID_BITS*(c%2) +: RESID_BITS];
        end
      end
    end else if (fetch_medium) begin
      for (int s = 0; s < 16; s++) begin
        read_beat[RESID_BITS*s +: RESID_BITS] = fetch_square[(s%8)/2][RESID_BITS*(2*(s/8) + s%2) +: RESID_BITS];
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        read_beat[RESID_BITS*s +: RESID_BITS] = fetch_square[2*((s/4)/2) + (s%4)/2][RESID_BITS*(2*((s/4)%2) + s%2) +: RESID_BITS];
      end
    end
  end

  // ----------------------------------------------------------------
  // Residual beats in output order
  // ----------------------------------------------------------------
  // Five places behind a one-hot read pointer. A pop moves only the
  // pointer and the count, so the fire of a beat never reaches the
  // loads of the places. A place is written only once its beat has
  // left, because the reads are issued against the free places. The
  // fifth place lets the reads run far enough ahead that the first row
  // of a 16-wide tile, which takes two reads, follows a queued beat
  // without a gap.
  // Every group of four lanes keeps its own copy of the pointer, so
  // that each copy selects 48 bits.
  localparam int GROUPS = LANES / 4;
  localparam int GROUP_BITS = 4 * RESID_BITS;

  beat_t                  ready_beats [READY_DEPTH];
  logic [2:0]             ready_write;
  (* keep *) logic [GROUPS-1:0][READY_DEPTH-1:0] ready_read;
  logic [2:0]             ready_count;
  logic [2:0]             ready_count_next;
  beat_t                  ready_head;
  logic                   ready_head_valid;
  logic                   ready_head_valid_next;

  assign ready_count_next      = ready_count + 3'(read_push) - 3'(ready_pop);
  assign ready_head_valid_next = ready_count_next != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write      <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        ready_read[g] <= READY_DEPTH'(1);
      end
      ready_count      <= '0;
      ready_head_valid <= 1'b0;
    end else begin
      if (read_push) begin
        ready_write <= (ready_write == 3'(READY_DEPTH - 1)) ? 3'd0 : ready_write + 3'd1;
      end
      if (ready_pop) begin
        for (int g = 0; g < GROUPS; g++) begin
          ready_read[g] <= {ready_read[g][READY_DEPTH-2:0], ready_read[g][READY_DEPTH-1]};
        end
      end
      ready_count      <= ready_count_next;
      ready_head_valid <= ready_head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < READY_DEPTH; e++) begin
      if (read_push && ready_write == 3'(e)) begin
        ready_beats[e] <= read_beat;
      end
    end
  end

  always_comb begin
    ready_head = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < READY_DEPTH; e++) begin
        ready_head[GROUP_BITS*g +: GROUP_BITS] = ready_head[GROUP_BITS*g +: GROUP_BITS]
                                               | (ready_beats[e][GROUP_BITS*g +: GROUP_BITS] & {GROUP_BITS{ready_read[g][e]}});
      end
    end
  end

  // ----------------------------------------------------------------
  // Residual add and clip
  // ----------------------------------------------------------------
  logic                         out_needs_resid;
  logic                         fire;
  logic [7:0]                   out_index;
  logic [LANES*SAMPLE_BITS-1:0] sum_samples;
  logic [SAMPLE_BITS-1:0]       sample_max;

  logic                         needs_resid_next;

  assign out_needs_resid = out_current.block.resid;
  assign fire            = beat_valid && beat_ready;
  assign ready_pop       = fire && out_needs_resid;
  assign out_block_end   = fire && beat_last;
  assign sample_max      = out_current.depth10 ? 10'd1023 : 10'd255;

  // The three sums are formed side by side and the block's flags pick
  // one at the end, so that the flags' fanout runs beside the adders.
  logic [SAMPLE_BITS-1:0]       sum_clipped [LANES];
  logic [SAMPLE_BITS-1:0]       residual_clipped [LANES];
  logic [SAMPLE_BITS-1:0]       prediction_clipped [LANES];

  function automatic logic [SAMPLE_BITS-1:0] clip(input logic signed [RESID_BITS+1:0] value,
                                                  input logic [SAMPLE_BITS-1:0] limit);
    if (value < 0) begin
      clip = '0;
    end else if (value > $signed({4'd0, limit})) begin
      clip = limit;
    end else begin
      clip = value[SAMPLE_BITS-1:0];
    end
  endfunction

  // The sum is split at bit 5, and the upper part and its clip are
  // formed for both carries, so that the carry of the lower part only
  // selects.
  function automatic logic [SAMPLE_BITS-1:0] add_clip(input logic [SAMPLE_BITS-1:0] prediction,
                                                      input logic [RESID_BITS-1:0]  residual,
                                                      input logic                   depth10,
                                                      input logic [SAMPLE_BITS-1:0] limit);
    logic [5:0] low;
    logic [7:0] high [2];
    logic       below [2];
    logic       above [2];
    low     = {1'b0, prediction[4:0]} + {1'b0, residual[4:0]};
    high[0] = {3'd0, prediction[9:5]} + {residual[11], residual[11:5]};
    high[1] = high[0] + 8'd1;
    for (int c = 0; c < 2; c++) begin
      below[c] = high[c][7];
      above[c] = !high[c][7] && (depth10 ? high[c][6:5] != 2'd0 : high[c][6:3] != 4'd0);
    end
    if (below[low[5]]) begin
      add_clip = '0;
    end else if (above[low[5]]) begin
      add_clip = limit;
    end else begin
      add_clip = {high[low[5]][4:0], low[4:0]};
    end
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sum_clipped[i]        = add_clip(beat_pred[SAMPLE_BITS*i +: SAMPLE_BITS], ready_head[RESID_BITS*i +: RESID_BITS],
                                       out_current.depth10, sample_max);
      residual_clipped[i]   = clip(14'(signed'(ready_head[RESID_BITS*i +: RESID_BITS])), sample_max);
      prediction_clipped[i] = clip($signed({4'd0, beat_pred[SAMPLE_BITS*i +: SAMPLE_BITS]}), sample_max);
      case ({out_current.block.pass, out_needs_resid})
        2'b00:   sum_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = prediction_clipped[i];
        2'b01:   sum_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = sum_clipped[i];
        2'b11:   sum_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = residual_clipped[i];
        default: sum_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (fire) begin
      out_index <= beat_last ? 8'd0 : out_index + 8'd1;
    end
  end

  // ----------------------------------------------------------------
  // Output register, skid and capture
  // ----------------------------------------------------------------
  // The port is driven by the output register, so recon_ready must
  // enable it. A beat fired into a held output waits in the skid, which
  // loads whenever it is empty, so recon_ready reaches only the output
  // register's enable and the control flags. beat_ready is registered
  // from the next state of the flags it follows, and never waits on
  // recon_ready in the same cycle.
  // The valid is registered twice, one copy for the port on the east
  // edge and one for the flags and events here, so that the port copy
  // carries no local load and can be placed beside the port.
  (* keep *) logic              recon_valid_port;
  (* keep *) logic              recon_valid_local;

  logic                         output_free;
  logic                         skid_valid;
  logic                         skid_valid_next;
  logic                         skid_last;
  logic [LANES*SAMPLE_BITS-1:0] skid_data;

  assign recon_valid_q    = recon_valid_port;
  assign output_free      = !recon_valid_local || recon_ready;
  assign skid_valid_next  = !output_free && (skid_valid || fire);
  assign needs_resid_next = out_load ? out_head.block.resid : out_needs_resid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_valid_port  <= 1'b0;
      recon_valid_local <= 1'b0;
      recon_last        <= 1'b0;
      skid_valid        <= 1'b0;
      skid_last         <= 1'b0;
      beat_ready        <= 1'b0;
      cap_valid         <= 1'b0;
    end else begin
      if (output_free) begin
        recon_valid_port  <= skid_valid || fire;
        recon_valid_local <= skid_valid || fire;
        recon_last        <= skid_valid ? skid_last : fire && beat_last;
      end
      if (!skid_valid) begin
        skid_last <= beat_last;
      end
      skid_valid <= skid_valid_next;
      beat_ready <= !skid_valid_next && out_current_valid_next && (!needs_resid_next || ready_head_valid_next);
      cap_valid  <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      recon_data <= skid_valid ? skid_data : sum_samples;
    end
    if (!skid_valid) begin
      skid_data <= sum_samples;
    end
  end

  // Every beat is captured for the neighbour stores as it is made,
  // whether or not the port holds an older one.
  always_ff @(posedge clk) begin
    cap_samples <= sum_samples;
    cap_block   <= out_current.block;
    cap_index   <= out_index;
    cap_last    <= beat_last;
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_resid_beat <= 1'b0;
      ev_out_beat   <= 1'b0;
      ev_stall      <= 1'b0;
      ev_block_done <= 1'b0;
    end else begin
      ev_resid_beat <= queue_pop;
      ev_out_beat   <= recon_valid_local && recon_ready;
      ev_stall      <= recon_valid_local && !recon_ready;
      ev_block_done <= recon_valid_local && recon_ready && recon_last;
    end
  end

endmodule
