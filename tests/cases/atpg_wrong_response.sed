# Flip the first known response of the first pattern
1s/^\(1: X*\)0/\11/
t
1s/^\(1: X*\)1/\10/
