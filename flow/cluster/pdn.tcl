# ============================================================================
# pdn.tcl : cluster power grid, M1 rails to the M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the shared logic around the tiles. M7 runs over
# everything and meets the tiles' M6 straps. M8 and M9 carry only power and
# are fed at the bumps on M9, with both rails under every 16 um pad.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
# Route 1 dropped 1.61% (VDD) at the tiles with 0.544 um M7 straps every
# 5.4 um and 1.6 um M8/M9 straps every 8 um. With M7 to M9 made ideal in the
# same analysis the drop fell to 0.57%, with M8/M9 alone to 0.70%. M7 carries
# almost no signal (0.01% of its tracks at global route), so its straps take
# the deck's widest (0.64 um) at twice the density, and M8/M9 take 1.92 um
# straps every 6 um (the deck allows 2 um, at 1 um spacing). The same
# analysis with the layers' resistance scaled to match read 1.21%.
add_pdn_stripe -grid cluster -layer M7 -width 0.640 -spacing 0.710 -pitch 2.70  -offset 1.000
add_pdn_stripe -grid cluster -layer M8 -width 1.920 -spacing 1.080 -pitch 6.00  -offset 2.000
add_pdn_stripe -grid cluster -layer M9 -width 1.920 -spacing 1.080 -pitch 6.00  -offset 2.000

# Stock via arrays above M6 break the cut spacing of the deck (V6 and V7
# 45 nm, V8 57 nm), so the cut pitches are set here.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps. The halo keeps the cluster's own
# rails and M5/M6 straps clear of the tile edge.
# The strip's M5 straps reach 0.54 um into the tiles' halo, past the last
# rail of the strip. Cut at the rows' halo of 1.08 um, they missed that VSS
# rail, which was fed only in the channels (4.8% drop at the flow's report).
define_pdn_grid -name tile -macro -cells sdm_tile -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
