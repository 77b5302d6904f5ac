// NoC stop interface: request and response registers, owed-response count and the two-line victim buffer.
module zns_noc_if
  import zns_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      por_rst,
  input  logic                      scan_en,
  input  logic                      sweep_busy,

  // EVICTION
  input  logic                      evict_push,
  input  logic [KEY_BITS-1:0]       evict_key,
  input  logic [LINE_DATA_BITS-1:0] evict_line,
  output logic                      evict_room,

  // FILL
  input  logic [KEY_BITS-1:0]       fill_key,
  input  logic                      fill_request,
  output logic                      fill_valid,
  output logic [LINE_DATA_BITS-1:0] fill_data,

  // STATUS
  output logic                      noc_owed_zero,
  output logic                      cnt_stale_noc,

  // NOC PORT
  output logic                      noc_req_valid,
  input  logic                      noc_req_ready,
  output logic                      noc_req_write,
  output logic [KEY_BITS-1:0]       noc_req_addr,
  output logic [LINE_DATA_BITS-1:0] noc_req_data,
  input  logic                      noc_rsp_valid,
  output logic                      noc_rsp_ready,
  input  logic [LINE_DATA_BITS-1:0] noc_rsp_data
);

  localparam int VICTIMS = 2;

  logic [KEY_BITS-1:0]       victim_key [VICTIMS];
  logic [LINE_DATA_BITS-1:0] victim_line [VICTIMS];
  logic                      victim_tail;
  logic                      victim_head;
  logic                      victim_send;
  logic [1:0]                victim_count;
  logic [1:0]                victim_unsent;
  logic                      fill_pending;
  logic [KEY_BITS-1:0]       fill_key_q;
  logic                      write_response;
  logic                      fill_response;
  logic                      stale_response;
  logic                      send_write;
  logic                      send_any;
  logic                      request_open;
  logic                      request_load;
  logic                      request_valid_q;
  logic                      request_write_twin;
  logic [1:0]                unsent_kept;
  logic [1:0]                unsent_sent;

  // VICTIM BUFFER STORAGE
  for (genvar e = 0; e < VICTIMS; e++) begin : g_victim
    logic                      victim_clk;
    logic [KEY_BITS-1:0]       key_q;
    logic [LINE_DATA_BITS-1:0] line_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (evict_push && (victim_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      key_q <= evict_key;
      line_q <= evict_line;
    end

    assign victim_key[e] = key_q;
    assign victim_line[e] = line_q;
  end

  assign evict_room = (victim_count != 2'd2);

  // VICTIM BUFFER POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_tail <= 1'b0;
      victim_head <= 1'b0;
      victim_send <= 1'b0;
      victim_count <= 2'd0;
      victim_unsent <= 2'd0;
    end else begin
      if (evict_push) begin
        victim_tail <= !victim_tail;
      end
      if (write_response) begin
        victim_head <= !victim_head;
      end
      if (send_write && request_open) begin
        victim_send <= !victim_send;
      end
      victim_count <= victim_count + 2'(evict_push) - 2'(write_response);
      victim_unsent <= request_open ? unsent_sent : unsent_kept;
    end
  end

  // REQUEST OUTPUT REGISTER
  // noc_req_ready selects the data of the output flops and never reaches a clock gate, because
  // a gate's enable is checked against the gate's own early clock and the port leaves little of
  // the cycle. The gate opens on a request to send alone. The valid and write flops of the port
  // drive the port only, and twins of them drive the logic inside.
  logic request_clk;

  assign send_write = (victim_unsent != 2'd0);
  assign send_any = send_write || fill_pending;
  assign request_open = !request_valid_q || noc_req_ready;
  assign request_load = send_any && request_open;
  assign unsent_kept = victim_unsent + 2'(evict_push);
  assign unsent_sent = victim_unsent + 2'(evict_push) - 2'(send_write);

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send_any),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Each register takes the next word while the port is open and keeps its own otherwise. The
  // selects are kit cells behind a wrapper, so that the layout can give the select a tree of its
  // own in both polarities, with one gate between the tree and every data pin.
  logic [KEY_BITS-1:0]       request_addr_next;
  logic [LINE_DATA_BITS-1:0] request_data_next;
  logic [KEY_BITS-1:0]       request_addr_d;
  logic [LINE_DATA_BITS-1:0] request_data_d;
  logic                      request_select;
  logic                      request_select_n;

  assign request_addr_next = send_write ? victim_key[victim_send] : fill_key_q;
  assign request_data_next = send_write ? victim_line[victim_send] : '0;
  assign request_select = !request_valid_q || noc_req_ready;
  assign request_select_n = request_valid_q && !noc_req_ready;

  for (genvar bit_index = 0; bit_index < KEY_BITS; bit_index++) begin : g_addr_select
    data_select u_select (
      .select   (request_select),
      .select_n (request_select_n),
      .a_n      (!request_addr_next[bit_index]),
      .b_n      (!noc_req_addr[bit_index]),
      .y        (request_addr_d[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < LINE_DATA_BITS; bit_index++) begin : g_data_select
    data_select u_select (
      .select   (request_select),
      .select_n (request_select_n),
      .a_n      (!request_data_next[bit_index]),
      .b_n      (!noc_req_data[bit_index]),
      .y        (request_data_d[bit_index])
    );
  end

  always_ff @(posedge request_clk) begin
    noc_req_addr <= request_addr_d;
    noc_req_data <= request_data_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_req_valid <= 1'b0;
      request_valid_q <= 1'b0;
      noc_req_write <= 1'b0;
      request_write_twin <= 1'b0;
    end else begin
      noc_req_valid <= send_any || (request_valid_q && !noc_req_ready);
      request_valid_q <= send_any || (request_valid_q && !noc_req_ready);
      if (request_load) begin
        noc_req_write <= send_write;
        request_write_twin <= send_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
    end else if (fill_request) begin
      fill_pending <= 1'b1;
    end else if (request_load && !send_write) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_request) begin
      fill_key_q <= fill_key;
    end
  end

  // RESPONSE CAPTURE
  // The capture register is also the fill buffer: the install reads it in the cycle after the
  // beat, and only then. It takes the data bus at every edge, so that noc_rsp_valid reaches no
  // clock gate and the registers hang on the ungated tree beside the other port registers.
  logic [LINE_DATA_BITS-1:0] response_data;
  logic                      response_valid_q;
  logic                      response_ready_q;
  logic                      response_in_reset_q;
  logic                      response_taken;

  always_ff @(posedge clk) begin
    response_data <= noc_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (por_rst) begin
      response_valid_q <= 1'b0;
      response_ready_q <= 1'b0;
      response_in_reset_q <= 1'b0;
    end else begin
      response_valid_q <= noc_rsp_valid;
      response_ready_q <= noc_rsp_ready;
      response_in_reset_q <= rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_rsp_ready <= 1'b0;
    end else begin
      noc_rsp_ready <= !sweep_busy;
    end
  end

  assign response_taken = response_valid_q && response_ready_q;

  // OWED RESPONSES
  // Counts survive a core reset, so that responses to requests sent before it are dropped in order.
  // A beat taken at the edge that starts a reset is dropped but, like every beat taken in reset, not counted.
  logic       request_taken_q;
  logic       request_write_q;
  logic       request_in_reset_q;
  logic [5:0] owed;
  logic [5:0] owed_next;
  logic [5:0] drop;
  logic [1:0] writes_sent;
  logic       fill_sent;
  logic       request_counted;

  always_ff @(posedge clk) begin
    if (por_rst) begin
      request_taken_q <= 1'b0;
      request_write_q <= 1'b0;
      request_in_reset_q <= 1'b0;
    end else begin
      request_taken_q <= request_valid_q && noc_req_ready;
      request_write_q <= request_write_twin;
      request_in_reset_q <= rst;
    end
  end

  assign owed_next = owed + 6'(request_taken_q) - 6'(response_taken);
  assign request_counted = request_taken_q && !request_in_reset_q && !rst;
  assign stale_response = response_taken && (drop != 6'd0) && !rst;
  assign write_response = response_taken && (drop == 6'd0) && (writes_sent != 2'd0) && !rst;
  assign fill_response = response_taken && (drop == 6'd0) && (writes_sent == 2'd0) && !rst;

  always_ff @(posedge clk) begin
    if (por_rst) begin
      owed <= 6'd0;
      drop <= 6'd0;
    end else if (rst) begin
      owed <= owed_next;
      drop <= owed_next;
    end else begin
      owed <= owed_next;
      drop <= drop - 6'(stale_response) + 6'(request_taken_q && request_in_reset_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_sent <= 2'd0;
      fill_sent <= 1'b0;
      cnt_stale_noc <= 1'b0;
    end else begin
      writes_sent <= writes_sent + 2'(request_counted && request_write_q) - 2'(write_response);
      if (request_counted && !request_write_q) begin
        fill_sent <= 1'b1;
      end else if (fill_response) begin
        fill_sent <= 1'b0;
      end
      cnt_stale_noc <= stale_response && !response_in_reset_q;
    end
  end

  assign fill_valid = fill_response;
  assign fill_data = response_data;
  assign noc_owed_zero = (owed == 6'd0) && (victim_count == 2'd0) && !fill_pending && !fill_sent && !request_valid_q && !request_taken_q;

  // CHECKS
  // Checks are armed by the first reset, because the state before it is
  // unknown, or random in a two-state simulator.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !fill_response || fill_sent);
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !evict_push || evict_room);
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !fill_request || (!fill_pending && !fill_sent));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !evict_push || (!fill_pending && !fill_sent));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !fill_request || (victim_count == 2'd0) || (victim_key[victim_head] != fill_key));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !fill_request || (victim_count != 2'd2) || (victim_key[!victim_head] != fill_key));

endmodule
