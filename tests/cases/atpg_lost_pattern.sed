# Drop the first pattern of the compacted set, which is the only one to detect some faults
/^1: /d
