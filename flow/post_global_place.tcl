# After global placement: synchroniser pairs, then the macros' clock gates
source $::env(FLOW_DIR)/synchronizers.tcl
source $::env(FLOW_DIR)/macro_gates.tcl
