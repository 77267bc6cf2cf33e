# After global placement of the top: the n and s link output registers held at their pins through it
# (link_output_anchors.tcl) are movable again, then the steps that every level runs
foreach inst $::link_output_anchors {
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/scripts/post_global_place.tcl
