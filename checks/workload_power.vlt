// ============================================================================
// workload_power.vlt -- Verilator settings of the gate-level power bench
// ============================================================================

`verilator_config

// The banks' insides are not counted, nor the cells', whose models turn
// tracing off in their own files. Tracing stays on in the bench and its
// wrapper: a module inlined into one with tracing off loses its own nets,
// and the top is inlined into the bench.
tracing_off -file "*/fakeram_256x128.v"
