tb/cie_tb_fakeram_256x128.sv
tb/cie_tb_fakeram7_256x32.sv
tb/cie_tb_clock_gate_cell.sv
tb/models/cie_sync_skew.sv
rtl/cie_reset_sync.sv
rtl/cie_clock_gate.sv
rtl/cie_sram_256x128.sv
rtl/cie_sram_256x32.sv
rtl/cie_ring_node.sv
rtl/cie_core_config.sv
rtl/cie_loader.sv
rtl/cie_fft_stage.sv
rtl/cie_fft16.sv
rtl/cie_registration_reorder.sv
rtl/cie_registration_divider.sv
rtl/cie_registration.sv
rtl/cie_coord_in.sv
rtl/cie_window.sv
rtl/cie_bank_arbiter.sv
rtl/cie_pixel_select.sv
rtl/cie_lane.sv
rtl/cie_sampling.sv
rtl/cie_result_out.sv
rtl/cie.sv
tb/cie_tb_pkg.sv
tb/cie_tb.sv
