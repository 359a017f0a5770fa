# Give the hash of another netlist
# expect: the pattern file was made for
s/^\(netlist [^ ]*\) [0-9a-f]*$/\1 0000000000000000000000000000000000000000000000000000000000000000/
