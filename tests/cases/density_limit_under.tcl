# A west band limit under the density that 2.1's placement reaches: the density check must fail on it
set floorplan(band_density,west) 0.55
