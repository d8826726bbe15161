# Timing figures of an ECO pass's written database, read as sign-off reads them: the database, its
# extracted parasitics (ECO_SPEF), then the SDC. Writes the figures to ECO_FIGURES.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco_figures.tcl

read_db $::env(ECO_DATABASE)
source flow/common/net_names.tcl
# The same renaming as the extraction's session (flow/common/eco_extract.tcl), so that the names match
set renamed [rename_nets_like_instances [ord::get_db_block]]
utl::info FLW 930 "ECO: $renamed nets renamed apart from the instances of their names, as in the extraction"
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set figures [figures]
set channel [open $::env(ECO_FIGURES) w]
puts $channel $figures
close $channel
puts "ECO measured: $figures"
