Ring node
=========

The ring node connects the block to the chip's register ring. It runs on ``ring_clk``, holds the configuration
registers, hands the configuration to the main clock domain, and reads the event counters of the main clock domain
through a snapshot.

The packet format, the registers and the counters seen at the ring are given in the Fretsaw-DTLB interface
specification, section Ring node and registers. This document gives how the node implements them.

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
