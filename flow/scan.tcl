# Scan flop swap

# Swap every flop for its scan equivalent ahead of the power grid, so that
# placed timing includes the scan multiplexers. scan_chains.tcl stitches the
# chains after global placement.
scan_replace
