`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int LONGEST = max_length();
  localparam int FILL = LONGEST;
  localparam int CYCLES = 2 * LONGEST + 16;

  // DESIGN
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [95:0]  app_data;
  wire  [63:0]  disp_data;
  wire  [31:0]  gc_data;
  wire  [39:0]  noc_req_addr;
  wire  [255:0] noc_req_data;
  wire  [31:0]  reg_rdata;
  wire app_valid;
  wire cmd_ready;
  wire cpl_ready;
  wire disp_valid;
  wire gc_valid;
  wire noc_req_valid;
  wire noc_req_write;
  wire noc_rsp_ready;
  wire reg_ack;

  manghen_zns dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(1'b0),
    .noc_req_write(noc_req_write),
    .noc_req_addr(noc_req_addr),
    .noc_req_data(noc_req_data),
    .noc_rsp_valid(1'b0),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(256'b0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(128'b0),
    .disp_valid(disp_valid),
    .disp_ready(1'b0),
    .disp_data(disp_data),
    .app_valid(app_valid),
    .app_ready(1'b0),
    .app_data(app_data),
    .cpl_valid(1'b0),
    .cpl_ready(cpl_ready),
    .cpl_data(64'b0),
    .gc_valid(gc_valid),
    .gc_ready(1'b0),
    .gc_data(gc_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(10'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < 16; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // PATTERNS
  // Alternating bits fill the chain, then a walking one with a spacing of its own on each
  // chain, so that a length error or a crossed chain shows in one of the two.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < FILL)
      return logic'((cycle + chain) % 2);
    return logic'((cycle - FILL) % (17 + chain) == chain);
  endfunction

  // SHIFT
  // Both clocks run at the shift period and in phase. Inputs change and outputs are sampled
  // half a period after each rising edge.
  int compared [16];
  int mismatches [16];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int chain = 0; chain < 16; chain++)
      scan_in[chain] = pattern(chain, 0);

    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      reg_clk = 1'b0;

      for (int chain = 0; chain < 16; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, edge_count - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    // REPORT
    for (int chain = 0; chain < 16; chain++) begin
      $display("CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != CYCLES - CHAIN_LENGTH[chain] + 1)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shifts", 16, CYCLES);
    else begin
      $display("SCAN FAIL %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
