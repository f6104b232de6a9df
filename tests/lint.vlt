`verilator_config

// Cell and macro models of the testbench
lint_off -file "*/tb/*"

// The scan ports are tied until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*/ifs.sv" -match "*'scan_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/ifs.sv" -match "*'scan_in'*"

// awprot and arprot are not used by the block
lint_off -rule UNUSEDSIGNAL -file "*/ifs_axi.sv" -match "*_axi_awprot*"
lint_off -rule UNUSEDSIGNAL -file "*/ifs_axi.sv" -match "*_axi_arprot*"

// A tile mask is cleared by a write to any of its eight entries
lint_off -rule UNUSEDSIGNAL -file "*/ifs_xin.sv" -match "*'inc_index'*"

// The operation that a stream state offers does not depend on its width
lint_off -rule UNUSEDSIGNAL -file "*/ifs_stream.sv" -match "*function variable*'s'*"
