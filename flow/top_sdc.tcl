source flow/common.tcl
read_db $::env(TOP_BUILD)/6_final.odb
source flow/top_liberty.tcl
source $platform/setRC.tcl
read_spef $::env(TOP_BUILD)/6_final.spef

# constraints of one mode with the port budgets resolved on the finished layout
# the budgets count from the mean clock arrival at the port registers, which the source constraints
# compute when they are read; the written file holds the reference pins that they chose
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints constraints/gemm_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
