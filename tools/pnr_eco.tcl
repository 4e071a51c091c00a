# router setting for the top's ECO repair: 1 % of period is worth 20 % of area, so that the last setup misses are
# closed rather than priced out (RSZ-9933 on run top 28)
set_opt_config -area_per_period 20
