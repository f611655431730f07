# laypnr: balance the clock tree again

repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
