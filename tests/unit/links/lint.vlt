`verilator_config

// The register port ignores HBURST and HPROT, and HTRANS[0] does not
// tell NONSEQ from SEQ
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/epc_registers.v" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/epc_registers.v" -match "*ahb_hprot*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/epc_ahb_slave.v" -match "*ahb_htrans*"
