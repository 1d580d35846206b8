# Layout hooks (laypnr)

# Report the tool and its thread count in every stage log
puts "hooks: [lindex [split [exec laypnr --version 2>@1] \n] 0], $::env(FLOW_THREADS) threads"
