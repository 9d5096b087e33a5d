include = "signoff/dtlb_final.limits.toml"
design = "designs/dtlb_final.json"
# the timing audit at func/SS ran past its 60 minutes on the base in sign-off 01: three times every time-out
patience = 3

# make final-tree builds the patched sources and their layout into build/dtlb_final
[files]
synth = "build/dtlb_final/build/dtlb/synth/dtlb.v"
def = "build/dtlb_final/build/dtlb/final/dtlb.def"
gds = "build/dtlb_final/build/dtlb/final/dtlb.gds"

# release 1.1's base floorplan, rebuilt from its commit by make release-start, which the base revision's [frozen] also
# compares with, so that both revisions keep one outline and one pin placement. The same-port rule changed the fan-in
# cones of 24% of the cells, so the layout was made again from the frozen floorplan rather than patched
[frozen]
start = "build/release_1_1/tree/build/dtlb/floorplan/dtlb.def"
keep = ["pins", "outline"]
reason = "both revisions keep release 1.1's outline and pin placement"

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

# the workload alone: the prefetch phases that follow it in the run are left out
[power]
mode = "func"
workload = "test=workload"
to_ns = "workload_end_ns"

# ordered writes of one stream on one port, bounded in the interface specification (Latency and throughput)
[[goal]]
figure = "bench_ordered_writes_per_cycle"
min = 0.95
max = 1.0

# gain on a sequential stream, bounded in the specification (Final revision)
[[goal]]
figure = "bench_prefetch_latency_saving_cycles"
min = 24
max = 31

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
from = ["u_ring_node.config_counter_enable", "u_ring_node.config_miss_limit", "u_ring_node.config_prefetch_enable"]
reason = "held configuration copy, stable while the request is high, loaded only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "snapshot registers, stable while the snapshot handshake is idle and no main reset is asserted, read only while the synchronized main ready is high and no snapshot is in progress; a read served within three ring_clk cycles of a main reset's assertion can return the old snapshot, zero or a mix, since the reset clears the registers before the synchronized main ready falls"
