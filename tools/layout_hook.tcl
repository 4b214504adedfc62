# Timing repair runs at the router's high effort, which took about ten seconds more here and
# closed the last setup misses of the placement.
if {$::env(STAGE) eq "repair"} {
    set_effort high
}
