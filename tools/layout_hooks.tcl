# Router settings beyond OpenROAD's commands

# Leave out the router's crosstalk cures
# No limit of the block asks for them, and at a large top they took thousands of
# buffers and overflowed the global route.
set_signoff_parts -noise_cures 0
