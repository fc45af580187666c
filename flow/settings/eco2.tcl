# ===========================================================================
# eco2.tcl : layout settings of ECO 2 on the base top
# ===========================================================================

source [file dirname [info script]]/top.tcl

# ---------------------------------------------------------------------------
# Hold of the new paths
# ---------------------------------------------------------------------------

# Hold is mended with the spare groups' hold buffers alone, at most
# eco_hold_buffers ahead of one pin
set eco_hold_buffer  BUFx2_ASAP7_75t_R
set eco_hold_buffers 4
set eco_hold_target  8.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The touched nets are guided below M6, so that M6 and M7 keep their masks.
# With eco_route_mode incremental they are routed in the edited database,
# where the detailed router may still take them and their neighbours onto
# M6 and M7. With held they are routed within M2 to M5 beside the held
# wiring of every other net, which keeps M6 and M7 but costs the long
# touched nets setup and slew.
set eco_top_layer    M5
set eco_route_mode   incremental

# ---------------------------------------------------------------------------
# Tap points and fanout
# ---------------------------------------------------------------------------

# A new input moves up a buffered net while its hold slack at the fast
# corner stays above eco_tap_margin; a new net of more loads than
# eco_fanout takes a spare buffer
set eco_tap_margin     20.0
set eco_fanout         4
set eco_fanout_buffer  BUFx4_ASAP7_75t_R

# A net of the base keeps at most eco_base_loads spare loads of its own
set eco_base_loads     2

# ---------------------------------------------------------------------------
# Exchange of spares by timing
# ---------------------------------------------------------------------------

# At most eco_swap_rounds exchanges, each among the eco_swap_candidates
# spares nearest to the cells that a gate on the worst path joins, until
# the worst slack of the spare gates in use reaches eco_swap_target. The
# trials estimate the touched nets from the placement, which read the worst
# new path 31 ps below the held route's extraction and 80 ps below the
# incremental route's, so 15 ps aims at about +45 ps after the held route.
set eco_swap_rounds     24
set eco_swap_candidates 6
set eco_swap_target     15.0
