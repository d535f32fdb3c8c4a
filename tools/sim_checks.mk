# four-state reset check and gate-level BIST fault test
