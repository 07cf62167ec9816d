# Setup repair before detailed placement

# Ideal clocks still, so only setup is repaired here; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
