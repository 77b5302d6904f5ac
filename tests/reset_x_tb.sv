`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 1.111;
  localparam real REG_CLK_NS = 10.0;
  localparam int RESET_REG_CYCLES = 8;     // all three resets low, in reg_clk cycles
  localparam int CORE_SETTLE = 8;          // clk edges until the synchronized reset reaches the outputs
  localparam int REG_SETTLE = 6;           // the same in reg_clk edges
  localparam int SWEEP_CYCLES = 256;
  localparam int RUN_CYCLES = SWEEP_CYCLES + 200;

  // DESIGN
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire  [95:0]  app_data;
  wire  [63:0]  disp_data;
  wire  [31:0]  gc_data;
  wire  [39:0]  noc_req_addr;
  wire  [255:0] noc_req_data;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;
  wire app_valid;
  wire cmd_ready;
  wire cpl_ready;
  wire disp_valid;
  wire gc_valid;
  wire noc_req_valid;
  wire noc_req_write;
  wire noc_rsp_ready;
  wire reg_ack;

  // Every valid input is low and every output port is stalled, so nothing leaves a reset
  // value by traffic.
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
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // reg_clk starts a third of a core period late, since the two are asynchronous.
  always #(CLK_NS / 2) clk = !clk;

  initial begin
    #(CLK_NS / 3);
    forever #(REG_CLK_NS / 2) reg_clk = !reg_clk;
  end

  // CORE OUTPUTS
  localparam int CORE_OUTPUTS = 8 + 16;
  string core_names [CORE_OUTPUTS];
  int core_unknown [CORE_OUTPUTS];
  int core_edges = 0;
  int core_samples = 0;
  int sweep_cycles = -1;
  bit sweep_seen = 1'b0;
  int release_edge = -1;

  function automatic logic [CORE_OUTPUTS-1:0] core_values();
    return {cmd_ready, disp_valid, app_valid, cpl_ready, noc_req_valid, noc_req_write,
            noc_rsp_ready, gc_valid, scan_out};
  endfunction

  initial begin
    core_names[CORE_OUTPUTS-1] = "cmd_ready";
    core_names[CORE_OUTPUTS-2] = "disp_valid";
    core_names[CORE_OUTPUTS-3] = "app_valid";
    core_names[CORE_OUTPUTS-4] = "cpl_ready";
    core_names[CORE_OUTPUTS-5] = "noc_req_valid";
    core_names[CORE_OUTPUTS-6] = "noc_req_write";
    core_names[CORE_OUTPUTS-7] = "noc_rsp_ready";
    core_names[CORE_OUTPUTS-8] = "gc_valid";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      core_names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
    for (int index = 0; index < CORE_OUTPUTS; index++)
      core_unknown[index] = 0;
  end

  always @(negedge clk) begin
    logic [CORE_OUTPUTS-1:0] values;
    core_edges++;
    if (core_edges > CORE_SETTLE) begin
      values = core_values();
      core_samples++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          if (core_unknown[index] == 0)
            $display("UNKNOWN %s = %b at clk edge %0d (%0t)", core_names[index], values[index], core_edges, $time);
          core_unknown[index]++;
        end
      end
      if (release_edge >= 0 && dut.sweep_busy === 1'b1)
        sweep_seen = 1'b1;
      if (sweep_seen && sweep_cycles < 0 && dut.sweep_busy === 1'b0)
        sweep_cycles = core_edges - release_edge;
    end
  end

  // REGISTER PORT OUTPUT
  int reg_edges = 0;
  int reg_samples = 0;
  int reg_unknown = 0;

  always @(negedge reg_clk) begin
    reg_edges++;
    if (reg_edges > REG_SETTLE) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        if (reg_unknown == 0)
          $display("UNKNOWN reg_ack = %b at reg_clk edge %0d (%0t)", reg_ack, reg_edges, $time);
        reg_unknown++;
      end
    end
  end

  // SEQUENCE
  initial begin
    int failed;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    release_edge = core_edges;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    failed = 0;
    for (int index = CORE_OUTPUTS - 1; index >= 0; index--) begin
      $display("OUTPUT %s samples %0d unknown %0d", core_names[index], core_samples, core_unknown[index]);
      if (core_unknown[index] != 0)
        failed++;
    end
    $display("OUTPUT reg_ack samples %0d unknown %0d", reg_samples, reg_unknown);
    if (reg_unknown != 0)
      failed++;
    if (sweep_cycles < SWEEP_CYCLES) begin
      $display("the tag sweep did not end in %0d cycles after reset", RUN_CYCLES);
      failed++;
    end else
      $display("tag sweep ended %0d clk cycles after reset release", sweep_cycles);

    if (failed == 0)
      $display("RESET-X PASS");
    else begin
      $display("RESET-X FAIL %0d", failed);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
