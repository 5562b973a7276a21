# Prowler-LSC power intent

upf_version 2.1

set_design_top lsc_top

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_SW -elements {u_sw} -supply {primary SS_VDD_SW}

# Supply states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst lsc_pst -supplies {VDD VDD_SW VSS}
add_pst_state func -pst lsc_pst -state {ON ON GND}
add_pst_state standby -pst lsc_pst -state {ON OFF GND}

# Clamp every partition output to 0
# The clamps are the kit AND gates of u_clamp, placed in the VDD region at the
# partition's edge. Their enable is pwr_iso_en after a two-flop pclk
# synchronizer (net isolated), so isolation changes only on a pclk edge and
# cannot move a table pin within a cycle.
set_isolation iso_sw_outputs \
  -domain PD_SW \
  -isolation_supply SS_VDD \
  -clamp_value 0 \
  -applies_to outputs \
  -isolation_signal isolated \
  -isolation_sense high \
  -location parent

# Inputs of the partition need no clamp: VDD drives them and stays on
set_isolation no_iso_sw_inputs \
  -domain PD_SW \
  -applies_to inputs \
  -no_isolation
