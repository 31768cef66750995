# ------------------------------------------------------------------
# tisza_rbl.upf: power intent of the rebalancer top
# ------------------------------------------------------------------

upf_version 2.1

# ------------------------------------------------------------------
# Power domains
# ------------------------------------------------------------------

create_power_domain PD_TOP -include_scope
create_power_domain PD_RB  -elements {u_region}

# ------------------------------------------------------------------
# Supply ports and nets
# ------------------------------------------------------------------

create_supply_port VDD    -direction in
create_supply_port VDD_RB -direction in
create_supply_port VSS    -direction in

create_supply_net VDD    -domain PD_TOP
create_supply_net VSS    -domain PD_TOP
create_supply_net VDD_RB -domain PD_RB
create_supply_net VSS    -domain PD_RB -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_RB -ports VDD_RB
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_RB  -primary_power_net VDD_RB -primary_ground_net VSS

# ------------------------------------------------------------------
# Supply states
# ------------------------------------------------------------------

# VDD_RB runs at the same voltage as VDD, so no level shifter is needed
add_port_state VDD    -state {ON 0.70}
add_port_state VDD_RB -state {ON 0.70} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst PST_RBL -supplies {VDD VDD_RB VSS}
add_pst_state FUNC_ON  -pst PST_RBL -state {ON ON  GND}
add_pst_state FUNC_OFF -pst PST_RBL -state {ON OFF GND}

# ------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------

# The library has no isolation cells. Every PD_RB output is clamped to
# 0 by an AND gate of rbl_clamp in the parent, on VDD, written in the
# RTL. Each clamp group has its own enable net, a copy of rb_ready or
# test_mode. This strategy records that intent, so no isolation cell is
# to be inserted.
#
# Synthesis flattens rbl_clamp, so each enable is the top's escaped net
# u_clamp_<group>.pass, whose dot is no hierarchy separator. The net
# keeps its name at its driver u_clamp_<group>.u_pass when the layout
# buffers it.
set_isolation ISO_RB_OUT \
    -domain               PD_RB \
    -applies_to           outputs \
    -clamp_value          0 \
    -isolation_power_net  VDD \
    -isolation_ground_net VSS \
    -isolation_signal     {u_clamp_desc.pass u_clamp_ptr.pass u_clamp_cmd.pass
                           u_clamp_status.pass u_clamp_cbus_north0.pass
                           u_clamp_cbus_north1.pass u_clamp_cbus_north2.pass
                           u_clamp_cbus_north3.pass u_clamp_cbus_south0.pass
                           u_clamp_cbus_south1.pass u_clamp_cbus_south2.pass
                           u_clamp_cbus_south3.pass} \
    -isolation_sense      low \
    -location             parent
