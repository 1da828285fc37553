# ============================================================================
# pdn.tcl : top-level power grid, M8 M9 mesh over the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and the M5 M6 straps serve the top's own rows and stop at the
# partition obstructions. M7, M8 and M9 run over the whole die. With 1.6 um
# M8 and M9 straps at 21.6 um the top dropped 2.47% (run T11) against its
# 2%, mostly over the center. They now take 2.0 um, the layers' widest, at
# half the pitch.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0   -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 4.0

# The stock via arrays break the deck above M6. Their V6 cuts stand 34 nm
# apart where 45 nm is required, and V8 arrays without a cut pitch fail the
# GDS wire check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' M6 straps are their supply pins. The top's M7 straps
# cross them and take them up to the mesh.
define_pdn_grid -name partitions -macro -cells {vlsu_slice vlsu_center} \
  -voltage_domains CORE -halo {0 0 0 0}

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
