# Layout hooks (laypnr)

# Report the tool and its thread count in every stage log
puts "hooks: [lindex [split [exec laypnr --version 2>@1] \n] 0], $::env(FLOW_THREADS) threads"

# Bound the clock tree's skew. The tree builder otherwise spends skew on
# timing, and its -max_skew is its own option.
proc tree_skew_options {max_skew} {
  list -max_skew $max_skew
}
