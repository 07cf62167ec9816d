# Spare outputs in use
# No spare is used in release 2.3.
