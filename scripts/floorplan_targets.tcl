# ============================================================================
# floorplan_targets.tcl : floorplan and scan targets of every level
# ============================================================================

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Utilization and tolerance are in percent. The top has no utilization target.
#                 utilization  tolerance  scan chains  max layer
set level_targets {
  ilm_slice       {52          2          4            M5}
  ilm_expansion   {54          2          12           M5}
  pilica_ilm      {none        none       6            M7}
}

set chain_limit  1000
set origin_pitch 0.048

# Clock tree and hold repair add about 15% of the placed cell area
# (specification, section 10.2): 14.1% in the slice and 16.5% in the
# expansion partition at the tree stage of the closure trials. Before the
# tree is built the window is therefore the target window divided by 1.15.
set growth_reserve 1.15

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

#                 ports        edge   part of the edge
set pin_edges {
  ilm_slice {
    {hdr_*        north  whole}
    {lkp_*        east   whole}
  }
  ilm_expansion {
    {lkp0_*       west   north_half}
    {lkp1_*       west   south_half}
    {lkp2_*       east   north_half}
    {lkp3_*       east   south_half}
    {res0_*       west   north_half}
    {res1_*       west   south_half}
    {res2_*       east   north_half}
    {res3_*       east   south_half}
    {clk          west   whole}
    {rst_n        west   whole}
    {scan_*       west   whole}
  }
  pilica_ilm {
    {hdr*_*       north  whole}
    {desc_in_*    north  whole}
    {res*_*       south  whole}
    {desc_out_*   south  whole}
    {clk          west   whole}
    {rst_n        west   whole}
    {scan_*       west   whole}
  }
}

# West-to-east order of the port groups along an edge
set pin_order {
  pilica_ilm {
    north {hdr0_* hdr1_* desc_in_* hdr2_* hdr3_*}
    south {res0_* res1_* desc_out_* res2_* res3_*}
  }
}

# ----------------------------------------------------------------------------
# Macro orientations
# ----------------------------------------------------------------------------

# Node A's and node B's lower macros are turned over, so that the read data
# of all four node macros leaves next to the corridor (specification,
# section 10.3)
set macro_orientations {
  ilm_slice {
    u_node_a0.u_macro          R180
    u_node_a1.u_macro          MY
    u_node_b0.u_macro          MX
    u_node_b1.u_macro          R0
    u_adjacency_a.u_macro      MY
    u_adjacency_b.u_macro      MY
  }
  ilm_expansion {
    u_lane0.u_binding.u_macro  R0
    u_lane1.u_binding.u_macro  R0
    u_lane2.u_binding.u_macro  MY
    u_lane3.u_binding.u_macro  MY
  }
}

# ----------------------------------------------------------------------------
# Partitions of the top
# ----------------------------------------------------------------------------

#                 master         orientation  first scan_in  chains
set partitions {
  u_slice0        {ilm_slice      R0           6              4}
  u_slice1        {ilm_slice      R0           10             4}
  u_slice2        {ilm_slice      MY           14             4}
  u_slice3        {ilm_slice      MY           18             4}
  u_expansion     {ilm_expansion  R0           22             12}
}
