module lpm_stream_column
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // switch core stream, bits 255:32
  input  logic                                    tx_valid,
  input  logic [BODY_BITS-1:0]                    tx_body,
  output logic                                    tx_ready,

  // flow table read for the queue head
  output logic [FLOW_BITS-1:0]                    read_flow,
  input  logic [PORT_BITS-1:0]                    read_home,
  input  logic [PORT_BITS-1:0]                    read_current,
  input  logic [GRANT_COUNT_BITS-1:0]             read_count,

  // flow table writes at the coming edge
  input  logic [PORTS-1:0]                        steer_valid,
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         steer_flow,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         steer_port,
  input  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  steer_count,
  input  logic                                    home_valid,
  input  logic [FLOW_BITS-1:0]                    home_flow,
  input  logic [PORT_BITS-1:0]                    home_port,
  input  logic                                    config_applied,

  // port conditions for the destination rule
  input  logic [PORTS-1:0]                        port_awake,
  input  logic [PORTS-1:0]                        port_steerable,
  input  logic [PORTS-1:0]                        port_held,
  input  logic [PORTS-1:0][PORTS-1:0]             next_awake,
  input  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  returned_count,

  // lookup stage
  output logic                                    data_request,
  output logic                                    config_request,
  output logic [PORTS-1:0]                        destination,
  output logic [FLOW_BITS-1:0]                    lookup_flow,
  output logic [PORT_BITS-1:0]                    lookup_home,
  output logic [PORT_BITS-1:0]                    lookup_current,
  input  logic                                    data_granted,
  input  logic                                    config_granted,

  output logic [BODY_BITS-1:0]                    broadcast
);

  // the queue, the lookup stage and the broadcast bus share six slots, and a flit stays in
  // its slot from acceptance until it has crossed the bus, so a grant moves only pointers
  localparam int DEPTH = 4;
  localparam int SLOTS = DEPTH + 2;
  localparam int SLOT_BITS = 3;
  localparam int BODY_LO = FLIT_BITS - BODY_BITS;

  logic                                accept;
  logic                                enqueue;
  logic [3:0]                          tx_kind;
  logic [FLOW_BITS-1:0]                tx_flow;
  logic                                load;
  logic                                granted;
  logic [SLOTS-1:0]                    slot_clk;
  logic [SLOTS-1:0][BODY_BITS-1:0]     slot;
  logic [SLOT_BITS-1:0]                write_pointer;
  logic [SLOT_BITS-1:0]                read_pointer;
  logic [SLOT_BITS-1:0]                second_pointer;
  logic [SLOT_BITS-1:0]                lookup_slot;
  logic [SLOT_BITS-1:0]                bus_slot;
  logic [2:0]                          queue_count;
  logic [2:0]                          queue_count_next;
  logic [BODY_BITS-1:FLOW_LO-BODY_LO]  second;
  logic [FLOW_BITS-1:0]                head_flow;
  logic                                head_config;

  logic                                lookup_valid;
  logic                                lookup_config;
  logic [GRANT_COUNT_BITS-1:0]         lookup_count;
  logic                                config_pending;

  logic [PORTS-1:0]                    held_match;
  logic [PORTS-1:0]                    head_match;
  logic                                held_steered;
  logic                                head_steered;
  logic [PORT_BITS-1:0]                held_port;
  logic [PORT_BITS-1:0]                head_port;
  logic [GRANT_COUNT_BITS-1:0]         held_port_count;
  logic [GRANT_COUNT_BITS-1:0]         head_port_count;
  logic [PORT_BITS-1:0]                home_next;
  logic [PORT_BITS-1:0]                current_next;
  logic [GRANT_COUNT_BITS-1:0]         count_next;

  logic [PORTS-1:0]                    returned;
  logic [GRANT_COUNT_BITS-1:0]         returned_gap;
  logic                                current_returned;
  logic                                current_steerable;
  logic                                current_held;
  logic [PORTS-1:0]                    current_select;
  logic [PORTS-1:0]                    home_select;
  logic [PORTS-1:0]                    away_select;
  logic                                home_awake;
  logic                                move_home;
  logic                                move_away;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // intake, other kinds dropped
  // every accepted flit is written into the free slot and only the pointer decides whether it
  // is kept, which keeps the kind off the gate enables
  assign accept = tx_valid & tx_ready;
  assign tx_kind = tx_body[KIND_HI-BODY_LO:KIND_LO-BODY_LO];
  assign tx_flow = tx_body[FLOW_HI-BODY_LO:FLOW_LO-BODY_LO];
  assign enqueue = accept & ((tx_kind == KIND_DATA) | (tx_kind == KIND_CONFIG));

  // slots
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic [BODY_BITS-1:0] body;

    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (write_pointer == SLOT_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(slot_clk[index])
    );

    always_ff @(posedge slot_clk[index]) begin
      body <= tx_body;
    end

    assign slot[index] = body;
  end

  // queue, whose head waits while a configuration write of this stream is in flight
  assign granted = data_granted | config_granted;
  assign load = (queue_count != 0) & (data_granted | (!lookup_valid & (!config_pending | config_applied)));
  assign queue_count_next = queue_count + 3'(enqueue) - 3'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      tx_ready <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (load) begin
        read_pointer <= next_slot(read_pointer);
      end
      queue_count <= queue_count_next;
      tx_ready <= queue_count_next != 3'(DEPTH);
    end
  end

  // flow and kind of the head, kept in registers for the flow table read
  assign second_pointer = next_slot(read_pointer);

  always_comb begin
    second = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (second_pointer == SLOT_BITS'(index)) begin
        second = slot[index][BODY_BITS-1:FLOW_LO-BODY_LO];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (queue_count == 3'd0 || (load && queue_count == 3'd1))) begin
      head_flow <= tx_flow;
      head_config <= tx_kind == KIND_CONFIG;
    end else if (load) begin
      head_flow <= second[FLOW_HI-BODY_LO:FLOW_LO-BODY_LO];
      head_config <= second[KIND_HI-BODY_LO:KIND_LO-BODY_LO] == KIND_CONFIG;
    end
  end

  assign read_flow = head_flow;

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      lookup_valid <= load | (lookup_valid & !granted);
      config_pending <= config_granted | (config_pending & !config_applied);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lookup_slot <= read_pointer;
      lookup_flow <= head_flow;
      lookup_config <= head_config;
    end
    if (granted) begin
      bus_slot <= lookup_slot;
    end
  end

  assign data_request = lookup_valid & !lookup_config;
  assign config_request = lookup_valid & lookup_config;

  // entry forwarding, at most one steering write per flow in a cycle
  always_comb begin
    held_steered = 1'b0;
    head_steered = 1'b0;
    held_port = '0;
    head_port = '0;
    held_port_count = '0;
    head_port_count = '0;
    for (int stream = 0; stream < PORTS; stream++) begin
      held_match[stream] = steer_valid[stream] & (steer_flow[stream] == lookup_flow);
      head_match[stream] = steer_valid[stream] & (steer_flow[stream] == head_flow);
      held_steered = held_steered | held_match[stream];
      head_steered = head_steered | head_match[stream];
      held_port = held_port | ({PORT_BITS{held_match[stream]}} & steer_port[stream]);
      head_port = head_port | ({PORT_BITS{head_match[stream]}} & steer_port[stream]);
      held_port_count = held_port_count | ({GRANT_COUNT_BITS{held_match[stream]}} & steer_count[stream]);
      head_port_count = head_port_count | ({GRANT_COUNT_BITS{head_match[stream]}} & steer_count[stream]);
    end
  end

  always_comb begin
    if (load) begin
      home_next = (home_valid && home_flow == head_flow) ? home_port : read_home;
      current_next = head_steered ? head_port : read_current;
      count_next = head_steered ? head_port_count : read_count;
    end else begin
      home_next = (home_valid && home_flow == lookup_flow) ? home_port : lookup_home;
      current_next = held_steered ? held_port : lookup_current;
      count_next = held_steered ? held_port_count : lookup_count;
    end
  end

  always_ff @(posedge clk) begin
    lookup_home <= home_next;
    lookup_current <= current_next;
    lookup_count <= count_next;
  end

  // returned credits against every port at once, so that the current port only selects
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      returned_gap = returned_count[port] - lookup_count;
      returned[port] = !returned_gap[GRANT_COUNT_BITS-1];
    end
  end

  // conditions of the current and home ports
  always_comb begin
    current_returned = 1'b0;
    current_steerable = 1'b0;
    current_held = 1'b0;
    current_select = '0;
    home_select = '0;
    away_select = '0;
    home_awake = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (lookup_current == PORT_BITS'(port)) begin
        current_returned = returned[port];
        current_steerable = port_steerable[port];
        current_held = port_held[port];
        current_select[port] = 1'b1;
        away_select = next_awake[port];
      end
      if (lookup_home == PORT_BITS'(port)) begin
        home_select[port] = 1'b1;
        home_awake = port_awake[port];
      end
    end
  end

  // destination rule, as a one-hot select
  assign move_home = (lookup_current != lookup_home) & home_awake & current_returned;
  assign move_away = current_steerable & !current_held;

  always_comb begin
    if (move_home) begin
      destination = home_select;
    end else if (move_away) begin
      destination = away_select;
    end else begin
      destination = current_select;
    end
  end

  // broadcast bus, from the slot of the flit granted at the last edge
  always_comb begin
    broadcast = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (bus_slot == SLOT_BITS'(index)) begin
        broadcast = slot[index];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 3'(DEPTH));
      assert (!(data_granted && !data_request));
      assert (!(config_granted && !config_request));
      assert (!(config_pending && lookup_valid));
    end
  end

endmodule
