# ============================================================================
# route.tcl
# moira_sve routing layers and global-route capacity
# ============================================================================

# The clock's upper nets, the trunk, the tap nets and the tree's inner
# levels, take the clock layers M6 and M7; the global router keeps a clock
# net that drives register or macro clock pins (a leaf net) on the signal
# layers. Routed on M2 to M7 with the signal nets, the trunk took M4 and M5
# and R04's routed insertion reached 483 ps; with M6 and M7 the same tree
# read 344 ps at global route.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 801 "the database holds no clock_trunk rule"
}

set_routing_layers \
    -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock  [lindex $clock_layers 0]-[lindex $clock_layers end]

# ----------------------------------------------------------------------------
# Capacity kept free for the detailed router
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# ----------------------------------------------------------------------------
# Repair margins on the guides
# ----------------------------------------------------------------------------

# R06 lost 18.3 ps of setup at SS and 6.5 ps of hold at FF from the last
# guide estimate to the extracted layout, and 24 nets broke the slew limit
set route_setup_margin 20
set route_hold_margin  12
set route_slew_margin  20
set route_cap_margin   20
