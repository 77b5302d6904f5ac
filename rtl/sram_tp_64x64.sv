// Two-port 64-bit register file wrapper, 64 or 128 words deep by DEPTH.
module sram_tp_64x64 #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     wen,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata
);

  // MACRO SELECTION
  if (DEPTH <= 64) begin : g_macro
    logic [5:0] macro_waddr;
    logic [5:0] macro_raddr;

    assign macro_waddr = 6'(waddr);
    assign macro_raddr = 6'(raddr);

    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata)
    );
  end else begin : g_macro
    logic [6:0] macro_waddr;
    logic [6:0] macro_raddr;

    assign macro_waddr = 7'(waddr);
    assign macro_raddr = 7'(raddr);

    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata)
    );
  end

endmodule
