module lpm_crossbar
  import lpm_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               scan_mode,
  input  logic                               scan_en,

  // broadcast buses, and the grants and wakes of the centre at the coming edge
  input  logic [PORTS-1:0][BODY_BITS-1:0]    broadcast,
  input  logic [PORTS-1:0][PORTS-1:0]        grant,
  input  logic [PORTS-1:0]                   config_grant,
  input  logic [PORTS-1:0]                   steer_wake,

  // destination columns
  output logic [PORTS-1:0]                   host_tx_valid,
  output logic [PORTS-1:0][BODY_BITS-1:0]    host_tx_data,
  output logic [PORTS-1:0]                   wake,

  // buses as the destination columns see them, for the configuration slot
  output logic [PORTS-1:0][BODY_BITS-1:0]    bus
);

  // select copies, each for a slice of the 224 multiplexers
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_BITS = BODY_BITS / SELECT_COPIES;

  // buses, with the spare mid-strip register stage if the package turns it on
  if (CROSSBAR_BUS_STAGE) begin : g_bus_stage
    for (genvar stream = 0; stream < PORTS; stream++) begin : g_stream
      logic                 stream_granted;
      logic                 stream_loaded;
      logic                 stage_clk;
      logic [BODY_BITS-1:0] stage;

      always_comb begin
        stream_granted = config_grant[stream];
        for (int port = 0; port < PORTS; port++) begin
          stream_granted = stream_granted | grant[port][stream];
        end
      end

      always_ff @(posedge clk) begin
        stream_loaded <= stream_granted;
      end

      lpm_clock_gate u_gate (
        .clk(clk),
        .enable(stream_loaded),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage <= broadcast[stream];
      end

      assign bus[stream] = stage;
    end
  end else begin : g_bus_direct
    assign bus = broadcast;
  end

  // destination columns
  for (genvar port = 0; port < PORTS; port++) begin : g_column
    logic                                 column_rst_n;
    logic                                 select_valid;
    logic [SELECT_COPIES-1:0][PORTS-1:0]  select_stream;
    logic                                 bus_valid;
    logic [SELECT_COPIES-1:0][PORTS-1:0]  bus_stream;
    logic [BODY_BITS-1:0]                 selected;
    logic                                 column_clk;
    logic                                 valid_n;
    logic                                 wake_q;

    // reset synchronizer of the column's own, as in the stream columns
    lpm_reset_sync u_reset_sync (
      .clk(clk),
      .rst_in_n(core_rst_n),
      .scan_mode(scan_mode),
      .rst_out_n(column_rst_n)
    );

    // select registered from the centre's grant
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= grant[port] != '0;
      end
    end

    // one copy of the select for each slice of the bus, so that no copy drives the whole width
    always_ff @(posedge clk) begin
      select_stream <= {SELECT_COPIES{grant[port]}};
    end

    if (CROSSBAR_BUS_STAGE) begin : g_select_stage
      logic                                 late_valid;
      logic [SELECT_COPIES-1:0][PORTS-1:0]  late_stream;

      always_ff @(posedge clk) begin
        if (!column_rst_n) begin
          late_valid <= 1'b0;
        end else begin
          late_valid <= select_valid;
        end
      end

      always_ff @(posedge clk) begin
        late_stream <= select_stream;
      end

      assign bus_valid = late_valid;
      assign bus_stream = late_stream;
    end else begin : g_select_direct
      assign bus_valid = select_valid;
      assign bus_stream = select_stream;
    end

    // multiplexer and destination register
    always_comb begin
      selected = '0;
      for (int index = 0; index < BODY_BITS; index++) begin
        for (int stream = 0; stream < PORTS; stream++) begin
          selected[index] = selected[index] | (bus_stream[index / SLICE_BITS][stream] & bus[stream][index]);
        end
      end
    end

    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(bus_valid),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    // the registers hold the complement, because the library's flip-flops put out only the
    // inverted state and so drive the partition's pins without an inverter
    logic [BODY_BITS-1:0] column_data_n;

    always_ff @(posedge column_clk) begin
      column_data_n <= ~selected;
    end

    assign host_tx_data[port] = ~column_data_n;

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        valid_n <= 1'b1;
      end else begin
        valid_n <= !bus_valid;
      end
    end

    assign host_tx_valid[port] = !valid_n;

    // steering wake, registered beside the partition
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        wake_q <= 1'b0;
      end else begin
        wake_q <= steer_wake[port];
      end
    end

    assign wake[port] = wake_q;

    // invariants
    always_ff @(posedge clk) begin
      if (column_rst_n) begin
        assert ((bus_stream[0] & (bus_stream[0] - 1'b1)) == '0 || !bus_valid);
      end
    end
  end

endmodule
