# Functional constraints with scan_en left free, so that shift paths get hold
# repair too. The sign-off modes hold it by case analysis.
set ::scan_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc

# PORT HOLD ALLOWANCE
# Placement estimates a long port wire at the platform's 32 ohm/um, and the
# router puts it on M6 and M7 at 12. Routed, the data from scan_in[5] came
# 24 ps earlier than estimated and left 3 ps of hold at FF, so the flow
# repairs input hold against data 20 ps earlier than the budget.
foreach {outside pattern} [list $core_outside {m_axi_* fence_* key_* scan_in*} $cfg_outside {s_axil_*}] {
  set_input_delay {*}$outside -min -20 [get_ports -filter "direction == input" $pattern]
}
