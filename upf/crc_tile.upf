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
create_power_domain PD_AON -include_scope \
  -supply {primary SS_AON}

create_power_domain PD_RX \
  -elements {u_rx_input u_lane_partial u_combine_tree u_channel_state u_frame_check u_rx_output} \
  -supply {primary SS_RX} \
  -supply {default_isolation SS_AON}

# SUPPLY STATES
add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_RX \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_RX \
  -state RUN {-logic_expr {SS_RX == ON}} \
  -state STANDBY {-logic_expr {SS_RX == OFF}}

# ISOLATION
# The clamps already exist in the RTL (u_iso_clamp, kit AND gates driven by pwr_iso_q),
# and this strategy describes them. A tool that implements isolation must map it onto
# those cells and insert no others.
# scan_out[0] and scan_out[1] are left out. The RTL ties them to 0, and scan stitching,
# after synthesis, drives them from the last flops of scan chains 0 and 1, which are
# switched flops, through a buffer on VDD_RX. They leave the tile unclamped with SS_RX as
# their driver supply, and the block isolates them (iso_rx_scan in the block's power
# intent). Scan chains 2 and 3 end on always-on flops.
set_isolation iso_rx_out \
  -domain PD_RX \
  -applies_to outputs \
  -exclude_elements {scan_out[0] scan_out[1]} \
  -clamp_value 0 \
  -isolation_supply SS_AON \
  -isolation_signal pwr_iso_q \
  -isolation_sense high \
  -location parent

set_port_attributes -ports {scan_out[0] scan_out[1]} -driver_supply SS_RX

# LEVEL SHIFTERS
# Both rails run at the same voltage.
set_level_shifter ls_rx_none \
  -domain PD_RX \
  -applies_to both \
  -no_shift
