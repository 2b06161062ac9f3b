# Power pricing of placement and repair

# Price the power of the tile's workload test, glitches included, in
# placement and repair. Each step is a session of its own, so every step
# that places or repairs sources this file.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)

# Weigh power above the default, line registers up with their clock
# gates, and give slack beyond the target to power and area.
set_opt_config -area_per_power $::env(POWER_PRICE)
set_opt_config -spend_slack 1
