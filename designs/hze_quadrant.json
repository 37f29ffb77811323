{
 "top": "hze_quadrant",
 "files": [
  "rtl/hze_pkg.sv",
  "rtl/hze_clock_gate.sv",
  "rtl/hze_sram_2p.sv",
  "rtl/hze_divider.sv",
  "rtl/hze_peak_engine.sv",
  "rtl/hze_allocator.sv",
  "rtl/hze_scan_engine.sv",
  "rtl/hze_bank_arbiter.sv",
  "rtl/hze_crossbar.sv",
  "rtl/hze_bank_pipeline.sv",
  "rtl/hze_lane_fifo.sv",
  "rtl/hze_bin_compute.sv",
  "rtl/hze_descriptors.sv",
  "rtl/hze_quadrant_regs.sv",
  "rtl/hze_quadrant.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hze_tb",
  "files": [
   "rtl/hze_clock_mux.sv",
   "rtl/hze_sync.sv",
   "rtl/hze_reset_sync.sv",
   "rtl/hze_handshake_slice.sv",
   "rtl/hze_config_stage.sv",
   "rtl/hze_ring_buffer.sv",
   "rtl/hze_clock_hub.sv",
   "rtl/hze_ingest.sv",
   "rtl/hze_sequencer.sv",
   "rtl/hze_window_port.sv",
   "rtl/hze_result_merge.sv",
   "rtl/hze_output_packer.sv",
   "rtl/hze_ring_node.sv",
   "rtl/hze_register_file.sv",
   "rtl/hze_top.sv",
   "tb/hze_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/raw_ends.hex",
   "tests/cases/allocate_widths.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_quad0",
  "plusargs": [
   "+test=workload",
   "+test=burst",
   "+test=raw",
   "+test=allocate",
   "+test=config",
   "+test=div_sync",
   "+test=reset_tdc",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=backpressure",
   "+test=frames",
   "+test=hazards"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hze_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/hze_quadrant/config.mk",
  "sdc": [
   "constraints/hze_quadrant.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}