# Power of release 1.4 in the node-stream window of the workload
# At 0.625 ns the testbench takes the first node beat at clk edge 2813 and
# the last context beat at edge 3447. Its 1 ps time step rounds the half
# period to 0.313 ns, so an edge n lies at 0.626 n - 0.263 ns in the
# simulation (the run's clk toggle rate gives the same 0.626 ns period).
include = "signoff/ogp_1600.toml"
name = "ogp_1600-stream"

[power]
from_ns = 1760.675
to_ns = 2157.559
