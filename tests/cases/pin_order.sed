# ==============================================================================
# pin_order.sed      DEF edit: key_addr[1] moved west of key_addr[0]
# ==============================================================================

# The pin stays over the spine's west part, so only its place in the bus,
# and its position against the plan, are wrong.
/^ *- key_addr\[1\] + NET/,/\(PLACED\|FIXED\)/s/+ \(PLACED\|FIXED\) ( [0-9]* /+ \1 ( 107004 /
