source $::env(TILE_LIB)/regions.tcl
set block [ord::get_db_block]

# SUPPLY NETS
foreach {name type} {VDD POWER VDD_RX POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RX -region VDD_RX -pin_pattern {^VDD$} -power
global_connect
tile_connect_supplies

# VOLTAGE DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name RX -region VDD_RX -power VDD_RX -ground VSS -secondary_power VDD

# M6 STRAPS
# One pattern over the whole tile: VDD_RX and VSS in pairs every 5.4 um, VDD between the
# pairs. Every M6 strap is a pin, so that the block's grid can reach each domain from above.
set pitch $::env(TILE_M6_PITCH)
set width $::env(TILE_M6_WIDTH)
lassign $::env(TILE_M6_OFFSETS) rx_offset vss_offset vdd_offset

# SWITCHED GRID
# VDD crosses the switched region on M5 and M6 every 10.8 um without joining its rails, so
# that the block can feed the band from straps over the whole tile.
define_pdn_grid -name switched -voltage_domains RX -pins M6
add_pdn_stripe -grid switched -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid switched -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid switched -layer M5 -nets {VDD_RX VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid switched -layer M5 -nets {VDD} -width 0.12 -pitch 10.8 -offset 2.892
add_pdn_stripe -grid switched -layer M6 -nets {VDD_RX VSS} -width $width \
  -spacing [expr {$vss_offset - $rx_offset - $width}] -pitch $pitch -offset $rx_offset
add_pdn_stripe -grid switched -layer M6 -nets {VDD} -width $width -pitch [expr {2 * $pitch}] -offset $vdd_offset
add_pdn_connect -grid switched -layers {M1 M2}
add_pdn_connect -grid switched -layers {M2 M5}
add_pdn_connect -grid switched -layers {M5 M6}

# ALWAYS-ON GRID
# The band takes VDD and VSS straps every 5.4 um on M5 and M6. Its M5 straps stand over the
# switched region's straps of the same net, which pdn_join.tcl joins across the gap.
define_pdn_grid -name band -voltage_domains CORE -pins M6
add_pdn_stripe -grid band -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M5 -nets {VDD} -width 0.12 -pitch 5.4 -offset 2.892
add_pdn_stripe -grid band -layer M5 -nets {VSS} -width 0.12 -pitch 5.4 -offset 0.492
add_pdn_stripe -grid band -layer M6 -nets {VSS} -width $width -pitch $pitch -offset $vss_offset
add_pdn_stripe -grid band -layer M6 -nets {VDD} -width $width -pitch $pitch -offset $vdd_offset
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
