`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*cie_lane.sv" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*cie_sampling_tb.sv"
lint_off -rule BLKSEQ -file "*cie_sampling_tb.sv"
