# Setup repair after placement

# The detailed placement step sets no dont_use list of its own, so bar
# the flow's cells again before repairing.
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup at the slow corner on the legal placement, so that the
# clock tree starts from a placement that meets the period. Legalizing
# after the resizer alone lost up to 150 ps on long wires in the strip.
repair_timing -setup

# legalize what the repair added or resized
detailed_placement
check_placement
