# Power in the node-stream window of the workload
# The workload builds a tile before it streams node beats, so the whole run
# averages a build phase with the lookup side idle and a short stream phase
# with the builder idle. The window runs from the clk edge at which the first
# node beat is taken (2694) to the edge at which the last context beat is
# taken (3304), as the testbench prints them; an edge n lies at
# 0.728 n - 0.314 ns in the simulation.
include = "signoff/ogp.toml"
name = "ogp-stream"

[power]
from_ns = 1960.918
to_ns = 2404.998
