# Functional mode at sign-off: the test inputs are static
#
# Read after a level's func.sdc, by sign-off's func mode and by the flat timing of the own
# checks. The flow reads func.sdc alone, so that the shift paths through the scan flops and
# clock gates stay timed and hold-repaired there (see the specification's Clocks, resets and
# modes). The shift mode times scan_en at the shift rate and holds test_mode at 1.

# In functional operation scan_en is low: scan flops take their functional data and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# In functional operation test_mode is low: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]
