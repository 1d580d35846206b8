# Gutteron-SRAD power intent

upf_version 2.1
set_design_top srad_top
set_scope /

# Supply ports and nets
# VDD_SRAD is switched by the SoC's regulator outside the block, so the
# block has no power switch. Both rails are 0.7 V and need no level shifters.
create_supply_port VDD_AO -direction in
create_supply_port VDD_SRAD -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_SRAD
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SRAD -ports VDD_SRAD
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_SRAD -function {power VDD_SRAD} -function {ground VSS}

# Power domains
create_power_domain PD_AO -include_scope -supply {primary SS_AO}
create_power_domain PD_SRAD -elements {u_iter0 u_iter1 u_iter2 u_iter3} \
  -supply {primary SS_SRAD} -supply {default_isolation SS_AO}

# Supply states
add_power_state SS_AO \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_SRAD \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# Power state table
add_port_state VDD_AO -state {ON 0.7}
add_port_state VDD_SRAD -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst srad_pst -supplies {VDD_AO VDD_SRAD VSS}
add_pst_state RUN -pst srad_pst -state {ON ON GND}
add_pst_state IDLE -pst srad_pst -state {ON OFF GND}

# Isolation of every partition output
# The clamps are already in the netlist, so nothing is to be inserted. The
# library has no isolation cells, so each clamp is an ordinary AND2 cell kept
# through synthesis, found by its instance name in srad_clamp:
# u_clamp<p>.g_bit[<i>].u_gate for partition u_iter<p>, input A from the
# partition, input B from the sequencer's clamp_pass and output Y to the top
# or the next partition. clamp_pass is the output of the kept cell
# u_pwr_seq.u_test_clamp_open and is 0 while isolated.
# The last partition's header outputs and out_last have no reader in the
# logic (out_last is read only by an assertion) and no clamp.
set_isolation iso_srad_out -domain PD_SRAD -applies_to outputs \
  -exclude_elements {u_iter3/out_last u_iter3/out_step u_iter3/out_k1 u_iter3/out_k2} \
  -isolation_supply_set SS_AO -clamp_value 0 \
  -isolation_signal u_pwr_seq.u_test_clamp_open/Y -isolation_sense low \
  -location parent -name_prefix u_clamp
use_interface_cell srad_clamp -domain PD_SRAD -strategy iso_srad_out \
  -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L \
    AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
