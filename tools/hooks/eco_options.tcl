# Repair weighting of the timing ECO
# laypnr's repair_timing weighs slack against cell area and stopped at -0.076 ns on the finished
# layout, where 1% of the period was worth 2.9% of area to it. An ECO adds a few hundred cells at
# most, so slack is made worth more.
set_opt_config -area_per_period 20
