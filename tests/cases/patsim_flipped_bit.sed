# Flip the first compared bit of chain 0 in pattern 1
# expect: MISMATCH pattern 1 chain 0
/^pattern 1$/,/^end$/{
/^unload 0 /{
s/^\(unload 0 X*\)0/\11/
t
s/^\(unload 0 X*\)1/\10/
}
}
