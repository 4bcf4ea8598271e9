# ==========================================================================
# opp_slice.upf
# Power intent of opp_slice, two rails and a shared ground
# ==========================================================================

upf_version 2.1
set_design_top opp_slice

# --------------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------------
create_power_domain PD_TOP -include_scope
create_power_domain PD_OPT -elements {u_core}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
create_supply_port VDD
create_supply_port VDD_OPT
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_OPT
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_OPT -ports VDD_OPT
connect_supply_net VSS     -ports VSS

create_supply_set SS_TOP -function {power VDD}     -function {ground VSS}
create_supply_set SS_OPT -function {power VDD_OPT} -function {ground VSS}

associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_OPT -handle PD_OPT.primary

# --------------------------------------------------------------------------
# Power states
# --------------------------------------------------------------------------
# VDD_OPT is switched off the chip, at the same voltage as VDD.
add_power_state SS_TOP -state ON  {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_OPT -state ON  {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_OPT -state OFF {-supply_expr {power == `{OFF}}}

# --------------------------------------------------------------------------
# Isolation
# --------------------------------------------------------------------------
# Isolation is in the RTL: every output of u_core into PD_TOP passes an
# opp_clamp in u_aon (an AND gate on VDD enabled by the sequencer's
# isolation_n), or is loaded only under a clamped qualifier (seq_data,
# stat_data). No cell is to be inserted.
set_isolation ISO_OPT \
  -domain PD_OPT \
  -applies_to outputs \
  -isolation_supply SS_TOP \
  -isolation_signal u_aon/isolation_n \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent \
  -instance { \
    {u_aon/u_clamp_cand_ready/g_bit[0].u_and u_core/cand_ready} \
    {u_aon/u_clamp_seq_valid/g_bit[0].u_and  u_core/seq_valid} \
    {u_aon/u_clamp_cmd_ack/g_bit[0].u_and    u_core/cmd_ack} \
    {u_aon/u_clamp_stat_req/g_bit[0].u_and   u_core/stat_req} \
    {u_aon/u_clamp_idle/g_bit[0].u_and       u_core/idle} \
    {u_aon/u_clamp_scan_out/g_bit[0].u_and   u_core/scan_out[0]} \
    {u_aon/u_clamp_scan_out/g_bit[1].u_and   u_core/scan_out[1]} \
    {u_aon/u_clamp_scan_out/g_bit[2].u_and   u_core/scan_out[2]} \
    {u_aon/u_clamp_scan_out/g_bit[3].u_and   u_core/scan_out[3]} \
    {u_aon/u_clamp_scan_out/g_bit[4].u_and   u_core/scan_out[4]} \
    {u_aon/u_clamp_scan_out/g_bit[5].u_and   u_core/scan_out[5]}}

# seq_data and stat_data need no clamp, because the east port register
# and the status channel load them only under a clamped valid.
set_isolation ISO_OPT_DATA \
  -domain PD_OPT \
  -elements {u_core/seq_data u_core/stat_data} \
  -no_isolation
