`timescale 1ns/1ps

module lpm_tb_stream
  import lpm_pkg::*;
  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;
(
  input  logic                  core_clk,
  input  int                    stream,
  input  logic                  ready,
  output logic                  valid,
  output logic [FLIT_BITS-1:0]  data
);

  bit offered;
  flit_t offer;
  int flow;
  int since_release;

  initial begin
    valid = 1'b0;
    data = '0;
    offered = 1'b0;
    since_release = 0;
  end

  function automatic int pick_flow();
    number_queue flows;
    flows = stream_flows[stream];
    if (flows.items.size() > 0) begin
      return int'(flows.items[random_source.below(flows.items.size())]);
    end
    if (random_source.chance(stream_own_percent[stream])) begin
      return stream + PORTS * random_source.below(FLOWS / PORTS);
    end
    return random_source.below(FLOWS);
  endfunction

  always @(posedge core_clk) begin
    since_release = core_in_reset ? 0 : since_release + 1;

    // the offer that stood before this edge
    if (offered && ready === 1'b1) begin
      scoreboard.accept(stream, offer, core_in_reset);
      stream_accepted[stream]++;
      offered = 1'b0;
    end

    // ready
    if (core_in_reset) begin
      if ($realtime > judge_from && $realtime - core_reset_edge > 1.5 * core_period_ns && ready !== 1'b0) begin
        fail($sformatf("stream %0d: sw_tx_ready %b during the core reset", stream, ready));
      end
    end else if (since_release <= 2) begin
      if (ready !== 1'b0) begin
        fail($sformatf("stream %0d: sw_tx_ready high %0d cycles after the core reset", stream, since_release));
      end
    end else if (since_release <= 5 && ready === 1'b0) begin
      // the synchronizer's release and the ready register take a few edges
    end else begin
      if ($isunknown(ready)) begin
        fail($sformatf("stream %0d: sw_tx_ready unknown", stream));
      end else if (ready === 1'b0 && scoreboard.stream_backlog(stream) < 4) begin
        fail($sformatf("stream %0d: sw_tx_ready low with %0d flits accepted and not delivered", stream,
            scoreboard.stream_backlog(stream)));
      end
      if (ready === 1'b1 && stream_first_ready_cycle[stream] < 0) begin
        stream_first_ready_cycle[stream] = core_cycle;
      end
    end

    // next offer
    if (!offered) begin
      if (stream_queue[stream].items.size() > 0) begin
        offer = pop_flit(stream_queue[stream]);
        offered = 1'b1;
      end else if (!stream_hold[stream] && stream_rate[stream] > 0 && random_source.chance(stream_rate[stream])) begin
        flow = pick_flow();
        offer = scoreboard.new_data_flit(stream, flow);
        offered = 1'b1;
      end
    end
    valid <= offered;
    data <= offered ? offer : {8{random_source.next64()[31:0]}};
  end

endmodule
