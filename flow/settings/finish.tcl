# Finishing settings

# Filler cells, which must hold no decap: those break Metal1 spacing against the rails
set finish(fill_cells) {sg13g2_fill_1 sg13g2_fill_2}
