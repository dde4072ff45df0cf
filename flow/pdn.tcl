# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1, Metal5 straps across and TopMetal1 straps up the core. The
# TopMetal1 straps are the block's supply pins, and TopMetal2 stays free for
# the chip. The Metal5 straps sit halfway between two rails, because a strap
# over a rail blocks the via stacks of the rails next to it all along its length.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 20.79 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 7.56 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Flat banks
# Their VDD!, VDDARRAY! and VSS! bars run up Metal4. Metal5 straps at a
# 28.35 um pitch cross every bank at least four times per net, and at least
# twice over the VDDARRAY! bars.
define_pdn_grid -name flat_banks -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid flat_banks -layer Metal5 -width 1.8 -pitch 28.35 -offset 4.0
add_pdn_connect -grid flat_banks -layers {Metal4 Metal5}
add_pdn_connect -grid flat_banks -layers {Metal5 TopMetal1}

# Turned banks
# Turning the bank lays its Metal4 bars along Metal5, where no Metal5 strap
# can cross them. The core's TopMetal1 straps cross the bars instead and are
# joined to them by via stacks through Metal5. Their 30.24 um pitch puts at
# least two straps of each net over the VDDARRAY! bars, which cover 73 um of
# the bank's 118.78 um. Straps of the bank's own grid would be cut off from the
# core grid, so this grid only adds the via stacks.
define_pdn_grid -name turned_banks -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -orient {R90 R270} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid turned_banks -layers {Metal4 TopMetal1}
