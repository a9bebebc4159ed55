read_db $::env(DB)

# netlist with every port, scan outputs included, and no physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
