upf_version 2.1
set_design_top dds_top

# supply ports
# VDD and VSS come from the always-on bumps and VDD_SW from the bumps over
# slices 4 to 7. The board switches VDD_SW, so the chip has no power
# switch.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

# supply nets
# The top grid carries all three nets. Slices 4 to 7 take VDD_SW on their
# VDD pins, every other cell takes VDD, and all share VSS.
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports {VDD u_slice0/VDD u_slice1/VDD u_slice2/VDD u_slice3/VDD}
connect_supply_net VDD_SW -ports {VDD_SW u_slice4/VDD u_slice5/VDD u_slice6/VDD u_slice7/VDD}
connect_supply_net VSS -ports {VSS u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS \
  u_slice4/VSS u_slice5/VSS u_slice6/VSS u_slice7/VSS}

# supply sets
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# power domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {u_slice4 u_slice5 u_slice6 u_slice7} -supply {primary SS_SW}

# power states
add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}}}
add_power_state SS_SW \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}}}
add_power_state PD_SW \
  -state RUN {-logic_expr {SS_SW == ON}} \
  -state SHUTDOWN {-logic_expr {SS_SW == OFF}}

# isolation
# The clamps are the RTL's own AND gates, g_switched[4..7].u_clamp, in the
# always-on top. Their enable clamp_open is the clamp register inverted
# and ORed with scan_mode, so a clamp closes (output 0) when clamp_open is
# low and stays open during scan.
set_isolation ISO_SW -domain PD_SW -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal clamp_open -isolation_sense low \
  -location parent
# The RTL instantiates AND2x2_ASAP7_75t_R. The placer's repair may resize a
# clamp to drive its output net to the configuration bus, and keeps it an
# AND2: in run closing-3, 18 of the 280 clamps are AND2x4 or SLVT cells.
use_interface_cell ISO_SW_AND -domain PD_SW -strategy ISO_SW -lib_cells {
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
  AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
  AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL
}

# A switched slice's sample_valid is not read at the top, which takes the
# strobe from slice 1, so it has no clamp.
set_isolation ISO_SW_UNREAD -domain PD_SW \
  -elements {u_slice4/sample_valid u_slice5/sample_valid u_slice6/sample_valid u_slice7/sample_valid} \
  -no_isolation

# Both domains run at the same voltage.
set_level_shifter LS_SW -domain PD_SW -applies_to both -no_shift
