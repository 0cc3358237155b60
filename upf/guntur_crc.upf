upf_version 2.1

# SUPPLIES
create_supply_port VDD -direction in
create_supply_port VDD_RX -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_RX
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_RX -ports {VDD_RX}
connect_supply_net VSS -ports {VSS}

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_RX -function {power VDD_RX} -function {ground VSS}

# POWER DOMAINS
# The block's own logic is always on. Each tile brings its switched region.
create_power_domain PD_AON -include_scope \
  -supply {primary SS_AON}

# TILES
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  load_upf upf/crc_tile.upf -scope $tile
  connect_supply_net VDD -ports [list $tile/VDD]
  connect_supply_net VDD_RX -ports [list $tile/VDD_RX]
  connect_supply_net VSS -ports [list $tile/VSS]
}

# SUPPLY STATES
# The board's regulator switches VDD_RX, so the block has no power switch.
add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_RX \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_AON \
  -state RUN {-logic_expr {SS_AON == ON && SS_RX == ON}} \
  -state STANDBY {-logic_expr {SS_AON == ON && SS_RX == OFF}}

# SCAN CHAIN CLAMPS
# Scan stitching drives each tile's scan_out[0] and scan_out[1] from its switched scan chains,
# and the tile's iso_rx_out leaves them out. They are isolated in the block, the tiles'
# parent, by u_scan_clamp: kit AND gates in the always-on domain, written in the RTL and
# driven by the sequencer's pwr_iso, so that the block's own wiring never floats in standby.
# A tool that implements isolation must map this strategy onto those cells and insert no
# others.
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  set_isolation iso_rx_scan \
    -domain $tile/PD_RX \
    -elements [list $tile/scan_out\[0\] $tile/scan_out\[1\]] \
    -clamp_value 0 \
    -isolation_supply SS_AON \
    -isolation_signal pwr_iso \
    -isolation_sense high \
    -location parent
}
