module brezno_lpm
  import lpm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               phy_clk_0,
  input  logic                               phy_clk_1,
  input  logic                               phy_clk_2,
  input  logic                               phy_clk_3,
  input  logic                               phy_clk_4,
  input  logic                               phy_clk_5,
  input  logic                               phy_rst_n_0,
  input  logic                               phy_rst_n_1,
  input  logic                               phy_rst_n_2,
  input  logic                               phy_rst_n_3,
  input  logic                               phy_rst_n_4,
  input  logic                               phy_rst_n_5,

  // switch core, north
  input  logic [PORTS-1:0]                   sw_tx_valid,
  input  logic [PORTS*FLIT_BITS-1:0]         sw_tx_data,
  output logic [PORTS-1:0]                   sw_tx_ready,
  output logic [PORTS-1:0]                   sw_rx_valid,
  output logic [PORTS*FLIT_BITS-1:0]         sw_rx_data,
  output logic [PORTS-1:0]                   sw_rx_crc_err,
  input  logic [PORTS-1:0]                   sw_wake_hint,
  output logic [PORTS*2-1:0]                 sw_port_state,

  // PHYs, south
  output logic [PORTS*LANES*WORD_BITS-1:0]   lane_tx_data,
  output logic [PORTS*LANES-1:0]             lane_tx_valid,
  input  logic [PORTS*LANES*WORD_BITS-1:0]   lane_rx_data,
  input  logic [PORTS*LANES-1:0]             lane_rx_valid,
  output logic [PORTS*LANES-1:0]             lane_pd_req,
  input  logic [PORTS*LANES-1:0]             lane_relock_done,

  // test
  input  logic                               scan_clk,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0]         scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]         scan_out
);

  logic                                    core_clock;
  logic [PORTS-1:0]                        phy_clock;
  logic                                    rst_n;

  // stream columns
  logic [PORTS-1:0]                        arrival_valid;
  logic [PORTS-1:0][FLOW_BITS-1:0]         arrival_flow;
  logic [PORTS-1:0]                        arrival_config;
  logic [PORTS-1:0][BODY_BITS-1:0]         broadcast;

  // lookup, arbiter and flow table
  logic [PORTS-1:0][FLOW_BITS-1:0]         read_flow;
  logic [PORTS-1:0][PORT_BITS-1:0]         read_home;
  logic [PORTS-1:0][PORT_BITS-1:0]         read_current;
  logic [PORTS-1:0]                        pending_hit;
  logic [PORTS-1:0][PORT_BITS-1:0]         pending_port;
  logic [PORT_BITS-1:0]                    written_home;
  logic [PORTS-1:0]                        written_current;
  logic [PORTS-1:0][PORTS-1:0]             grant;
  logic [PORTS-1:0]                        config_grant;
  logic [PORTS-1:0]                        stream_granted;
  logic [PORTS-1:0][FLOW_BITS-1:0]         lookup_flow;
  logic [PORTS-1:0][PORT_BITS-1:0]         lookup_current;
  logic [PORTS-1:0]                        steer_wake;
  logic [PORTS-1:0]                        wake;

  // crossbar and configuration decoder
  logic [PORTS-1:0][BODY_BITS-1:0]         bus;
  logic                                    home_valid;
  logic [FLOW_BITS-1:0]                    home_flow;
  logic [PORT_BITS-1:0]                    home_port;
  logic [FLOW_BITS-1:0]                    home_flow_early;
  logic [PORTS-1:0]                        config_applied;
  logic [CREDIT_BITS-1:0]                  steer_watermark;

  // partitions
  logic [PORTS-1:0]                        host_tx_valid;
  logic [PORTS-1:0][BODY_BITS-1:0]         host_tx_data;
  logic [PORTS-1:0]                        host_tx_credit;
  logic [PORTS-1:0]                        host_wake_hint;
  logic [PORTS-1:0][1:0]                   host_port_state;
  logic [PORTS-1:0]                        host_cfg_valid;
  logic [7:0]                              host_cfg_addr;
  logic [31:0]                             host_cfg_data;

  // clocks
  lpm_clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  lpm_clock_mux u_phy_clock_mux0 (
    .functional_clk(phy_clk_0),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[0])
  );

  lpm_clock_mux u_phy_clock_mux1 (
    .functional_clk(phy_clk_1),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[1])
  );

  lpm_clock_mux u_phy_clock_mux2 (
    .functional_clk(phy_clk_2),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[2])
  );

  lpm_clock_mux u_phy_clock_mux3 (
    .functional_clk(phy_clk_3),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[3])
  );

  lpm_clock_mux u_phy_clock_mux4 (
    .functional_clk(phy_clk_4),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[4])
  );

  lpm_clock_mux u_phy_clock_mux5 (
    .functional_clk(phy_clk_5),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(phy_clock[5])
  );

  // core reset of the top
  lpm_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // stream columns
  for (genvar stream = 0; stream < PORTS; stream++) begin : g_stream
    lpm_stream_column u_column (
      .clk(core_clock),
      .core_rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .tx_valid(sw_tx_valid[stream]),
      .tx_body(sw_tx_data[FLIT_BITS*stream+FLIT_BITS-1:FLIT_BITS*stream+FLIT_BITS-BODY_BITS]),
      .tx_ready(sw_tx_ready[stream]),
      .arrival_valid(arrival_valid[stream]),
      .arrival_flow(arrival_flow[stream]),
      .arrival_config(arrival_config[stream]),
      .granted(stream_granted[stream]),
      .broadcast(broadcast[stream])
    );
  end

  // lookup stages and arbiter
  lpm_arbiter u_arbiter (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_state(host_port_state),
    .credit_return(host_tx_credit),
    .steer_watermark(steer_watermark),
    .steer_wake(steer_wake),
    .arrival_valid(arrival_valid),
    .arrival_flow(arrival_flow),
    .arrival_config(arrival_config),
    .read_flow(read_flow),
    .read_home(read_home),
    .read_current(read_current),
    .pending_hit(pending_hit),
    .pending_port(pending_port),
    .home_valid(home_valid),
    .home_flow(home_flow),
    .home_port(home_port),
    .config_applied(config_applied),
    .written_home(written_home),
    .written_current(written_current),
    .grant(grant),
    .config_grant(config_grant),
    .stream_granted(stream_granted),
    .lookup_flow(lookup_flow),
    .lookup_current(lookup_current)
  );

  // flow table
  lpm_flow_table u_flow_table (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_flow(read_flow),
    .read_home(read_home),
    .read_current(read_current),
    .pending_hit(pending_hit),
    .pending_port(pending_port),
    .grant(grant),
    .lookup_flow(lookup_flow),
    .lookup_current(lookup_current),
    .home_valid(home_valid),
    .home_flow(home_flow),
    .home_port(home_port),
    .home_flow_early(home_flow_early),
    .written_home(written_home),
    .written_current(written_current)
  );

  // crossbar
  lpm_crossbar u_crossbar (
    .clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .broadcast(broadcast),
    .grant(grant),
    .config_grant(config_grant),
    .steer_wake(steer_wake),
    .host_tx_valid(host_tx_valid),
    .host_tx_data(host_tx_data),
    .wake(wake),
    .bus(bus)
  );

  // configuration decoder
  lpm_config_decoder u_config_decoder (
    .clk(core_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_grant(config_grant),
    .bus(bus),
    .home_valid(home_valid),
    .home_flow(home_flow),
    .home_port(home_port),
    .home_flow_early(home_flow_early),
    .config_applied(config_applied),
    .steer_watermark(steer_watermark),
    .host_cfg_valid(host_cfg_valid),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data)
  );

  // hints and steering wakes
  assign host_wake_hint = sw_wake_hint | wake;

  // port 0
  lpm_port u_port0 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[0]),
    .phy_rst_n(phy_rst_n_0),
    .host_tx_valid(host_tx_valid[0]),
    .host_tx_data(host_tx_data[0]),
    .host_tx_credit(host_tx_credit[0]),
    .host_rx_valid(sw_rx_valid[0]),
    .host_rx_data(sw_rx_data[FLIT_BITS*0+FLIT_BITS-1:FLIT_BITS*0]),
    .host_rx_crc_err(sw_rx_crc_err[0]),
    .host_wake_hint(host_wake_hint[0]),
    .host_port_state(host_port_state[0]),
    .host_cfg_valid(host_cfg_valid[0]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*0+LANES*WORD_BITS-1:LANES*WORD_BITS*0]),
    .lane_tx_valid(lane_tx_valid[LANES*0+LANES-1:LANES*0]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*0+LANES*WORD_BITS-1:LANES*WORD_BITS*0]),
    .lane_rx_valid(lane_rx_valid[LANES*0+LANES-1:LANES*0]),
    .lane_pd_req(lane_pd_req[LANES*0+LANES-1:LANES*0]),
    .lane_relock_done(lane_relock_done[LANES*0+LANES-1:LANES*0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*0+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*0]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*0+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*0])
  );

  // port 1
  lpm_port u_port1 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[1]),
    .phy_rst_n(phy_rst_n_1),
    .host_tx_valid(host_tx_valid[1]),
    .host_tx_data(host_tx_data[1]),
    .host_tx_credit(host_tx_credit[1]),
    .host_rx_valid(sw_rx_valid[1]),
    .host_rx_data(sw_rx_data[FLIT_BITS*1+FLIT_BITS-1:FLIT_BITS*1]),
    .host_rx_crc_err(sw_rx_crc_err[1]),
    .host_wake_hint(host_wake_hint[1]),
    .host_port_state(host_port_state[1]),
    .host_cfg_valid(host_cfg_valid[1]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*1+LANES*WORD_BITS-1:LANES*WORD_BITS*1]),
    .lane_tx_valid(lane_tx_valid[LANES*1+LANES-1:LANES*1]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*1+LANES*WORD_BITS-1:LANES*WORD_BITS*1]),
    .lane_rx_valid(lane_rx_valid[LANES*1+LANES-1:LANES*1]),
    .lane_pd_req(lane_pd_req[LANES*1+LANES-1:LANES*1]),
    .lane_relock_done(lane_relock_done[LANES*1+LANES-1:LANES*1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*1+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*1]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*1+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*1])
  );

  // port 2
  lpm_port u_port2 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[2]),
    .phy_rst_n(phy_rst_n_2),
    .host_tx_valid(host_tx_valid[2]),
    .host_tx_data(host_tx_data[2]),
    .host_tx_credit(host_tx_credit[2]),
    .host_rx_valid(sw_rx_valid[2]),
    .host_rx_data(sw_rx_data[FLIT_BITS*2+FLIT_BITS-1:FLIT_BITS*2]),
    .host_rx_crc_err(sw_rx_crc_err[2]),
    .host_wake_hint(host_wake_hint[2]),
    .host_port_state(host_port_state[2]),
    .host_cfg_valid(host_cfg_valid[2]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*2+LANES*WORD_BITS-1:LANES*WORD_BITS*2]),
    .lane_tx_valid(lane_tx_valid[LANES*2+LANES-1:LANES*2]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*2+LANES*WORD_BITS-1:LANES*WORD_BITS*2]),
    .lane_rx_valid(lane_rx_valid[LANES*2+LANES-1:LANES*2]),
    .lane_pd_req(lane_pd_req[LANES*2+LANES-1:LANES*2]),
    .lane_relock_done(lane_relock_done[LANES*2+LANES-1:LANES*2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*2+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*2]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*2+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*2])
  );

  // port 3
  lpm_port u_port3 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[3]),
    .phy_rst_n(phy_rst_n_3),
    .host_tx_valid(host_tx_valid[3]),
    .host_tx_data(host_tx_data[3]),
    .host_tx_credit(host_tx_credit[3]),
    .host_rx_valid(sw_rx_valid[3]),
    .host_rx_data(sw_rx_data[FLIT_BITS*3+FLIT_BITS-1:FLIT_BITS*3]),
    .host_rx_crc_err(sw_rx_crc_err[3]),
    .host_wake_hint(host_wake_hint[3]),
    .host_port_state(host_port_state[3]),
    .host_cfg_valid(host_cfg_valid[3]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*3+LANES*WORD_BITS-1:LANES*WORD_BITS*3]),
    .lane_tx_valid(lane_tx_valid[LANES*3+LANES-1:LANES*3]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*3+LANES*WORD_BITS-1:LANES*WORD_BITS*3]),
    .lane_rx_valid(lane_rx_valid[LANES*3+LANES-1:LANES*3]),
    .lane_pd_req(lane_pd_req[LANES*3+LANES-1:LANES*3]),
    .lane_relock_done(lane_relock_done[LANES*3+LANES-1:LANES*3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*3+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*3]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*3+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*3])
  );

  // port 4
  lpm_port u_port4 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[4]),
    .phy_rst_n(phy_rst_n_4),
    .host_tx_valid(host_tx_valid[4]),
    .host_tx_data(host_tx_data[4]),
    .host_tx_credit(host_tx_credit[4]),
    .host_rx_valid(sw_rx_valid[4]),
    .host_rx_data(sw_rx_data[FLIT_BITS*4+FLIT_BITS-1:FLIT_BITS*4]),
    .host_rx_crc_err(sw_rx_crc_err[4]),
    .host_wake_hint(host_wake_hint[4]),
    .host_port_state(host_port_state[4]),
    .host_cfg_valid(host_cfg_valid[4]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*4+LANES*WORD_BITS-1:LANES*WORD_BITS*4]),
    .lane_tx_valid(lane_tx_valid[LANES*4+LANES-1:LANES*4]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*4+LANES*WORD_BITS-1:LANES*WORD_BITS*4]),
    .lane_rx_valid(lane_rx_valid[LANES*4+LANES-1:LANES*4]),
    .lane_pd_req(lane_pd_req[LANES*4+LANES-1:LANES*4]),
    .lane_relock_done(lane_relock_done[LANES*4+LANES-1:LANES*4]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*4+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*4]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*4+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*4])
  );

  // port 5
  lpm_port u_port5 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .phy_clk(phy_clock[5]),
    .phy_rst_n(phy_rst_n_5),
    .host_tx_valid(host_tx_valid[5]),
    .host_tx_data(host_tx_data[5]),
    .host_tx_credit(host_tx_credit[5]),
    .host_rx_valid(sw_rx_valid[5]),
    .host_rx_data(sw_rx_data[FLIT_BITS*5+FLIT_BITS-1:FLIT_BITS*5]),
    .host_rx_crc_err(sw_rx_crc_err[5]),
    .host_wake_hint(host_wake_hint[5]),
    .host_port_state(host_port_state[5]),
    .host_cfg_valid(host_cfg_valid[5]),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_data(host_cfg_data),
    .lane_tx_data(lane_tx_data[LANES*WORD_BITS*5+LANES*WORD_BITS-1:LANES*WORD_BITS*5]),
    .lane_tx_valid(lane_tx_valid[LANES*5+LANES-1:LANES*5]),
    .lane_rx_data(lane_rx_data[LANES*WORD_BITS*5+LANES*WORD_BITS-1:LANES*WORD_BITS*5]),
    .lane_rx_valid(lane_rx_valid[LANES*5+LANES-1:LANES*5]),
    .lane_pd_req(lane_pd_req[LANES*5+LANES-1:LANES*5]),
    .lane_relock_done(lane_relock_done[LANES*5+LANES-1:LANES*5]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*5+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*5]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*5+PORT_SCAN_CHAINS-1:TOP_SCAN_CHAINS+PORT_SCAN_CHAINS*5])
  );

  // port states
  assign sw_port_state = host_port_state;

  // the top's chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
