// ==================================================================
// ipred.sv
// Top level of the intra prediction engine
// ==================================================================

module ipred
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  input  logic         resid_valid,
  input  logic [191:0] resid_data,
  output logic         resid_ready,

  output logic         recon_valid,
  output logic [159:0] recon_data,
  output logic         recon_last,
  input  logic         recon_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  localparam int RESET_REGS    = 0;
  localparam int RESET_SEQ     = 1;
  localparam int RESET_LINEBUF = 2;
  localparam int RESET_EDGE    = 3;
  localparam int RESET_REFASM  = 4;
  localparam int RESET_PREDICT = 5;
  localparam int RESET_RECON   = 6;
  localparam int RESET_WEST    = 7;
  localparam int RESET_EAST    = 8;

  logic [8:0] core_reset_sync;
  logic [8:0] core_rst_n;
  logic apb_reset_sync;
  logic apb_rst_n;

  // One copy of the synchronized reset for each unit and port side,
  // because a single register cannot reach the whole outline in a cycle
  ipred_sync #(
    .COPIES (9)
  ) u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_sync)
  );

  ipred_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_reset_sync)
  );

  // Test mode takes both resets straight from the ports
  assign core_rst_n = scan_mode ? {9{rst_n}} : core_reset_sync;
  assign apb_rst_n  = scan_mode ? presetn : apb_reset_sync;

  // ----------------------------------------------------------------
  // Unit connections
  // ----------------------------------------------------------------
  picture_t picture;

  logic        desc_ready_q;
  logic        resid_ready_q;
  logic        recon_valid_q;
  logic        pready_q;

  logic        apb_req;
  logic [11:2] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic        apb_alive;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_err;
  logic        core_alive;
  logic        irq_pending;
  logic        ctrl_enable;

  logic        busy;
  logic        in_picture;
  logic        ev_pic_start;
  logic        ev_pic_done;
  logic        ev_desc_err;
  logic [7:0]  ev_err_info;
  logic        ev_resid_err;
  logic        ev_block_done;
  logic        ev_out_beat;
  logic        ev_stall;
  logic        ev_resid_beat;

  logic        asm_valid;
  logic        asm_ready;
  block_t      asm_block;
  logic        cmd_valid;
  logic        cmd_ready;
  block_t      cmd_block;
  logic        rsh_valid;
  logic        rsh_ready;
  block_t      rsh_block;
  logic        retire;
  logic        read_clear;

  logic                               blk_valid;
  logic                               blk_ready;
  block_t                             blk;
  logic [REF_SAMPLES*SAMPLE_BITS-1:0] ref_array;

  logic                         beat_valid;
  logic                         beat_ready;
  logic [LANES*SAMPLE_BITS-1:0] beat_pred;
  logic                         beat_last;

  logic         cap_valid;
  block_t       cap_block;
  logic [7:0]   cap_index;
  logic [159:0] cap_samples;
  logic         cap_last;

  logic         line_read_valid;
  logic         line_read_ready;
  logic [10:0]  line_read_unit;
  logic [7:0]   line_read_next_row;
  logic [327:0] line_read_data;
  logic [10:0]  line_corner_unit;
  logic [10:0]  line_corner_data;
  logic         line_corner_write;
  logic [10:0]  line_corner_write_unit;
  logic [10:0]  line_corner_write_data;
  logic         line_write_valid;
  logic [10:0]  line_write_unit;
  logic [3:0]   line_write_mask;
  logic [163:0] line_write_data;

  logic         row_read_valid;
  logic [5:0]   row_read_unit;
  logic [81:0]  row_read_data;
  logic         column_read_valid;
  logic [5:0]   column_read_unit;
  logic [81:0]  column_read_data;
  logic [1:0]   corner_read_plane;
  logic [5:0]   corner_read_diagonal;
  logic [10:0]  corner_read_data;

  // ----------------------------------------------------------------
  // Port handshakes, forced low from reset assertion
  // ----------------------------------------------------------------
  assign desc_ready  = desc_ready_q & core_rst_n[RESET_WEST];
  assign resid_ready = resid_ready_q & core_rst_n[RESET_WEST];
  assign recon_valid = recon_valid_q & core_rst_n[RESET_EAST];
  assign pready      = pready_q & apb_rst_n;

  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------
  ipred_apb u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready_q    (pready_q),
    .pslverr     (pslverr),
    .irq         (irq),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_alive   (apb_alive),
    .apb_ack     (apb_ack),
    .apb_rdata   (apb_rdata),
    .apb_err     (apb_err),
    .core_alive  (core_alive),
    .irq_pending (irq_pending)
  );

  ipred_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_REGS]),
    .apb_req       (apb_req),
    .apb_addr      (apb_addr),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_strb      (apb_strb),
    .apb_alive     (apb_alive),
    .apb_ack       (apb_ack),
    .apb_rdata     (apb_rdata),
    .apb_err       (apb_err),
    .core_alive    (core_alive),
    .ctrl_enable   (ctrl_enable),
    .irq_pending   (irq_pending),
    .busy          (busy),
    .in_picture    (in_picture),
    .ev_pic_start  (ev_pic_start),
    .ev_pic_done   (ev_pic_done),
    .ev_desc_err   (ev_desc_err),
    .ev_err_info   (ev_err_info),
    .ev_resid_err  (ev_resid_err),
    .ev_block_done (ev_block_done),
    .ev_out_beat   (ev_out_beat),
    .ev_stall      (ev_stall),
    .ev_resid_beat (ev_resid_beat)
  );

  ipred_seq u_seq (
    .clk          (clk),
    .rst_n        (core_rst_n[RESET_SEQ]),
    .desc_valid   (desc_valid),
    .desc_ready_q (desc_ready_q),
    .desc_data    (desc_data),
    .ctrl_enable  (ctrl_enable),
    .picture      (picture),
    .asm_valid    (asm_valid),
    .asm_ready    (asm_ready),
    .asm_block    (asm_block),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_block    (cmd_block),
    .rsh_valid    (rsh_valid),
    .rsh_ready    (rsh_ready),
    .rsh_block    (rsh_block),
    .retire       (retire),
    .read_clear   (read_clear),
    .block_done   (ev_block_done),
    .resid_beat   (ev_resid_beat),
    .busy         (busy),
    .in_picture   (in_picture),
    .ev_pic_start (ev_pic_start),
    .ev_pic_done  (ev_pic_done),
    .ev_desc_err  (ev_desc_err),
    .ev_err_info  (ev_err_info),
    .ev_resid_err (ev_resid_err)
  );

  // ----------------------------------------------------------------
  // Neighbour stores and reference assembly
  // ----------------------------------------------------------------
  ipred_linebuf u_linebuf (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_LINEBUF]),
    .test_enable       (scan_en),
    .read_valid        (line_read_valid),
    .read_ready        (line_read_ready),
    .read_unit         (line_read_unit),
    .read_next_row     (line_read_next_row),
    .read_data         (line_read_data),
    .corner_unit       (line_corner_unit),
    .corner_data       (line_corner_data),
    .corner_write      (line_corner_write),
    .corner_write_unit (line_corner_write_unit),
    .corner_write_data (line_corner_write_data),
    .write_valid       (line_write_valid),
    .write_unit        (line_write_unit),
    .write_mask        (line_write_mask),
    .write_data        (line_write_data)
  );

  ipred_edge u_edge (
    .clk                  (clk),
    .rst_n                (core_rst_n[RESET_EDGE]),
    .test_enable          (scan_en),
    .picture              (picture),
    .cap_valid            (cap_valid),
    .cap_block            (cap_block),
    .cap_index            (cap_index),
    .cap_samples          (cap_samples),
    .cap_last             (cap_last),
    .retire               (retire),
    .line_write_valid     (line_write_valid),
    .line_write_unit      (line_write_unit),
    .line_write_mask      (line_write_mask),
    .line_write_data      (line_write_data),
    .row_read_valid       (row_read_valid),
    .row_read_unit        (row_read_unit),
    .row_read_data        (row_read_data),
    .column_read_valid    (column_read_valid),
    .column_read_unit     (column_read_unit),
    .column_read_data     (column_read_data),
    .corner_read_plane    (corner_read_plane),
    .corner_read_diagonal (corner_read_diagonal),
    .corner_read_data     (corner_read_data)
  );

  ipred_refasm u_refasm (
    .clk                    (clk),
    .rst_n                  (core_rst_n[RESET_REFASM]),
    .picture                (picture),
    .asm_valid              (asm_valid),
    .asm_ready              (asm_ready),
    .asm_block              (asm_block),
    .line_read_valid        (line_read_valid),
    .line_read_ready        (line_read_ready),
    .line_read_unit         (line_read_unit),
    .line_read_next_row     (line_read_next_row),
    .line_read_data         (line_read_data),
    .line_corner_unit       (line_corner_unit),
    .line_corner_data       (line_corner_data),
    .line_corner_write      (line_corner_write),
    .line_corner_write_unit (line_corner_write_unit),
    .line_corner_write_data (line_corner_write_data),
    .row_read_valid         (row_read_valid),
    .row_read_unit          (row_read_unit),
    .row_read_data          (row_read_data),
    .column_read_valid      (column_read_valid),
    .column_read_unit       (column_read_unit),
    .column_read_data       (column_read_data),
    .corner_read_plane      (corner_read_plane),
    .corner_read_diagonal   (corner_read_diagonal),
    .corner_read_data       (corner_read_data),
    .cap_valid              (cap_valid),
    .cap_last               (cap_last),
    .cap_samples            (cap_samples),
    .retire                 (retire),
    .read_clear             (read_clear),
    .blk_valid              (blk_valid),
    .blk_ready              (blk_ready),
    .blk                    (blk),
    .ref_array              (ref_array)
  );

  // ----------------------------------------------------------------
  // Prediction and reconstruction
  // ----------------------------------------------------------------
  ipred_predict u_predict (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_PREDICT]),
    .picture    (picture),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk        (blk),
    .ref_array  (ref_array),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_pred  (beat_pred),
    .beat_last  (beat_last)
  );

  ipred_recon u_recon (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_RECON]),
    .test_enable   (scan_en),
    .picture       (picture),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd_block),
    .rsh_valid     (rsh_valid),
    .rsh_ready     (rsh_ready),
    .rsh           (rsh_block),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_pred     (beat_pred),
    .beat_last     (beat_last),
    .resid_valid   (resid_valid),
    .resid_ready_q (resid_ready_q),
    .resid_data    (resid_data),
    .recon_valid_q (recon_valid_q),
    .recon_ready   (recon_ready),
    .recon_data    (recon_data),
    .recon_last    (recon_last),
    .cap_valid     (cap_valid),
    .cap_block     (cap_block),
    .cap_index     (cap_index),
    .cap_samples   (cap_samples),
    .cap_last      (cap_last),
    .ev_resid_beat (ev_resid_beat),
    .ev_out_beat   (ev_out_beat),
    .ev_stall      (ev_stall),
    .ev_block_done (ev_block_done)
  );

endmodule
