# Top RTL, leaves first; the quadrant comes in as a hardened macro
TOP_RTL = $(addprefix $(PROJECT_DIR)/rtl/, \
  hze_pkg.sv \
  hze_clock_gate.sv \
  hze_clock_mux.sv \
  hze_sync.sv \
  hze_reset_sync.sv \
  hze_handshake_slice.sv \
  hze_config_stage.sv \
  hze_ring_buffer.sv \
  hze_clock_hub.sv \
  hze_ingest.sv \
  hze_sequencer.sv \
  hze_window_port.sv \
  hze_result_merge.sv \
  hze_output_packer.sv \
  hze_ring_node.sv \
  hze_register_file.sv \
  hze_top.sv)
