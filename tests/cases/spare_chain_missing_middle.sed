# Chain list without the line of spare_middle_2's flip-flop, which stands between two registers of its chain in
# release 2.1 (spare_west_0 sits beside spare_west_1 there, and spare_middle_0 beside spare_middle_1)
/^spare_middle_2_sdfrbp_1$/d
