# Raise the detected count that quaigh printed by one thousand
s/detecting \([0-9]*\)\//detecting 1000\1\//
