# ============================================================================
# clock_cells.tcl
# moira_sve clock cells, balance settings and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Cells, layers and insertion budgets
# ----------------------------------------------------------------------------

set trunk_cell           BUFx16f_ASAP7_75t_SL
set tap_cell             BUFx16f_ASAP7_75t_SL
set gate_cell            ICGx8DC_ASAP7_75t_SL
set macro_cell           BUFx12f_ASAP7_75t_SL
set macro_reach          20.0
set tree_cells           {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root_cell       BUFx24_ASAP7_75t_SL
set tree_wire_layer      M5
set tree_options         {-distance_between_buffers 100 -sink_clustering_max_diameter 30}
set gate_fanout          16
set gate_span            20.0
set gate_sizes           {ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL
                          ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL}
set leaf_sizes           {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                          BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set gate_slew_limit      55.0
set gate_delay_cell      BUFx4f_ASAP7_75t_SL
set gate_delay_threshold 12.0
set gate_delay_chain     3
set balance_tolerance    4.0
set trunk_layers         {M6 M7}
set trunk_max_length     120.0
set tap_step_x           5.0
set tap_step_y           2.7

# Insertion delay at SS: clock pin to the hub, then hub to the register
# and macro clock pins
set trunk_budget_ps 100.0
set tree_budget_ps  220.0
