// Reset synchronizer that shifts the asynchronous reset pin through three flops.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n = stage3;

endmodule
