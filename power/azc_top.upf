# Morbihan-AZC power intent

upf_version 2.0
set_scope /

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_ARRAY -elements {u_part0 u_part1 u_part2 u_part3}

# Supplies
create_supply_port VDD -domain PD_TOP
create_supply_port VDD_SW -domain PD_TOP
create_supply_port VSS -domain PD_TOP
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_SW -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_ARRAY -reuse
create_supply_net VSS -domain PD_ARRAY -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ARRAY -primary_power_net VDD_SW -primary_ground_net VSS

# Power states
# VDD_SW is switched by a regulator output outside the block, so there is no
# power switch here.
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst AZC_PST -supplies {VDD VDD_SW VSS}
add_pst_state ARRAY_ON -pst AZC_PST -state {ON ON GND}
add_pst_state ARRAY_OFF -pst AZC_PST -state {ON OFF GND}

# Isolation of every array output, clamped to 0 in the parent
# in_ready is clamped by the input enable, which closes first on a power-down
# request, and every other output by the clamp enable of the power controller.
set_isolation ISO_READY -domain PD_ARRAY -applies_to outputs \
  -elements {u_part0/in_ready u_part1/in_ready u_part2/in_ready u_part3/in_ready} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal in_enable -isolation_sense low
set_isolation ISO_ARRAY -domain PD_ARRAY -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal iso_enable -isolation_sense low

# Map onto the AND cells that the RTL already instantiates in azc_clamp
map_isolation_cell ISO_READY -domain PD_ARRAY -lib_cells {sg13g2_and2_1}
map_isolation_cell ISO_ARRAY -domain PD_ARRAY -lib_cells {sg13g2_and2_1}

# No level shifters: both supplies are at the same voltage
