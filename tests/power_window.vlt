`verilator_config

// The bench is left out of the trace, because tracing its own variables ends
// in an internal error of Verilator 5.046 (V3Localize).
tracing_off -scope "power_window.bench" -levels 1
