include = "signoff/dtlb.limits.toml"
design = "designs/dtlb.json"
# the timing audit at func/SS ran past its 60 minutes in sign-off 01, and the clocks check took 71 minutes alone on
# layout run 13: three times every time-out
patience = 3

[files]
synth = "build/dtlb/synth/dtlb.v"
def = "build/dtlb/final/dtlb.def"
gds = "build/dtlb/final/dtlb.gds"

# release 1.1's floorplan, rebuilt from its commit by make release-start. The same-port rule changed the fan-in cones of
# 26% of the cells, so the layout was made again from the frozen floorplan rather than patched, and only pins and
# outline are kept
[frozen]
start = "build/release_1_1/tree/build/dtlb/floorplan/dtlb.def"
keep = ["pins", "outline"]
reason = "release 1.2 keeps release 1.1's outline and pin placement"

[[mode]]
name = "func"
sdc = ["constraints/dtlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtlb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[power]
mode = "func"
workload = "test=workload"

# ordered writes of one stream that hit, on one response port, bounded in the interface specification (Latency and
# throughput)
[[goal]]
figure = "bench_ordered_writes_per_cycle"
min = 0.95
max = 1.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_ring_node.snapshot_request"]
reason = "configuration and snapshot request levels of the ring node, two stages in the main domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge", "u_config_sync.config_loaded", "u_config_sync.snapshot_acknowledge", "main_ready"]
reason = "acknowledge, loaded and main-ready levels of the main domain, two stages in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_counter_enable", "u_ring_node.config_miss_limit"]
reason = "held configuration copy, stable while the request is high, loaded only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "snapshot registers, stable while the snapshot handshake is idle and no main reset is asserted, read only while the synchronized main ready is high and no snapshot is in progress; a read served within three ring_clk cycles of a main reset's assertion can return the old snapshot, zero or a mix, since the reset clears the registers before the synchronized main ready falls"
