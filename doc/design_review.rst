Warthog-SHP design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Each
fault below was shown by a failing case. The fixes are part of the Warthog-SHP specification, and each entry names the
test or run that covers it. Later changes to the architecture were reviewed the same way, and their findings follow in
the tables after it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane forwarding covered only the previous decision. A word decided at edges 0 and 4 with another word at edge 2
       reads a stale record at edge 4, and its write-back erases the first charge.
     - serious
     - Every decision between read and write-back forwards by endpoint, newest first.
     - lane unit test (one and two decisions apart); testbench run ``forwarding``
   * - R2
     - A tenant bank took one charge a cycle from distinct tenants. Pipe N on tenant 8N+3 puts four tenants of bank 3
       in every cycle and falls to 250 releases in 1,000 cycles.
     - serious
     - A pending table per bank merges charges by tenant, so a bank's work follows distinct tenants.
     - tenant bucket unit test; testbench run ``tenants`` prints the release rate
   * - R3
     - Tenant bank forwarding covered only consecutive cycles. Tenant 9 at cycle 100, 17 at 101 and 9 at 102 loses the
       first charge.
     - serious
     - Every update between read and write forwards to a later read of the same tenant.
     - tenant bucket unit test; testbench run ``tenants`` reads buckets through the ring
   * - R4
     - The slot heads SRAM had too few ports, and back-to-back insertions into one slot orphaned an entry.
     - serious
     - Recent head writes are forwarded from flops, the next due word is prefetched, and the slot width is derived
       from the read-port budget (128 cycles).
     - calendar unit test (back-to-back insertions, insertion rate); testbench run ``workload``
   * - R5
     - The over-limit broadcast fell behind when four tenants flipped on every charge.
     - moderate
     - A pending bit and value per tenant, one round-robin update a cycle with the current value.
     - broadcast unit test; testbench run ``tenants``
   * - R6
     - The last-update stamp wrapped unseen for an idle endpoint.
     - serious
     - A refresh of one endpoint in every 512 decision slots, and of one tenant every 16 cycles in each bank.
     - lane unit test run past one wrap of the stamp
   * - R7
     - A per-tunnel ordering rule capped a deferred tunnel at a fraction of its rate.
     - serious
     - Order across a deferral is free and stated in the interface document. Debt accounting charges each descriptor
       once.
     - testbench run ``shaping`` (one tunnel at 100 Gb/s)
   * - R8
     - Slot positions followed wall time while extraction lagged, so a descriptor could leave 13 us early.
     - serious
     - Slot positions count from the extraction pointer, and no slot is extracted before its start.
     - calendar unit test (stall of 640 cycles); testbench run ``stall``
   * - R9
     - A core reset left the tenant buckets out of step with the pipes' over-limit bits.
     - moderate
     - The core reset sweeps the tenant buckets as well and clears the pipes' bits.
     - testbench run ``core_reset``
   * - R10
     - The memory test could start under traffic and left every rate at zero.
     - moderate
     - The test stops every port from its first cycle. A core reset and a full configuration must follow.
     - testbench run ``bist``
   * - R11
     - Tunnels aliased below four lanes.
     - moderate
     - A pipe serves tunnels below 512 x ``LANES`` and drops and counts a higher one.
     - ingress unit test at three lanes; testbench sends tunnel 2,047
   * - R12
     - The top's share of the drop looked out of reach with stock straps.
     - serious
     - The split stays at 1.4% for the top and 1.0% for the partition. Sign-off feeds the grid at the bumps, and a
       grid-only drop run sizes the top's mesh before the outline is frozen.
     - grid-only drop run, then sign-off's ir at both levels (runs 31 and 32 and the release runs)
   * - R13
     - The refill multiply did not fit one stage.
     - serious
     - Elapsed time in the read stage, a carry-save stage and a final add.
     - placed timing at the slow corner
   * - R14
     - The lane SRAM columns were taller than the partition.
     - moderate
     - Each lane's two SRAMs abut, one lane flush with each of the north and south edges.
     - floorplan check; sign-off's placement
   * - R15
     - The platform's SRAM models could not serve.
     - moderate
     - The project's own behavioural models of the three macros.
     - testbench on RTL and netlists; memory test of every SRAM in sign-off's netlist simulation (runs 31 and 32
       and the release runs)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A one-bit lap mark made an old slot list valid again two laps later. Slot 10 used in lap 0 and empty in lap 1
       looks valid in lap 2, and its entries are extracted twice.
     - serious
     - 256 slot-valid flops, set by an insertion and cleared when extraction takes the list.
     - calendar unit test (slot used, skipped, then passed again)
   * - C2
     - Charged new descriptors in the lanes could find the calendar full and block the lanes that reinsertions need.
     - serious
     - A new descriptor takes one of 512 reservations before it enters a lane.
     - ingress unit test; testbench run ``fill``
   * - C3
     - 32 bits of endpoint state could not hold both a debt of 512 long packets and a stamp that outlives the refresh
       round.
     - serious
     - One endpoint a word with a 30-bit token count and a 14-bit stamp, and a faster refresh.
     - lane unit test (nine descriptors of 16,383 bytes on one tunnel)
   * - C4
     - An absolute due time in 20 bits wrapped for long deferrals, and the descriptor was released early.
     - serious
     - A descriptor carries only its remaining delay beyond its slot, as a float rounded up, so nothing wraps.
     - calendar unit test (delays beyond the horizon); testbench run ``fill``
   * - C5
     - A ring write of a tunnel's configuration was lost. The next decision on that endpoint took forwarded tokens but
       its own stale rate and burst, and wrote the stale word back over the new configuration, because the lane SRAM
       has no write mask.
     - serious
     - The whole record is forwarded, rate and burst included.
     - lane unit test (decisions one and two slots after a ring write, and a refresh after it)
   * - C6
     - An insertion between its head read and head write could push onto a list that extraction had just taken. The
       entry was orphaned and its list later walked again with reused entries.
     - serious
     - An insertion whose slot was taken after its head read goes to the next slot, with that slot's head from the
       prefetch flops.
     - calendar unit test (insertions into the next slot while a walk overruns)
   * - C7
     - The extraction pointer's lag was known only modulo the 20-bit time base. After a stall of 600,000 cycles the
       calendar either froze for 374 us or released a deferral 454,000 cycles early.
     - serious
     - A saturating lag count, and every insertion to the last slot with its whole delay while the lag is 256 slots
       or more.
     - calendar unit test (stall longer than a lap)
   * - C8
     - After a ring reset, the answer of an old access still waiting for the sweep could be paired with a new request.
     - serious
     - An access whose request falls is completed without an acknowledge, and the ring side waits for the old
       acknowledge to fall.
     - ring unit test (ring resets during accesses, each followed by a request)
   * - C9
     - The stated lateness bound of one slot plus 1/4096 of the delay could not hold: the table was long by up to
       1/2,052, a first insertion could land two slots late, and each lap adds the reinsertion time.
     - moderate
     - The reciprocal table at 2^21, and a bound of two slots, 1/4096 of the delay and 100 cycles a lap.
     - lane unit test (every delay against the exact bound); testbench run ``stall`` (one-sided check)
   * - C10
     - With no rule for store steering in cycles without extraction, one store filled and insertions stalled. A
       simulation gave 980 releases in 1,000 cycles.
     - moderate
     - Without an extraction read, an insertion goes to the store with more free entries.
     - calendar unit test (insertion rate); testbench run ``workload``
   * - C11
     - The tenant refresh took every 16th cycle of a bank, so one new tenant of a bank a cycle held a pipe to 937
       releases in 1,000 cycles.
     - moderate
     - Refresh in idle cycles, and at least once in 64 cycles.
     - tenant bucket unit test (one new tenant of a bank every cycle)
   * - C12
     - A ring write that refilled an over-limit tenant sent no update, so every pipe flagged the tenant for good.
     - moderate
     - Every bucket update reports the tenant's state, and the broadcast sends it where it differs from the last one
       sent.
     - tenant bucket unit test (configuration write of an over-limit tenant)
   * - C13
     - The ring lost a request sent in the first cycle after its reset, because the reset reaches the nodes a few
       cycles later.
     - moderate
     - The interface states that the ring takes a request from the eighth cycle after the reset.
     - ring unit test; testbench run ``ring_reset``
   * - C14
     - The latency count left out the lane's phase wait and write stage, so 13 cycles looked possible.
     - moderate
     - The path is written cycle by cycle, and the figure is measured.
     - testbench run ``latency``
   * - C15
     - The interface promised no valid drop except at a reset, but the memory test drops a pending release.
     - minor
     - The interface names the memory test as an exception.
     - testbench run ``bist``
   * - C16
     - Access times, the over-limit flag's age, the refill rounding and the order of a tenant configuration write
       against charges were not stated.
     - minor
     - Each is stated in the interface document.
     - testbench runs ``tenants`` and ``core_reset``
   * - C17
     - The throughput figure holds only for short delays, because every deferred descriptor holds a reservation.
     - minor
     - The specification states that 992 holds for delays of up to 5 units.
     - testbench run ``workload`` (delays of one or two units)

Review of the exact remaining delay
-----------------------------------

The calendar's remaining delay changed after the RTL freeze from a 16-bit float, rounded up at every lap, to an exact
30-bit value, of which the store entry keeps 20 bits and 5,120 flops beside the stores keep 10. The changed plan was
reviewed from the requirements, the plan and the Warthog-SHP specification and interface alone, without the RTL.
The largest debt at the lowest rate, the pointer's lag, an egress stall, a commit in the cycle of a take, reset, the
memory test, scan, throughput and the new paths' timing were worked through and passed. The faults:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The frozen core of 32,265 um2 holds 11,619 um2 of cells at 63%. The flops take the cells from 11,468 to
       14,764 um2, a starting utilization of 73% against the requirement's 63%, and the partition from 69,282 to
       90,130 synthesized cells.
     - serious
     - Open. The outline is a locked goal and stays. A store entry of 20 bits can hold the count of whole laps if an
       entry is placed in its target slot modulo 256 and put back into the same slot, with one lap fewer, each time
       that slot is extracted, since a lap is then exactly 256 slots. That needs the lag counted exactly for first
       insertions and a re-placement path in the calendar, and was not built.
     - floorplan check (starting utilization), listed as a miss
   * - D2
     - A re-deferral is measured from its reinsertion, so each lap costs the time from the slot's start to the
       reinsertion, rounded up to a unit. An entry deep in a walk of 64 entries of one lane pays 128 cycles a lap,
       against the bound's 100.
     - moderate
     - The interface states that the per-lap term holds for a descriptor with no other entry ahead of it in its slot
       and its lane, and what each entry ahead adds.
     - calendar unit run ``+long_deferral`` (one entry a slot); the contended case is not run
   * - D3
     - If the walk could hold between an entry's read and its hand-off, a commit could reuse the freed entry and
       overwrite its high bits before they leave.
     - moderate
     - The walk reads only when the output queue has room, so the entry's data and high bits enter the queue in the
       cycle after the read, the same edge at which a reusing commit writes. The specification states it.
     - calendar unit test (every remaining delay checked exactly under random traffic)
   * - D4
     - A reinserted entry still holds its link in bits 107:99 when it is released.
     - minor
     - The release takes only bits 98:0 and the deferred flag, so bits 127:101 leave as zero. The specification
       states it.
     - every testbench run (reserved release bits checked on each release)
   * - D5
     - Power, drop and the clock tree were not estimated again for 5,366 more flops a partition.
     - minor
     - Sign-off's power and drop at the power virus and the clock insertion and skew are taken again on the rebuilt
       layouts.
     - sign-off ``power`` and ``ir``; flat timing with the clock targets
   * - D6
     - The outline table and the calendar's cost table give different synthesis figures for the rounded design.
     - minor
     - Both give the figures of the synthesis that froze the outline, with the run named.
     - Not applied. The outline table gives run 13 (68,988 cells), and the calendar's cost table gives 69,282 cells
       for the frozen RTL from a synthesis that the run table does not record.
   * - D7
     - No run of the top's testbench reaches a remaining delay of 2^20 units or more, so a fault in the high bits
       shows only inside the calendar.
     - minor
     - The calendar unit bench checks every remaining delay exactly, with cases that borrow from the high bits.
       Mutants in the high bits may survive the top's testbench.
     - calendar unit test and run ``+long_deferral``


Review of the lap count
-----------------------

The exact remaining delay was replaced by a count of whole laps in the store entry. An entry is placed in its target
slot modulo 256, and each time that slot is extracted an entry with laps left is put back into the same slot with one
lap fewer. The changed calendar was reviewed from the requirements and the Warthog-SHP specification and interface
alone, without the RTL. The largest debt at the lowest rate, a full slot, the pointer's lag, an egress stall, a reset in
the middle of a walk, the memory test, scan, throughput and the timing of the new paths were worked through. The
faults:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The lag gate was stated for first insertions only. A descriptor deferred while the pointer lags by more than
       16,381 slots, at the largest delay, has a distance of 2^28 slots or more, and its lap count wraps, so it
       leaves up to 2^20 laps early.
     - moderate
     - Every insertion from a lane, deferrals included, waits in the arbiter while the lag is 256 slots or more, and
       its distance is taken from the pointer at that stage. The specification states the lap count's range from
       that lag.
     - calendar unit run with the pointer held back by a stalled output; a simulation assertion on the lap count's
       width in every unit and testbench run
   * - E2
     - A take between the slot computation and the head read leaves the distance one slot long. An entry 256 slots
       out lands in the slot just taken and waits a lap too many.
     - moderate
     - Each take after the slot is formed lowers the distance held for the head read, and an entry whose slot is
       taken before its head read goes to the next slot to be extracted.
     - calendar unit run of distances of 255, 256 and 257 slots started at every cycle of a slot
   * - E3
     - The cost of the lap count was not given, so the area claim could not be checked.
     - minor
     - The cost table gives its synthesis, with the run named.
     - synthesis of run 35
   * - E4
     - The distance formula left open whether the pointer's lag and the slot phase are sampled in one cycle. Read
       apart, a first insertion can land one slot long.
     - minor
     - Lag and phase are registered together at the arbiter, and the bound of 256 cycles after the due time is
       checked on every release.
     - calendar unit tests (release against the bound for every entry); testbench run ``stall``
   * - E5
     - The slot count must hold 512 entries in one slot, which needs 10 bits, not 9.
     - minor
     - The slot head keeps a 10-bit count. The specification states it.
     - calendar unit run of 64 entries in one slot; testbench run ``fill``
   * - E6
     - The re-placement's commit waits on store room, which the walk changes in the same cycle. Computed in that
       cycle, it forms a loop between the walk and the commit.
     - minor
     - The walk's read decision is formed from registers only, the output queue's room among them, so the commit
       picks its store after that decision without a loop.
     - sign-off timing (``slack``) of the partition
   * - E7
     - The memory test uses the store SRAMs. A re-placement in flight at its start would write into a store under
       test.
     - minor
     - The memory test stops the arbiter, the pipeline, the walk and the takes in its first cycle, and a core reset
       follows it.
     - testbench run ``bist``
   * - E8
     - An entry going round again waits in the output queue behind a due descriptor of a stalled lane. While the
       pointer passes empty slots for a whole lap, its slot is taken a second time, and it comes out a lap late.
     - moderate
     - No take while the output queue holds an entry, so a stalled lane stops extraction, as the interface states
       for egress stalls.
     - calendar unit run with a lane's output held for more than a lap
   * - E9
     - Text left from the exact remaining delay: re-deferral, the second decision, the unit table, the sizes table and
       the count of entries holding a descriptor.
     - minor
     - The specification and interface were brought in line with the lap count.
     - read again after the change

The exact remaining delay's findings are settled as follows. D1 is closed: the lap count takes the partition back to
65,596 synthesized cells, and the floorplan check reads the starting utilization of run 35 within its window. D2 is
closed, because a lap no longer goes through a lane. An entry pays its place in a walk once, in its last lap, and the
interface states two cycles for each entry ahead of it. D3 is closed with the high bits. D6 stands as a record of the
frozen RTL's figure, since the synthesis behind the 69,282 cells is not in the run table, and the new row of the cost
table names run 35. D7 is narrowed: the testbench's ``long_deferral`` run reaches 3.1 laps, so re-placement is
exercised at the top, but lap counts above 3 are checked only by the calendar's unit bench, whose longest case is
2^25 units.


Review of the take race
-----------------------

The calendar was changed so that an entry with laps whose slot is taken while it is in the insertion pipeline keeps its
slot with one lap fewer, or joins the list at its commit. The changed specification, section Calendar, was reviewed
against the requirements and the Warthog-SHP interface alone, without the RTL: F1 to F10 come from its first text, in
which a take in stage 3 was counted rather than held, and G1 and G2 from a second reading of the text that matches the
RTL, whose report ended after G2. Each finding was then settled against
the RTL with a run of the calendar unit bench, on the RTL that carries the change: confirmed by a run that fails,
refuted by a run that passes in exactly the case described, or shown unreachable by an argument and a run. Where the
fault was in the text, the specification was corrected from the RTL. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A deferral offered while a walk of entries with laps holds stage 0 is timed from the cycle the arbiter takes it,
       not from its lane's decision, so the wait comes on top of the slot rounding. Confirmed: behind a walk of 126
       entries, a deferral of 2 units offered 3 or 4 cycles after the take waits 126 cycles at the arbiter and
       leaves 259 cycles after its due time, against 257. The case as reported, behind 64 entries, leaves 131 to 195
       cycles after it. The due time is taken as the start of the unit of the offer plus the delay, since the lane
       decided in that unit or before, and the lane's own cycles after the reinsertion are not in the unit bench.
     - moderate
     - The interface's bound counts the wait behind re-placements, a cycle for each entry going round again that the
       arbiter takes while the deferral waits there. The RTL is unchanged.
     - calendar unit run ``replace_wait``
   * - F2
     - The distance read as the lag plus the rounded delay and phase is one slot long against the first slot at or
       after ``t + 64 d``. Refuted for the RTL, which computes ``lag + ceil((phi + 64 d) / 128) - 1``. At lag 0 every
       phase of a slot against delays of 1 to 4 units is placed in the first slot at or after its due time.
     - minor
     - The specification defines the lag (slots started and not taken) and gives the formula.
     - calendar unit run ``phase_sweep``
   * - F3
     - Stage 2 could subtract takes twice or take the lag and the phase from different cycles. Refuted for the RTL,
       which registers lag and phase together in the stage-0 cycle and subtracts only the takes of that cycle and of
       the cycle the entry leaves stage 1. 244 insertions saw takes in both, 12 of them at phase 126 or 127, and each
       was placed exactly and none left before its due time.
     - minor
     - The specification names the stage-0 cycle as ``t`` and says which takes are subtracted.
     - calendar unit run ``catchup_phase``
   * - F4
     - The text left open where the stage-2 take lowers the lap count. Refuted for the RTL: stage 3 forms the laps
       from the distance less every take from stage 0 to stage 2, so 16 entries at one lap and 32 at two or three
       whose slot was taken in stage 2 kept it with one lap fewer and left on the walk of their due slot.
     - minor
     - The specification says where the laps are formed and that re-placements never borrow.
     - calendar unit run ``stage2_take``
   * - F5
     - A commit in the cycle its slot is taken needs a bypass that was not specified. Refuted for the RTL: the take
       uses the committed entry as head with the count plus one, or one for an empty slot, its clear of the valid
       flop wins, and the walk reads in the next cycle. 12 entries with laps joined an empty slot and 42 an occupied
       one in that cycle, and every entry came back.
     - minor
     - The specification states the bypass.
     - calendar unit run ``commit_take``
   * - F6
     - The rows of an entry without laps that leaves late were held to be unreachable. Refuted: a commit that waits for
       a store through a whole walk held the stages for 243 cycles, and a deferral of one unit behind it left one slot
       late in one case and two slots late in another. Both stayed within the bound, which counts the entries walked
       while the pointer lagged. The statement that such an entry leaves at most one slot late was wrong.
     - minor
     - The specification gives the case and one or two slots late.
     - calendar unit run ``late_behind``
   * - F7
     - A take of an occupied even slot in the cycle after an empty odd one could read the head word of the old slot
       pair. Refuted for the RTL: the prefetch flops hold two words, the take of the odd slot moves the second into
       the first, and its refill lands two cycles later. 64 such takes in a catch-up with the pipeline idle returned
       every entry once.
     - minor
     - The specification says what the two prefetch words give.
     - calendar unit run ``odd_even``
   * - F8
     - The list of what a core reset clears in mid-walk left out the output queue, the free lists, the pointer, the
       lag and the prefetch state. Refuted for the RTL, which clears them all. A reset with the output queue full and
       an entry going round again in it, and one with a re-placement in stage 3, left no state behind, both free
       lists at 256, no release of an old descriptor, and took an insertion in the first cycle after it.
     - minor
     - The specification lists everything the reset clears, and the ingress's reservations with it.
     - calendar unit run ``reset_queue``
   * - F9
     - A lane deferral refused while the lag is 256 slots or more could block its lane's reinsertions and stop the
       pointer. Unreachable: the lane issues a reinsertion with room in its release queue alone, without the room
       for a deferral, so the output queue drains and the takes go on. With egress held until the lag was 300 slots
       and a deferral pending in every lane, no lane insertion was taken above 256, 20 entries going round again were,
       and the calendar drained.
     - minor
     - The specification says that the wait is at the arbiter, for lane insertions only, and that re-placements pass.
     - calendar unit run ``lag_wait``; the lane bench's reinsertions with the deferral queue full
   * - F10
     - Wording. A commit does not wait one cycle but until the walk stops or the other store frees an entry (243
       cycles in ``late_behind``). The head of a slot kept after a stage-2 take includes the commit in the cycle of the
       head read. The stage-2 row's "behind already" is right for the RTL, which flags distance 0 as behind in stage 2
       before the take. The phrase "the commit of a full slot" is not in the specification.
     - minor
     - The specification was corrected where the RTL differs.
     - calendar unit run ``late_behind`` (commit wait); read again after the change
   * - G1
     - A descriptor decided by its lane during a long egress stall, at a lag of 17,187 slots, would get a distance of
       2^28 slots or more and a lap count cut to 20 bits, and leave about 2^20 laps early. Refuted for the RTL: the
       calendar's arbiter takes no lane insertion while the lag is 256 slots or more, and the distance is formed from
       the lag of the cycle in which the arbiter takes the insertion, so it stays below 2^28 slots.
     - minor
     - None needed. The specification's wait at a lag of 256 slots is at the arbiter, as F9 states it.
     - calendar unit run ``lag_wait``
   * - G2
     - A commit in the cycle in which its slot is taken has no stated rule for the head, the count and the slot-valid
       flop. The same fault as F5, found again in the text that carries the take held in stage 3.
     - minor
     - As F5.
     - calendar unit run ``commit_take``

Review of the reinsertion path
------------------------------

The lanes were changed so that a reinsertion takes no decision slot and enters its lane's release queue in any cycle
in which the decide stage does not write it, the calendar's arbiter was given a priority for lanes whose deferral room
is used up, the reservation rule of ``desc_ready`` was changed so that the 512th reservation can be taken after a pause,
and the ring node's ring side was changed to drop its request as it takes the acknowledge. The changed specification
was reviewed against the requirements and the Warthog-SHP interface alone, without the RTL, and the throughput
derivation was recomputed. Each finding was then settled against the RTL and the testbenches: the arbiter's and the
ring node's were confirmed and led to RTL changes, the others were faults of the text, which was corrected. The review
found no deadlock between release places, deferral places and reservations, and confirmed the budgets of 1.996
decisions and 0.996 insertions a cycle and the 516 cycles that the reservations cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The text did not say where a reservation is taken. Read as taken at steering behind the skid buffer, a
       descriptor waiting in the skid is counted nowhere, and with 511 in use and lane 0's new queue full, two
       descriptors enter and take reservations 512 and 513. The 513th deferral then waits at the commit for an entry
       that only a take can free, and no slot is taken while it waits. Refuted for the RTL: the reservation is taken
       as the descriptor leaves the input register for the skid.
     - minor
     - The specification's Calendar reservations section says where the reservation is taken and why an extra one
       would stop the calendar.
     - ingress unit bench (no transfer takes a 513th reservation, a full-rate stream stops at 512); testbench run
       ``fill`` with ``+last_reservation``
   * - H2
     - The urgent-first arbiter starves a light lane. With lanes 0 to 2 backlogged, the lane served least recently
       is always out of deferral room again, so the urgent group is never empty, and a single deferral of lane 3 waits
       until a refresh or ring slot happens to cost a heavy lane its issue. The wait is unbounded and adds to the
       deferral's lateness.
     - serious
     - A request passed over by 16 grants is served first, ahead of the urgent lanes, so a deferral waits at the
       arbiter for at most 19 grants. A threshold of four grants cost 3 to 4 releases in 1,000 cycles with the tunnels
       in random order.
     - calendar unit run ``urgent_first`` and the arbiter check in every calendar run; ``make throughput``
   * - H3
     - A core reset in the cycles after the core side raises its acknowledge cuts it to a pulse. The ring side can
       still take it and answer, while the core side, out of reset with the request still high, takes the answered
       request again and performs it after the sweep, so a memory test start runs twice. The ring node bench
       repeated the access in 21 of 34 resets in that window with the request dropped at the acknowledge alone.
     - serious
     - The acknowledge falls only with the request and is not cleared by a core reset, and the request's synchronizer
       has no core reset. A request without an acknowledge at the reset is still served after it.
     - ring node unit bench (a core reset at every phase from the acknowledge to the last response flit, and while a
       request waits or is in progress); testbench run ``bist`` with ``+answered_reset``
   * - H4
     - A ring reset under a configuration access that waits for the sweep would leave the core side to read the
       address and data after the ring side has cleared them. Refuted for the RTL: the core side copies the
       operation, address and data into its own registers when it takes the request.
     - minor
     - The specification's Register ring section says so.
     - testbench run ``ring_reset``; ring chain unit bench
   * - H5
     - The residence budget gave 478 cycles as if it were a bound. Newest-first lists put the entry with the longest
       wait for its slot last in its walk, 573 cycles from stage 0 at a delay of 5 units, and with the calendar as the
       limit the full queues ahead of it add their places.
     - minor
     - The specification states the budget as a mean that counts the places ahead of the calendar, about 492 cycles
       at 5 units against the 516 that the reservations cover.
     - ``make throughput`` (delays of 2 to 5 units)
   * - H6
     - Wording. The reservations text still spoke of a second decision, the stage table sent conforming descriptors
       to release from the write stage, the interface's order row said the reinsertion is decided first, the
       reinsertion queue was not defined, and the reuse of a deferral place freed by a take was not stated.
     - minor
     - Each was corrected from the RTL.
     - read again after the change

Review of the release places and the ingress path
-------------------------------------------------

Ingress was changed to write each descriptor from its input register straight into its lane's new queue of seven, in
place of the skid buffer with a single output register. A lane's release queue grew to six places, in which new
descriptors come first: a reinsertion enters only while two places stay free, and a reinsertion that has waited 64
cycles stops new issue. ``shp_release``'s queue behind each lane went from four entries to two. The changed
specification and interface were reviewed against the requirements and the plan alone, without the RTL, with a cycle
model of the plan's queues (optimistic about the calendar, which it walks at one entry a cycle with no store waits).
The review found no overflow of a new queue, release queue or reservation count, no deadlock (once issue stops, the
decisions in flight finish and egress drains the release queue), and a conforming latency of 11 cycles. Its two
findings on bounds led to RTL changes, the other two were faults of the text.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A due descriptor of an idle lane waits in the calendar's walk behind eight reinsertions of a lane whose
       release places are kept at four or more by conforming traffic. Each of them waits the full 64 cycles, and
       the calendar's output queue is held behind them, so the idle lane's descriptor is released 481 cycles after
       its due time, against 272 by the interface's bound. A descriptor due two slots later on that lane is 295
       cycles late against about 266, because the held walk lets the pointer lag.
     - serious
     - A reinsertion that has waited 16 cycles while the calendar's output queue waits for its lane (a registered
       flag) also stops new issue until it enters. The interface's bound counts a lane's new descriptors as ahead of
       a due one for up to 64 cycles, and each due descriptor of another lane ahead of it in the output queue as up
       to 16 cycles plus the time that lane needs to free a release place. In the review's model the first case
       then ended 95 cycles late.
     - lane unit bench (the hold rule in its model of the places; with the hold at 64 cycles in a copy of the RTL
       it fails at the first such issue). The failing case itself was not run on the RTL.
   * - I2
     - Tunnels spread evenly at random, those of lanes 0 and 1 conforming and the rest deferred by 5 units. Lanes 2
       and 3 always hold due reinsertions, so the round-robin release arbiter gives lanes 0 and 1 a quarter of the
       port each, exactly their arrival rate; their backlog then drifts without bound until a new queue reaches
       five and ``desc_ready`` falls. The model carried 988 in 1,000 cycles, and 976 with alternate periods of 128
       cycles in which every descriptor conforms or every one is deferred.
     - serious
     - The release arbiter serves first the lanes whose new queue holds three or more, and ahead of them a lane
       passed over by 16 grants (the calendar's arbiter, reused).
     - ``make throughput`` loads with lanes 0 and 1 conforming (5 units and 1 unit), which carried 984.4 and 986.3
       on the RTL before the fix and 998.8 after, and with alternate periods of 128 and 256 cycles, which passed
       before it too (996.4 and 997.3); the fourth load of the workload run; release unit bench (a busy lane takes at least three
       quarters of the port, every other lane is served within 19 grants)
   * - I3
     - A deferred descriptor that waits due in its lane's reinsertion queue behind conforming traffic is overtaken by
       a later descriptor of its tunnel that conforms, for up to 64 cycles. The interface's order row covered this
       only while the earlier one waits on the calendar.
     - minor
     - The row now covers an earlier descriptor that was deferred and is not yet released.
     - read again after the change
   * - I4
     - Wording. The specification said that a lane that cannot issue holds up no other lane, which is false once its
       new queue is nearly full, and did not say that a lane's count includes the write at the same edge or that a
       core reset clears the lane's place counts and the reinsertion's wait. The plan still gives reinsertions
       priority over new descriptors and ties ``desc_ready`` to the target queue alone.
     - minor
     - The specification's Ingress, Lane and Calendar sections were corrected, and they supersede the plan on these
       points.
     - ingress unit bench (``desc_ready`` against the whole rule in every cycle)
