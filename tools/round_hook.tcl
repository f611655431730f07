# laypnr: let the setup repair of a round on sign-off's parasitics spend area

# At the default trade the repair stops with slack short of the margin,
# because one point of the period is worth about three of area there
# (RSZ-9933, run r19). The round touches few paths, so area counts little.
set_opt_config -area_per_period $::env(ROUND_AREA_PER_PERIOD)
