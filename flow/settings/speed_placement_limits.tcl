# Placed density limits of release 2.1 after placement, below the final layout's 72%, since the repairs after
# placement add up to 3.9 points in the ingress bands and 9 points in the channels and the north band
set floorplan(band_density,west) 0.68
set floorplan(band_density,middle) 0.68
set floorplan(band_density,north) 0.63
set floorplan(channel_density) 0.63
