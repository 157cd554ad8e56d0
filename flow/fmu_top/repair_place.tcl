# Setup repair after detailed placement

# Repair with scan_en held at 0, as sign-off times func. Left free, its
# 2,555-pin fanout from a 375 ps input delay soaks up every pass, although no
# func check at sign-off sees it. The hold repair after the tree still sees the
# shift paths, because the case analysis is removed again below.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# No net drives more than TOP_MAX_FANOUT pins
# In run 38 one BUFx24 (place4894) drove 165 pins from the OR of the partitions'
# match flags. Global route read its slew under the repair's target, and after
# routing 35 of its pins at SS and 86 at FF lay over sign-off's 0.32 ns; no
# threshold of the buffer brought it under. The next largest net drove 100 pins.
# The limit is set in this session alone, whose constraints no stage writes:
# stage SDCs that carried it (written after the tree and global route) crashed
# OpenSTA's fanout check (signal 11 in CheckFanouts) in the final stage's
# session on the routed SPEF. Later timing repair leaves the split in place,
# since it takes out no buffer whose removal would give a net more loads than
# the repair's default limit, and the stage reports count the nets over
# TOP_MAX_FANOUT.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design -verbose
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
unset_case_analysis [get_ports scan_en]

# Legalize the repair's buffers and sizes
detailed_placement
utl::info FLW 13 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
