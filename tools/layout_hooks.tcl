# Router settings beyond OpenROAD's commands

# Leave out the router's crosstalk cures
# No limit of the block asks for them, and at a large top they took thousands of
# buffers and overflowed the global route.
set_signoff_parts -noise_cures 0

# Buffer ports held by case analysis
# The router's repair passes over a port that case analysis holds unless told,
# and scan_en reaches every scan flop.
proc repair_held_ports {} {
  repair_design -case_ports
}
