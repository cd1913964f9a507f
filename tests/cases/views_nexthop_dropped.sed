# ==============================================================================
# views_nexthop_dropped.sed      hand-off netlist edit: next-hop macro removed
# ==============================================================================

# The instance runs from its master's name to the first line that ends it.
/^ *[A-Za-z0-9_]* \\[^ ]*u_result\.u_nexthop\.u_ram  *(/,/;$/d
