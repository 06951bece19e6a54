# Scan flop swap

# Swap every flop for its scan equivalent ahead of the power grid, so that
# placed timing includes the scan multiplexers. Chains are stitched later.
scan_replace
