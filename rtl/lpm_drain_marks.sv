module lpm_drain_marks
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // ports as the lookup stages see them, and their counts
  input  logic [PORTS-1:0]                        port_awake,
  input  logic [PORTS-1:0]                        port_all_back,
  input  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  port_grants,
  input  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  returned_count,

  // home port write, with the written flow's home before it and its current port after it
  input  logic                                    home_valid,
  input  logic [PORT_BITS-1:0]                    home_port,
  input  logic [PORT_BITS-1:0]                    written_home,
  input  logic [PORTS-1:0]                        written_current,

  // drain flag of each pair, by home and carrier port
  output logic [PORTS-1:0][PORTS-1:0]             drained
);

  logic [PORTS-1:0]  awake_before;
  logic [PORTS-1:0]  frozen;
  logic              home_moved;
  logic [PORTS-1:0]  retake_home;

  // marks hold from the second cycle in which their home is seen awake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_before <= '0;
    end else begin
      awake_before <= port_awake;
    end
  end

  assign frozen = port_awake & awake_before;

  // home write that changes the flow's home
  assign home_moved = home_valid & (home_port != written_home);

  always_comb begin
    for (int home = 0; home < PORTS; home++) begin
      retake_home[home] = home_moved & (home_port == PORT_BITS'(home));
    end
  end

  // pairs
  for (genvar home = 0; home < PORTS; home++) begin : g_home
    for (genvar carrier = 0; carrier < PORTS; carrier++) begin : g_carrier
      if (home == carrier) begin : g_same
        assign drained[home][carrier] = 1'b0;
      end else begin : g_pair
        logic                         retake;
        logic                         retake_q;
        logic                         take_q;
        logic                         mark_clk;
        logic [GRANT_COUNT_BITS-1:0]  mark;
        logic [GRANT_COUNT_BITS-1:0]  gap;
        logic                         passed;
        logic                         flag;

        assign retake = retake_home[home] & written_current[carrier];

        // the mark is loaded a cycle after the take, from the carrier's count after that
        // cycle's grants, which keeps the grant off the marks; until then the pair reads as
        // drained only with every credit back, which is what the new mark would give
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            take_q <= 1'b1;
            retake_q <= 1'b0;
          end else begin
            take_q <= !frozen[home] | retake;
            retake_q <= retake;
          end
        end

        lpm_clock_gate u_mark_gate (
          .clk(clk),
          .enable(take_q),
          .test_enable(scan_en),
          .gated_clk(mark_clk)
        );

        always_ff @(posedge mark_clk) begin
          mark <= port_grants[carrier];
        end

        // flag, cleared at the edge of a take; a re-take clears it a cycle late and masks it
        // meanwhile
        assign gap = returned_count[carrier] - mark;
        assign passed = port_all_back[carrier] | (!take_q & !gap[GRANT_COUNT_BITS-1]);

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            flag <= 1'b0;
          end else begin
            flag <= frozen[home] & (drained[home][carrier] | passed);
          end
        end

        assign drained[home][carrier] = flag & !retake_q;

        // invariants
        always_ff @(posedge clk) begin
          if (rst_n) begin
            assert (take_q || flag || gap == '0 || gap[GRANT_COUNT_BITS-1]);
          end
        end
      end
    end
  end

endmodule
