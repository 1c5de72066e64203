# Hold in the shift mode. The functional constraints hold scan_en low and take scan_in and scan_out off hold, so the
# paths from scan_in to each chain's first flop, the links from flop to flop and the paths to scan_out get their hold
# repair from the shift constraints here. Setup and hold are repaired again under the functional constraints after.
read_sdc $shift_sdc
load_parasitics
repair_timing -hold -hold_margin $shift_hold_margin
read_sdc $func_sdc
load_parasitics
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
