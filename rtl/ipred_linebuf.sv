// ==================================================================
// ipred_linebuf.sv
// Above-line buffer over eight single-port banks
// ==================================================================

module ipred_linebuf
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [10:0]  read_unit,
  input  logic [7:0]   read_next_row,
  output logic [327:0] read_data,

  input  logic [10:0]  corner_unit,
  output logic [10:0]  corner_data,
  input  logic         corner_write,
  input  logic [10:0]  corner_write_unit,
  input  logic [10:0]  corner_write_data,

  input  logic         write_valid,
  input  logic [10:0]  write_unit,
  input  logic [3:0]   write_mask,
  input  logic [163:0] write_data
);

  localparam int BANKS     = 8;
  localparam int UNIT_BITS = 41;

  logic [BANKS-1:0]  bank_enable;
  logic [BANKS-1:0]  bank_write;
  logic [7:0]        bank_addr [BANKS];
  logic [63:0]       bank_wdata [BANKS];
  logic [63:0]       bank_rdata [BANKS];

  logic              read_fire;
  logic [1:0]        read_stage;
  logic [2:0]        read_rotation;
  logic [BANKS-1:0]  read_select [BANKS];

  logic [UNIT_BITS-1:0] word [BANKS];
  logic [10:0]          corner_store [3];

  // Writes come from finished blocks and always win the banks
  assign read_ready = !write_valid;
  assign read_fire  = read_valid && !write_valid;

  // ----------------------------------------------------------------
  // Bank access
  // ----------------------------------------------------------------
  // A bank below the first unit's bank holds its unit one row further on.
  // The reader gives that row with its request.
  logic [7:0] write_row_next;

  assign write_row_next = write_unit[10:3] + 8'd1;

  // Requests are registered per bank so that every macro pin is driven
  // straight from a flip-flop placed next to it. Reads and writes both
  // reach the banks a cycle later, so their order is unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] write_offset;
        logic       write_hit;

        write_offset = 3'(b) - write_unit[2:0];
        write_hit    = write_valid && !write_offset[2] && write_mask[write_offset[1:0]];

        bank_write[b]  <= write_hit;
        bank_enable[b] <= write_hit || read_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] write_offset;
      logic [7:0] write_row;
      logic [7:0] read_row;

      write_offset = 3'(b) - write_unit[2:0];
      write_row    = (3'(b) < write_unit[2:0]) ? write_row_next : write_unit[10:3];
      read_row     = (3'(b) < read_unit[2:0]) ? read_next_row : read_unit[10:3];

      if (write_valid || read_fire) begin
        bank_addr[b] <= write_valid ? write_row : read_row;
      end
      if (write_valid) begin
        bank_wdata[b] <= {23'd0, write_data[UNIT_BITS*write_offset[1:0] +: UNIT_BITS]};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ipred_sram_sp u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (bank_enable[b]),
      .write       (bank_write[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b])
    );
  end

  // ----------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_rotation <= read_unit[2:0];
    end
  end

  // Rotate bank order into unit order. Each output word keeps its own
  // one-hot select, so no register drives all 328 multiplexers.
  always_ff @(posedge clk) begin
    if (read_stage[0]) begin
      for (int j = 0; j < BANKS; j++) begin
        read_select[j] <= BANKS'(1) << ((j + 32'(read_rotation)) % BANKS);
      end
    end
  end

  // Loaded every cycle to keep an enable off all 328 flip-flops. The
  // word is sampled only in the third cycle after its read request.
  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      logic [UNIT_BITS-1:0] picked;

      picked = '0;
      for (int b = 0; b < BANKS; b++) begin
        picked = picked | (bank_rdata[b][UNIT_BITS-1:0] & {UNIT_BITS{read_select[j][b]}});
      end
      word[j] <= picked;
    end
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      read_data[UNIT_BITS*j +: UNIT_BITS] = word[j];
    end
  end

  // ----------------------------------------------------------------
  // Top corner store
  // ----------------------------------------------------------------
  // A superblock that touches the bottom of its row overwrites the line
  // before later blocks of the same row have read their above-left
  // sample. Every block in the top row of a superblock leaves here the
  // last sample of its above row, which is the above-left sample of the
  // next block to its right. The top-row blocks of a plane are decoded
  // from left to right, so that next block is always the following
  // top-row block of the plane, and one entry for each plane is enough.
  function automatic logic [1:0] corner_plane(input logic [10:0] unit);
    corner_plane = unit[10] ? (unit[9] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (corner_write) begin
      corner_store[corner_plane(corner_write_unit)] <= corner_write_data;
    end
  end

  always_ff @(posedge clk) begin
    corner_data <= corner_store[corner_plane(corner_unit)];
  end

endmodule
