// Four-phase level handshake that carries register accesses from reg_clk into the core clock.
module zns_reg_bridge (
  // REGISTER PORT SIDE
  input  logic        reg_clk,
  input  logic        reg_rst,      // register port or power-on reset
  input  logic        reg_por_rst,  // power-on reset only
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        core_hold,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_done
);

  // REGISTER PORT SIDE
  logic        req_pin;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        req_level;     // request level toward the core
  logic        orphan;        // request left in flight by a register port reset
  logic        por_wait;      // core not yet seen in reset after a power-on reset
  logic        done_sync;
  logic        hold_sync;
  logic        start;
  logic        finish;

  // CORE SIDE
  logic        req_sync;
  logic        issue;
  logic        busy;
  logic        done_level;    // acknowledge level toward reg_clk
  logic        hold_level;
  logic [31:0] core_rdata;

  // INPUT FLOPS
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      req_pin <= 1'b0;
    else
      req_pin <= reg_req;
  end

  // The access words are taken with the request pin and then frozen from the
  // start until the request level falls. The core samples them only once its
  // synchronized copy of the level is set.
  always_ff @(posedge reg_clk) begin
    if (!req_level && !start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // REQUEST LEVEL
  assign start = req_pin & !reg_ack & !req_level & !done_sync & !por_wait & !reg_rst;
  assign finish = req_level & done_sync;

  // A register port reset never lowers a request the core has not acknowledged,
  // because a cut-short level could be seen late and merge with the next one.
  always_ff @(posedge reg_clk) begin
    if (reg_por_rst)
      req_level <= 1'b0;
    else if (finish)
      req_level <= 1'b0;
    else if (start)
      req_level <= 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_por_rst)
      orphan <= 1'b0;
    else if (reg_rst)
      orphan <= req_level & !done_sync;
    else if (finish)
      orphan <= 1'b0;
  end

  // A power-on reset drops the request level at once. The core may still finish
  // that access if its own reset comes later, so new requests wait until the
  // core is seen in reset with its acknowledge low.
  always_ff @(posedge reg_clk) begin
    if (reg_por_rst)
      por_wait <= 1'b1;
    else if (hold_sync && !done_sync)
      por_wait <= 1'b0;
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_ack <= 1'b0;
    else if (finish && !orphan)
      reg_ack <= 1'b1;
    else if (!req_pin)
      reg_ack <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_rdata <= '0;
    else if (finish && !orphan)
      reg_rdata <= core_rdata;
  end

  sync_2ff u_done_sync (
    .clk (reg_clk),
    .d   (done_level),
    .q   (done_sync)
  );

  sync_2ff u_hold_sync (
    .clk (reg_clk),
    .d   (hold_level),
    .q   (hold_sync)
  );

  // CORE SIDE
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign issue = req_sync & !done_level & !busy & !core_hold;

  always_ff @(posedge clk) begin
    if (rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (issue)
      busy <= 1'b1;
    else if (acc_done)
      busy <= 1'b0;
  end

  // A core reset drops the acknowledge, so an access not yet seen done on the
  // reg_clk side is performed again after the sweep, on the reset registers.
  always_ff @(posedge clk) begin
    if (rst)
      done_level <= 1'b0;
    else if (busy && acc_done)
      done_level <= 1'b1;
    else if (!req_sync)
      done_level <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (busy && acc_done)
      core_rdata <= acc_rdata;
  end

  always_ff @(posedge clk) begin
    hold_level <= core_hold;
  end

endmodule
