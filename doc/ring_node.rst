Ring node
=========

The ring node connects the block to the chip's register ring. It runs on ``ring_clk``, holds the configuration
registers, hands the configuration to the main clock domain, and reads the event counters of the main clock domain
through a snapshot.

Packets
-------

The ring carries one word a cycle on ``ring_in_valid`` and ``ring_in_data``, with no back-pressure. A packet is a
header word followed in the next cycle by a data word. The node registers every word that it passes on, so each word
leaves on ``ring_out_valid`` and ``ring_out_data`` one cycle after it arrives.

======= ============ ===================================================
bits    field        meaning
======= ============ ===================================================
31      response     set by the node that served the packet
30      write        1 for a write, 0 for a read
29:24   hop count    nodes still to pass before the addressed one
23      error        the served address is not mapped
22:16   spare        zero when sent, passed on unchanged
15:0    address      byte address of the register
======= ============ ===================================================

A header with response clear and hop count zero is served by this node. The node sets response, and sets error
exactly when the address is not mapped. A write stores the data word in the addressed register. A read replaces the
data word with the register's value, or with zero for an unmapped address or a write-only register. A header with
response clear and a nonzero hop count leaves with the hop count decremented. A header with response set passes
unchanged, whatever its hop count. The data word of a packet that is not served passes unchanged.

A valid word in the cycle after a valid header is that header's data word, and every other valid word is a header.
A header whose data word is missing (``ring_in_valid`` low in the next cycle) is still answered, and a write then
stores nothing.

Registers
---------

An address is mapped when it is word aligned and names a register of the table below. Writes to read-only
registers are ignored and answered without error. Bits outside the listed fields read zero, and writes to them are
ignored.

======= ============== ====== ============== ===========================================================
address name           access reset          fields
======= ============== ====== ============== ===========================================================
0x000   ID             ro     0xD71B0001     revision in bits 7:0, 1 for the base revision
0x004   CONTROL        rw     0x1            [0] counter enable
0x008   MISS_LIMIT     rw     ``MISS_DEPTH`` [5:0] usable miss-file entries, read back as written
0x010   STATUS         ro                    [0] main ready, [1] configuration busy, [2] snapshot busy
0x014   SNAPSHOT       wo                    [0] write 1 to copy every counter into its snapshot
0x020   LOOKUPS        ro     0              requests accepted
0x024   HITS           ro     0              first lookups of a request that hit with permission granted
0x028   MISSES         ro     0              lookups that allocated or merged, upgrades included
0x02C   MERGES         ro     0              misses merged into an existing entry
0x030   ATS_REQUESTS   ro     0              ATS requests sent
0x034   FAULTS         ro     0              responses with nonzero status
0x038   INVALIDATIONS  ro     0              invalidations completed
0x03C   REPLAYS        ro     0              positions sent to replay
======= ============== ====== ============== ===========================================================

A MISS_LIMIT of zero acts as one, and a value above ``MISS_DEPTH`` acts as ``MISS_DEPTH``. The main clock domain
receives this effective value.

STATUS[0] is high when the main clock domain is out of reset and its clear walk is done. STATUS[1] is high from a
change of CONTROL or MISS_LIMIT until the main clock domain holds the new values and the transfer has ended.
STATUS[2] is high from a write of SNAPSHOT until the snapshot is taken and its transfer has ended.

Counters
--------

The counters are 32 bits wide, run on ``clk``, wrap, and add up to two events a cycle while counter enable is set.
A counter read returns the counter's snapshot. Software writes SNAPSHOT, waits for STATUS[2] to clear, and then
reads the counters. A counter read returns zero while STATUS[0] is low or STATUS[2] is high. A main reset clears the
counters and their snapshots.

Configuration and snapshot transfers
------------------------------------

CONTROL[0] and the effective MISS_LIMIT reach the main clock domain through a four-phase request and acknowledge
handshake, with a two-stage synchronizer in each direction. The node loads a held copy of the two values when it
raises the request, and the copy is stable while the request is high. The main clock domain loads its copy while
its synchronized request is high, acknowledges, and sets its loaded flag. The node starts a transfer when the held
copy differs from the registers, or when the loaded flag is clear, and only while both the request and the
synchronized acknowledge are low. After a main reset and before the first transfer, the main clock domain runs with
counter enable set and a miss limit of ``MISS_DEPTH``.

A write of SNAPSHOT with bit 0 set marks a snapshot as pending. The node raises the snapshot request under the same
rule, and the main clock domain copies every counter into its snapshot once, on the rising edge of its synchronized
request. A write during a snapshot transfer leaves one more snapshot pending.

Both transfers rely on the main clock domain seeing a change of a request within one ``ring_clk`` cycle (three
``clk`` cycles against five).

Resets
------

Each domain has its own reset synchronizer, with asynchronous assertion and synchronous release, and a reset of one
domain leaves the other running.

The forwarding register has no reset, so in a ring reset every word passes unchanged and nothing is served. After
the reset the node still serves nothing until it sees a cycle with ``ring_in_valid`` low, so it never takes a data
word for a header. A read whose header was served before the reset still receives its data word. The registers
return to their reset values. The main clock domain keeps counting with its own copy of the configuration. The
loaded flag reads clear through the node's reset, so the node transfers the defaults right after every ring reset.
The held copy has no reset, so a ring reset in a transfer never changes a value that the main clock domain may still
be sampling. A snapshot transfer in progress is abandoned, and the main clock domain may still complete its copy.

A main reset clears the counters, their snapshots, the main copy of the configuration and the loaded flag. The node
then starts a transfer, or the main clock domain takes the request that is still high when it leaves reset. A
snapshot transfer in progress completes after the main reset, with the cleared counters.

The main copy of the configuration equals the registers at most 10 ``ring_clk`` cycles after the later of the last
register write and the release of either reset pin. The worst case is a write that lands just after a transfer of
older values has started, when each synchronizer of that transfer and of the next takes one extra cycle to resolve.
The unit testbench measures at most 8 cycles over random clock phases and reset timings.

A counter read served within three ``ring_clk`` cycles of the assertion of a main reset can return the old
snapshot, zero, or a mix of the two, because the synchronized main ready bit reaches the node only after the
snapshot has been cleared.

Crossings
---------

Every synchronizer is reset synchronously by the synchronized reset of its receiving domain, so each synchronizer
entry lists that reset as gating.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - source
     - to
     - scheme
     - reason
   * - ``u_ring_node.config_request``
     - ``clk``
     - synchronizer
     - configuration request level
   * - ``u_ring_node.snapshot_request``
     - ``clk``
     - synchronizer
     - snapshot request level
   * - ``u_config_sync.config_acknowledge``
     - ``ring_clk``
     - synchronizer
     - configuration acknowledge level
   * - ``u_config_sync.config_loaded``
     - ``ring_clk``
     - synchronizer
     - main copy loaded since the main reset
   * - ``u_config_sync.snapshot_acknowledge``
     - ``ring_clk``
     - synchronizer
     - snapshot acknowledge level
   * - main ready register of the core
     - ``ring_clk``
     - synchronizer
     - STATUS[0] and the counter read qualifier
   * - ``u_ring_node.config_counter_enable``, ``u_ring_node.config_miss_limit``
     - ``clk``
     - qualified
     - held copy, loaded into the main copy only while the synchronized request is high
   * - ``u_counters.snapshot``
     - ``ring_clk``
     - qualified
     - selected into ``ring_out_data`` only while the synchronized main ready is high and the snapshot transfer,
       synchronized acknowledge included, is idle
   * - ``rst_n``, ``ring_rst_n``
     - own domain
     - reset
     - reset synchronizers, bypassed by ``test_mode`` for scan

The two qualified data paths must be constrained to a maximum delay of one period of the capturing clock.
