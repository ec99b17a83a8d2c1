# ---------------------------------------------------------------
# cluster_handoff.tcl : cluster abstract and timing view of one corner
# ---------------------------------------------------------------

source flow/load.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/mxu_cluster.lef
  exit
}

# ---------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------

# One corner per session: with several loaded, the view would take the
# slow corner's clock-to-output, which hides hold at the next level
read_corners $view
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# The constraints drive every input through a BUFx4, clocks too, which
# write_timing_model would count into every arc. The clocks are driven
# ideally here instead.
set_drive 0 [get_ports {clk ring_clk}]

write_timing_model -library_name mxu_cluster_$view $views/mxu_cluster_$view.lib
