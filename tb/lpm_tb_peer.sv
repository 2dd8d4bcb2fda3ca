`timescale 1ns/1ps

module lpm_tb_peer
  import lpm_pkg::*;
  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;
(
  input  logic                        phy_clk,
  input  int                          port,
  input  logic [LANES-1:0]            relock_done,
  input  logic [LANES-1:0]            rx_valid,
  input  logic [LANES*WORD_BITS-1:0]  rx_data,
  output logic [LANES-1:0]            tx_valid,
  output logic [LANES*WORD_BITS-1:0]  tx_data,
  output logic [LANES-1:0]            pd_req
);

  lpm_ref_link_end link;
  flit_t gathered;
  int gathered_words;
  flit_t sending;
  int words_sent;
  bit busy;
  bit sending_control;
  bit sending_extra;
  logic [LANES-1:0] width;
  logic [LANES-1:0] next_valid;
  logic [LANES*WORD_BITS-1:0] next_data;
  bit data_moved;
  bit data_sent;
  bit tx_empty;
  int odd_kind_choice;

  initial begin
    tx_valid = '0;
    tx_data = '0;
    pd_req = '0;
    gathered = '0;
    gathered_words = 0;
    busy = 1'b0;
    words_sent = 0;
    data_sent = 1'b0;
  end

  function automatic void received(flit_t flit);
    if (kind_of(flit) == KIND_CONTROL && peer_lose_opcode[port] != 0 && opcode_of(flit) == peer_lose_opcode[port]) begin
      note($sformatf("port %0d: the line loses the port's control flit, opcode %0d", port, opcode_of(flit)));
      peer_lose_opcode[port] = 4'h0;
      return;
    end
    if (!crc_ok(flit)) begin
      fail($sformatf("port %0d: the peer gathered a flit with a wrong crc: %h", port, flit));
      return;
    end
    case (kind_of(flit))
      KIND_DATA: begin
        scoreboard.arrive(port, flit);
        data_moved = 1'b1;
      end
      KIND_CONTROL: begin
        trace(port, $sformatf("peer receives %s", control_text(flit)));
        if (!control_well_formed(flit)) begin
          fail($sformatf("port %0d: malformed link control flit %h", port, flit));
        end else begin
          link.receive(flit, tx_empty);
        end
      end
      default: begin
        fail($sformatf("port %0d: a flit of kind %0d reached the lanes", port, kind_of(flit)));
      end
    endcase
  endfunction

  function automatic flit_t next_peer_flit();
    flit_t flit;
    flit = scoreboard.new_peer_flit(port, random_source.below(FLOWS));
    if (peer_odd_kinds[port] && random_source.chance(10)) begin
      odd_kind_choice = random_source.below(4);
      flit[KIND_HI:KIND_LO] = (odd_kind_choice == 0) ? 4'h0 : (odd_kind_choice == 1) ? 4'h2
          : (odd_kind_choice == 2) ? 4'h5 : 4'hf;
      flit = with_crc(flit);
    end
    if (peer_corrupt_data[port] > 0) begin
      peer_corrupt_data[port]--;
      flit[100] = ~flit[100];
    end
    return flit;
  endfunction

  always @(posedge phy_clk) begin
    link = peers[port];
    data_moved = data_sent;
    data_sent = 1'b0;
    next_valid = '0;
    next_data = tx_data;
    tx_empty = peer_rate[port] == 0 && peer_extra[port].items.size() == 0 && !(busy && !sending_control);

    if (!peer_reset_n[port]) begin
      link.reset();
      busy = 1'b0;
      gathered_words = 0;
    end else begin

      // gather in lane order
      if (relock_done == 0) begin
        gathered_words = 0;
      end else if (rx_loss_until_up[port]) begin
        rx_loss_until_up[port] = 1'b0;
        scoreboard.rx_loss_window[port] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_valid[lane]) begin
          gathered[gathered_words*WORD_BITS +: WORD_BITS] = rx_data[lane*WORD_BITS +: WORD_BITS];
          gathered_words++;
          if (gathered_words == LANES) begin
            received(gathered);
            gathered_words = 0;
          end
        end
      end

      link.step(relock_done, tx_empty, data_moved);

      // a link control flit that finds no lane enabled is not sent
      if (!busy && link.tx_enable() == 0) begin
        link.control_queue.delete();
      end

      // pick the next flit, link control first
      if (!busy && link.tx_enable() != 0) begin
        if (link.control_queue.size() > 0) begin
          sending = link.control_queue.pop_front();
          sending_control = 1'b1;
          sending_extra = 1'b0;
          busy = 1'b1;
          if (peer_corrupt_opcode[port] != 0 && opcode_of(sending) == peer_corrupt_opcode[port]) begin
            note($sformatf("port %0d: the peer corrupts its control flit, opcode %0d", port, opcode_of(sending)));
            sending[50] = ~sending[50];
            peer_corrupt_opcode[port] = 4'h0;
          end
        end else if (peer_extra[port].items.size() > 0) begin
          sending = pop_flit(peer_extra[port]);
          sending_control = kind_of(sending) == KIND_CONTROL;
          sending_extra = 1'b1;
          busy = 1'b1;
        end else if (peer_rate[port] > 0 && random_source.chance(peer_rate[port])) begin
          sending = next_peer_flit();
          sending_control = 1'b0;
          sending_extra = 1'b0;
          busy = 1'b1;
        end
        if (busy) begin
          width = link.tx_enable();
          if (kind_of(sending) == KIND_CONTROL) begin
            trace(port, $sformatf("peer sends %s on lanes %b%s", control_text(sending), width,
                crc_ok(sending) ? "" : ", corrupted"));
          end
          words_sent = 0;
          scoreboard.peer_sent(port, sending);
          if (peer_send_first[port] && kind_of(sending) == KIND_DATA) begin
            peer_first_sent[port] = 1'b1;
            peer_send_first[port] = 1'b0;
          end
        end
      end

      // words on the enabled lanes, in lane order
      if (busy) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (width[lane] && words_sent < LANES) begin
            next_valid[lane] = 1'b1;
            next_data[lane*WORD_BITS +: WORD_BITS] = sending[words_sent*WORD_BITS +: WORD_BITS];
            words_sent++;
          end
        end
        if (words_sent == LANES) begin
          busy = 1'b0;
          data_sent = !sending_control;
          if (sending_control && !sending_extra) begin
            link.sent(sending);
          end
          if (sending_control && !sending_extra && crc_ok(sending)) begin
            if (opcode_of(sending) == OP_SLEEP_ACK || opcode_of(sending) == OP_MARKER) begin
              if (lane_of_mask(mask_of(sending)) >= 0) begin
                peer_marker_delivered[port][lane_of_mask(mask_of(sending))] =
                    $realtime + (PHY_DELAY_CYCLES + 1) * phy_period_ns[port];
              end
            end
          end
        end
      end
    end

    tx_valid <= next_valid;
    tx_data <= next_data;
    pd_req <= link.pd_req;
  end

endmodule
