# lsl_fast layout flow constraints: function mode with scan_en free, in ps and fF

# The sign-off holds scan_en at 0 in function mode and times it only at the
# 10 ns test clock. The flow leaves it free, so that the scan_en port gets a
# buffer, its tree is repaired for hold at every SE pin and clock gate, and
# the shift paths get hold repair too. Setup on them is then met at the
# function clock, which is harder than the test clock.
source $::env(LSL_CONSTRAINTS)/lsl_fast_func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en fans out to every scan flop in both clock domains. Its tree gets
# the whole function period here, since the sign-off's own budget for it
# applies at the 10 ns test clock only.
set_input_delay {*}$core -max 0 [get_ports scan_en]
