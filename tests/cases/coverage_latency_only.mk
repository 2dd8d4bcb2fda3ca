# the latency run alone leaves the power controller's handshakes and the resets unvisited
COVERAGE_RUNS := latency
