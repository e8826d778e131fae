# Damages a B0 top for the base-layer check: one spare gate is resized
# and one is moved to the core's corner.
s/^\(    - spare_group0_cell02 \)NOR2x1_ASAP7_75t_R /\1NOR2x2_ASAP7_75t_R /
s/^\(    - spare_group0_cell03 .*\)( [0-9-]* [0-9-]* )/\1( 1080 1080 )/
