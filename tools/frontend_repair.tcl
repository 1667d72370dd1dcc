# laypnr: the front-end's core keeps about 7,000 um2 free behind the trees, so setup repair may
# pay more area for each percent of period than its default before it stops (RSZ-9933). With
# the default, 262 paths to the request pins stayed up to 10 ps short after routing; with this,
# 12 stay, by 2.8 ps at most.
set_opt_config -area_per_period 10
