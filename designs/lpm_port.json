{
 "top": "lpm_port",
 "files": [
  "rtl/lpm_pkg.sv",
  "rtl/lpm_sync.sv",
  "rtl/lpm_reset_sync.sv",
  "rtl/lpm_clock_gate.sv",
  "rtl/lpm_sram_bank.sv",
  "rtl/lpm_crc_gen.sv",
  "rtl/lpm_crc_check.sv",
  "rtl/lpm_hold_buffer.sv",
  "rtl/lpm_tx_merge.sv",
  "rtl/lpm_async_fifo.sv",
  "rtl/lpm_lane_tx.sv",
  "rtl/lpm_lane_rx.sv",
  "rtl/lpm_rx_filter.sv",
  "rtl/lpm_cfg_regs.sv",
  "rtl/lpm_power_ctrl.sv",
  "rtl/lpm_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "phy_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "phy_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lpm_tb",
  "files": [
   "rtl/lpm_clock_mux.sv",
   "rtl/lpm_stream_column.sv",
   "rtl/lpm_flow_table_half.sv",
   "rtl/lpm_flow_table.sv",
   "rtl/lpm_drain_marks.sv",
   "rtl/lpm_arbiter.sv",
   "rtl/lpm_crossbar.sv",
   "rtl/lpm_config_decoder.sv",
   "rtl/brezno_lpm.sv",
   "tb/fakeram_256x128.sv",
   "tb/ref/lpm_ref_pkg.sv",
   "tb/lpm_tb_pkg.sv",
   "tb/lpm_tb_stream.sv",
   "tb/lpm_tb_phy.sv",
   "tb/lpm_tb_peer.sv",
   "tb/lpm_tb_port_monitor.sv",
   "tb/lpm_tb.sv"
  ],
  "inc": [
   "tb",
   "tb/ref"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=contention",
   "+test=steering",
   "+test=narrowing",
   "+test=hint",
   "+test=corrupt",
   "+test=config",
   "+test=core_reset",
   "+test=phy_reset",
   "+test=one_lane",
   "+test=last_lane"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/ref/lpm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lpm_port/config.mk",
  "sdc": [
   "constraints/lpm_port.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}