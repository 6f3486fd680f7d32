// ==================================================================
// ipred_sync.sv
// Two-stage synchronizer with asynchronous clear
// ==================================================================

module ipred_sync #(
  parameter int WIDTH  = 1,
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [WIDTH-1:0]        d,
  output logic [COPIES*WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  // Copies of the second stage share the first, so they always agree.
  // Each drives one region, and synthesis must not merge them. Every copy
  // is a register of its own, because synthesis trims equal bits of one
  // register even when it carries keep.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic [WIDTH-1:0] stage2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2 <= '0;
      end else begin
        stage2 <= stage1;
      end
    end

    assign q[c*WIDTH +: WIDTH] = stage2;
  end

endmodule
