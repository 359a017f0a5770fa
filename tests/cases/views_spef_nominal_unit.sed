# Slow-corner SPEF left at the nominal extraction's capacitance unit
s/^\*C_UNIT 1\.12 PF$/*C_UNIT 1 PF/
