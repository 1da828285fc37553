# ============================================================================
# center_unread.ys : center before and after, built into one miter
# ============================================================================

# Before
read_slang --top vlsu_center before/vlsu_pkg.sv before/vlsu_switch.sv before/vlsu_route_complete.sv before/vlsu_route_level16.sv before/vlsu_route_level8.sv before/vlsu_route_level4.sv before/vlsu_middle_net.sv before/vlsu_center.sv
hierarchy -top vlsu_center
proc
flatten
chformal -remove
rename vlsu_center center_before
design -stash before

# After
read_slang --top vlsu_center after/vlsu_pkg.sv after/vlsu_switch.sv after/vlsu_route_complete.sv after/vlsu_route_level16.sv after/vlsu_route_level8.sv after/vlsu_route_level4.sv after/vlsu_middle_net.sv after/vlsu_center.sv
hierarchy -top vlsu_center
proc
flatten
chformal -remove
rename vlsu_center center_after
design -copy-from before center_before

# Miter
read_verilog -sv -formal center_unread_miter.sv
