# ============================================================================
# views.tcl   Abstract, timing models and constraints for integration
# ============================================================================
source flow/common.tcl

set view_kind $::env(VIEW_KIND)
set view_dir  $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
set ::clock_tree_built 1

# ============================================================================
# Abstract and constraints
# ============================================================================
if {$view_kind eq "abstract"} {
    read_libraries SS
    read_sdc $flow_sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/fgu.lef
    write_sdc -no_timestamp $view_dir/fgu.sdc
    exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================
# One corner a session, because with several loaded every model takes the
# slow clock-to-output. The clock ports get no driving cell here, since the
# model would otherwise count that cell into every arc.
set ::timing_views 1
read_libraries $view_kind
read_sdc $flow_sdc
read_spef -corner $view_kind $build_dir/final.spef
write_timing_model -scene $view_kind -library_name fgu_$view_kind -cell_name fgu $view_dir/fgu_$view_kind.lib
