# Chain list without the line of spare_west_0's flip-flop, which every layout with spare groups has
/^spare_west_0_sdfrbp_1$/d
