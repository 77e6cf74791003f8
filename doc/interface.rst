Warthog-SHP interface
=====================

Warthog-SHP shapes the egress traffic of four 800 Gb/s pipes. This document gives what is seen at the ports and through
the register ring of both levels, fully enough to verify the design from it. Sizes and their derivations are in the
Warthog-SHP specification.

Clocks and resets
-----------------

=============== ========= ==================================================================================
Signal          Clock     Description
=============== ========= ==================================================================================
``core_clk``    --        1.2 GHz (0.833 ns) in functional and BIST modes, 100 MHz in scan shift
``ring_clk``    --        100 MHz, asynchronous to ``core_clk``
``core_rst_n``  core_clk  Active low. Sampled by a two-flop synchronizer at the top, then distributed as a
                          synchronous reset
``ring_rst_n``  ring_clk  Active low. Sampled by a two-flop synchronizer at the top, then distributed as a
                          synchronous reset
=============== ========= ==================================================================================

A reset must be held for at least four cycles of its clock. Each domain can be reset alone, at any time.

Top ports
---------

``N`` is 0 to 3. Every transfer on a valid/ready port happens on a rising ``core_clk`` edge at which both are high.
Valid, once raised, is held with its data until the transfer, except where a reset or the memory test intervenes.

====================== ===== ======= ==========================================================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================================================
``desc_pN_valid``      in    1       descriptor for pipe N
``desc_pN_ready``      out   1       pipe N takes a descriptor
``desc_pN_data``       in    128     descriptor, layout below
``rel_pN_valid``       out   1       released descriptor of pipe N
``rel_pN_ready``       in    1       egress takes the release
``rel_pN_data``        out   128     released descriptor with its flags
``ring_in_valid``      in    1       ring flit valid, ``ring_clk``
``ring_in_data``       in    16      ring flit
``ring_out_valid``     out   1       ring flit valid, ``ring_clk``
``ring_out_data``      out   16      ring flit
``scan_en``            in    1       scan shift enable
``test_mode``          in    1       test mode, holds every clock gate open
``scan_in``            in    19      scan chain inputs
``scan_out``           out   19      scan chain outputs, low until the chains are stitched
====================== ===== ======= ==========================================================================

Scan chains 0 and 1 of the top are on ``core_clk`` and chain 2 on ``ring_clk``. Chains ``3 + 4N`` to ``6 + 4N`` belong
to pipe N, in the order of its own chains.

Partition ports
---------------

``shp_pipe`` has the descriptor ports on its north edge and all others on its south edge. Every port is registered
inside the partition.

====================== ===== ======= ==========================================================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================================================
``desc_valid``         in    1       descriptor in
``desc_ready``         out   1       descriptor taken
``desc_data``          in    128     descriptor
``rel_valid``          out   1       release out
``rel_ready``          in    1       release taken
``rel_data``           out   128     released descriptor
``chg_valid``          out   1       tenant charge, one for each release
``chg_ready``          in    1       charge taken
``chg_tenant``         out   10      tenant of the released descriptor
``chg_bytes``          out   14      length of the released descriptor
``ovl_valid``          in    1       over-limit update, no back-pressure
``ovl_tenant``         in    10      tenant of the update
``ovl_over``           in    1       tenant is over its limit
``bist_active``        in    1       memory test running
``bist_valid``         in    1       memory test command valid
``bist_write``         in    1       command writes (else reads and compares)
``bist_addr``          in    8       word address of the command
``bist_data``          in    1       data background, copied to every bit of the word
``ring_in_valid``      in    1       ring flit valid
``ring_in_data``       in    16      ring flit
``ring_out_valid``     out   1       ring flit valid
``ring_out_data``      out   16      ring flit
``core_clk``           in    1       core clock
``ring_clk``           in    1       ring clock
``core_rst_n``         in    1       synchronous reset of the core domain
``ring_rst_n``         in    1       synchronous reset of the ring domain
``scan_en``            in    1       scan shift enable
``test_mode``          in    1       test mode
``scan_in``            in    4       chains 0 to 2 on ``core_clk``, chain 3 on ``ring_clk``
``scan_out``           out   4       chain outputs
====================== ===== ======= ==========================================================================

A release and its charge are presented together, in release order, and the next release waits until both have been
taken. An over-limit update sampled at edge n is shown in bit 100 of every release first presented at ``rel_valid`` at
edge n + 3 or later. At a core reset, ``desc_ready``, ``rel_valid`` and ``chg_valid`` are low from the third
``core_clk`` edge that samples ``core_rst_n`` low, and ``desc_ready`` rises at the 1,028th edge that samples
``core_rst_n`` high.

Descriptor
----------

=========== ======= =========================================================================================
Bits        Field   Description
=========== ======= =========================================================================================
63:0        handle  buffer handle, carried unchanged
77:64       length  packet length in bytes, 1 to 16,383
87:78       tenant  tenant, 0 to 1,023
98:88       tunnel  tunnel, 0 to 2,047
127:99      --      reserved, zero at the input
=========== ======= =========================================================================================

On release, bit 99 is set if the descriptor was deferred at least once, and bit 100 if its tenant was over its limit
when the release was chosen. Bits 127:101 are zero. The handle, length, tenant and tunnel are released unchanged.

A pipe with ``LANES`` lanes serves tunnels below 512 x ``LANES``. The lane of a tunnel is ``tunnel % LANES`` and its
endpoint within the lane is ``tunnel / LANES``. A descriptor with a higher tunnel is taken from the port and dropped,
with no release and no charge, and the pipe's drop counter counts it. At ``LANES`` = 4 every tunnel is served.

Shaping
-------

Each tunnel has a token bucket with a rate and a burst, and each tenant has one at the top. Time is counted in units of
64 cycles of ``core_clk`` (53.3 ns), and tokens in 1/64 byte.

A descriptor is decided when a lane takes it. The lane first adds the tokens earned since the bucket's last update,
elapsed units times rate, and clamps the sum to the burst. It then charges the length. If the tokens before the charge
were at least the length, the descriptor conforms and goes to release. Otherwise it is deferred with a debt equal to the
negative token count after the charge, and becomes due when the rate has repaid that debt. Each descriptor is charged
exactly once. A deferred descriptor waits on the calendar until the slot of its due time is extracted, and its lane then
releases it without touching its bucket.

A descriptor is never released before its due time. Where its lane, the calendar and egress are free, it is released
at most two calendar slots (256 cycles) plus 1/4096 of its delay after it, however many laps of the calendar (32,768
cycles each) it waits. The lane, the calendar and egress are free when no other descriptor is ahead of it in its slot,
in its lane's queues or in egress. A lane's new descriptors count as ahead of a due one, because they take release
places first, for up to 64 cycles, after which the lane issues no new descriptor until the due one enters its release
queue. A due descriptor of another lane ahead of it in the calendar's output holds it back by up to 16 cycles plus the
time that lane needs to free a release place. Each descriptor ahead of it in the walk of its slot, and each one walked while the
calendar's pointer lags behind wall time, can add two cycles. A descriptor inserted into the slot that the calendar is
about to take can hold that take for a cycle, and adds one cycle more. Entries going round again take the calendar's
insertion pipeline ahead of a deferral, and the calendar times the deferral from the cycle in which its arbiter takes
it, so each entry going round again that the arbiter takes while the deferral waits there adds one cycle, and so does
each deferral of another lane that the arbiter takes first, at most 19. While egress
stalls, the calendar's extraction stops and every deferred descriptor is released later by as much. While the
calendar's pointer lags 256 slots or more behind wall time, as after a long egress stall, the arbiter takes no
deferral, so a deferral waits at the calendar for as long and is released later by as much.

Each update of a bucket adds the whole tokens earned since its stamp, ``floor(elapsed x rate)``, and drops the fraction.
Two updates of one bucket within 4 cycles see an elapsed time of 0 or 1 unit.

A descriptor of a tunnel whose bucket is in debt is deferred, so it cannot overtake the debt. Every descriptor goes
through the release one at a time, and every release sends exactly one charge, of its tenant and length.

Order
-----

=========================================================== ===============================================================
Requests that meet                                          Outcome
=========================================================== ===============================================================
Two decisions on one tunnel, in any spacing                 Each sees the bucket as the earlier one left it. Decisions of a
                                                            lane follow the order in which the lane took the descriptors
Descriptors of one tunnel that both conform at first        Released in arrival order
decision
A conforming descriptor and an earlier one of its tunnel    Order is free. The conforming one may leave first
that was deferred and is not yet released
Deferred descriptors of one tunnel, or of one slot          Order is free
Reinsertion and new descriptor at one lane                  Order is free. The reinsertion takes no decision slot
Two insertions into one slot, in any spacing                Both are kept and both are extracted
Ring write of a tunnel's configuration against decisions    The write takes one decision slot of the lane. Decisions before
on that tunnel                                              it use the old configuration, later ones the new
Ring write of a tenant's configuration against charges      The write takes one retire slot of the bank. Charges retired
of that tenant                                              before it are overwritten, later ones apply to the new bucket.
                                                            The over-limit state it causes is broadcast
Ring read of a bucket against decisions                     Returns the bucket as the decisions before it left it
Charges of one tenant, from several pipes in one cycle      All are applied. Their order within a cycle is free
Charges of tenants in one bank                              All are applied, up to the bank's limit below
Over-limit changes of one tenant while an update is         Merged. The update that is sent carries the value at the time
pending                                                     it is sent
Releases against an over-limit update for the same tenant   The flag shows the bit as it stood when the release was chosen
Memory test against traffic                                 Traffic stops as the test starts (see Resets and modes). The
                                                            test destroys all memory contents
=========================================================== ===============================================================

Top bucket throughput. The charges of each tenant bank (tenant bits 2:0) are merged by tenant in a pending table of
8 entries, and the bank retires one entry in every cycle but its refresh cycles (at least 63 in 64). ``chg_ready`` of
every pipe falls while some bank's table holds more than 4 entries. A charge stream that brings more than 63 new
tenants of one bank in 64 cycles can therefore slow the releases. Any stream with at most one new tenant of each bank
in two cycles runs at full rate.

Over-limit updates are sent one a cycle, round-robin over the tenants whose state changed. A tenant's bit in a pipe
follows its bucket with a delay. The bit reflects a charge or a ring write of its tenant within 1,100 cycles, and a
refill that ends an over-limit state within 9,300 cycles, because the refill is seen at the tenant's next refresh.

Resets and modes
----------------

A core reset alone discards every descriptor in the pipes, clears the calendars, refills every tunnel and tenant bucket
to its burst with its time stamp at the present time, and clears the pipes' over-limit bits and the top's pending
updates. Rates and bursts are kept. It also stops a running memory test and clears the test's status and fail bits,
which therefore read 0 after power-up. The reset reaches the pipes through the top's synchronizer and the spine.
``desc_pN_ready``, ``rel_pN_valid`` and the charges are low from the seventh ``core_clk`` edge that samples
``core_rst_n`` low until the sweep of the bucket memories ends after the release, and no descriptor is taken in that
time. ``desc_pN_ready`` rises at the 1,032nd edge that samples ``core_rst_n`` high, 1,031 cycles after the first. A
descriptor taken in the six cycles before the reset arrives is discarded with the others in flight. A ring access to the
core domain that is waiting or in progress is held and completed after the sweep, so the ring does not hang. An access
that the core domain has acknowledged is not performed again, even where the reset falls before its response is sent.

A ring reset alone drops any ring flit and any packet in progress in the ring nodes. An access that the core domain has
already taken, whether it is still waiting or in progress, completes there without an acknowledge, so a new request can
never receive the answer of an old one. The ring logic leaves reset a
few cycles after ``ring_rst_n`` rises, and the ring accepts a new request from the eighth ``ring_clk`` cycle after it.
Core traffic is not affected.

The memory test is started through the ring. Every pipe holds ``desc_pN_ready``, ``rel_pN_valid`` and its charges low
from the seventh ``core_clk`` edge after the top's node performs the start write until the next core reset. The hold
begins before the node sends its response, and no transfer happens while the test runs or before the memories are
initialized again. The test writes test data into every memory, so after it a core reset and a complete write of the
configuration of every tunnel and tenant must follow before traffic is resumed.

======================== ================ ================
Mode                     ``scan_en``      ``test_mode``
======================== ================ ================
functional               0                0
scan shift               1                1
memory test              0                0
======================== ================ ================

Register ring
-------------

The ring carries 16-bit flits with a valid bit on ``ring_clk``. It enters at ``ring_in``, passes the top's node
(position 0) and the pipes 0 to 3 (positions 1 to 4), and leaves at ``ring_out``. A packet is six flits on consecutive
cycles. Only one request may be outstanding: the master sends a request and waits for its response at ``ring_out``
before it sends the next.

===== =========================================================================================================
Flit  Contents
===== =========================================================================================================
0     header: bits 15:13 hop count, bits 12:11 operation, bit 10 error, bits 9:0 zero
1     register address
2     data bits 63:48
3     data bits 47:32
4     data bits 31:16
5     data bits 15:0
===== =========================================================================================================

========= ============================================
Operation Meaning
========= ============================================
0         read request
1         write request
2         read response, data holds the register
3         write response
========= ============================================

A node that receives a request with hop count 0 takes it and answers with a response of hop count 0 once the access is
done. A request with another hop count is passed on with the count less one. Responses are passed on unchanged. A
request whose hop count is 5 or more comes back at ``ring_out`` with the count less five, which the master reads as no
such node. A response has the error bit set when the address maps to no register. The top's node adds one ``ring_clk`` cycle of
latency, each pipe three, and the spine two on the way to the pipes and two on the way back. An access takes up to 60 ``ring_clk`` cycles, except that a configuration access waits while a core reset, its
sweep or the memory test is in progress, and is then performed.

Tunnel and tenant configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a tunnel's or tenant's configuration takes bits 12:0 of the data as the rate code and bits 19:13 as the burst
code, ignores bits 63:20, sets the tokens to the new burst and the time stamp to the present time. A read returns the
bucket record.

============= ======= =====================================================================================
Record bits   Field   Description
============= ======= =====================================================================================
29:0          tokens  signed, in 1/64 byte
43:30         stamp   time of the last update, in units of 64 cycles, wrapping
56:44         rate    rate code
63:57         burst   burst code
============= ======= =====================================================================================

The rate code holds an exponent ``e`` in bits 12:8 and a mantissa ``m`` in bits 7:0. The rate is ``(256 + m) * 2^e /
256`` tokens (1/64 byte) a unit, from 2.34 Mb/s at code 0 up to far above the line rate. The burst code holds an
exponent ``e`` in bits 6:3 and a mantissa ``m`` in bits 2:0, and the burst is ``(8 + m) * 2^(e + 4)`` bytes, from 128
bytes to 7,864,320 bytes.

A tunnel's bucket at the present time is its tokens plus the elapsed units times the rate, clamped to the burst. A
refresh keeps every stamp within half of its range of the present time, so the elapsed time is always read correctly.

Pipe registers (positions 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======== =============================================================================
Address             Access   Description
=================== ======== =============================================================================
0x0000 to 0x07FF    R/W      tunnel configuration and bucket. Bits 10:9 are the lane, bits 8:0 the endpoint.
                             Addresses of lanes at or above ``LANES`` are unmapped
0x1000              R        status: bit 0 sweep done, bit 1 memory test running
0x1001              R        memory test fail bits, one for each memory, sticky until the next test starts or
                             a core reset. Bits 2l and 2l + 1 are those of lane l, bit 2 x ``LANES`` that of
                             the slot heads, and bits 2 x ``LANES`` + 1 and 2 x ``LANES`` + 2 those of the two
                             stores
0x1002              R        dropped descriptors with an unserved tunnel, 32 bits, cleared by a core reset
0x1003              R        calendar: bits 9:0 entries in use, less any going round again, bits 25:16 reservations
=================== ======== =============================================================================

Top registers (position 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======== =============================================================================
Address             Access   Description
=================== ======== =============================================================================
0x0000 to 0x03FF    R/W      tenant configuration and bucket
0x1000              R        status: bit 0 sweep done
0x1001              W        memory test control: writing bit 0 as 1 starts the test
0x1001              R        memory test status: bit 0 running, bit 1 done since the last start
0x1002              R        memory test fail bits of the eight tenant memories, sticky until the next test
                             starts or a core reset
=================== ======== =============================================================================

Register bits that the tables do not list read 0. Reads of an unmapped address return zero with the error bit set.
Writes to it, and writes to a read-only register, are ignored and answered with the error bit set. A response echoes the
request's address, and a write response carries zero data. A tunnel or tenant configuration access during a core reset,
its sweep or the memory test waits until they end. Status registers are answered at once.
