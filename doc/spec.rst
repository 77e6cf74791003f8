Warthog-SHP specification
=========================

Warthog-SHP is the egress tunnel shaper of a 3.2 Tb/s VXLAN gateway. Four egress pipes of 800 Gb/s each send it one
128-bit descriptor a cycle at 1.2 GHz, the 64-byte packet rate of a pipe. Each descriptor is checked against the token
bucket of its tunnel's remote endpoint. A conforming descriptor is released to egress at once. A non-conforming one
waits on a timing wheel, the calendar, and is decided again when its slot falls due. Every release is charged to its
tenant's bucket at the top, and releases of tenants over their limit are flagged.

The design is built in ASAP7. It has two levels: ``shp_pipe``, one hardened partition per pipe, instantiated four times
as ``u_pipe0`` to ``u_pipe3``, and ``shp_top``, which holds the tenant buckets, the over-limit broadcast, the register
ring controller, the memory test controller and 8 of the 52 SRAMs. Ports, registers and the rules that verification
needs are in the Warthog-SHP interface document.

Sizes
-----

================================ ============= =========================================================================
Quantity                         Value         Derivation
================================ ============= =========================================================================
Lanes a pipe (``LANES``)         4             two decisions a cycle against the one a cycle that descriptors need
Endpoints a lane                 512           2,048 tunnels over four lanes
Time unit                        64 cycles     53.3 ns; a refill between two decisions of one lane is 0 or 1 unit
Stamp                            14 bits       wraps after 16,384 units (874 us)
Refresh                          1 slot in 512 a lane, so each endpoint is refreshed every 524,288 cycles, half the
                                               stamp's range. It costs 0.2% of the lane's decisions
Tokens                           30 bits       signed with 6 fraction bits, +-8,388,608 bytes; the largest debt is
                                               512 x 16,383 = 8,388,096 bytes
Rate code                        13 bits       5-bit exponent, 8-bit mantissa, 2.34 Mb/s to far above line rate
Burst code                       7 bits        4-bit exponent, 3-bit mantissa, 128 bytes to 7.86 MB
Slot width                       128 cycles    see Calendar
Calendar horizon                 256 slots     32,768 cycles, 27.3 us
Calendar entries                 512           two store SRAMs of 256 words
Lap count                        20 bits       whole laps of 256 slots, in the store entry, see Calendar
Tenant pending table             8 entries     one for each bank
Tenant refresh                   32 to 64      cycles apart in a bank, so every tenant each 8,192 cycles at most
================================ ============= =========================================================================

The bucket record, the rate and burst codes and the descriptor layout are given in the interface document.

Partition
---------

Data flows from the north edge, where descriptors enter, to the south edge, where releases and charges leave.

================== ====================================================================================================
Unit               Function
================== ====================================================================================================
``pipe_ingress``   registers the descriptor, drops an unserved tunnel, takes a calendar reservation and steers the
                   descriptor to its lane's new queue
``shp_lane``       token bucket decision, one every two cycles, with forwarding for a repeated endpoint
``shp_calendar``   256-slot timing wheel, deferred descriptor store with free lists, re-placement of entries with
                   laps left, reinsertion of due descriptors to the owning lane
``shp_release``    release queues, round-robin release, over-limit bits, one charge for each release
``pipe_ring_node`` ring node and the pipe's registers
``mbist_collar``   one in each SRAM wrapper, applies the broadcast test command and keeps a sticky fail bit
================== ====================================================================================================

The pipe keeps a 20-bit count of ``core_clk`` cycles from its core reset. Bits 19:6 are the present time in units.

Ingress
~~~~~~~

The input register takes a descriptor whenever ``desc_ready`` was high. A descriptor whose tunnel is 512 x ``LANES``
or more is dropped and counted. Any other takes one reservation and is written from the input register straight into
the new queue of lane ``tunnel % LANES``, seven places a lane, so a lane that cannot issue holds up the other lanes
only once its own queue is nearly full. A lane's count includes the descriptor written at the same edge. ``desc_ready`` is a register, high when every lane's new queue has room for the descriptor in the input
register if it is that lane's and for two more (the one that a high ``desc_ready`` can still admit and the one that the
new value admits), the sweep is done, the memory test is not running and a calendar reservation is free. The
reservations count the descriptor in the input register and, while ``desc_ready`` is high, the one that it can still
admit, so the 512th reservation is taken as soon as it is free.

Calendar reservations
~~~~~~~~~~~~~~~~~~~~~

A descriptor may need a calendar entry at its decision, and an entry is freed only when the walk reads it, which
needs its slot to be taken. A slot is not taken while an insertion waits at the commit, so a deferral that found no
free entry would stop the calendar for good. Every new descriptor therefore takes a reservation as it leaves the input
register for its lane's new queue. There are 512 reservations, one for each entry. A reservation is
handed back when the descriptor conforms at its decision or when its lane releases it after the calendar. The
reservations count every descriptor between the input register and its release that is not known to conform, so a
deferral always finds a free entry.

Lane
~~~~

Each lane owns 512 endpoints in two 256x64 SRAMs, one endpoint a word: endpoint ``e`` is word ``e / 2`` of SRAM
``e % 2``. A word holds the whole bucket record (tokens, stamp, rate and burst), so a decision reads one word and writes
it back. Decisions start on alternate cycles. Reads are issued on one phase of the two-cycle slot and write-backs on the
other, so neither SRAM ever sees two accesses in one cycle.

Each slot takes, in this order of priority: a ring access, a refresh when one is due, a new descriptor. Ring and
refresh accesses are rare, so new descriptors keep nearly all slots. A reinsertion takes no slot (see Reinsertion).

=========== ========================================================================================================
Stage       Work
=========== ========================================================================================================
issue       choose the slot's work, drive the SRAM address
read        SRAM data arrives (218 ps after the edge), elapsed units from the stamp, registered with the word
multiply    elapsed units times the rate mantissa, carry-save
refill      final add, shift by the rate exponent, saturate; forwarding select and burst minus length
decide      add the refill, clamp to the burst, subtract the length, compare; a conforming descriptor is written
            into the release queue
write       write the record back; deferred descriptors go to the delay stage
delay       debt times the reciprocal of the rate, rounded up, sent to the calendar with the descriptor
=========== ========================================================================================================

Forwarding. The write of a decision lands after the reads of the two decisions that follow it in the lane. Each of those
compares its endpoint with the decisions in flight ahead of it, and the newest match wins. On a match the decision takes
the forwarded record (tokens, stamp, rate and burst) in place of the SRAM's. The selection is made in the refill stage,
which has a spare cycle because decisions are two cycles apart. Forwarding tokens and stamp alone is not
enough: a ring write in flight would lose its new rate and burst to the stale word that the next decision writes back,
because the SRAM has no write mask. The forwarded refill covers at most four cycles, so it is 0 or 1
unit, and its value is the saturated rate, prepared in the refill stage. The decide stage therefore adds a base of
tokens, a refill and the negated length in one carry-save step and one adder, and compares the sum with the burst minus
the length in parallel. This is the lane's one-cycle loop.

Refresh. Every 512th slot reads the next of the 512 endpoints and writes it back with its tokens refilled and its stamp
at the present time.

Delay. A deferred descriptor's delay is ``ceil(debt / rate)`` units. The rate's mantissa reciprocal comes from a
256-entry table of ``ceil(2^21 / (256 + m))``, so the delay is never short and is long by at most 1/4096.

Refill rounding. Each update adds ``floor(elapsed x rate)`` tokens and drops the fraction. A bucket updated in every unit
therefore earns one token a unit less than its rate at most, which is 2.34 Mb/s.

Reinsertion. A descriptor that the calendar hands back is due, because the calendar keeps every entry until its last
lap. It waits in the lane's reinsertion queue of two places. The lane releases it and hands its reservation back, and
its bucket is not touched, so it needs no decision. The lane's release queue has six places. A new descriptor reserves
one at issue, because its outcome is known only at the decide stage. New descriptors come first: a reinsertion enters
the release queue in a cycle in which the decide stage does not write that queue and only while at least two places
stay free for the decisions in flight, so a backlog of due descriptors waits in the calendar and never holds up a
decision. A reinsertion that has waited 64 cycles at the head of the reinsertion queue, or 16 cycles while the
calendar's output waits for this lane, stops the issue of new descriptors until it enters. Conforming traffic
therefore cannot starve the calendar, and one lane's backlog holds the other lanes' due descriptors back by about 16
cycles for each of its reinsertions ahead of them in the walk.

Deferral room. A new descriptor also reserves a place in the lane's deferral queue of four at issue, and the decide
stage hands back the place that a conforming descriptor does not use. A place taken at issue is free again eight cycles
later at the earliest, in the cycle after the calendar takes the deferral, so the four places let a lane issue every
second cycle only while the calendar takes each deferral without a wait. A lane whose places are all in use asks the
calendar's arbiter with priority (see Calendar).

Ring access. A write of an endpoint's configuration replaces rate and burst and sets the tokens to the burst and the
stamp to the present time. A read returns the record as the decisions before it left it. Both take one slot.

Reset sweep. After a core reset each lane reads and writes back every endpoint with its tokens set to the burst and its
stamp to the present time, one endpoint a slot, 1,024 cycles in all. Rate and burst are kept.

Calendar
~~~~~~~~

The wheel has 256 slots of 128 cycles each. The slot heads SRAM (two-port 128x64, with a write mask) holds two slots a
word, each with its list head (9 bits: the store and the word) and its count. 256 slot-valid flops mark which slots hold
a list. An insertion sets its slot's flop, and extraction clears it when it takes the list, so no clearing write is
needed and an old list can never look valid again. A core reset clears the flops.

Slot width. Each insertion reads its slot's head word and writes it back, which fills the read and the write port. The
word that holds the next slot to be extracted is prefetched into flops and kept current by insertions, at a cost of one
read for every two slots. Insertions into a head written in the last few cycles take the head from flops. For a slot
width of W cycles, the read port leaves ``1 - 1 / (2 W)`` insertions a cycle. The requirement is 992 releases in 1,000
cycles with every descriptor deferred once, which needs W of at least 63. At W = 64 the margin would be 0.2 in 1,000
and would not cover a single stall of the list walk or a full store. W = 128 leaves 996 in 1,000, and its horizon of
27.3 us holds a deferral of a 64-byte packet at a rate down to 19 Mb/s in one lap.

Slot positions count from the extraction pointer, and the calendar keeps the lag of the pointer behind wall time as
a count of slots, so no position is ever computed from wrapped times. The lag is the number of slots that have started
and have not been taken. A slot counts as started from its first cycle, so with a lag of 0 the pointer is the slot after
the one that holds wall time. The arbiter takes one insertion a cycle, round robin over the lanes. It serves first a lane
passed over by 16 grants, then the lanes whose deferral room is used up, then the rest, so a deferral waits at the
arbiter for at most 19 grants. An insertion is timed from the cycle ``t`` in which the arbiter takes it (stage 0), and
the lag and the phase ``phi`` within the slot that holds ``t`` are both taken in that cycle. With a delay of ``d`` units
it targets the first slot that starts at or after cycle ``t + 64 d``, at a distance from the pointer of

``a = lag + ceil((phi + 64 d) / 128) - 1``

slots. The phase enters as whole units rounded up, which gives the same slot. If the distance left after the takes
since ``t`` is zero or less, the entry is behind and goes to the next slot to be extracted. Otherwise it goes to slot
``(pointer + a) mod 256``, counted from the pointer of cycle ``t``, with ``floor(a / 256)`` whole laps in bits 127:108
of its entry. A slot is extracted only once wall time has reached its start, so no descriptor leaves before it is due.
The lag counts exactly up to 65,535 slots and then saturates, which can only make a release later. While the lag is
256 slots or more, the arbiter takes no insertion from a lane, deferrals included, so ``a`` stays below 2^28 slots and
its lap count fits in 20 bits. Entries going round again still pass, and the lanes keep taking reinsertions while their
deferrals wait (see Lane), so the walk and the takes go on and the lag falls. ``desc_ready`` does not depend on the lag.

Taking a list. Stage 2 subtracts from ``a`` the takes that fell in the cycle the entry was taken at stage 0 and in the
cycle it left stage 1, which gives its distance from the pointer as it stands, and splits it into the slot and the laps.
No take falls while the entry waits in a stage, so no other take is missed. A take can still fall in stage 2, in stage 3
and in the cycle of the commit. An entry that commits in the cycle of a take of its slot joins the taken list. An entry
whose slot is taken before its commit cannot join that list, so the two earlier stages keep the slot from being lost:

* A take in stage 2 is counted like those of stages 0 and 1. The distance held in stage 3 is lowered by one slot, and
  stage 3 forms the lap count from ``a`` less every take from stage 0 to stage 2, that take included. An entry at a
  whole number of laps from the pointer whose slot is taken there keeps its slot, now 255 slots ahead, with one lap
  fewer. A re-placement carries its own lap count less one from stage 0 and is never lowered again, because its slot
  lies behind the pointer and is not reached for most of a lap. An assertion checks that no re-placement is in stage 3
  at distance zero.
* An entry in stage 3 whose slot is the next to be taken, and which is not behind, holds the take for that cycle. The
  take then falls at the entry's commit at the earliest, and the entry joins the list. No other take waits for it.

An entry that is behind, with its due slot at or before the pointer in stage 2, goes to the next slot to be extracted,
with that slot's head from the prefetch flops, and leaves a slot late for each take in stages 2 and 3. An entry can
therefore never be pushed onto a list that has already been walked. A stream of insertions cannot hold the pointer back
for more than a cycle for each entry it adds to the list being taken, and the reservations bound that list. A take also
waits while the output queue holds an entry going round again, and a lane that stalls stops the walk once the queue is
full, so it stops extraction.

=============== ============================================ ====================================================
Take of the     Entry with ``L`` laps, ``L`` at least 1        Entry with no lap
entry's slot
=============== ============================================ ====================================================
stage 0 or 1    counted at stage 2, no effect                 counted at stage 2, the entry is behind, next slot
stage 2         own slot, 255 slots ahead, ``L - 1`` laps      behind (distance 0), next slot, one slot late
stage 3         waits for the entry, falls at its commit       waits unless the entry is behind
commit          joins the taken list, is walked and goes       joins the taken list and is released
                round again with ``L - 1`` laps
=============== ============================================ ====================================================

At most two takes fall between stage 2 and the commit, one in each of stages 2 and 3, because a take waits while an
insertion waits in stage 3 or at the commit. Two come only while the pointer lags behind wall time and takes empty
slots in consecutive cycles, as in the catch-up after a stall. The take of stage 3 then never takes the slot of an
entry that is not behind: if stage 2 took it, the entry already keeps it with a lap fewer, and if it is the next slot,
the take waits.

A deferral of one unit or more targets a slot that starts at least 64 cycles after stage 0, so without a wait its due
slot has not started in stages 2 and 3 and cannot be taken there. A commit that waits for a store can hold the stages
behind it for much longer, up to the length of a walk (243 cycles in the calendar unit run ``late_behind``). Takes wait
with it, but wall time does not, so the entry's due slot can start meanwhile. The take that falls when the wait ends,
and the next one if the pointer lags by two, then take the due slot of an entry without laps that is behind in stage 2
or 3, and it leaves one or two slots late. The walk that held it ran on after its due slot started, while the pointer
lagged, and each entry walked then adds two cycles to the bound of the Warthog-SHP interface, section Shaping, which
covers the delay.

An entry that keeps its slot after a take in stage 2 joins the new list of that slot, which the walk of the old list
also fills with re-placements. Those enter stage 0 after the take, so the entry commits ahead of all of them, and its
head comes as for any other slot, from the head read of stage 3 and the commits since it, including the commit in the
cycle of that read. An entry held for in stage 3 joins a list that can be full, whose walk then takes it like any other
entry and puts it round again. A commit can wait for a store, and stage 3 gives way for a cycle to each prefetch read.
No slot is taken while an insertion waits in either place, so the distance held does not change during the wait.

An entry that commits in the cycle of a take of its slot is taken with the list: the take uses the committed entry as
the list's head and the count from the prefetch flops plus one, or one if the slot's valid flop is clear, the take's
clear of the valid flop wins over the commit's set, and the walk reads its first entry in the next cycle, after the
store write. The prefetch flops hold two head words, the next slot's and the one after it. A take of an odd slot moves
the second into the first, and the read that refills the second lands two cycles later, which is the earliest that
the next odd slot can be taken. A take of an occupied even slot in the cycle after an empty odd one therefore finds
its head in the flops.

A core reset in mid-walk clears the stage valid flags, the slot-valid flops, the walk, the output queue, both free lists
(all 512 entries free), the pointer and its lag, the prefetch state and the count of entries in use, so an entry in
flight is discarded with the others and no entry is used twice. The same reset clears the ingress's count of
reservations, and in each lane the counts of release and deferral places in use and the reinsertion's wait. The memory test stops the stages, the walk and the pointer from its first cycle, so no take or commit
falls in it, and the core reset that must follow it clears the calendar. The rule is formed from registers that exist,
so it adds no flop, and the scan chains and the calendar's scan behaviour are unchanged.

Store. The two 256x128 store SRAMs hold 512 entries. An entry is the descriptor with the link to the next entry of its
slot in bits 107:99 and its count of whole laps in bits 127:108. Lists are pushed at the head. Each store has a free
list in flops. Extraction walks one list at a time, one entry a cycle, following links from SRAM output to SRAM address
within the cycle, and puts each entry into the output queue of three places. An insertion goes to the store that
extraction does not read in that cycle, so each store sees at most one access a cycle. In a cycle with no extraction
read, the insertion goes to the store with more free entries, to keep both stores usable. An insertion waits while only
the store being read has free entries.

Re-placement. An entry whose lap count is not zero is not handed to its lane. It enters the output queue with the walked
slot in bits 106:99, where its link was, and from the head of the queue it takes stage 0 of the insertion pipeline
ahead of the lanes. It passes the pipeline with its slot fixed and its lap count lowered by one, and is pushed onto the
new list of the same slot, which the pointer reaches again exactly 256 slots later. An entry with ``L`` laps is
therefore extracted at slot ``pointer + a`` and never on an earlier pass. A re-placement cannot lose its slot in the
pipeline, because its slot lies behind the pointer until the pointer has gone round, and an insertion that keeps its
slot after a take joins the same new list as the re-placements, as in Taking a list. Its path through the calendar is:

=========== ======================================================================================================
Cycle       Work
=========== ======================================================================================================
walk        the entry is read from its store, and the entry is freed
queue       SRAM data enters the output queue, with the walked slot
stage 0     the queue's head is taken ahead of the lanes, lap count less one
stage 1     fields registered, no due time is formed
stage 2     slot distance from the pointer as it stands, ``slot - pointer`` modulo 256
stage 3     head read of the slot (the heads SRAM's read port)
commit      heads write and store write of the entry into a free entry of the store not being walked
=========== ======================================================================================================

A re-placement takes the same pipeline slot, head read and store write as an insertion, so a walk of ``n`` entries with
laps costs ``n`` insertion slots that the lanes cannot use, and the walk runs at one entry a cycle while the pipeline
accepts one. The pipeline gives way for one cycle to each prefetch read (one in two slots). While only one store has a
free entry ready, a commit waits in every cycle in which the walk reads, unless the walk's address is already known and
lies in the other store. The wait ends when the walk stops, at the end of its list or with the output queue full, or
when an entry of the other store is freed. The walk takes one to two cycles an entry. A walk of 64 entries of one lane,
each with laps, takes 64 to 128 cycles and holds the new descriptors of every lane back by as many insertion slots. No
slot is taken while the output queue holds an entry going round again, so a re-placement reaches its commit long before
its slot comes round again, even behind a lane that stalls. The store never blocks a re-placement: every entry in flight
holds a reservation, and the 512 reservations match the 512 entries, so a free entry exists for each entry in the
pipeline, and the walk stops when the output queue is full, which leaves both stores to the commit.

A reinsertion waits for a release place. New descriptors come first, but after 64 cycles of waiting (16 while the
output queue waits for its lane) a reinsertion stops its lane's issue, the decisions in flight complete, egress drains the lane's release queue and the reinsertion
enters, so the wheel always drains while egress takes releases.

Lap count. The longest deferral is the largest debt at the lowest rate. 512 descriptors of 16,383 bytes owe
536,838,144 tokens, and at one token a unit their delay is as many units, just under 2^29. With a lag of at most 255
slots and the phase, ``a`` is at most 268,419,327 slots, which is 1,048,512 laps, inside 20 bits. Since the lap count is
exact and a lap is exactly 256 slots, a deferral is late only by the pointer's lag and its place in its last walk, and
no rounding accumulates over laps. This holds also for an entry whose slot is taken while it is in the pipeline: it
keeps its slot with one lap fewer or joins the taken list, as in Taking a list. Only an entry with no lap can leave a
slot late that way.

Earlier, the calendar handed every entry back to its lane at each pass and the lane sent it again with the remaining
delay, which needed 30 bits in each entry and 5,120 flops beside the stores. Synthesis of the partition gives the cost
of the three forms:

=============================== =========== =========== ==================
Synthesis of ``shp_pipe``       Cells       Registers   Area, with SRAMs
=============================== =========== =========== ==================
Frozen RTL, rounded delay       69,282      17,073      18,754 um2
Exact remaining delay           90,130      22,439      21,659 um2
Lap count in the entry          65,596      16,568      18,493 um2
=============================== =========== =========== ==================

The cell counts include the 11 SRAMs, and the last row is the synthesis of run 35. The outline was derived from the first synthesis (11,443 um2 of cells, see
Floorplan). The entry is freed when the walk reads it, and its data enters the output queue in the next cycle without
fail, because the walk reads only when that queue has room.

Release
~~~~~~~

Each lane's release queue of six places (see Lane) passes its head into a queue of two entries for that lane in
``shp_release``. An arbiter takes one descriptor a cycle from those queues into a stage of two entries, from which the
output register loads. It serves first the lanes whose new queue holds three or more descriptors (a flag registered
from the lanes' counts), and ahead of them a lane passed over by 16 grants, each group round robin. A lane whose
descriptors all conform is therefore not held to a quarter of the port while other lanes' due backlog waits. The tenant's over-limit bit is read as the output register loads and
returned as bit 100. Each release sends one charge of
its tenant and length, and a release waits while the charge register is full. The 1,024 over-limit bits are set and
cleared by the top's updates and cleared by a core reset.

Latency
~~~~~~~

A conforming descriptor without contention passes the input register, the ingress steering, the lane's new queue, a
wait of up to one cycle for the lane's issue phase, issue, read, multiply, refill, decide, the release queue and the
arbiter into the output register. Each step takes one cycle, and the design merges the steps that fit in one, so the
path must stay at 12 cycles or less. The figure is measured by the testbench, cycle by cycle from the input transfer to
the release transfer.

Throughput
~~~~~~~~~~

Every descriptor needs one decision and, at its release, a release place in its lane and one cycle of the release
port. A deferred descriptor also needs one insertion. At 992 descriptors in 1,000 cycles with a share ``c`` of them
conforming, the lanes need 0.992 decisions a cycle against 1.996, the calendar needs ``0.992 (1 - c)`` insertions
against 0.996 (see Slot width), and the release port needs 0.992 against 1. With every descriptor deferred the
calendar is the limit. Otherwise the release port must find a descriptor in nearly every cycle, and a lane whose
descriptors conform needs its share of the port at once, however much due backlog the other lanes hold.

The figure holds while the share of conforming descriptors is steady over a few hundred cycles. When the share rises
after a spell of deferral, the descriptors that fall due need the port as well as the new conforming ones, and together
they need more than one release a cycle until the due backlog is gone. The design then gives up input cycles rather
than hold the due descriptors for as long as the conforming spell lasts, which for a spell that does not end would
never release them: from 64 cycles of waiting (16 in the calendar's output) each due descriptor stops its lane's issue
until it enters its release queue, so ``desc_ready`` falls for about one cycle for each, and a pipe carries less over
that time. With the share alternating between none and all in spells of 256 cycles or less a pipe carries at least
992 descriptors in 1,000 cycles; in spells of 384 to 4,096 cycles it carries 937 to 991, and as few as 589 in the
worst 1,000 cycles (verification document, section Throughput).

Releases reach the port unevenly. The descriptors deferred into one slot become due together and the walk hands them
out at up to one a cycle, while the conforming ones come from the decisions, and a lane may briefly receive more than
its quarter of the descriptors when the tunnels come in random order. The release port cannot run ahead of the input,
so any cycle in which ``desc_ready`` is low for want of room is lost for good. Three rules keep that room:

* New descriptors come first in a lane's release queue (see Reinsertion), so a due backlog waits in the calendar, whose
  walk stops behind a lane that cannot take its reinsertion, and holds up no decision. The port keeps working through
  that backlog in the cycles that the conforming descriptors leave free. A reinsertion that has waited 64 cycles stops
  its lane's issue until it enters.
* Ingress writes each descriptor straight into its lane's new queue, so a lane that waits for release or deferral room
  holds up the other lanes only once its own queue is nearly full. A lane with a quarter of the descriptors receives
  0.25 a cycle and decides up to 0.499.
* The release queue's six places hold the two decisions in flight and four released descriptors, and the queue of two
  in ``shp_release`` behind it brings a lane's places to eight.
* The release arbiter serves first a lane whose new queue holds three or more, so a lane that falls behind is drained
  before its queue reaches the five at which ``desc_ready`` falls, even when its conforming descriptors come in
  bursts or the other lanes hold the due backlog.

With every descriptor deferred, the calendar's arbiter must find a deferral waiting in nearly every cycle in which it
can take one, so the upstream queues stay full and ``desc_ready`` falls in about 0.4% of cycles, the calendar's margin.
A lane with more than its share of the descriptors uses up its deferral room first and is then served first, so it is
not held to a quarter of the insertions.

A deferred descriptor holds its reservation from the input register until its release, so the 512 reservations cover
a mean residence of 516 cycles at 992 descriptors in 1,000 cycles. A deferral of ``d`` units waits 64 ``d`` cycles and
on average half a slot, 64 cycles, from stage 0 to the take of its slot, then on average 64 cycles for the walk of its
list, which is pushed at the head. While the calendar is the limit the places ahead of it are full, and they add their
number of cycles: the input register, seven new descriptors and four deferral places a lane, and the stages between,
about 53 in all. That is a mean of about 501 cycles at ``d`` = 5, within the 516, so the figure of 992 holds for delays
of up to 5 units (320 cycles). Longer delays at full rate are limited by the reservations, as intended, and
``desc_ready`` falls. With part of the descriptors conforming, fewer reservations are held, since a conforming
descriptor hands its reservation back at its decision.

The testbench's workload run measures these loads; the figures are in the verification document, section Throughput.

With ``LANES`` = 2 and no descriptor deferred, a pipe carries at least 992 descriptors in 1,000 cycles while its
descriptors alternate between the two lanes, since each lane then decides every second cycle. Traffic spread unevenly
over two lanes is carried at the rate of the busier lane.

Top
---

================== ====================================================================================================
Unit               Function
================== ====================================================================================================
``tenant_buckets`` four charges a cycle through a pending table per bank into eight bank pipelines, refill by elapsed
                   time times rate, over-limit detection
``ovl_broadcast``  one over-limit update a cycle to all four pipes, from a pending bit per tenant
``ring_ctrl``      the top's ring node, tenant configuration, memory test control and status
``mbist_ctrl``     March C- sequencer on ``core_clk``, broadcasts commands to the 44 pipe SRAMs and the 8 top SRAMs
``spine``          pipeline registers for the charges, over-limit updates, test commands and the ring between the pipes
                   and the top logic
``reset_sync``     one for each clock domain
================== ====================================================================================================

Tenant buckets
~~~~~~~~~~~~~~

Tenant ``t`` lives in bank ``t % 8``, word ``t / 8``, in the bucket record format. A tenant is over its limit while its
tokens are negative. Charges are never refused for a tenant over its limit, and the tokens saturate at their most
negative value.

Each bank has a pending table of 8 entries of tenant and summed bytes. A charge joins its tenant's entry if there is one
and takes a free entry otherwise, so the bank's work is bounded by distinct tenants, not by charges. The bank retires
the oldest entry each cycle through a read, refill, charge and write pipeline on the two ports of its SRAM, and every
update in flight forwards to a later read of the same tenant. The write mask keeps the rate and burst when the state is
written. Every update, a retired entry, a refresh or a ring write, reports the tenant's over-limit state to the
broadcast. A refresh of the bank's next tenant falls due 32 cycles after the last one. It takes a cycle with no pending
entry, and is forced once 63 cycles have passed, so every tenant is refreshed at least every 8,192 cycles and a bank
under load retires at least 63 entries in 64 cycles. A ring write of a tenant's configuration takes a retire slot of its
bank and is ordered with the updates in flight.

The pipes' charges reach the buckets through the spine. ``chg_ready`` is a register, low while any bank's table has
fewer than 4 free entries, and the spine's skid buffers take the charges in flight.

Over-limit broadcast
~~~~~~~~~~~~~~~~~~~~

The broadcast keeps the over-limit state of every tenant as last reported. A report that differs from it sets the
tenant's pending bit and value. Each cycle the broadcast sends the next pending tenant after the last
one sent, with its current value, to all four pipes, and clears its bit. A change of a pending tenant only updates the
value. The broadcast never stalls the buckets and never loses a change.

Register ring
~~~~~~~~~~~~~

Each node holds one packet. Its ring side parses the flits on ``ring_clk``, passes on what is not its own and, for its
own request, raises a request level to the core side through a two-flop synchronizer. The core side performs the access,
holds the read data and raises an acknowledge level back. The ring side drops the request in the cycle in which it
takes the acknowledge and then sends the response, and the core side drops the acknowledge when it sees the request
fall. The core side copies the operation, address and data into its own registers when it takes the request, and they
are held steady on the ring side until then, so they cross as held data. A core reset does not clear the acknowledge
or the request's synchronizer, so the acknowledge falls only with the request, and a core reset before or during the
response cannot take an answered request for a new one. A request that is waiting or in progress at a core reset has
no acknowledge and is taken again after the reset.

Memory test
~~~~~~~~~~~

``mbist_ctrl`` runs March C- over 256 addresses with an all-zero and an all-one background: up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Each command is broadcast, with equal latency to every collar. A
collar applies it to its SRAM, compares the read data one cycle later with the expected background, and sets its sticky
fail bit on a mismatch. Commands to addresses above a memory's depth are ignored by that collar. A test takes about
2,600 cycles.

Clocks, resets and modes
------------------------

``core_clk`` runs the data path and the memory test. ``ring_clk`` runs only the ring side of the ring nodes and the
ring's spine stages. They meet only in the ring nodes, through request and acknowledge handshakes with two-flop
synchronizers and held data.

Each reset enters at the top through a two-flop synchronizer, so it is asserted and released synchronously, and is
distributed as a synchronous reset with pipeline registers. Every flop has a synchronous reset or none.

Clock gates are ICG cells behind ``clock_gate``. Their test enable is ``scan_en`` or ``test_mode``.

======================== ============ ============= =================================================
Mode                     core_clk     ring_clk      Case analysis
======================== ============ ============= =================================================
``func``                 0.833 ns     10 ns         ``scan_en`` 0, ``test_mode`` 0
``scan_shift``           10 ns        10 ns         ``scan_en`` 1, ``test_mode`` 1
``mbist``                0.833 ns     10 ns         ``scan_en`` 0, ``test_mode`` 0, memory test active
======================== ============ ============= =================================================

Scan is full, with separate chains for each clock domain, so no lockup latch is needed. The scan ports are in the RTL
with their outputs tied low until the chains are stitched.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's outline follows from its first synthesis, at a starting utilization of 63% and 1.5 times as tall as
wide. Every flop is counted as its scan twin (0.3645 um2 against 0.2916 um2), because the scan flops are in place from
the floorplan on. With C the cell area so counted and M the SRAM area, the core area is ``(C + M) / 0.63`` and its
width ``w`` follows from ``1.5 w^2 = (C + M) / 0.63``.

=============================== ===================================================================
Item                            Value
=============================== ===================================================================
SRAM area M                     8,708 um2: eight 256x64 (16.72 x 42.0 um), two 256x128 (16.72 x 84.0
                                um), one 128x64 register file (8.36 x 33.6 um)
Cell area C                     11,443 um2 (68,988 cells)
Core                            146.0 x 219.0 um
Die                             148.608 x 222.480 um
=============================== ===================================================================

The die adds a margin of 1.08 um (four rows) on each side. Its width is rounded up to 0.432 um and its height to
2.16 um, so that the M3 and M5 tracks and the rows keep one grid when the partition is placed at the top. The outline
is frozen at RTL freeze by setting the die size in the partition's flow settings.

The lane SRAMs stand in two columns on the east and west edges, two lanes a column, with their pins facing the core
(the west column mirrored). Each lane's two SRAMs abut, one lane flush with the north core edge and the other with the
south, which leaves a channel at mid-height. The two store SRAMs abut back to back at the centre of the southern half
with their pins facing outward, and the slot heads SRAM stands beside them. Macros abut, sit flush with the core edge
or stand at least 14 um apart, so that no short row loses its taps. The descriptor pins are on the north edge and all
other pins on the south edge.

Top outline
~~~~~~~~~~~

The top's height is the partition's height, a spine of at least 12.96 um under the partitions, a strip of rows 3.24 um
tall over them for the descriptor port buffers, and the two margins, rounded up to 2.16 um. Its width is three times
its height. The four partitions with their 2.16 um plain channels take 598.6 um, and the centre column gets the rest.
The column must hold the top's own logic (10,111 um2 with scan flops) and the eight tenant SRAMs (2,247 um2) at 63% or
less, which needs 81.1 um. The result is a die of 725.760 x 241.920 um with a centre column 124.848 um wide and a spine
14.04 um tall. Partitions 2 and 3 are mirrored, so that the spine pins of every partition face the centre column.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so each budget is the top's budget plus what the top spends
between its pin and the partition's pin.

================================== ============= ====================================================================
Partition ports                    Outside       Derivation
================================== ============= ====================================================================
``desc_*`` in and out              350 ps        the top's 330 ps, plus its port buffer and a few um of wire, since
                                                 the partition's pins lie straight under the top's (20 ps)
``rel_valid``, ``rel_data`` out    395 ps        the top's 375 ps, plus the port buffer and the crossing of the
                                                 spine (20 ps)
``rel_ready`` in                   465 ps        the top's 375 ps, plus the port buffer and two hold buffers that
                                                 the partition's hold time at the fast corner needs (85 ps on the
                                                 routed top, flat timing of the first routed pass)
``chg_*``, ``ovl_*``, ``bist_*``   500 ps        the spine's segment of up to 260 um with repeaters, to its first
                                                 register. The partition keeps 833 - 25 - 500 = 308 ps for its port
                                                 register and the wire to its pin
``ring_in_*``, ``ring_out_*``      5 ns          half of ``ring_clk``, as at the top
``core_rst_n``, ``scan_en``,       417 ps        half of ``core_clk`` (5 ns in scan shift)
``test_mode``, core scan chains
``ring_rst_n``, ring scan chain    5 ns          half of ``ring_clk``
================================== ============= ====================================================================

The 20 ps and 500 ps allowances are reasoned. The 85 ps of ``rel_ready`` was measured on the first routed top.

Power
-----

Signals use M2 to M6 in the partition and M2 to M7 at the top, with M1 left to the cells. M8 and M9 carry power only.
The requirement of 3% static drop at 1.25 times the power-virus power is 2.4% at the virus power itself, because static
drop is linear in current. It is shared as 1.4% for the top, from the bumps to the partition pins and the top's cells,
and 1.0% inside the partition. The partition's straps compete with its signals for M5 and M6, while the top's M8 and M9
carry power only and can be made as wide as the drop needs. Sign-off takes its sources at the bumps, at several points
over each bump's pad. The SRAMs' Liberty is typical only, so every power and drop figure that rests on it is an
estimate.

The partition's grid has M1 and M2 rails, M5 straps every 5.4 um (2.7 um over the lane columns), M6 straps every
5.4 um, and M7 straps every 10.8 um for each net, which are its supply pins. The top has the same rails, M5 and M6
straps, M7 straps every 3.6 um for each net over its own logic, and an M8 and M9 mesh over the whole die, whose M9 straps are the top's supply pins. The dense
M7 serves the centre column, whose tenant SRAM stacks stand on bumps of one net and 50 um from the nearest bumps of
the other. The mesh alternates VDD
and VSS straps 2 um wide with 1 um gaps, which is the widest strap and the smallest gap that the design rules allow
on those layers. Each bump pad (25 um) therefore lands on three or four straps of its own net.

Sign-off's solver feeds a hardened partition at the centre of each of its supply pin shapes. The partition's M7 pin
straps run its full height and each is split into four pin shapes, centred on a grid of the mesh's pair pitch (6 um)
from the core's middle, VSS 3 um above VDD. The top centres an M8 strap of each net on that grid, so every shape
centre lies under a strap of its own net, and the partition's current enters the mesh at four heights, as it does
through the straps themselves. With one shape a strap, the whole current entered at mid-height and the top read its
worst drop at the partitions' pin centres.

Clock buffers keep two free sites on each side after the clock tree is built. They draw the most current of any cell,
and the tree packs them beside the SRAMs' clock pins.

Each tenant SRAM draws about 6.6 mW in a column 8.4 um wide. It gets M5 straps every 1.08 um, M6 straps every
2.16 um and M7 straps every 2.4 um of its own, clear of the signal pins along its inner edge.
