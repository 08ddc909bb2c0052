# Routed DEF with the net of the core_clk port stripped of its non-default rule
/^ *- core_clk ( PIN core_clk )/s/ + NONDEFAULTRULE [^ ]*//
