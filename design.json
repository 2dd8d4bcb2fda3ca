{
 "top": "brezno_lpm",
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
  "rtl/lpm_port.sv",
  "rtl/lpm_clock_mux.sv",
  "rtl/lpm_stream_column.sv",
  "rtl/lpm_flow_table_half.sv",
  "rtl/lpm_flow_table.sv",
  "rtl/lpm_drain_marks.sv",
  "rtl/lpm_arbiter.sv",
  "rtl/lpm_crossbar.sv",
  "rtl/lpm_config_decoder.sv",
  "rtl/brezno_lpm.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "phy_clk_0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "phy_clk_1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "phy_clk_2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "phy_clk_3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "phy_clk_4",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "phy_clk_5",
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
   "port": "phy_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n_5",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lpm_tb",
  "files": [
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
  "fakeram_256x128",
  "lpm_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/brezno_lpm/config.mk",
  "sdc": [
   "constraints/brezno_lpm.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}