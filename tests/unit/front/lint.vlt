`verilator_config
// the shared package holds constants of every unit, most of them unused by this one
lint_off -rule UNUSEDPARAM -file "*rtl/tf_pkg.sv"
// the block RAM model is simulation code with its own style
lint_off -file "*tests/netlist/DP16KD.sv"
