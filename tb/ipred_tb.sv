// ==================================================================
// ipred_tb.sv
// Self-checking top-level testbench of ipred
// ==================================================================

module ipred_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ================================================================
  // Sizes and register map
  // ================================================================
  localparam int MAX_DESC   = 65536;
  localparam int MAX_RESID  = 131072;
  localparam int MAX_RECON  = 131072;
  localparam int MAX_BLOCKS = 65536;
  localparam int MAX_DEPS   = 16384;
  localparam int MAX_PICS   = 256;
  localparam int MAX_ERRORS = 4096;
  localparam int MAX_FAILS  = 10;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 0.2;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_ERR_INFO    = 12'h014;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h018;
  localparam logic [11:0] REG_BEAT_COUNT  = 12'h01C;
  localparam logic [11:0] REG_STALL_COUNT = 12'h020;
  localparam logic [11:0] REG_RESID_COUNT = 12'h024;
  localparam logic [11:0] REG_SCRATCH     = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4950_5201;

  localparam logic [31:0] IRQ_PIC_DONE  = 32'h1;
  localparam logic [31:0] IRQ_DESC_ERR  = 32'h2;
  localparam logic [31:0] IRQ_RESID_ERR = 32'h4;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_IN_PICTURE = 32'h2;
  localparam logic [31:0] STATUS_OUT_STALL  = 32'h4;

  localparam logic [3:0] KIND_PICTURE    = 4'h1;
  localparam logic [3:0] KIND_SUPERBLOCK = 4'h2;
  localparam logic [3:0] KIND_INTRA      = 4'h3;
  localparam logic [3:0] KIND_PASS       = 4'h4;
  localparam logic [3:0] KIND_END        = 4'h5;

  // ================================================================
  // Ports and design
  // ================================================================
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_ready;
  logic         resid_valid;
  logic [191:0] resid_data;
  logic         resid_ready;
  logic         recon_valid;
  logic [159:0] recon_data;
  logic         recon_last;
  logic         recon_ready;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ipred dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .resid_valid (resid_valid),
    .resid_data  (resid_data),
    .resid_ready (resid_ready),
    .recon_valid (recon_valid),
    .recon_data  (recon_data),
    .recon_last  (recon_last),
    .recon_ready (recon_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Run state and failure reporting
  // ================================================================
  string  test_name;
  string  case_name;
  int     failures;
  bit     finished;
  int     seed;
  real    clk_period;
  longint cycle;
  longint last_progress;
  longint cycle_limit;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] s;
    s = (state == 32'd0) ? 32'h2545_f491 : state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // $finish ends the run at the end of the time step, so later calls
  // in the same step must print nothing more.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    if (finished)
      return;
    failures = failures + 1;
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    if (failures >= MAX_FAILS) begin
      $display("BENCH FAIL stopped after %0d failed checks", failures);
      finished = 1'b1;
      $finish;
    end
  endtask

  // ================================================================
  // Clocks
  // ================================================================
  initial begin
    clk = 1'b0;
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ================================================================
  // Case data
  // ================================================================
  // Entry 0 of every array holds the entry count of its file.
  logic [63:0]  desc_words  [MAX_DESC];
  logic [191:0] resid_beats [MAX_RESID];
  logic [160:0] recon_beats [MAX_RECON];
  logic [31:0]  dep_pairs   [MAX_DEPS];
  logic [95:0]  pic_entries [MAX_PICS];
  logic [31:0]  errors      [MAX_ERRORS];

  int desc_total;
  int resid_total;
  int recon_total;
  int dep_total;
  int error_total;

  int block_total;
  int block_beats   [MAX_BLOCKS];
  int block_first   [MAX_BLOCKS];
  int block_split   [MAX_BLOCKS];
  int block_resid   [MAX_BLOCKS];
  logic [63:0] block_descriptor [MAX_BLOCKS];
  longint block_first_cycle [MAX_BLOCKS];
  longint block_last_cycle  [MAX_BLOCKS];

  // Pictures of the case, as the model lists them
  int picture_total;
  int picture_desc   [MAX_PICS];
  int picture_resid  [MAX_PICS];
  int picture_recon  [MAX_PICS];
  int picture_block  [MAX_PICS];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;

    require_file({base, ".desc.hex"});
    require_file({base, ".resid.hex"});
    require_file({base, ".recon.hex"});
    require_file({base, ".pics.hex"});
    desc_words[0]  = '0;
    resid_beats[0] = '0;
    recon_beats[0] = '0;
    pic_entries[0] = '0;
    $readmemh({base, ".desc.hex"}, desc_words);
    $readmemh({base, ".resid.hex"}, resid_beats);
    $readmemh({base, ".recon.hex"}, recon_beats);
    $readmemh({base, ".pics.hex"}, pic_entries);
    desc_total    = int'(desc_words[0]);
    resid_total   = int'(resid_beats[0]);
    recon_total   = int'(recon_beats[0]);
    picture_total = int'(pic_entries[0]);

    if (desc_total <= 0 || desc_total >= MAX_DESC)
      fail($sformatf("%s: descriptor count %0d out of range", name, desc_total));
    if (resid_total < 0 || resid_total >= MAX_RESID)
      fail($sformatf("%s: residual count %0d out of range", name, resid_total));
    if (recon_total <= 0 || recon_total >= MAX_RECON)
      fail($sformatf("%s: output count %0d out of range", name, recon_total));
    if (picture_total <= 0 || picture_total >= MAX_PICS)
      fail($sformatf("%s: picture count %0d out of range", name, picture_total));
    if (failures != 0)
      finish_run();

    index_blocks();
    index_pictures();
    $display("case %s: %0d descriptors, %0d residual beats, %0d output beats, %0d blocks, %0d pictures",
             name, desc_total, resid_total, recon_total, block_total, picture_total);
  endtask

  task automatic load_errors(input string path);
    require_file(path);
    errors[0] = '0;
    $readmemh(path, errors);
    error_total = int'(errors[0]);
    if (error_total <= 0 || error_total >= MAX_ERRORS) begin
      fail($sformatf("%s: entry count %0d out of range", path, error_total));
      finish_run();
    end
  endtask

  task automatic load_dependencies(input string path);
    require_file(path);
    dep_pairs[0] = '0;
    $readmemh(path, dep_pairs);
    dep_total = int'(dep_pairs[0]);
    if (dep_total <= 0 || dep_total >= MAX_DEPS) begin
      fail($sformatf("%s: entry count %0d out of range", path, dep_total));
      finish_run();
    end
  endtask

  // Output blocks, from the last-beat flags of the expected file
  task automatic index_blocks();
    int beats;
    block_total = 0;
    beats = 0;
    for (int k = 0; k < recon_total; k++) begin
      if (beats == 0)
        block_first[block_total] = k;
      beats = beats + 1;
      if (recon_beats[k + 1][160]) begin
        block_beats[block_total] = beats;
        block_total = block_total + 1;
        beats = 0;
        if (block_total >= MAX_BLOCKS) begin
          fail($sformatf("%s: more than %0d blocks", case_name, MAX_BLOCKS));
          finish_run();
        end
      end
    end
    if (beats != 0)
      fail($sformatf("%s: last expected beat does not end a block", case_name));
  endtask

  function automatic int block_beat_count(input logic [63:0] word);
    return 1 << (int'(word[57:55]) + int'(word[54:52]) - 4);
  endfunction

  function automatic int block_at_beat(input int beat);
    for (int k = 0; k < block_total; k++) begin
      if (block_first[k] >= beat)
        return k;
    end
    return block_total;
  endfunction

  task automatic index_pictures();
    for (int p = 0; p < picture_total; p++) begin
      picture_desc[p]  = int'(pic_entries[p + 1][95:64]);
      picture_resid[p] = int'(pic_entries[p + 1][63:32]);
      picture_recon[p] = int'(pic_entries[p + 1][31:0]);
      picture_block[p] = block_at_beat(picture_recon[p]);
      if (picture_desc[p] >= desc_total || picture_resid[p] > resid_total || picture_recon[p] > recon_total ||
          picture_block[p] < block_total && block_first[picture_block[p]] != picture_recon[p])
        fail($sformatf("%s: picture entry %0d (%h) does not fit the case", case_name, p, pic_entries[p + 1]));
    end
    picture_desc[picture_total]  = desc_total;
    picture_resid[picture_total] = resid_total;
    picture_recon[picture_total] = recon_total;
    picture_block[picture_total] = block_total;
  endtask

  // Split beats of the only blocks whose beats need two spans
  function automatic int split_beats(input int format, input logic [63:0] word);
    int mode;
    int delta;
    mode  = int'(word[41:36]);
    delta = int'($signed(word[35:33]));
    if (word[63:60] != KIND_INTRA)
      return 0;

    // VP9 D117
    if (format == 2 && mode == 5 && word[57:55] == word[54:52]) begin
      if (word[57:55] == 3'd4)
        return 5;
      if (word[57:55] == 3'd5)
        return 21;
    end

    // AV1 pAngle 93 to 110, 16 to 64 wide and 64 tall
    if (format == 3 && word[54:52] == 3'd6 && word[57:55] >= 3'd4) begin
      if (mode == 1 && delta == 1)
        return 24;
      if (mode == 1 && delta == 2)
        return 30;
      if (mode == 1 && delta == 3)
        return 31;
      if (mode == 5 && delta == -3)
        return 29;
      if (mode == 5 && delta == -2)
        return 27;
      if (mode == 5 && delta == -1)
        return 25;
    end
    return 0;
  endfunction

  // Beat counts that the descriptors imply (W*H/16 a block) must match
  // the model's files, for cases whose blocks are all legal.
  task automatic check_case_consistent();
    logic [63:0] word;
    int          picture;
    int          beats;
    int          resid;
    int          blocks;
    int          format;
    picture = 0;
    beats = 0;
    resid = 0;
    blocks = 0;
    format = 0;
    for (int k = 0; k < desc_total; k++) begin
      word = desc_words[k + 1];
      case (word[63:60])
        KIND_PICTURE: begin
          if (picture >= picture_total || picture_desc[picture] != k || picture_resid[picture] != resid ||
              picture_recon[picture] != beats)
            fail($sformatf("%s: picture start at descriptor %0d does not match the picture list", case_name, k));
          picture = picture + 1;
          format = int'(word[59:57]);
        end
        KIND_SUPERBLOCK: ;
        KIND_INTRA, KIND_PASS: begin
          if (blocks < MAX_BLOCKS) begin
            block_split[blocks]      = split_beats(format, word);
            block_descriptor[blocks] = word;
            block_resid[blocks]      = resid;
          end
          beats  = beats + block_beat_count(word);
          blocks = blocks + 1;
          if (word[16])
            resid = resid + block_beat_count(word);
        end
        KIND_END: begin
          if (picture > 0 && int'(word[23:0]) != resid - picture_resid[picture - 1])
            fail($sformatf("%s: end of picture %0d counts %0d residual beats, its blocks hold %0d",
                           case_name, picture - 1, word[23:0], resid - picture_resid[picture - 1]));
        end
        default:
          fail($sformatf("%s: descriptor %0d has kind %0d", case_name, k, word[63:60]));
      endcase
    end
    if (beats != recon_total || resid != resid_total || blocks != block_total || picture != picture_total)
      fail($sformatf("%s: descriptors describe %0d beats, %0d residual beats, %0d blocks, %0d pictures; files hold %0d, %0d, %0d, %0d",
                     case_name, beats, resid, blocks, picture, recon_total, resid_total, block_total, picture_total));
    if (failures != 0)
      finish_run();
  endtask

  // ================================================================
  // Descriptor source
  // ================================================================
  int          desc_next;
  int          desc_stop;
  int          desc_gap_pct;
  bit          desc_enable;
  logic [31:0] desc_random;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_next = desc_next + 1;
      last_progress = cycle;
    end

    if (!desc_enable) begin
      desc_valid <= 1'b0;
    end else if (!desc_valid || desc_ready) begin
      desc_random = next_random(desc_random);
      if (desc_next < desc_stop && desc_random % 100 >= desc_gap_pct) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_words[desc_next + 1];
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= {desc_random, ~desc_random};
      end
    end
  end

  // ================================================================
  // Residual source
  // ================================================================
  int          resid_next;
  int          resid_stop;
  int          resid_gap_pct;
  bit          resid_enable;
  logic [31:0] resid_random;
  longint      resid_taken [MAX_RESID];

  always @(posedge clk) begin
    if (resid_valid && resid_ready) begin
      resid_taken[resid_next] = cycle;
      resid_next = resid_next + 1;
      last_progress = cycle;
    end

    if (!resid_enable) begin
      resid_valid <= 1'b0;
    end else if (!resid_valid || resid_ready) begin
      resid_random = next_random(resid_random);
      if (resid_next < resid_stop && resid_random % 100 >= resid_gap_pct) begin
        resid_valid <= 1'b1;
        resid_data  <= resid_beats[resid_next + 1];
      end else begin
        resid_valid <= 1'b0;
        resid_data  <= {6{resid_random}};
      end
    end
  end

  // ================================================================
  // Output sink and checker
  // ================================================================
  int          recon_next;
  int          recon_stop;
  int          block_next;
  int          beat_in_block;
  bit          sink_enable;
  bit          recon_hold;
  int          recon_ready_pct;
  int          stall_burst_per_mille;
  int          stall_run;
  longint      stalls_seen;
  longint      beats_seen;
  logic [31:0] recon_random;

  task automatic report_mismatch(input int index, input logic [160:0] expected, input logic [160:0] actual);
    string differing;
    int    shown;
    differing = "";
    shown = 0;
    for (int i = 0; i < 16; i++) begin
      if (expected[10*i +: 10] != actual[10*i +: 10] && shown < 4) begin
        differing = {differing, $sformatf(" sample %0d %0d/%0d", i, expected[10*i +: 10], actual[10*i +: 10])};
        shown = shown + 1;
      end
    end
    fail($sformatf("%s output beat %0d (block %0d beat %0d): expected last %0d data %h, got last %0d data %h;%s (expected/got)",
                   case_name, index, block_next, beat_in_block, expected[160], expected[159:0],
                   actual[160], actual[159:0], differing));
  endtask

  always @(posedge clk) begin
    logic [160:0] expected;

    if (recon_valid && !recon_ready)
      stalls_seen = stalls_seen + 1;

    if (recon_valid && recon_ready) begin
      beats_seen = beats_seen + 1;
      last_progress = cycle;
      if (!sink_enable) begin
        fail($sformatf("%s: output beat while the output is not expected (data %h last %0d)",
                       case_name, recon_data, recon_last));
      end else if (recon_next >= recon_stop) begin
        fail($sformatf("%s: extra output beat after beat %0d (data %h last %0d)",
                       case_name, recon_next, recon_data, recon_last));
      end else begin
        expected = recon_beats[recon_next + 1];
        if ({recon_last, recon_data} != expected)
          report_mismatch(recon_next, expected, {recon_last, recon_data});
        if (beat_in_block == 0)
          block_first_cycle[block_next] = cycle;
        if (expected[160]) begin
          block_last_cycle[block_next] = cycle;
          block_next = block_next + 1;
          beat_in_block = 0;
        end else begin
          beat_in_block = beat_in_block + 1;
        end
        recon_next = recon_next + 1;
      end
    end

    recon_random = next_random(recon_random);
    if (recon_hold) begin
      recon_ready <= 1'b0;
    end else if (stall_run > 0) begin
      recon_ready <= 1'b0;
      stall_run = stall_run - 1;
    end else if (recon_random % 1000 < stall_burst_per_mille) begin
      recon_ready <= 1'b0;
      stall_run = 16 + int'(recon_random[15:0]) % 96;
    end else begin
      recon_ready <= (int'(recon_random[31:8]) % 100) < recon_ready_pct;
    end
  end

  // ================================================================
  // Reset handshake monitors
  // ================================================================
  // No transfer may complete from the assertion of a reset until it
  // has passed the synchronizer, two clock edges after the release.
  bit core_reset_check;
  int core_release_edges;
  bit apb_reset_check;
  bit irq_must_be_low;

  always @(posedge clk) begin
    if (core_reset_check) begin
      if (desc_ready || resid_ready || recon_valid)
        fail($sformatf("handshake open in core reset: desc_ready %0d resid_ready %0d recon_valid %0d",
                       desc_ready, resid_ready, recon_valid));
      if (rst_n) begin
        core_release_edges = core_release_edges + 1;
        if (core_release_edges >= 2)
          core_reset_check = 1'b0;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_check && pready)
      fail("pready high in APB reset");
    if (irq_must_be_low && irq)
      fail("irq high while no enabled interrupt is pending");
  end

  // ================================================================
  // APB master
  // ================================================================
  bit          apb_abort;
  int          apb_waits;
  bit          apb_aborted;
  real         apb_done_time;
  logic [2:0]  apb_prot;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    apb_prot = apb_prot + 3'd1;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : 32'h0;
    pstrb   <= write ? strb : 4'h0;
    pprot   <= apb_prot;

    @(posedge pclk);
    penable <= 1'b1;

    waits = 0;
    apb_aborted = 1'b0;
    forever begin
      @(posedge pclk);
      if (apb_abort) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready)
        break;
      waits = waits + 1;
      if (waits > 400) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
        apb_aborted = 1'b1;
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    apb_waits = waits;
    apb_done_time = $realtime;
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    last_progress = cycle;

    if (!apb_aborted && waits < 1)
      fail($sformatf("APB access to 0x%03h completed without a wait state", addr));
    if (!apb_aborted && !write && error && rdata != 32'h0)
      fail($sformatf("APB error response from 0x%03h with read data %h", addr, rdata));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, addr, data, strb, unused, error);
    if (error)
      fail($sformatf("APB write of %h to 0x%03h answered with pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, 32'h0, 4'h0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h answered with pslverr", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string label);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %h, expected %h (mask %h)", label, addr, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input string label);
    logic [31:0] data;
    bit          error;
    apb_transfer(write, addr, wdata, 4'hF, data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h completed without pslverr", label, write ? "write" : "read", addr));
    if (!write && data != 32'h0)
      fail($sformatf("%s: error response with read data %h", label, data));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  // ================================================================
  // Stream control
  // ================================================================
  // Stream state is changed at the falling clk edge or between edges,
  // never at a rising edge, so the sources never race the main thread.
  task automatic start_streams(input int picture, input int last_picture);
    desc_next     = picture_desc[picture];
    desc_stop     = picture_desc[last_picture];
    resid_next    = picture_resid[picture];
    resid_stop    = picture_resid[last_picture];
    recon_next    = picture_recon[picture];
    recon_stop    = picture_recon[last_picture];
    block_next    = picture_block[picture];
    beat_in_block = 0;
    sink_enable   = 1'b1;
    desc_enable   = 1'b1;
    resid_enable  = 1'b1;
  endtask

  task automatic extend_streams(input int last_picture);
    desc_stop  = picture_desc[last_picture];
    resid_stop = picture_resid[last_picture];
    recon_stop = picture_recon[last_picture];
  endtask

  task automatic start_whole_case();
    desc_next     = 0;
    desc_stop     = desc_total;
    resid_next    = 0;
    resid_stop    = resid_total;
    recon_next    = 0;
    recon_stop    = recon_total;
    block_next    = 0;
    beat_in_block = 0;
    sink_enable   = 1'b1;
    desc_enable   = 1'b1;
    resid_enable  = 1'b1;
  endtask

  task automatic stop_streams();
    desc_enable  = 1'b0;
    resid_enable = 1'b0;
    sink_enable  = 1'b0;
  endtask

  task automatic wait_outputs(input int target);
    while (recon_next < target)
      @(negedge clk);
  endtask

  // Every expected beat has left; nothing more may follow
  task automatic check_drained(input int idle_cycles, input bit all_input);
    recon_hold = 1'b0;
    wait_outputs(recon_stop);
    stall_burst_per_mille = 0;
    recon_ready_pct = 100;
    wait_clk(idle_cycles);
    if (recon_valid)
      fail($sformatf("%s: output still valid after the last expected beat", case_name));
    if (all_input && desc_next != desc_stop)
      fail($sformatf("%s: %0d of %0d descriptors taken", case_name, desc_next, desc_stop));
    if (all_input && resid_next != resid_stop)
      fail($sformatf("%s: %0d of %0d residual beats taken", case_name, resid_next, resid_stop));
  endtask

  function automatic int last_picture_resid();
    return picture_resid[picture_total] - picture_resid[picture_total - 1];
  endfunction

  task automatic check_counters(input int blocks, input int beats, input longint stalls, input int resid_count,
                                input logic [31:0] irq_status);
    expect_reg(REG_BLOCK_COUNT, blocks, 32'hFFFF_FFFF, "BLOCK_COUNT");
    expect_reg(REG_BEAT_COUNT, beats, 32'hFFFF_FFFF, "BEAT_COUNT");
    expect_reg(REG_STALL_COUNT, 32'(stalls), 32'hFFFF_FFFF, "STALL_COUNT");
    expect_reg(REG_RESID_COUNT, resid_count, 32'hFFFF_FFFF, "RESID_COUNT");
    expect_reg(REG_IRQ_STATUS, irq_status, 32'h7, "IRQ_STATUS");
    expect_reg(REG_STATUS, 32'h0, 32'h7, "STATUS when idle");
  endtask

  // ================================================================
  // Resets
  // ================================================================
  task automatic power_on_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(5);
    #4.0;
    presetn = 1'b1;
    @(negedge clk);
    release_core_reset();
    wait_pclk(6);
    wait_clk(4);
  endtask

  // Core reset asserted between edges, at a moment when as many port
  // handshakes as can be found are about to complete. The engine can take
  // every released descriptor well ahead of its output, so for the search
  // the output is slowed and the streams are released up to two pictures
  // past the output, which keeps descriptor words on offer.
  task automatic assert_core_reset_in_traffic(input string label);
    bit [2:0] active;
    int       tries;
    int       saved_ready_pct;
    int       last_picture;

    // Descriptors kept on offer
    saved_ready_pct = recon_ready_pct;
    recon_ready_pct = 50;
    last_picture = picture_of_beat(recon_next) + 3;
    if (last_picture > picture_total)
      last_picture = picture_total;
    extend_streams(last_picture);

    tries = 0;
    forever begin
      @(posedge clk);
      #(clk_period * 0.4);
      active = {desc_valid & desc_ready, resid_valid & resid_ready, recon_valid & recon_ready};
      tries = tries + 1;
      if (active == 3'b111 || (tries > 3000 && active != 3'b000) || tries > 6000)
        break;
    end

    rst_n = 1'b0;
    core_release_edges = 0;
    core_reset_check = 1'b1;
    recon_ready_pct = saved_ready_pct;
    $display("%s: rst_n asserted at cycle %0d after %0d tries, output beat %0d, descriptor %0d of %0d released, with handshakes active: desc %0d resid %0d recon %0d",
             label, cycle, tries, recon_next, desc_next, desc_stop, active[2], active[1], active[0]);
    if (active == 3'b000)
      fail($sformatf("%s: no handshake active when the core reset was asserted", label));

    #0.001;
    if (desc_ready || resid_ready || recon_valid)
      fail($sformatf("%s: handshake still open after rst_n fell: desc_ready %0d resid_ready %0d recon_valid %0d",
                     label, desc_ready, resid_ready, recon_valid));
    stop_streams();
  endtask

  // Core reset release aligned with pclk, so that the bridge first
  // samples the access phase of an APB write at the given pclk edge
  // after the release. The edge before the release is called P0.
  task automatic release_core_reset_with_write(input int sampled_edge, input int resume_picture,
                                               input int last_picture, input logic [31:0] value,
                                               input bit restart, output bit error);
    logic [31:0] data;
    @(posedge pclk);
    fork
      begin
        repeat (sampled_edge - 1) @(posedge pclk);
        apb_transfer(1'b1, REG_SCRATCH, value, 4'hF, data, error);
      end
      begin
        repeat (2) @(posedge pclk);
        #2.0;
        release_core_reset();
        if (restart)
          start_streams(resume_picture, last_picture);
      end
    join
  endtask

  // pclk edges since rst_n last rose
  int pclk_since_release;

  always @(posedge pclk) begin
    pclk_since_release = pclk_since_release + 1;
  end

  task automatic release_core_reset();
    rst_n = 1'b1;
    pclk_since_release = 0;
  endtask

  // ================================================================
  // Format runs
  // ================================================================
  task automatic run_case(input string name);
    load_case(name);
    check_case_consistent();
    irq_must_be_low = 1'b1;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    @(negedge clk);
    start_whole_case();

    // Picture by picture
    // Each picture is released whole and drained before the next, so that
    // PIC_DONE and the counters can be read against that picture alone.
    for (int p = 0; p < picture_total; p++) begin
      desc_stop  = picture_desc[p + 1];
      resid_stop = picture_resid[p + 1];
      wait_outputs(picture_recon[p + 1]);
      check_picture(p);
    end

    check_drained(200, 1'b1);
    check_counters(block_total, recon_total, stalls_seen, last_picture_resid(), IRQ_PIC_DONE);
    expect_reg(REG_ERR_INFO, 32'h0, 32'hFF, "ERR_INFO");
    check_block_cycles();
  endtask

  // With both sources and the output never held, a block of B beats and
  // S split beats leaves its beats over exactly B + S cycles.
  task automatic check_block_cycles();
    longint cycles;
    for (int k = 0; k < block_total; k++) begin
      cycles = block_last_cycle[k] - block_first_cycle[k] + 1;
      if (cycles != longint'(block_beats[k] + block_split[k]))
        fail($sformatf("%s: block %0d (descriptor %h) leaves its %0d beats over %0d cycles, %0d expected with %0d split beats",
                       case_name, k, block_descriptor[k], block_beats[k], cycles, block_beats[k] + block_split[k],
                       block_split[k]));
    end
  endtask

  task automatic check_picture(input int picture);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REG_IRQ_STATUS, status);
      if (status[0] || polls > 100)
        break;
      polls = polls + 1;
    end
    if ((status & 32'h7) != IRQ_PIC_DONE)
      fail($sformatf("%s: IRQ_STATUS %h after picture %0d, PIC_DONE alone expected", case_name, status, picture));
    expect_reg(REG_RESID_COUNT, picture_resid[picture + 1] - picture_resid[picture], 32'hFFFF_FFFF,
               $sformatf("%s: RESID_COUNT after picture %0d", case_name, picture));
    expect_reg(REG_BLOCK_COUNT, picture_block[picture + 1], 32'hFFFF_FFFF,
               $sformatf("%s: BLOCK_COUNT after picture %0d", case_name, picture));
    expect_reg(REG_BEAT_COUNT, picture_recon[picture + 1], 32'hFFFF_FFFF,
               $sformatf("%s: BEAT_COUNT after picture %0d", case_name, picture));
    if (picture + 1 < picture_total)
      reg_write(REG_IRQ_STATUS, IRQ_PIC_DONE);
  endtask

  // ================================================================
  // Independent block run
  // ================================================================
  // No block of the indep case reads a sample of another block, so every
  // block must follow the one ahead without an idle output cycle, within
  // the port limits of specification 3.6. In each picture the picture and
  // superblock starts go first, then the residual beats fill their queue
  // before any block descriptor is offered.
  localparam int TILE_ROW_CYCLES = 7;

  // Idle cycles that a block with 16-wide tiles, a column-ordered block
  // with residuals 16 or more wide, can take beyond the limits
  // (specification 3.6)
  function automatic int wide_tile_cycles(input int k);
    logic [63:0] word;
    word = block_descriptor[k];
    return (word[16] && word[15] && word[57:55] >= 3'd4) ? 1 : 0;
  endfunction

  // A gap is the residual port's only before a tiled column-ordered
  // block whose first row leaves within TILE_ROW_CYCLES, and one cycle
  // more for 16-wide tiles, of the port taking the last beat of its first
  // tile, with every beat since the fill taken one a cycle
  function automatic bit port_bound_gap(input int k, input int first_beat);
    logic [63:0] word;
    int          tile_beats;
    int          last;
    word = block_descriptor[k];
    if (!word[16] || !word[15] || (word[57:55] == 3'd2 && word[54:52] == 3'd2))
      return 1'b0;
    tile_beats = ((word[57:55] >= 3'd4) ? 4 : 1 << (word[57:55] - 3'd2))
               * ((word[54:52] >= 3'd4) ? 4 : 1 << (word[54:52] - 3'd2));
    last = block_resid[k] + tile_beats - 1;
    for (int j = first_beat + 1; j <= last; j++)
      if (resid_taken[j] != resid_taken[j - 1] + 1)
        return 1'b0;
    return block_first_cycle[k] <= resid_taken[last] + longint'(TILE_ROW_CYCLES + wide_tile_cycles(k));
  endfunction

  task automatic run_indep();
    int     first_block_word;
    int     full_cycles;
    int     ahead;
    int     gaps;
    int     port_gaps;
    int     wide_gaps;
    int     worst;
    int     worst_block;
    int     idle;
    int     beats;
    int     late_pictures;
    int     worst_all;
    int     worst_all_block;
    int     worst_picture;
    longint cycles;
    real    rate;

    load_case("indep");
    check_case_consistent();
    irq_must_be_low = 1'b1;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    @(negedge clk);
    start_whole_case();
    desc_stop = 0;
    resid_stop = 0;
    late_pictures = 0;
    worst_all = 0;
    worst_all_block = 0;
    worst_picture = 0;

    for (int p = 0; p < picture_total; p++) begin
      first_block_word = picture_desc[p];
      while (first_block_word < picture_desc[p + 1] && desc_words[first_block_word + 1][63:60] != KIND_INTRA &&
             desc_words[first_block_word + 1][63:60] != KIND_PASS)
        first_block_word = first_block_word + 1;
      desc_stop = first_block_word;
      resid_stop = picture_resid[p + 1];
      while (desc_next < desc_stop)
        @(negedge clk);

      // Residual queue filled ahead of the blocks
      full_cycles = 0;
      while (resid_next < resid_stop && full_cycles < 8) begin
        @(negedge clk);
        full_cycles = (resid_valid && !resid_ready) ? full_cycles + 1 : 0;
      end
      ahead = resid_next - picture_resid[p];
      desc_stop = picture_desc[p + 1];
      wait_outputs(picture_recon[p + 1]);

      // Idle output cycles between blocks
      gaps = 0;
      port_gaps = 0;
      wide_gaps = 0;
      worst = 0;
      worst_block = picture_block[p];
      for (int k = picture_block[p] + 1; k < picture_block[p + 1]; k++) begin
        idle = int'(block_first_cycle[k] - block_last_cycle[k - 1] - 1);
        if (idle != 0 && port_bound_gap(k, picture_resid[p] + ahead)) begin
          port_gaps = port_gaps + 1;
          $display("indep: picture %0d: %0d idle cycles before block %0d (descriptor %h), held by the residual port",
                   p, idle, k, block_descriptor[k]);
          continue;
        end
        if (idle != 0 && idle <= wide_tile_cycles(k)) begin
          wide_gaps = wide_gaps + 1;
          $display("indep: picture %0d: %0d idle cycle before block %0d (descriptor %h), a block with 16-wide tiles",
                   p, idle, k, block_descriptor[k]);
          continue;
        end
        if (idle != 0) begin
          gaps = gaps + 1;
          $display("indep: picture %0d: %0d idle cycles before block %0d (descriptor %h)", p, idle, k,
                   block_descriptor[k]);
        end
        if (idle > worst) begin
          worst = idle;
          worst_block = k;
        end
      end
      beats = picture_recon[p + 1] - picture_recon[p];
      cycles = block_last_cycle[picture_block[p + 1] - 1] - block_first_cycle[picture_block[p]] + 1;
      rate = 16.0 * real'(beats) / real'(cycles);
      $display("indep: picture %0d (%h): %0d blocks, %0d beats in %0d cycles, %.2f samples a cycle, worst gap %0d idle cycles before block %0d, %0d gaps held by the residual port, %0d of one cycle before blocks with 16-wide tiles, %0d residual beats taken ahead",
               p, desc_words[picture_desc[p] + 1], picture_block[p + 1] - picture_block[p], beats, cycles, rate, worst,
               worst_block, port_gaps, wide_gaps, ahead);
      if (gaps != 0)
        late_pictures = late_pictures + 1;
      if (worst > worst_all) begin
        worst_all = worst;
        worst_picture = p;
        worst_all_block = worst_block;
      end
    end
    if (late_pictures != 0)
      fail($sformatf("indep: idle output cycles beyond the port limits in %0d of %0d pictures, worst %0d before block %0d (descriptor %h) of picture %0d",
                     late_pictures, picture_total, worst_all, worst_all_block, block_descriptor[worst_all_block],
                     worst_picture));

    check_drained(200, 1'b1);
    check_counters(block_total, recon_total, stalls_seen, last_picture_resid(), IRQ_PIC_DONE);
    check_block_cycles();
  endtask

  // ================================================================
  // Forward edge run
  // ================================================================
  // Each pair of pictures of the forward case is a picture that leaves
  // the reference assembly with every edge read, then a picture whose
  // block B reads only the block A just ahead of it. The pair is run once
  // for each hold of B's descriptor, so that B is taken 1 to 24 cycles
  // after A, and every output beat is checked.
  localparam int FORWARD_HOLDS = 24;

  task automatic run_forward();
    int     a_word;
    int     b_word;
    longint a_cycle;
    longint b_cycle;
    int     distance;
    bit     seen [1:FORWARD_HOLDS];

    load_case("forward");
    check_case_consistent();
    irq_must_be_low = 1'b1;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    if (picture_total % 2 != 0 || picture_total == 0)
      fail($sformatf("forward: %0d pictures, pairs expected", picture_total));
    @(negedge clk);

    for (int p = 0; p + 1 < picture_total; p += 2) begin
      a_word = picture_desc[p + 1] + 2;
      b_word = a_word + 1;
      foreach (seen[d])
        seen[d] = 1'b0;
      for (int target = 1; target <= FORWARD_HOLDS; target++) begin
        start_streams(p, p + 1);
        wait_outputs(picture_recon[p + 1]);

        // A descriptor released at a falling edge is taken at the second
        // rising edge after it
        extend_streams(p + 2);
        if (target > 1)
          desc_stop = b_word;
        while (desc_next <= a_word)
          @(negedge clk);
        a_cycle = cycle;
        if (target > 1)
          repeat (target - 2)
            @(negedge clk);
        desc_stop = picture_desc[p + 2];
        while (desc_next <= b_word)
          @(negedge clk);
        b_cycle = cycle;
        wait_outputs(picture_recon[p + 2]);
        distance = int'(b_cycle - a_cycle);
        if (distance >= 1 && distance <= FORWARD_HOLDS)
          seen[distance] = 1'b1;
      end
      for (int d = 1; d <= FORWARD_HOLDS; d++)
        if (!seen[d])
          fail($sformatf("forward: pictures %0d and %0d: B never taken %0d cycles after A", p, p + 1, d));
      $display("forward: pictures %0d and %0d (descriptor %h) run with B taken 1 to %0d cycles after A",
               p, p + 1, desc_words[b_word + 1], FORWARD_HOLDS);
    end

    check_drained(200, 1'b1);
  endtask

  // ================================================================
  // Stress run
  // ================================================================
  task automatic run_stress();
    int          hold_at;
    int          picture;
    int          taken;
    longint      beats_before;
    logic [31:0] status;

    load_case("mixed");
    check_case_consistent();
    irq_must_be_low = 1'b1;
    desc_gap_pct = 30;
    resid_gap_pct = 30;
    recon_ready_pct = 55;
    stall_burst_per_mille = 6;
    @(negedge clk);
    start_whole_case();

    // Output held inside a picture
    hold_at = recon_total / 3;
    picture = 0;
    while (picture + 1 < picture_total && picture_recon[picture + 1] <= hold_at)
      picture = picture + 1;
    wait_outputs(hold_at);
    recon_hold = 1'b1;
    wait_clk(40);
    if (!recon_valid)
      fail("stress: no output beat pending while the output is held");
    reg_read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_OUT_STALL)) != (STATUS_BUSY | STATUS_OUT_STALL))
      fail($sformatf("stress: STATUS %h while the output is held, BUSY and OUT_STALL expected", status));
    if (recon_next > picture_recon[picture] && recon_next + 1 < picture_recon[picture + 1] &&
        (status & STATUS_IN_PICTURE) == 0)
      fail($sformatf("stress: STATUS %h inside picture %0d, IN_PICTURE expected", status, picture));
    recon_hold = 1'b0;

    // ENABLE low in mid-traffic
    // The word in progress when the write lands may still be taken.
    wait_outputs(recon_total * 2 / 3);
    reg_write(REG_CTRL, 32'h0);
    @(negedge clk);
    taken = desc_next;
    beats_before = beats_seen;
    wait_clk(300);
    if (desc_next > taken + 1)
      fail($sformatf("stress: %0d descriptors taken in 300 cycles with ENABLE low", desc_next - taken));
    if (beats_seen == beats_before)
      fail("stress: accepted blocks did not finish with ENABLE low");
    reg_write(REG_CTRL, 32'h1);

    check_drained(300, 1'b1);
    $display("stress: %0d output beats, %0d stall cycles, seed %0d", beats_seen, stalls_seen, seed);
    if (stalls_seen == 0)
      fail("stress: the output was never stalled");
    check_counters(block_total, recon_total, stalls_seen, last_picture_resid(), IRQ_PIC_DONE);
  endtask

  // ================================================================
  // Error run
  // ================================================================
  // Descriptors are released up to each error event of the model; the
  // event must then show in IRQ_STATUS and ERR_INFO and clear by W1C.
  task automatic run_errors();
    int          index;
    logic [3:0]  bits;
    logic [7:0]  info;
    logic [31:0] status;
    int          polls;
    int          checked;
    logic [3:0]  kinds_seen;

    load_case("errors");
    load_errors("tests/cases/errors.errs.hex");
    irq_must_be_low = 1'b0;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    @(negedge clk);
    start_whole_case();
    desc_stop = 0;
    checked = 0;
    kinds_seen = 4'h0;

    for (int e = 0; e < error_total; e++) begin
      index = int'(errors[e + 1][31:12]);
      bits  = errors[e + 1][11:8];
      info  = errors[e + 1][7:0];
      if (index >= desc_total || bits == 4'h0 || (bits & 4'h9) != 4'h0) begin
        fail($sformatf("errors: entry %h of errors.errs.hex is not an error event", errors[e + 1]));
        break;
      end
      checked = checked + 1;

      @(negedge clk);
      desc_stop = index + 1;
      while (desc_next <= index)
        @(negedge clk);

      polls = 0;
      forever begin
        reg_read(REG_IRQ_STATUS, status);
        if ((status & {28'h0, bits}) == {28'h0, bits} || polls > 200)
          break;
        polls = polls + 1;
      end
      if ((status & 32'h6) != {28'h0, bits})
        fail($sformatf("errors: descriptor %0d: IRQ_STATUS %h, expected error bits %h", index, status, bits));
      if (bits[1])
        expect_reg(REG_ERR_INFO, {24'h0, info}, 32'hFF, $sformatf("errors: ERR_INFO after descriptor %0d", index));

      // Interrupt line and W1C in full on the first event of each kind
      if ((bits & ~kinds_seen) != 4'h0) begin
        kinds_seen = kinds_seen | bits;
        wait_pclk(4);
        if (irq)
          fail($sformatf("errors: irq high with IRQ_ENABLE clear after descriptor %0d", index));
        reg_write(REG_IRQ_ENABLE, {28'h0, bits});
        wait_pclk(4);
        if (!irq)
          fail($sformatf("errors: irq low with IRQ_STATUS %h and IRQ_ENABLE %h", status, bits));
        reg_write(REG_IRQ_STATUS, 32'h0);
        expect_reg(REG_IRQ_STATUS, {28'h0, bits}, {28'h0, bits}, "errors: W1C of zero");
        reg_write(REG_IRQ_STATUS, {28'h0, bits});
        expect_reg(REG_IRQ_STATUS, 32'h0, 32'h6, "errors: W1C");
        wait_pclk(4);
        if (irq)
          fail($sformatf("errors: irq high after W1C of %h", bits));
        reg_write(REG_IRQ_ENABLE, 32'h0);
      end else begin
        reg_write(REG_IRQ_STATUS, {28'h0, bits});
      end
    end
    $display("errors: %0d error events checked", checked);
    if (checked == 0)
      fail("errors: the errors case lists no error event");

    @(negedge clk);
    desc_stop = desc_total;
    check_drained(300, 1'b1);
    expect_reg(REG_IRQ_STATUS, IRQ_PIC_DONE, 32'h7, "errors: IRQ_STATUS at the end");
  endtask

  // ================================================================
  // Reset run
  // ================================================================
  function automatic int picture_of_beat(input int beat);
    int p;
    p = 0;
    while (p + 1 < picture_total && picture_recon[p + 1] <= beat)
      p = p + 1;
    return p;
  endfunction

  task automatic run_resets();
    int          current;
    int          resume;
    bit          error;
    logic [31:0] data;

    load_case("reset");
    check_case_consistent();
    if (picture_total < 6) begin
      fail($sformatf("resets: the reset case holds %0d pictures, 6 needed", picture_total));
      finish_run();
    end

    // Descriptors are released at most two pictures ahead, so that each
    // reset lands in a known picture whatever the engine's speed.
    irq_must_be_low = 1'b0;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 90;
    stall_burst_per_mille = 0;
    @(negedge clk);
    start_streams(0, 2);

    // APB reset in mid-traffic
    // The output is slowed so that it still flows during the reset.
    wait_outputs(picture_recon[1] + 1);
    recon_ready_pct = 15;
    expect_reg(REG_IRQ_STATUS, IRQ_PIC_DONE, 32'h7, "resets: PIC_DONE of picture 0");
    reg_write(REG_IRQ_ENABLE, IRQ_PIC_DONE);
    wait_pclk(4);
    if (!irq)
      fail("resets: irq low with PIC_DONE pending and enabled");
    reg_write(REG_SCRATCH, 32'h1111_2222);
    apb_reset_in_traffic(32'h1111_2222, 32'h3333_4444);
    wait_pclk(4);
    if (!irq)
      fail("resets: irq low after the APB reset with PIC_DONE pending and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    recon_ready_pct = 90;
    @(negedge clk);
    extend_streams(3);

    // Core reset with a write at edge 1
    current = picture_of_beat(recon_next);
    wait_outputs(picture_recon[current] + (picture_recon[current + 1] - picture_recon[current]) / 2);
    assert_core_reset_in_traffic("resets: core reset 1");
    resume = picture_of_beat(recon_next);
    if (resume + 1 >= picture_total) begin
      fail($sformatf("resets: core reset 1 fell in picture %0d, the last one", resume));
      finish_run();
    end
    expect_error(1'b1, REG_SCRATCH, 32'h5555_6666, "resets: write during core reset");
    expect_error(1'b0, REG_ID, 32'h0, "resets: read during core reset");
    if (apb_waits != 1)
      fail($sformatf("resets: error response during core reset took %0d wait states, 1 expected", apb_waits));
    release_core_reset_with_write(1, resume, resume + 2, 32'h7777_8888, 1'b1, error);
    if (!error)
      fail("resets: write sampled at pclk edge 1 after core reset completed without pslverr");
    else if (apb_waits != 1)
      fail($sformatf("resets: error response at pclk edge 1 took %0d wait states, 1 expected", apb_waits));
    check_first_descriptor(picture_desc[resume]);
    expect_reg(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "resets: SCRATCH after writes in the core reset window");

    // Core reset with a write at edge 2
    wait_outputs(picture_recon[resume] + (picture_recon[resume + 1] - picture_recon[resume]) / 2);
    assert_core_reset_in_traffic("resets: core reset 2");
    resume = picture_of_beat(recon_next);
    wait_clk(6);
    release_core_reset_with_write(2, resume, picture_total, 32'h9999_aaaa, 1'b1, error);
    if (!error)
      fail("resets: write sampled at pclk edge 2 after core reset completed without pslverr");
    else if (apb_waits != 1)
      fail($sformatf("resets: error response at pclk edge 2 took %0d wait states, 1 expected", apb_waits));
    check_first_descriptor(picture_desc[resume]);

    // Output held past two carries of the low half of STALL_COUNT
    recon_hold = 1'b1;
    while (!recon_valid && recon_next < recon_stop)
      @(negedge clk);
    for (int k = 0; k < 27; k++) begin
      wait_clk(5000);
      last_progress = cycle;
    end
    recon_hold = 1'b0;
    if (stalls_since_reset() < 64'd131072)
      fail($sformatf("resets: %0d stall cycles in the hold, at least 131072 needed", stalls_since_reset()));

    reg_write(REG_SCRATCH, 32'hbbbb_cccc);
    expect_reg(REG_SCRATCH, 32'hbbbb_cccc, 32'hFFFF_FFFF, "resets: SCRATCH after core reset 2");

    check_drained(300, 1'b1);
    $display("resets: resumed at picture %0d, %0d beats checked after the last reset",
             resume, picture_recon[picture_total] - picture_recon[resume]);
    check_counters(picture_block[picture_total] - picture_block[resume],
                   picture_recon[picture_total] - picture_recon[resume], stalls_since_reset(),
                   last_picture_resid(), IRQ_PIC_DONE);
    reg_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("resets: ID reads %h", data));
  endtask

  // Stall cycles counted by the bench since the last core reset
  longint stalls_at_reset;

  always @(negedge rst_n) begin
    stalls_at_reset = stalls_seen;
  end

  function automatic longint stalls_since_reset();
    return stalls_seen - stalls_at_reset;
  endfunction

  // The word offered in the first cycle after the release must be taken
  task automatic check_first_descriptor(input int index);
    int waited;
    waited = 0;
    while (desc_next <= index && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (desc_next <= index)
      fail($sformatf("%s: descriptor %0d offered after the core reset was never taken", case_name, index));
  endtask

  // APB reset asserted in the access phase of a write, core traffic running
  task automatic apb_reset_in_traffic(input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    bit          error;
    longint      beats_before;

    beats_before = beats_seen;
    fork
      apb_transfer(1'b1, REG_SCRATCH, new_value, 4'hF, data, error);
      begin
        wait_pclk(2);
        #3.0;
        presetn = 1'b0;
        apb_reset_check = 1'b1;
        #0.001;
        if (pready)
          fail("resets: pready high after presetn fell");
        apb_abort = 1'b1;
      end
    join
    if (!apb_aborted)
      fail("resets: APB write completed although presetn was asserted in its access phase");

    wait_pclk(2);
    if (irq)
      fail("resets: irq high in APB reset");
    wait_pclk(4);
    #4.0;
    presetn = 1'b1;
    apb_abort = 1'b0;
    apb_reset_check = 1'b0;

    // Access in the first pclk cycle after the release
    apb_transfer(1'b0, REG_SCRATCH, 32'h0, 4'h0, data, error);
    if (error)
      fail("resets: read in the first pclk cycle after presetn answered with pslverr");
    else if (data != old_value && data != new_value)
      fail($sformatf("resets: SCRATCH reads %h after APB reset, %h or %h expected", data, old_value, new_value));
    reg_write(REG_SCRATCH, 32'hdddd_eeee);
    expect_reg(REG_SCRATCH, 32'hdddd_eeee, 32'hFFFF_FFFF, "resets: SCRATCH after APB reset");
    if (beats_seen == beats_before)
      fail("resets: core output stopped during the APB reset");
  endtask

  // ================================================================
  // Register run
  // ================================================================
  int crafted_desc;
  int crafted_resid;
  int crafted_recon;

  function automatic logic [63:0] picture_word(input int format, input bit depth10, input int sb_size,
                                               input int width, input int height);
    logic [63:0] word;
    word = '0;
    word[63:60] = KIND_PICTURE;
    word[59:57] = 3'(format);
    word[56]    = depth10;
    word[55:54] = 2'(sb_size);
    word[53:41] = 13'(width - 1);
    word[40:28] = 13'(height - 1);
    return word;
  endfunction

  function automatic logic [63:0] superblock_word(input int sb_x, input int sb_y);
    logic [63:0] word;
    word = '0;
    word[63:60] = KIND_SUPERBLOCK;
    word[55:44] = 12'(sb_x);
    word[43:32] = 12'(sb_y);
    return word;
  endfunction

  function automatic logic [63:0] block_word(input logic [3:0] kind, input int plane, input int log2_w,
                                             input int log2_h, input int x4, input int y4, input int mode,
                                             input bit resid, input bit col_order);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59:58] = 2'(plane);
    word[57:55] = 3'(log2_w);
    word[54:52] = 3'(log2_h);
    word[51:47] = 5'(x4);
    word[46:42] = 5'(y4);
    word[16]    = resid;
    word[15]    = col_order;
    word[14]    = 1'b1;
    if (kind == KIND_INTRA) begin
      word[41:36] = 6'(mode);
      word[14]    = 1'b0;
    end
    return word;
  endfunction

  function automatic logic [63:0] end_word(input int count);
    logic [63:0] word;
    word = '0;
    word[63:60] = KIND_END;
    word[23:0]  = 24'(count);
    return word;
  endfunction

  task automatic add_desc(input logic [63:0] word);
    desc_words[crafted_desc + 1] = word;
    crafted_desc = crafted_desc + 1;
    desc_words[0] = 64'(crafted_desc);
  endtask

  // Pass-through block of one square tile: the output is the residual,
  // clipped, and reordered from columns when col_order is set.
  task automatic add_pass_block(input int log2_size, input int x4, input int y4, input bit depth10,
                                input bit col_order, inout logic [31:0] state);
    int          size;
    int          per_beat;
    int          beats;
    int          value;
    int          clipped;
    int          maximum;
    int          row;
    int          column;
    int          samples [16][16];
    logic [191:0] resid;
    logic [159:0] recon;

    size = 1 << log2_size;
    per_beat = 16 / size;
    beats = size * size / 16;
    maximum = depth10 ? 1023 : 255;
    add_desc(block_word(KIND_PASS, 0, log2_size, log2_size, x4, y4, 0, 1'b1, col_order));

    for (int r = 0; r < size; r++) begin
      for (int c = 0; c < size; c++) begin
        state = next_random(state);
        case (state[3:0])
          4'd0:    samples[r][c] = -2048;
          4'd1:    samples[r][c] = 2047;
          4'd2:    samples[r][c] = -1 - int'(state[9:4]);
          4'd3:    samples[r][c] = maximum + 1 + int'(state[9:4]);
          4'd4:    samples[r][c] = maximum;
          4'd5:    samples[r][c] = 0;
          default: samples[r][c] = int'(state[13:4]) % (maximum + 1);
        endcase
      end
    end

    for (int b = 0; b < beats; b++) begin
      resid = '0;
      recon = '0;
      for (int s = 0; s < 16; s++) begin
        // Residual beat in its own order
        if (col_order) begin
          column = b * per_beat + s / size;
          row = s % size;
        end else begin
          row = b * per_beat + s / size;
          column = s % size;
        end
        resid[12*s +: 12] = 12'(samples[row][column]);

        // Output beat in raster order
        row = b * per_beat + s / size;
        column = s % size;
        value = samples[row][column];
        clipped = value < 0 ? 0 : (value > maximum ? maximum : value);
        recon[10*s +: 10] = 10'(clipped);
      end
      resid_beats[crafted_resid + 1] = resid;
      crafted_resid = crafted_resid + 1;
      recon_beats[crafted_recon + 1] = {b == beats - 1, recon};
      crafted_recon = crafted_recon + 1;
    end
    resid_beats[0] = 192'(crafted_resid);
    recon_beats[0] = 161'(crafted_recon);
  endtask

  // Pass-through block without residual: zero output
  task automatic add_empty_block(input int x4, input int y4);
    add_desc(block_word(KIND_PASS, 0, 2, 2, x4, y4, 0, 1'b0, 1'b0));
    recon_beats[crafted_recon + 1] = {1'b1, 160'h0};
    crafted_recon = crafted_recon + 1;
    recon_beats[0] = 161'(crafted_recon);
  endtask

  // Two pictures of pass-through blocks, 10-bit and 8-bit, with a
  // residual count that differs in the second.
  task automatic craft_pass_case();
    logic [31:0] state;
    int          first_resid;
    case_name = "pass-through";
    state = 32'h1d87_2b41 ^ 32'(seed);
    crafted_desc  = 0;
    crafted_resid = 0;
    crafted_recon = 0;

    add_desc(picture_word(1, 1'b1, 2, 64, 64));
    add_desc(superblock_word(0, 0));
    add_pass_block(2, 0, 0, 1'b1, 1'b0, state);
    add_pass_block(3, 2, 0, 1'b1, 1'b1, state);
    add_pass_block(4, 4, 0, 1'b1, 1'b1, state);
    add_empty_block(0, 1);
    add_pass_block(2, 1, 1, 1'b1, 1'b1, state);
    add_pass_block(3, 0, 4, 1'b1, 1'b0, state);
    add_desc(end_word(crafted_resid));

    first_resid = crafted_resid;
    add_desc(picture_word(1, 1'b0, 2, 64, 64));
    add_desc(superblock_word(0, 0));
    add_pass_block(2, 0, 0, 1'b0, 1'b1, state);
    add_pass_block(4, 4, 4, 1'b0, 1'b0, state);
    add_desc(end_word(crafted_resid - first_resid + 3));

    desc_total  = crafted_desc;
    resid_total = crafted_resid;
    recon_total = crafted_recon;
    index_blocks();
    picture_total = 2;
    picture_resid[1] = first_resid;
    picture_resid[2] = crafted_resid;
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    bit          any_error;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [7];
    real         delay;

    // Reset values
    irq_must_be_low = 1'b1;
    expect_reg(REG_ID,          ID_VALUE, 32'hFFFF_FFFF, "reset value of ID");
    expect_reg(REG_CTRL,        32'h1,    32'hFFFF_FFFF, "reset value of CTRL");
    expect_reg(REG_STATUS,      32'h0,    32'hFFFF_FFFF, "reset value of STATUS");
    expect_reg(REG_IRQ_STATUS,  32'h0,    32'hFFFF_FFFF, "reset value of IRQ_STATUS");
    expect_reg(REG_IRQ_ENABLE,  32'h0,    32'hFFFF_FFFF, "reset value of IRQ_ENABLE");
    expect_reg(REG_ERR_INFO,    32'h0,    32'hFFFF_FFFF, "reset value of ERR_INFO");
    expect_reg(REG_BLOCK_COUNT, 32'h0,    32'hFFFF_FFFF, "reset value of BLOCK_COUNT");
    expect_reg(REG_BEAT_COUNT,  32'h0,    32'hFFFF_FFFF, "reset value of BEAT_COUNT");
    expect_reg(REG_STALL_COUNT, 32'h0,    32'hFFFF_FFFF, "reset value of STALL_COUNT");
    expect_reg(REG_RESID_COUNT, 32'h0,    32'hFFFF_FFFF, "reset value of RESID_COUNT");
    expect_reg(REG_SCRATCH,     32'h0,    32'hFFFF_FFFF, "reset value of SCRATCH");
    expect_reg(12'h003,         ID_VALUE, 32'hFFFF_FFFF, "ID with paddr bits 1:0 set");
    $display("apb: register read in %0d wait states", apb_waits);

    // Read-write and byte strobes
    reg_write(REG_SCRATCH, 32'ha5a5_5a5a);
    expect_reg(REG_SCRATCH, 32'ha5a5_5a5a, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h5a5a_a5a5);
    expect_reg(REG_SCRATCH, 32'h5a5a_a5a5, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hffff_ffff);
    reg_write(REG_SCRATCH, 32'h0000_0012, 4'b0001);
    expect_reg(REG_SCRATCH, 32'hffff_ff12, 32'hFFFF_FFFF, "SCRATCH after pstrb 0001");
    reg_write(REG_SCRATCH, 32'h0000_3400, 4'b0010);
    expect_reg(REG_SCRATCH, 32'hffff_3412, 32'hFFFF_FFFF, "SCRATCH after pstrb 0010");
    reg_write(REG_SCRATCH, 32'h0056_0000, 4'b0100);
    expect_reg(REG_SCRATCH, 32'hff56_3412, 32'hFFFF_FFFF, "SCRATCH after pstrb 0100");
    reg_write(REG_SCRATCH, 32'h7800_0000, 4'b1000);
    expect_reg(REG_SCRATCH, 32'h7856_3412, 32'hFFFF_FFFF, "SCRATCH after pstrb 1000");
    reg_write(REG_SCRATCH, 32'h0000_0000, 4'b0000);
    expect_reg(REG_SCRATCH, 32'h7856_3412, 32'hFFFF_FFFF, "SCRATCH after pstrb 0000");
    reg_write(REG_SCRATCH + 12'h2, 32'h00ab_0000, 4'b0100);
    expect_reg(REG_SCRATCH, 32'h78ab_3412, 32'hFFFF_FFFF, "SCRATCH written with paddr bit 1 set");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0007);
    expect_reg(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005, 4'b0000);
    expect_reg(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE after pstrb 0000");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    expect_reg(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL");
    reg_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL");

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_ERR_INFO, REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT,
                  REG_RESID_COUNT};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hffff_ffff);
    expect_reg(REG_ID,          ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    expect_reg(REG_STATUS,      32'h0,    32'hFFFF_FFFF, "STATUS after write");
    expect_reg(REG_ERR_INFO,    32'h0,    32'hFFFF_FFFF, "ERR_INFO after write");
    expect_reg(REG_BLOCK_COUNT, 32'h0,    32'hFFFF_FFFF, "BLOCK_COUNT after write");
    expect_reg(REG_BEAT_COUNT,  32'h0,    32'hFFFF_FFFF, "BEAT_COUNT after write");
    expect_reg(REG_STALL_COUNT, 32'h0,    32'hFFFF_FFFF, "STALL_COUNT after write");
    expect_reg(REG_RESID_COUNT, 32'h0,    32'hFFFF_FFFF, "RESID_COUNT after write");

    // Unmapped addresses
    unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
      expect_error(1'b1, unmapped[i], 32'hffff_ffff, "unmapped write");
    end
    expect_reg(REG_SCRATCH,    32'h78ab_3412, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    expect_reg(REG_CTRL,       32'h1,         32'h1,         "CTRL after unmapped writes");
    expect_reg(REG_IRQ_ENABLE, 32'h0,         32'h7,         "IRQ_ENABLE after unmapped writes");

    // ENABLE low holds descriptors back
    craft_pass_case();
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    reg_write(REG_CTRL, 32'h0);
    wait_clk(8);
    start_whole_case();
    wait_clk(300);
    if (desc_next != 0)
      fail($sformatf("apb: %0d descriptors taken with ENABLE low", desc_next));
    reg_write(REG_CTRL, 32'h1);

    // Pass-through pictures
    check_drained(200, 1'b1);
    expect_reg(REG_BLOCK_COUNT, block_total, 32'hFFFF_FFFF, "apb: BLOCK_COUNT");
    expect_reg(REG_BEAT_COUNT, recon_total, 32'hFFFF_FFFF, "apb: BEAT_COUNT");
    expect_reg(REG_STALL_COUNT, 32'h0, 32'hFFFF_FFFF, "apb: STALL_COUNT");
    expect_reg(REG_RESID_COUNT, picture_resid[2] - picture_resid[1], 32'hFFFF_FFFF, "apb: RESID_COUNT");
    expect_reg(REG_IRQ_STATUS, IRQ_PIC_DONE | IRQ_RESID_ERR, 32'h7, "apb: IRQ_STATUS after the pictures");

    // W1C and irq
    wait_pclk(4);
    if (irq)
      fail("apb: irq high with IRQ_ENABLE clear");
    irq_must_be_low = 1'b0;
    reg_write(REG_IRQ_ENABLE, IRQ_DESC_ERR);
    wait_pclk(4);
    if (irq)
      fail("apb: irq high with only DESC_ERR enabled and not pending");
    reg_write(REG_IRQ_ENABLE, IRQ_RESID_ERR);
    wait_pclk(4);
    if (!irq)
      fail("apb: irq low with RESID_ERR pending and enabled");
    reg_write(REG_IRQ_STATUS, IRQ_PIC_DONE | IRQ_DESC_ERR);
    expect_reg(REG_IRQ_STATUS, IRQ_RESID_ERR, 32'h7, "apb: W1C of PIC_DONE");
    wait_pclk(4);
    if (!irq)
      fail("apb: irq low after W1C of another bit");
    reg_write(REG_IRQ_STATUS, IRQ_RESID_ERR);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h7, "apb: W1C of RESID_ERR");
    wait_pclk(4);
    if (irq)
      fail("apb: irq high after W1C of the pending bit");

    // Illegal descriptors
    apb_illegal_descriptors();

    // Crafted prediction pictures
    apb_crafted_predictions();

    // Core reset after an acknowledge
    reg_write(REG_IRQ_ENABLE, 32'h0);
    irq_must_be_low = 1'b0;
    reset_after_acknowledge();

    // Short core resets during writes and reads
    // Assertion times run past the normal completion of the access. The
    // last one falls 1 ns after the edge that first samples the access
    // phase, so the bridge holds the request and no pclk edge sees rst_n low.
    any_error = 1'b0;
    edge_five_reads = 0;
    foreach (reset_lengths[i]) begin
      for (int step = 0; step < 25; step++) begin
        delay = step < 24 ? 0.6 + 3.0 * step : 2.0 * PCLK_PERIOD + 1.0;
        short_reset_during_access(1'b1, delay, reset_lengths[i], error);
        any_error = any_error | error;
        short_reset_during_access(1'b0, delay, reset_lengths[i], error);
        any_error = any_error | error;
      end
    end
    if (!any_error)
      fail("apb: no access interrupted by a short core reset was answered with pslverr");
    $display("apb: %0d reads sampled at pclk edge 5 after a short core reset", edge_five_reads);
    if (edge_five_reads == 0)
      fail("apb: no read was sampled at pclk edge 5 after a short core reset");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "apb: ID at the end");
  endtask

  // ================================================================
  // Crafted prediction pictures
  // ================================================================
  // Each intra block here reads neighbours whose values the bench wrote
  // as pass-through blocks, in modes that copy or substitute them, so
  // the expected output follows from the specification alone.
  int crafted_samples [3][64][2048];
  bit crafted_intra [3][64][2048];
  int crafted_block [32][32];
  int crafted_picture_resid;

  function automatic logic [63:0] intra_word(input int plane, input int log2_w, input int log2_h, input int x4,
                                             input int y4, input int mode, input bit left, input bit above);
    logic [63:0] word;
    word = block_word(KIND_INTRA, plane, log2_w, log2_h, x4, y4, mode, 1'b0, 1'b0);
    word[29] = left;
    word[28] = above;
    return word;
  endfunction

  // Beats of one block from crafted_block, in tiles of at most 16x16
  task automatic add_crafted_beats(input int width, input int height, input bit with_resid);
    int           tile_width;
    int           tile_height;
    int           per_beat;
    int           beats;
    int           count;
    int           row;
    int           column;
    logic [191:0] resid;
    logic [159:0] recon;

    tile_width = width > 16 ? 16 : width;
    tile_height = height > 16 ? 16 : height;
    per_beat = 16 / tile_width;
    beats = tile_width * tile_height / 16;
    count = 0;
    for (int ty = 0; ty < height; ty += tile_height) begin
      for (int tx = 0; tx < width; tx += tile_width) begin
        for (int b = 0; b < beats; b++) begin
          for (int s = 0; s < 16; s++) begin
            row = ty + b * per_beat + s / tile_width;
            column = tx + s % tile_width;
            resid[12*s +: 12] = 12'(crafted_block[row][column]);
            recon[10*s +: 10] = 10'(crafted_block[row][column]);
          end
          count = count + 1;
          if (with_resid) begin
            resid_beats[crafted_resid + 1] = resid;
            crafted_resid = crafted_resid + 1;
            crafted_picture_resid = crafted_picture_resid + 1;
          end
          recon_beats[crafted_recon + 1] = {count == width * height / 16, recon};
          crafted_recon = crafted_recon + 1;
        end
      end
    end
    resid_beats[0] = 192'(crafted_resid);
    recon_beats[0] = 161'(crafted_recon);
  endtask

  // Pass-through block of random 10-bit samples, kept for later reads
  task automatic add_crafted_pass(input int plane, input int log2_w, input int log2_h, input int sb_left,
                                  input int sb_top, input int x4, input int y4, input bit intra,
                                  inout logic [31:0] state);
    logic [63:0] word;
    int          width;
    int          height;

    width = 1 << log2_w;
    height = 1 << log2_h;
    word = block_word(KIND_PASS, plane, log2_w, log2_h, x4, y4, 0, 1'b1, 1'b0);
    word[14] = intra;
    add_desc(word);
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        state = next_random(state);
        crafted_block[r][c] = int'(state[17:8]);
        crafted_samples[plane][sb_top + 4 * y4 + r][sb_left + 4 * x4 + c] = crafted_block[r][c];
        crafted_intra[plane][sb_top + 4 * y4 + r][sb_left + 4 * x4 + c] = intra;
      end
    end
    add_crafted_beats(width, height, 1'b1);
  endtask

  // Pass-through 16x16 block of one value, one sample excepted
  task automatic add_flat_pass(input int plane, input int sb_left, input int sb_top, input int x4, input int y4,
                               input int value, input int row, input int column, input int other);
    add_desc(block_word(KIND_PASS, plane, 4, 4, x4, y4, 0, 1'b1, 1'b0));
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        crafted_block[r][c] = (r == row && c == column) ? other : value;
        crafted_samples[plane][sb_top + 4 * y4 + r][sb_left + 4 * x4 + c] = crafted_block[r][c];
        crafted_intra[plane][sb_top + 4 * y4 + r][sb_left + 4 * x4 + c] = 1'b1;
      end
    end
    add_crafted_beats(16, 16, 1'b1);
  endtask

  // Intra block without residual, its prediction in crafted_block
  task automatic add_crafted_intra(input logic [63:0] word);
    add_desc(word);
    add_crafted_beats(1 << int'(word[57:55]), 1 << int'(word[54:52]), 1'b0);
  endtask

  task automatic start_crafted_picture(input logic [63:0] word);
    add_desc(word);
    crafted_picture_resid = 0;
  endtask

  task automatic end_crafted_picture();
    add_desc(end_word(crafted_picture_resid));
  endtask

  // HEVC chroma horizontal (10) or vertical (26) block over substituted
  // references. Chroma takes no reference or boundary filter.
  task automatic add_hevc_chroma(input int log2_size, input int sb_left, input int sb_top, input int x4,
                                 input int y4, input int mode, input bit left, input bit above,
                                 input int ar_units, input int bl_units, input bit constrained);
    logic [63:0] word;
    int          size;
    int          x0;
    int          y0;
    int          x;
    int          y;
    int          count;
    int          first;
    int          reference [65];
    bit          available [65];

    size = 1 << log2_size;
    x0 = sb_left + 4 * x4;
    y0 = sb_top + 4 * y4;
    count = 4 * size + 1;

    // Scan from the bottom of the left column to the end of the above row
    for (int i = 0; i < count; i++) begin
      if (i < 2 * size) begin
        x = x0 - 1;
        y = y0 + 2 * size - 1 - i;
        available[i] = (y - y0 < size) ? left : (y - y0 - size < 4 * bl_units);
      end else if (i == 2 * size) begin
        x = x0 - 1;
        y = y0 - 1;
        available[i] = 1'b0;
      end else begin
        x = x0 + i - 2 * size - 1;
        y = y0 - 1;
        available[i] = (x - x0 < size) ? above : (x - x0 - size < 4 * ar_units);
      end
      if (available[i]) begin
        reference[i] = crafted_samples[1][y][x];
        available[i] = !constrained || crafted_intra[1][y][x];
      end
    end

    // Substitution
    first = -1;
    for (int i = count - 1; i >= 0; i--)
      if (available[i])
        first = i;
    for (int i = 0; i < count; i++) begin
      if (first < 0)
        reference[i] = 512;
      else if (!available[i])
        reference[i] = (i == 0) ? reference[first] : reference[i - 1];
    end

    for (int r = 0; r < size; r++)
      for (int c = 0; c < size; c++)
        crafted_block[r][c] = (mode == 10) ? reference[2 * size - 1 - r] : reference[2 * size + 1 + c];
    word = intra_word(1, log2_size, log2_size, x4, y4, mode, left, above);
    word[26:22] = 5'(ar_units);
    word[21:17] = 5'(bl_units);
    add_crafted_intra(word);
  endtask

  // HEVC luma diagonal (34) over smoothed references. Each sample copies
  // the smoothed above sample at column r + c + 1, so the above-right
  // reaches every row.
  task automatic add_hevc_diagonal(input int log2_size, input int sb_left, input int sb_top, input int x4,
                                   input int y4, input bit left, input bit above, input int ar_units);
    logic [63:0] word;
    int          size;
    int          x0;
    int          y0;
    int          x;
    int          y;
    int          count;
    int          first;
    int          reference [129];
    int          smoothed [129];
    bit          available [129];

    size = 1 << log2_size;
    x0 = sb_left + 4 * x4;
    y0 = sb_top + 4 * y4;
    count = 4 * size + 1;

    // Scan from the bottom of the left column, no below-left or corner
    for (int i = 0; i < count; i++) begin
      if (i < 2 * size) begin
        x = x0 - 1;
        y = y0 + 2 * size - 1 - i;
        available[i] = left && (y - y0 < size);
      end else if (i == 2 * size) begin
        x = x0 - 1;
        y = y0 - 1;
        available[i] = 1'b0;
      end else begin
        x = x0 + i - 2 * size - 1;
        y = y0 - 1;
        available[i] = (x - x0 < size) ? above : (x - x0 - size < 4 * ar_units);
      end
      if (available[i])
        reference[i] = crafted_samples[0][y][x];
    end

    // Substitution
    first = -1;
    for (int i = count - 1; i >= 0; i--)
      if (available[i])
        first = i;
    for (int i = 0; i < count; i++) begin
      if (first < 0)
        reference[i] = 512;
      else if (!available[i])
        reference[i] = (i == 0) ? reference[first] : reference[i - 1];
    end

    // [1 2 1] smoothing, the two ends kept
    for (int i = 0; i < count; i++) begin
      if (i == 0 || i == count - 1 || size < 8)
        smoothed[i] = reference[i];
      else
        smoothed[i] = (reference[i - 1] + 2 * reference[i] + reference[i + 1] + 2) >> 2;
    end

    for (int r = 0; r < size; r++)
      for (int c = 0; c < size; c++)
        crafted_block[r][c] = smoothed[2 * size + 2 + r + c];
    word = intra_word(0, log2_size, log2_size, x4, y4, 34, left, above);
    word[26:22] = 5'(ar_units);
    add_crafted_intra(word);
  endtask

  // Steps of the crafted pictures. Verilator inlines every task call, so
  // the pictures are planned as a list and built from one call site each.
  localparam int STEP_WORD  = 0;
  localparam int STEP_START = 1;
  localparam int STEP_END   = 2;
  localparam int STEP_PASS  = 3;
  localparam int STEP_COPY  = 4;
  localparam int STEP_FILL  = 5;
  localparam int STEP_HEVC  = 6;
  localparam int STEP_FLAT  = 7;
  localparam int STEP_DIAG  = 8;

  int          step_count;
  int          step_kind [1024];
  logic [63:0] step_word [1024];
  int          step_arg  [1024][11];

  task automatic plan(input int kind, input logic [63:0] word, input int a0 = 0, input int a1 = 0,
                      input int a2 = 0, input int a3 = 0, input int a4 = 0, input int a5 = 0, input int a6 = 0,
                      input int a7 = 0, input int a8 = 0, input int a9 = 0, input int a10 = 0);
    step_kind[step_count] = kind;
    step_word[step_count] = word;
    step_arg[step_count] = '{a0, a1, a2, a3, a4, a5, a6, a7, a8, a9, a10};
    step_count = step_count + 1;
  endtask

  task automatic craft_prediction_case(input int salt);
    logic [31:0] state;
    logic [63:0] word;
    int          a [11];

    case_name = "crafted prediction";
    state = 32'h6c07_93e5 ^ 32'(seed) ^ 32'(salt);
    crafted_desc  = 0;
    crafted_resid = 0;
    crafted_recon = 0;
    step_count = 0;

    // Wide H.264 picture
    // Every above unit of the second superblock row is read once, across
    // the whole 2048-sample line, by Intra 16x16 vertical blocks.
    plan(STEP_START, picture_word(0, 1'b1, 0, 2048, 32));
    for (int sb = 0; sb < 128; sb++) begin
      plan(STEP_WORD, superblock_word(sb, 0));
      plan(STEP_PASS, 0, 0, 4, 2, 16 * sb, 0, 0, 3, 1);
    end
    for (int sb = 0; sb < 128; sb++) begin
      plan(STEP_WORD, superblock_word(sb, 1));
      plan(STEP_COPY, intra_word(0, 4, 4, 0, 0, 0, 1'b0, 1'b1), 0, 15, 16 * sb);
    end
    plan(STEP_END, 0);

    // AVS2 vertical with and without the above row
    plan(STEP_START, picture_word(4, 1'b1, 0, 96, 32));
    for (int sb = 0; sb < 6; sb++) begin
      plan(STEP_WORD, superblock_word(sb, 0));
      plan(STEP_PASS, 0, 0, 4, 4, 16 * sb, 0, 0, 0, 1);
    end
    plan(STEP_WORD, superblock_word(0, 1));
    plan(STEP_COPY, intra_word(0, 4, 4, 0, 0, 12, 1'b0, 1'b1), 0, 15, 0);
    plan(STEP_WORD, superblock_word(1, 1));
    plan(STEP_FILL, intra_word(0, 4, 4, 0, 0, 12, 1'b0, 1'b0), 512);
    // Plane and bilinear over fill values alone, the above-right aside
    for (int sb = 2; sb < 6; sb++) begin
      plan(STEP_WORD, superblock_word(sb, 1));
      word = intra_word(0, 4, 4, 0, 0, sb % 2 == 0 ? 1 : 2, 1'b0, 1'b0);
      if (sb < 5)
        word[26:22] = 5'd4;
      plan(STEP_FILL, word, 512);
    end
    plan(STEP_END, 0);

    // HEVC chroma vertical from the left column alone
    // The above row and corner take p[-1][0] by substitution.
    plan(STEP_START, picture_word(1, 1'b1, 1, 64, 32));
    plan(STEP_WORD, superblock_word(0, 0));
    plan(STEP_PASS, 0, 1, 3, 3, 0, 0, 0, 0, 1);
    plan(STEP_HEVC, 0, 3, 0, 0, 2, 0, 26, 1, 0, 0, 0, 0);
    plan(STEP_WORD, superblock_word(1, 0));
    plan(STEP_PASS, 0, 1, 3, 3, 16, 0, 0, 0, 1);
    plan(STEP_PASS, 0, 2, 3, 3, 16, 0, 0, 0, 1);
    plan(STEP_HEVC, 0, 3, 16, 0, 2, 0, 26, 1, 0, 0, 0, 0);
    plan(STEP_END, 0);

    // HEVC constrained intra over mixed left and above units
    // Pass-through units alternate between intra and inter, and the
    // last one coded is read by the block that follows it.
    word = picture_word(1, 1'b1, 2, 128, 64);
    word[27] = 1'b1;
    plan(STEP_START, word);
    plan(STEP_WORD, superblock_word(0, 0));
    for (int u = 0; u < 8; u++)
      plan(STEP_PASS, 0, 1, 2, 2, 0, 0, 3, u, (32'h4d >> u) & 1);
    plan(STEP_HEVC, 0, 4, 0, 0, 4, 0, 10, 1, 0, 0, 4, 1);
    plan(STEP_WORD, superblock_word(1, 0));
    for (int u = 0; u < 8; u++)
      plan(STEP_PASS, 0, 1, 2, 2, 32, 0, u, 0, (32'h59 >> u) & 1);
    plan(STEP_HEVC, 0, 4, 32, 0, 0, 1, 26, 0, 1, 4, 0, 1);
    for (int u = 4; u < 8; u++)
      plan(STEP_PASS, 0, 1, 2, 2, 32, 0, u, 3, (32'h6 >> (u - 4)) & 1);
    plan(STEP_HEVC, 0, 4, 32, 0, 4, 4, 26, 0, 1, 0, 0, 1);
    plan(STEP_END, 0);

    // HEVC luma diagonal below a split right edge
    // The 40-sample width splits the upper right quadrant down to 8x8 and
    // 4x4 blocks. The last of them, at (36, 28), is unit 9 of the 32x32
    // block below and left of it, the only unit of that block which it
    // covers, and it is still in flight when that block is planned.
    plan(STEP_START, picture_word(1, 1'b1, 2, 40, 64));
    plan(STEP_WORD, superblock_word(0, 0));
    for (int q = 0; q < 4; q++)
      plan(STEP_PASS, 0, 0, 4, 4, 0, 0, 4 * (q % 2), 4 * (q / 2), 1);
    for (int y4 = 0; y4 < 6; y4 += 2)
      plan(STEP_PASS, 0, 0, 3, 3, 0, 0, 8, y4, 1);
    for (int u = 0; u < 4; u++)
      plan(STEP_PASS, 0, 0, 2, 2, 0, 0, 8 + u % 2, 6 + u / 2, 1);
    plan(STEP_DIAG, 0, 5, 0, 0, 0, 8, 0, 1, 2);
    plan(STEP_END, 0);

    // AVS2 32x32 plane over nearly flat references
    // Left sample 25 is 516 and every other reference 512, so the vertical
    // gradient is 40 and c = (40 * 32 * 11 + 2^14) >> 15 = 0, which leaves
    // the block flat at 512. A gradient of 50 would give c = 1 and a last
    // row of 513.
    plan(STEP_START, picture_word(4, 1'b1, 1, 64, 64));
    plan(STEP_WORD, superblock_word(0, 0));
    plan(STEP_FLAT, 0, 0, 0, 0, 4, 4, 512, 0, 0, 512);
    plan(STEP_WORD, superblock_word(1, 0));
    plan(STEP_FLAT, 0, 0, 32, 0, 0, 4, 512, 0, 0, 512);
    plan(STEP_FLAT, 0, 0, 32, 0, 4, 4, 512, 0, 0, 512);
    plan(STEP_WORD, superblock_word(0, 1));
    plan(STEP_FLAT, 0, 0, 0, 32, 4, 0, 512, 0, 0, 512);
    plan(STEP_FLAT, 0, 0, 0, 32, 4, 4, 512, 9, 15, 516);
    plan(STEP_WORD, superblock_word(1, 1));
    word = intra_word(0, 5, 5, 0, 0, 1, 1'b1, 1'b1);
    word[27] = 1'b1;
    plan(STEP_FILL, word, 512);
    plan(STEP_END, 0);

    // Left column alone
    plan(STEP_START, picture_word(4, 1'b1, 1, 64, 32));
    plan(STEP_WORD, superblock_word(0, 0));
    plan(STEP_FLAT, 0, 0, 0, 0, 4, 0, 512, 0, 0, 512);
    plan(STEP_FLAT, 0, 0, 0, 0, 4, 4, 512, 9, 15, 516);
    plan(STEP_WORD, superblock_word(1, 0));
    plan(STEP_FILL, intra_word(0, 5, 5, 0, 0, 1, 1'b1, 1'b0), 512);
    plan(STEP_END, 0);

    // Build
    for (int i = 0; i < step_count; i++) begin
      a = step_arg[i];
      case (step_kind[i])
        STEP_WORD:  add_desc(step_word[i]);
        STEP_START: start_crafted_picture(step_word[i]);
        STEP_END:   end_crafted_picture();
        STEP_PASS:  add_crafted_pass(a[0], a[1], a[2], a[3], a[4], a[5], a[6], 1'(a[7]), state);
        STEP_FLAT:  add_flat_pass(a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8]);
        STEP_DIAG:  add_hevc_diagonal(a[0], a[1], a[2], a[3], a[4], 1'(a[5]), 1'(a[6]), a[7]);
        STEP_HEVC:  add_hevc_chroma(a[0], a[1], a[2], a[3], a[4], a[5], 1'(a[6]), 1'(a[7]), a[8], a[9],
                                    1'(a[10]));
        default: begin
          for (int r = 0; r < 1 << int'(step_word[i][54:52]); r++)
            for (int c = 0; c < 1 << int'(step_word[i][57:55]); c++)
              crafted_block[r][c] = step_kind[i] == STEP_FILL ? a[0] : crafted_samples[a[0]][a[1]][a[2] + c];
          add_crafted_intra(step_word[i]);
        end
      endcase
    end

    desc_total  = crafted_desc;
    resid_total = crafted_resid;
    recon_total = crafted_recon;
    index_blocks();
  endtask

  // Crafted pictures, then RESID_COUNT across an illegal picture start
  task automatic apb_crafted_predictions();
    // Held output keeps each pass-through block in flight while the next
    // block is planned, so its samples and intra flag are forwarded.
    craft_prediction_case(0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    start_whole_case();
    check_drained(200, 1'b1);
    $display("apb: crafted pictures, %0d output beats checked", recon_total);
    craft_prediction_case(32'h5a17);
    desc_gap_pct = 30;
    resid_gap_pct = 40;
    recon_ready_pct = 35;
    stall_burst_per_mille = 0;
    start_whole_case();
    check_drained(200, 1'b1);
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    expect_reg(REG_IRQ_STATUS, IRQ_PIC_DONE, 32'h7, "apb: IRQ_STATUS after the crafted pictures");
    expect_reg(REG_RESID_COUNT, crafted_picture_resid, 32'hFFFF_FFFF, "apb: RESID_COUNT after the crafted pictures");
    sink_enable = 1'b0;
    reg_write(REG_IRQ_ENABLE, IRQ_DESC_ERR);
    send_illegal(picture_word(6, 1'b1, 2, 64, 64), 8'h21);
    expect_reg(REG_RESID_COUNT, crafted_picture_resid, 32'hFFFF_FFFF,
               "apb: RESID_COUNT after an illegal picture start");
    send_legal(picture_word(1, 1'b1, 2, 64, 64));
    expect_reg(REG_RESID_COUNT, 32'h0, 32'hFFFF_FFFF, "apb: RESID_COUNT after a legal picture start");
    desc_enable = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // One illegal word at a time; the bench waits for DESC_ERR before the next
  task automatic send_illegal(input logic [63:0] word, input logic [7:0] info);
    logic [31:0] status;
    int          polls;
    @(negedge clk);
    desc_words[1] = word;
    desc_total = 1;
    desc_next = 0;
    desc_stop = 1;
    desc_enable = 1'b1;
    while (desc_next < 1)
      @(negedge clk);
    polls = 0;
    forever begin
      reg_read(REG_IRQ_STATUS, status);
      if (status[1] || polls > 50)
        break;
      polls = polls + 1;
    end
    if (!status[1])
      fail($sformatf("apb: DESC_ERR not set by descriptor %h", word));
    expect_reg(REG_ERR_INFO, {24'h0, info}, 32'hFF, $sformatf("apb: ERR_INFO after descriptor %h", word));
    wait_pclk(4);
    if (!irq)
      fail($sformatf("apb: irq low with DESC_ERR pending and enabled after descriptor %h", word));
    reg_write(REG_IRQ_STATUS, IRQ_DESC_ERR);
    expect_reg(REG_IRQ_STATUS, 32'h0, IRQ_DESC_ERR, "apb: W1C of DESC_ERR");
  endtask

  task automatic send_legal(input logic [63:0] word);
    @(negedge clk);
    desc_words[1] = word;
    desc_total = 1;
    desc_next = 0;
    desc_stop = 1;
    desc_enable = 1'b1;
    while (desc_next < 1)
      @(negedge clk);
  endtask

  task automatic apb_illegal_descriptors();
    longint beats_before;
    beats_before = beats_seen;
    sink_enable = 1'b0;
    reg_write(REG_IRQ_ENABLE, IRQ_DESC_ERR);

    send_illegal(64'h0000_0000_0000_0000, 8'h10);
    wait_pclk(4);
    if (irq)
      fail("apb: irq high after W1C of DESC_ERR");
    send_illegal(64'hf000_0000_0000_0000, 8'h1f);
    send_illegal(block_word(KIND_INTRA, 0, 2, 2, 0, 0, 1, 1'b0, 1'b0), 8'h33);
    send_illegal(block_word(KIND_PASS, 0, 2, 2, 0, 0, 0, 1'b0, 1'b0), 8'h34);
    send_illegal(superblock_word(0, 0), 8'h32);
    send_illegal(picture_word(5, 1'b1, 2, 64, 64), 8'h21);
    expect_reg(REG_RESID_COUNT, picture_resid[2] - picture_resid[1], 32'hFFFF_FFFF,
               "apb: RESID_COUNT after an illegal picture start");
    send_illegal(end_word(0), 8'h35);

    send_legal(picture_word(1, 1'b1, 2, 64, 64));
    expect_reg(REG_RESID_COUNT, 32'h0, 32'hFFFF_FFFF, "apb: RESID_COUNT after a legal picture start");
    send_illegal(block_word(KIND_INTRA, 0, 2, 2, 0, 0, 1, 1'b0, 1'b0), 8'h43);
    send_legal(superblock_word(0, 0));
    send_illegal(block_word(KIND_PASS, 3, 2, 2, 0, 0, 0, 1'b0, 1'b0), 8'h54);
    send_illegal(block_word(KIND_PASS, 0, 3, 3, 15, 0, 0, 1'b0, 1'b0), 8'h64);
    send_illegal(block_word(KIND_INTRA, 0, 2, 2, 0, 0, 40, 1'b0, 1'b0), 8'h73);
    send_legal(end_word(0));

    wait_clk(50);
    if (beats_seen != beats_before)
      fail("apb: illegal descriptors produced output");
    expect_reg(REG_IRQ_STATUS, IRQ_PIC_DONE, 32'h7, "apb: IRQ_STATUS after the illegal descriptors");
    reg_write(REG_IRQ_STATUS, 32'h7);
    desc_enable = 1'b0;
  endtask

  // Read of ID with a four-cycle core reset asserted 22 ns after the
  // bridge first samples the access phase. The acknowledge has then
  // passed the bridge's synchronizer, the bridge loads the response 8 ns
  // later, and the core still sees the request raised after the reset.
  task automatic reset_after_acknowledge();
    logic [31:0] data;
    bit          error;
    bit          later_error;
    bit          waiting;
    real         asserted_time;
    string       response;

    fork
      apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, error);
      begin
        @(posedge pclk);
        #(4.0 * PCLK_PERIOD + 2.0);
        waiting = psel && penable && !pready;
        rst_n = 1'b0;
        asserted_time = $realtime;
        repeat (4) @(posedge clk);
        #(clk_period * 0.3);
        release_core_reset();
      end
    join

    response = error ? "pslverr" : "okay";
    $display("apb: 4-cycle core reset at %.1f ns, 22 ns into the access phase of an ID read: %s, data %h, %0d wait states",
             asserted_time, response, data, apb_waits);
    if (!waiting)
      fail("apb: ID read no longer waiting when the core reset after its acknowledge fell");
    if (!error && (data != ID_VALUE || apb_waits != 4))
      fail($sformatf("apb: ID read across a core reset after its acknowledge returned %h without pslverr after %0d wait states, %h after 4 expected",
                     data, apb_waits, ID_VALUE));
    if (error && data != 32'h0)
      fail($sformatf("apb: ID read across a core reset after its acknowledge ended in pslverr with read data %h",
                     data));

    // Next read sampled at pclk edge 5 after the release or later
    while (pclk_since_release < 2) begin
      @(posedge pclk);
      #0.1;
    end
    apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, data, later_error);
    if (later_error || data != ID_VALUE)
      fail($sformatf("apb: ID read after the core reset at the acknowledge gave %s, data %h",
                     later_error ? "pslverr" : "okay", data));
  endtask

  // Core reset of a few cycles at a given delay after the setup edge of
  // an access. A write carried out before the reset is cleared by it and
  // must never be carried out again after it.
  int edge_five_reads;
  int reset_lengths [3] = '{4, 5, 8};

  task automatic short_reset_during_access(input bit write, input real delay, input int length, output bit error);
    logic [31:0] data;
    logic [31:0] held_value;
    bit          completed_early;
    real         asserted_time;
    int          edges_after;
    int          sampled_edge;
    bit          later_error;
    string       access_kind;
    string       response;

    access_kind = "read";
    if (write)
      access_kind = "write";

    held_value = 32'h0f0f_0000 | 32'(int'(delay * 10.0));
    reg_write(REG_SCRATCH, held_value);
    completed_early = 1'b0;
    asserted_time = 0.0;
    fork
      apb_transfer(write, REG_SCRATCH, 32'hc0de_0000 | 32'(int'(delay * 10.0)), 4'hF, data, error);
      begin
        @(posedge pclk);
        #(delay);
        if (pready || !psel)
          completed_early = 1'b1;
        rst_n = 1'b0;
        asserted_time = $realtime;
        repeat (length) @(posedge clk);
        #(clk_period * 0.3);
        release_core_reset();
      end
    join
    edges_after = int'($ceil((apb_done_time - asserted_time) / PCLK_PERIOD));

    // A normal response can only be the one that the core sent for an
    // access carried out before the reset. The request needs two clk edges
    // through the core's synchronizer first, and the response then keeps
    // the normal four wait states. Anything else must be an error.
    if (!completed_early && !error && (delay < 2.0 * PCLK_PERIOD + 2.0 * clk_period || apb_waits != 4))
      fail($sformatf("apb: %s pending when a %0d-cycle core reset fell %.1f ns after its setup edge completed without pslverr after %0d wait states",
                     access_kind, length, delay, apb_waits));

    // Access phase first sampled in the reset or at pclk edge 1 or 2 after it
    if (delay < 2.0 * PCLK_PERIOD && !error)
      fail($sformatf("apb: %s first sampled within two pclk edges of a %0d-cycle core reset completed without pslverr",
                     access_kind, length));

    response = "okay";
    if (error)
      response = "pslverr";

    // Request not yet carried out: error at the fourth or fifth pclk edge
    if (delay >= 2.0 * PCLK_PERIOD && delay <= 2.0 * PCLK_PERIOD + 1.0 &&
        (!error || edges_after < 4 || edges_after > 5))
      fail($sformatf("apb: %s held by the bridge when a %0d-cycle core reset fell ended with %s at pclk edge %0d after the assertion, pslverr at edge 4 or 5 expected",
                     access_kind, length, response, edges_after));

    if (!write && !error && data != held_value)
      fail($sformatf("apb: read across a short core reset returned %h, SCRATCH held %h", data, held_value));
    $display("apb: %0d-cycle core reset %.1f ns after the setup edge of a %s: %s, %0d pclk edges after rst_n fell",
             length, delay, access_kind, response, edges_after);

    // Next read sampled at edge 5 after the release, the first edge that must be normal
    while (pclk_since_release < 2) begin
      @(posedge pclk);
      #0.1;
    end
    if (pclk_since_release == 2)
      edge_five_reads = edge_five_reads + 1;
    sampled_edge = pclk_since_release + 3;
    apb_transfer(1'b0, REG_SCRATCH, 32'h0, 4'h0, data, later_error);
    if (later_error)
      fail($sformatf("apb: SCRATCH read first sampled at pclk edge %0d after a %0d-cycle core reset %.1f ns into a %s answered with pslverr",
                     sampled_edge, length, delay, access_kind));
    else if (data != 32'h0)
      fail($sformatf("apb: SCRATCH reads %h after a %0d-cycle core reset %.1f ns into a %s, zero expected",
                     data, length, delay, access_kind));
  endtask

  // ================================================================
  // Workload run
  // ================================================================
  bit linked [MAX_BLOCKS];

  task automatic run_workload();
    int     a;
    int     b;
    longint loop;
    longint worst;
    longint chain_cycles;
    longint chain_samples;
    longint first_cycle;
    longint last_cycle;
    int     chain_links;
    int     worst_a;
    int     worst_b;
    int     size;
    longint worst_by_size [4];

    load_case("workload");
    check_case_consistent();
    load_dependencies("tests/cases/workload.deps.hex");
    irq_must_be_low = 1'b1;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    @(negedge clk);
    start_whole_case();
    check_drained(200, 1'b1);
    check_counters(block_total, recon_total, stalls_seen, last_picture_resid(), IRQ_PIC_DONE);

    // Dependency loop
    worst = 0;
    worst_a = 0;
    worst_b = 0;
    worst_by_size = '{0, 0, 0, 0};
    foreach (linked[i])
      linked[i] = 1'b0;
    for (int d = 0; d < dep_total; d++) begin
      b = int'(dep_pairs[d + 1][31:16]);
      a = int'(dep_pairs[d + 1][15:0]);
      if (a >= b || b >= block_total) begin
        fail($sformatf("workload: dependency entry %h is not a pair of output blocks", dep_pairs[d + 1]));
        continue;
      end
      loop = block_first_cycle[b] - block_last_cycle[a];
      size = block_beats[b] >= 16 ? 3 : (block_beats[b] >= 4 ? 2 : (block_beats[b] >= 2 ? 1 : 0));
      if (loop > worst_by_size[size])
        worst_by_size[size] = loop;
      if (loop > worst) begin
        worst = loop;
        worst_a = a;
        worst_b = b;
      end
      if (b == a + 1 && block_beats[a] == 1 && block_beats[b] == 1)
        linked[b] = 1'b1;
    end

    // Dependent 4x4 chains
    // A link is a pair of consecutive one-beat blocks in which the later one needs the earlier.
    chain_cycles = 0;
    chain_samples = 0;
    chain_links = 0;
    for (int k = 1; k < block_total; k++) begin
      if (linked[k]) begin
        chain_cycles = chain_cycles + block_first_cycle[k] - block_first_cycle[k - 1];
        chain_samples = chain_samples + 16;
        chain_links = chain_links + 1;
      end
    end
    if (chain_links == 0)
      fail("workload: no dependent 4x4 chain in workload.deps.hex");

    first_cycle = block_first_cycle[0];
    last_cycle = block_last_cycle[block_total - 1];
    $display("workload: %0d blocks, %0d output beats in %0d cycles, %0d dependent pairs, %0d chain links",
             block_total, recon_total, last_cycle - first_cycle + 1, dep_total, chain_links);
    $display("workload: worst loop from block %0d (%0d beats, output beat %0d) to block %0d (%0d beats)",
             worst_a, block_beats[worst_a], block_first[worst_a], worst_b, block_beats[worst_b]);
    $display("workload: worst loop by beats of B: 1 beat %0d, 2 or 3 beats %0d, 4 to 15 beats %0d, 16 or more %0d",
             worst_by_size[0], worst_by_size[1], worst_by_size[2], worst_by_size[3]);
    $display("FIGURE loop_cycles %0d", worst);
    if (chain_cycles > 0)
      $display("FIGURE chain_samples_per_cycle %.3f", real'(chain_samples) / real'(chain_cycles));
    $display("FIGURE samples_per_cycle %.3f", 16.0 * real'(recon_total) / real'(last_cycle - first_cycle + 1));
  endtask

  // ================================================================
  // Watchdog
  // ================================================================
  initial begin
    forever begin
      #1000.0;
      if (cycle - last_progress > 10000) begin
        fail($sformatf("watchdog: no transfer for %0d cycles in test %s (descriptor %0d of %0d, residual beat %0d of %0d, output beat %0d of %0d)",
                       cycle - last_progress, test_name, desc_next, desc_stop, resid_next, resid_stop, recon_next, recon_stop));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // ================================================================
  // Main
  // ================================================================
  initial begin
    failures = 0;
    finished = 1'b0;
    cycle = 0;
    last_progress = 0;
    cycle_limit = 3_000_000;
    seed = 1;
    apb_prot = 3'd0;
    apb_abort = 1'b0;
    apb_aborted = 1'b0;
    apb_waits = 0;
    pclk_since_release = 0;
    edge_five_reads = 0;
    core_reset_check = 1'b0;
    core_release_edges = 0;
    apb_reset_check = 1'b0;
    irq_must_be_low = 1'b0;
    stalls_seen = 0;
    stalls_at_reset = 0;
    beats_seen = 0;
    stall_run = 0;
    recon_hold = 1'b0;
    recon_ready_pct = 100;
    stall_burst_per_mille = 0;
    desc_enable = 1'b0;
    resid_enable = 1'b0;
    sink_enable = 1'b0;
    desc_next = 0;
    desc_stop = 0;
    resid_next = 0;
    resid_stop = 0;
    recon_next = 0;
    recon_stop = 0;
    block_next = 0;
    beat_in_block = 0;
    desc_gap_pct = 0;
    resid_gap_pct = 0;
    desc_total = 0;
    resid_total = 0;
    recon_total = 0;
    block_total = 0;
    picture_total = 0;
    case_name = "none";

    rst_n = 1'b0;
    presetn = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    resid_valid = 1'b0;
    resid_data = '0;
    recon_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    desc_random  = 32'h9e37_79b9 ^ 32'(seed);
    resid_random = 32'h7f4a_7c15 ^ (32'(seed) << 7);
    recon_random = 32'hbf58_476d ^ (32'(seed) << 13);

    power_on_reset();

    case (test_name)
      "h264":     run_case("h264");
      "hevc":     run_case("hevc");
      "vp9":      run_case("vp9");
      "av1":      run_case("av1");
      "avs2":     run_case("avs2");
      "stress":   run_stress();
      "errors":   run_errors();
      "resets":   run_resets();
      "apb":      run_apb();
      "workload": begin
        run_workload();
        run_forward();
      end
      "indep":    run_indep();
      "forward":  run_forward();
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
