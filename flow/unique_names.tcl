# Nets renamed apart from instances of the same name, on the final database
#
# The test-mode hold repair of route-3 numbered its delay cells and their
# nets from the same name, so nine nets shared a name with an instance.
# Yosys cannot read such a netlist and OpenSTA drops those nets' inner SPEF
# nodes. The repair now names them apart; a database made before that gets
# its nets renamed here, and its netlist and extraction written again. Nothing
# else changes, and the step does nothing when no name is shared.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instances $name]} {
    $net rename ${name}_net
    puts "unique_names: net $name renamed ${name}_net"
    incr renamed
  }
}
puts "unique_names: $renamed nets renamed"
if {$renamed == 0} {
  exit
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

# Extraction again, one copy for each corner as final_corners.tcl writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $results/6_final.spef $results/6_final_$corner.spef
}
