# Lets the top's detailed router use M8, the grid layer above the signals, as run 13 did.
s/^set detail_top_layer M7$/set detail_top_layer M8/
