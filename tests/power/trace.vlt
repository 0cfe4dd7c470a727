`verilator_config

// nets of the netlist only; cell pins are rebuilt from them afterwards
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gate_cells.v"
tracing_off -file "*/RM_IHPSG13_*"
