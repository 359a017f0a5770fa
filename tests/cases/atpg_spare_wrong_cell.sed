# Give a spare inverter the cell of a stronger inverter
s/^  sg13g2_inv_1 spare_c00_inv (/  sg13g2_inv_2 spare_c00_inv (/
