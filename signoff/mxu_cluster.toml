# ------------------------------------------------------------------
# mxu_cluster.toml : sign-off configuration of the cluster top
# ------------------------------------------------------------------

include  = ["signoff/mxu_cluster.limits.toml", "signoff/mxu_cluster_supply.toml"]
design   = "designs/mxu_cluster.json"
patience = 4

[files]
synth = "build/mxu_cluster/1_synth.v"
odb   = "build/mxu_cluster/6_final.odb"
gds   = "build/mxu_cluster/6_final.gds"

# Hardened tile, placed sixteen times. The cluster is laid out with the
# tile's routing abstract, whose M5 obstructions are the exact shapes near
# the tile's north and south edges and its clock pin; the cluster's
# floorplan blocks M5 over the rest of each tile at the top level
# (flow/cluster_views.tcl). Run SC2 compared the full abstract and found
# the M5 obstructions differ from the layout's, so the routing abstract is
# named here. The full abstract is the hand-off view.
[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/views/mxu_tile_route.lef"
gds  = "build/mxu_tile/6_final.gds"
lib  = { slow = "build/mxu_tile/views/mxu_tile_ss.lib", typical = "build/mxu_tile/views/mxu_tile_tt.lib", fast = "build/mxu_tile/views/mxu_tile_ff.lib" }

# Scan ports take a quarter of the period of their clock in both modes;
# in shift every other port takes half of the 10 ns period
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 25.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mxu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_cluster.shift.sdc"]

# Scan is stitched after placement; the RTL declares the ports
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# Crossings
# Register ring and compute domain (specification, section 6.1)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_acknowledge_reg", "u_ring_node.status_request_reg", "u_sequencer.compute_in_reset_reg",
          "u_sequencer.config_request_reg", "u_sequencer.status_acknowledge_reg"]
reason = "four-phase request and acknowledge of the configuration and status images, and the compute-reset flag, each through a two-flop mxu_sync; an acknowledge falls only after its synchronized request has fallen, in either domain's reset too"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.image_blocks[*]_reg", "u_ring_node.image_format[*]_reg", "u_ring_node.image_passes[*]_reg",
          "u_ring_node.image_resident_reg", "u_ring_node.image_start_reg", "u_ring_node.image_job[*]_reg"]
reason = "configuration image held in the ring domain from its serve until the compute domain has taken it; it is served only on a new request and never in reset, and the acknowledge falls only after the request has, so the image is stable whenever the compute domain's synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.status_wgt_tlast_error[*]_reg", "u_sequencer.status_act_tlast_error[*]_reg",
          "u_sequencer.status_config_error_reg", "u_sequencer.status_busy_reg", "u_sequencer.status_job_done[*]_reg",
          "u_sequencer.status_job_taken[*]_reg"]
reason = "status image held in the compute domain from its copy until the ring domain has taken it; it is copied only on a new request and never in reset, and the acknowledge falls only after the request has, so the image is stable whenever the ring domain's synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized in its own domain"
