`verilator_config

// The bench is left out of the trace, because tracing its own variables ends
// in an internal error of Verilator 5.046 (V3Localize).
tracing_off -scope "power_window.bench" -levels 1
// and so are the variables of its unnamed blocks (a real half period of dl_clk)
tracing_off -scope "power_window.bench.unnamedblk*"

// The window's own variables are left out too. read_vcd skips the value of a
// real but then takes its identifier for a record of its own, and stops with a
// stoll error when that identifier begins with '#'.
tracing_off -scope "power_window" -levels 1
