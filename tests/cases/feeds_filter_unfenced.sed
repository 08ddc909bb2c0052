# The filter's cells taken out of the west fence
/^GROUPS/,/^END GROUPS/s/ u_filter\.[^ ]*//g
