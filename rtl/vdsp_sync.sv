// Synchronizer of two or three flops for signals entering the clk domain.
module vdsp_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2   // 3 adds sync_stage3; any other value gives two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;  // may go metastable, feeds only sync_stage2
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] sync_stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage3 <= '0;
      end else begin
        sync_stage3 <= sync_stage2;
      end
    end

    assign q = sync_stage3;
  end else begin : g_second
    assign q = sync_stage2;
  end

endmodule
