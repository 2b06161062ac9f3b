# Setup repair after placement

# Repair setup at the slow corner on the legal placement, so that the
# clock tree starts from a placement that meets the period. Legalizing
# after the resizer alone lost up to 150 ps on long wires in the strip.
repair_timing -setup

# legalize what the repair added or resized
detailed_placement
check_placement
