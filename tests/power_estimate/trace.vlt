// ============================================================================
// trace.vlt : trace the nets of the design under test only
// ============================================================================
`verilator_config

// The cell and macro models stay out of the trace, and so do the signals of
// the testbench's own scope, so the activity file holds the netlist's nets.
// A file-wide tracing_off on the testbench would also drop every instance
// below it, the design included.
tracing_off -file "*/clock_gate_model.v"
tracing_off -file "*/tb/models/*"
tracing_off -scope "lychee_orx_tb" -levels 1
