`verilator_config
// The primitive models are not part of the port's RTL.
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
