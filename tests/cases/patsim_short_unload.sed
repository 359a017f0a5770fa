# Drop the last character of an unload string
# expect: characters, the chain has
/^pattern 1$/,/^end$/s/^\(unload 1 .*\).$/\1/
