# Fluke-RX power grid: kit straps on TopMetal1 and TopMetal2, core ring fed from
# the twelve core supply pads, Metal5 straps across every SRAM
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $build_dir/scan.odb

# Global connections
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Six pads feed each rail, up to 1,500 um apart along the ring, and the ring
# carried half of the virus drop. It takes the widest pair that fits the 40 um
# gap to the pads: 12 um each, 5 um apart because TopMetal2 of 5 um and wider
# needs that spacing, with 6.5 um left to the pad cells.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# Straps over the hot region
# Under the virus workload every 75.6 um tile within 5% of the worst drop of
# either rail lies in this box (um). A second set of straps halfway between the
# kit's halves each rail's pitch over it. The new straps run from ring to ring
# and get their own via stacks down to Metal1.
set hot_region {907 529 1814 1663}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double([$block getDbUnitsPerMicron])}]
set core_y [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}]
set offset [expr {13.6 + 75.6 / 4}]
set first_x [expr {int(ceil(([lindex $hot_region 0] - $core_x - $offset) / 75.6))}]
set last_x [expr {int(floor(([lindex $hot_region 2] - $core_x - $offset - 37.8) / 75.6))}]
set first_y [expr {int(ceil(([lindex $hot_region 1] - $core_y - $offset) / 75.6))}]
set last_y [expr {int(floor(([lindex $hot_region 3] - $core_y - $offset - 37.8) / 75.6))}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset [expr {$offset + 75.6 * $first_x}] \
  -number_of_straps [expr {$last_x - $first_x + 1}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset [expr {$offset + 75.6 * $first_y}] \
  -number_of_straps [expr {$last_y - $first_y + 1}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The memories' supply pins run upright on Metal4 (VDD! at the pin edge, VDDARRAY!
# above it, VSS! full height). Horizontal Metal5 straps cross all of them and
# reach the TopMetal1 straps above the macro.
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_pdn_grid -name sram -macro -cells $srams -orient {R0 R180 MX MY} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0 -spacing 5.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The turned frame FIFO has its Metal4 pins lying across, parallel to Metal5, so
# upright TopMetal1 straps at a close pitch cross them instead, with stacked vias.
define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 15.0 -offset 4.0 -spacing 5.3
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
