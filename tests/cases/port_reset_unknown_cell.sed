0,/"type": "\$xor",/s//"type": "$xor_renamed",/
