# Leave the first held input open, so that the bench drives it unknown
# expect: UNKNOWN pattern
0,/^constant /{/^constant /d}
