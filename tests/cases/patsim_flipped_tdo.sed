# Flip the first compared tdo bit of TAP block 1
# needs: tap
# expect: MISMATCH TAP block 1 cycle
/^tap_test 1$/,/^end$/{
/^tdo /{
s/^\(tdo X*\)0/\11/
t
s/^\(tdo X*\)1/\10/
}
}
