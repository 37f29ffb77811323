# Quadrant RTL, leaves first
QUADRANT_RTL = $(addprefix $(PROJECT_DIR)/rtl/, \
  hze_pkg.sv \
  hze_clock_gate.sv \
  hze_sram_2p.sv \
  hze_divider.sv \
  hze_peak_engine.sv \
  hze_allocator.sv \
  hze_scan_engine.sv \
  hze_bank_arbiter.sv \
  hze_crossbar.sv \
  hze_bank_pipeline.sv \
  hze_lane_fifo.sv \
  hze_bin_compute.sv \
  hze_descriptors.sv \
  hze_quadrant_regs.sv \
  hze_quadrant.sv)
