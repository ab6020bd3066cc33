# NETS BEHIND TEST_MODE
# The flow's constraints hold test_mode at 0, so a net that only switches in test mode, such as the
# reset bypass that ANDs test_mode into each synchronizer's reset, is constant there and
# repair_design leaves it alone. Sign-off judges its slew and load in both modes: in run r09 one
# such net, driven by a nand2_1 across the core, reached 7.6 ns of slew against 2.5 ns. The
# electrical repair therefore runs once more with test_mode free.

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
