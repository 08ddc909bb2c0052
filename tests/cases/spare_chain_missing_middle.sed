# Chain list without the line of spare_middle_0's flip-flop, which stands between two registers of its chain in
# release 2.1 (spare_west_0 sits beside spare_west_1 there)
/^spare_middle_0_sdfrbp_1$/d
