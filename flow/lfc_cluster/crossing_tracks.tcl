# -----------------------------------------------------------------------------
# crossing_tracks.tcl
# Global route capacity of M7 over the quadrants
# -----------------------------------------------------------------------------

source $level_dir/geometry.tcl

# The nets that cross a quadrant come up in bundles from the select rows and
# the arm's repeaters, and the detailed router puts a bundle on adjacent M7
# tracks, where each net couples to two neighbours along its whole run. With
# part of M7's capacity taken away over the quadrants the global router
# spreads a bundle over more columns, so fewer nets share a column.
dict for {corner box} [dict get [cluster_geometry] quadrant] {
  set_global_routing_region_adjustment $box -layer M7 -adjustment $crossing_track_cut
}
puts "crossing tracks: global route takes [expr {round(100 * $crossing_track_cut)}]% of M7 away over each quadrant"
