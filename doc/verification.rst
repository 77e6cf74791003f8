Warthog-SHP verification
========================

The design is verified by unit testbenches of the hardest units, by one self-checking testbench of the whole top
(``tb/shp_tb.sv``), and by the sign-off command's function checks: the bench on the RTL, line and branch coverage,
mutants, and the same runs on the synthesized and final netlists. The reference model (``model/shp_model.py``) and
the bench's own arithmetic both come from the specification.

Unit testbenches
----------------

``tb/unit/run_units.py`` builds and runs ten unit testbenches in Verilator: calendar (twenty runs), ingress, lane
(two seeds, including a run past one wrap of the time base), memory test controller with a planted fault, over-limit
broadcast, release, ring node (two runs), ring nodes (two seeds), spine and tenant buckets (two seeds and
``ring_pace``). The calendar's long deferral run takes about 60 seconds, and its other runs a few seconds each after
the build. On commit ``e7508b3``, with a lane's new queue of seven places and release queue of six, ``make unit``
failed to build the ingress and lane benches, whose ports ``lane_ready`` and ``new_ready`` had gone, and passed the
other eight. With the benches brought to the new rules it passed every bench in 1 minute 25 seconds, not pinned to
cores. The top testbench, the throughput runs and sign-off were not run on that revision.

A run that fails on the frozen RTL can be listed in the script as a known miss. It is reported as ``KNOWN MISS`` with
the errors from its log and does not fail the unit run. If it passes, the unit run fails, so the listing must be
removed together with the fix. No run is listed at present. The ring node's ``from_acknowledge`` was listed until the
ring node kept its acknowledge through a core reset (see the ring node bench below). ``replace_wait``, for finding F1
of the Warthog-SHP design review, section Review of the take race, was listed until the interface's bound counted the
wait behind re-placements (see The wait behind re-placements below). Until the calendar kept a raced entry's slot,
four calendar runs were listed: ``exact_race``, ``take_race``, ``forced_lag`` and the default run, each for the late
placement described at the end of this section.

The calendar bench follows every descriptor through the lap count of the Warthog-SHP specification, section Calendar.
Its first placement must go to the expected slot with the expected lap count, each re-placement must keep the slot and
lose one lap, and each walk must hand out only entries that are due or carry exactly the laps left to their target.
Every extraction must come once, to the right lane with its body unchanged and no lap left, on the walk it was placed
for, never before the start of its due slot, and within the bound of the Warthog-SHP interface, section Shaping. The
bound counts the slot-rounded due time, 256 cycles, 1/4096 of the delay, two cycles for each entry walked since that
slot started, one cycle for each insertion since then that could hold a take, and each cycle in which a stalled lane
held the output queue. It times an entry from the cycle in which the arbiter takes it, so the interface's cycle for
each entry going round again taken ahead of a waiting deferral falls outside this check, and only ``replace_wait``,
which times a deferral from its offer, counts it. The calendar's lag must equal the slots started less the slots
taken, up to 65,535. While the lag is 256 slots or more, no lane may be offered an insertion, and below that an
insertion offered while stage 1, 2 or 3 is empty must be taken in that cycle, unless an entry going round again comes
first. Every commit into the next slot to be extracted must take that slot's head from the prefetch flops, and
every other commit from the SRAM word, the last commit or the held copy. This check reads the calendar's choice of
source, because the two sources hold the same head at every commit.

Every lane insertion of every run is also checked against the arbiter of the Warthog-SHP specification, section
Calendar. For each offering lane the bench counts the grants to other lanes, from ``ins_valid`` and ``ins_ready``
alone. The count moves only in a cycle in which a lane is taken, and returns to zero when the lane is taken or offers
nothing in such a cycle. A lane passed over by 16 grants is aged. No lane may be taken while another offering lane is
aged, or, while none is aged, while another offering lane has ``ins_urgent`` high. The lane taken must be the first
candidate after the last lane taken, the candidates being the aged offering lanes, else the urgent ones, else every
offering lane. No offering lane may be passed over by more than 19 grants. ``ins_urgent`` is low in every run but
``urgent_first`` and ``aged_lanes``.

The bench also follows every entry of the two stores. A walked descriptor must come from the entry it was written to,
and no entry may be written while it holds one. Each store's free count must equal 256 less the entries written to it
and not yet walked. A walked entry counts as free from the cycle after its data arrives, two cycles after the read,
as the free list takes it back. A commit in a cycle without an extraction read, with both stores holding a ready
entry, must go to the store with more free entries as counted, or to either on a tie. The runs:

================== ================================================================================================
Run                Case
================== ================================================================================================
default            random traffic, delays from 0 to 4 laps around whole laps, the lanes' longest delay through placement
                   and two or three passes, a stall of 4,688 slots and the catch-up
``long_deferral``  ten descriptors in an idle calendar, followed through every lap (table below)
``one_slot``       64 entries of one lane in one slot, each with one to four laps, the walks timed
``take_race``      distances of 255, 256 and 257 slots started at every cycle of a slot, so that a take meets the
                   insertion at each stage
``exact_race``     entries whose slot is taken between slot computation and commit, with no lap (the control), one lap
                   and two or three: around 56 slot starts of an idle wheel, in the catch-up after 16 stalls of one
                   lane (two takes in the pipeline), and around the take of a slot that holds all other entries, where
                   a lone raced entry waits for a store at the commit
``forced_lag``     the output held until the pointer lags 296 slots, with an insertion at a lag of 255 slots and the
                   lanes' longest delay (1,048,512 laps), and one lane held for more than a lap with an entry going round
                   again queued behind it
``walk_reset``     resets after 1, 100, 300 and 500 of 512 walked entries, then a clean restart
``replace_wait``   a deferral offered 3 or 4 cycles after the take of a slot whose walk re-places 64 to 126 entries of
                   another lane, measured from the start of the unit of its offer against 256 cycles, 1/4096 of the
                   delay, two cycles for each entry walked while the pointer lags, one for each insertion that could
                   hold a take and one for each entry going round again that the arbiter took while the deferral was
                   offered. The worst leaves 259 cycles after its due time, behind 126 entries, against 383
``phase_sweep``    at lag 0, an insertion at every phase of a slot with delays of 1 to 4 units, each placed in the
                   first slot at or after its due time
``catchup_phase``  insertions from phase 119 to 6, or around phase 54, while the pointer catches up, so that stages 0
                   and 1 both see a take (244 entries, 12 at phase 126 or 127)
``stage2_take``    distances of 256, 512 and 768 slots offered two cycles before the slot starts, so that its take
                   falls in stage 2 (16 entries at one lap, 32 at two or three)
``commit_take``    entries a whole number of laps ahead during a catch-up, so that they commit in the cycle of their
                   slot's take, into empty slots (12) and occupied ones (42)
``late_behind``    one store full and a walk of 128 or 254 entries that reads only the other, so a commit waits
                   (243 cycles at most) and a deferral of one unit behind it leaves one and two slots late
``odd_even``       a catch-up over empty odd slots and occupied even ones with the pipeline idle (64 occupied slots
                   taken in the cycle after an empty one)
``reset_queue``    core resets with the output queue full and an entry going round again in it, and with a
                   re-placement in stage 3, each checked for state left over and followed by an insertion in the first
                   cycle after the reset
``lag_wait``       egress held until the pointer lags 300 slots with a deferral pending in every lane: no lane
                   insertion above a lag of 256, entries going round again still taken (20), and the calendar drains
``lag_wrap``       egress held until the lag reaches 4,096 slots, where a 12-bit count would wrap, and let go in
                   that slot (524,659 cycles held, caught up in 4,322). Twelve deferrals placed before the stall
                   fall due 100 to 320 slots after it and must leave within two slots, and 16 deferrals offered
                   after the catch-up are timed from their offer
``accept_gap``     three insertions around each of 192 slot starts, one, a free cycle and two back to back, so that
                   stage 1 is full, stage 2 empty and stage 3 held by a prefetch read (16 times)
``urgent_first``   urgent flags at random for 20,000 cycles, then four modelled lanes, each issuing every second cycle
                   into four deferral places, offering each deferral eight cycles after its issue and urgent while all
                   four places are in use. With 0.99 arrivals a cycle, 40% of them on lane 0, for 30,000 cycles every
                   lane must keep up with its arrivals to within 100, and with 3,000 waiting in every lane each must
                   take at least 24% of the insertions in 8,000 cycles. At least 100 aged lanes must be taken ahead
                   of an urgent one
``aged_lanes``     one, two or three lanes urgent with an insertion always offered, and one deferral that is not
                   urgent on each other lane, 16 trials of each with the lanes and the round robin's position moved.
                   Each single deferral must be taken within 200 cycles, and the last one taken must have waited 16
                   grants beside three urgent lanes and 18 beside one
================== ================================================================================================

In ``urgent_first`` lane 0 took 11,713 of 29,696 insertions (39.4%) with at most 11 descriptors waiting for issue,
and with every lane full each lane took 1,990 or 1,991 of 7,961. The longest wait of an offer was 17 cycles. An aged
lane was taken 206 times, 147 of them ahead of an urgent lane, and no lane was passed over by more than 16 grants. In
``aged_lanes`` every single deferral was taken, the last after 16, 17 and 18 grants beside three, two and one urgent
lane. Each check was seen to fail on an arbiter changed in a copy of the RTL, with the error limit raised:

======================================== ===========================================================================
Arbiter                                  Outcome
======================================== ===========================================================================
urgent requests ignored (``chosen`` is   In ``urgent_first`` 17,822 lanes taken ahead of an urgent lane, the first
the aged requests, else ``request``)     at cycle 302. Lane 0 took 10,750 insertions for 11,754 arrivals, with 1,001
                                         waiting for issue. In ``aged_lanes`` 96 lanes taken ahead of an urgent
                                         lane, and no lane aged
fixed priority (``grant`` is             In ``urgent_first`` 14,807 takes out of round robin order, and with every
``lower_first``)                         lane full lanes 2 and 3 took 1,106 and 778 of 7,884 insertions. In
                                         ``aged_lanes`` 644 takes out of round robin order
aging removed (``chosen`` is the         In ``urgent_first`` 621 lanes taken ahead of an aged lane, the first at
urgent requests, else ``request``)       cycle 408, and 51 lanes passed over by 20 grants. Offers waited up to 42
                                         cycles. In the first trial of ``aged_lanes``, with lanes 0 to 2 urgent,
                                         lane 1 is taken ahead of the aged lane 3 at cycle 320, and lane 3 is
                                         passed over by 20 grants at cycle 323. None of the 96 single deferrals is
                                         taken within 200 cycles
======================================== ===========================================================================

The lane bench follows the release and deferral places of the Warthog-SHP specification, section Lane (Reinsertion
and Deferral room). A new descriptor reserves one of the six release places and one of the four deferral places at
issue, and its decide stage hands back the one that its outcome does not use. A reinsertion takes a release place as
it enters the release queue, which the bench sees at that queue's write port. Its wait is counted from the cycle in
which it reaches the head of the reinsertion queue, the cycle after it arrives or after the one ahead of it enters.
The places are replayed two cycles late, once the multiply stage has shown every issue, and in every cycle:

* a new descriptor is issued only with fewer than six release places and fewer than four deferral places in use, and
  not while a reinsertion has waited 64 cycles or more at the head of its queue, or 16 or more with the calendar's
  output held for the lane (``reins_valid`` high and ``reins_ready`` low) in the cycle before;
* a reinsertion enters the release queue only with fewer than four places in use and never in the decide cycle of a
  new descriptor, and it enters in every other cycle in which it waits with fewer than four in use, outside the
  memory test;
* an issue slot that no ring access, refresh or sweep takes goes to a waiting new descriptor that has room, and no
  decision of any other kind is seen;
* ``new_count`` equals the descriptors written into the new queue and not yet issued;
* ``defer_urgent`` is high exactly while all four deferral places are in use.

The bench writes new descriptors as ingress does, without a handshake, from the cycle after ``init_done`` and only
while the new queue keeps a place after the write in flight. With ``defer_ready`` held low, and again with
``rel_ready`` held low, the new queue must fill to seven descriptors, each later decided in order. With ``rel_ready``
low the six release places must hold the conforming descriptors and at most four reinsertions (three and three in both
seeds). The check that a reinsertion waiting at a new descriptor's issue enters before that descriptor's decision was
removed, because new descriptors now come first (Warthog-SHP interface, section Shaping).

Releases are matched at the port by bit 99, reinsertions and conforming decisions each in their own order. Every
reinsertion is released without touching its bucket, whatever bits 127:99 hold, and reinsertions still reach release
while the deferral queue is full. The throughput runs count new decisions in a window of 4,096 slots:

========================================================= ========================== ==========================
Stream                                                    Seed 1                     Seed 2
========================================================= ========================== ==========================
all conforming                                            4,088 decisions            4,088 decisions
conforming, beside reinsertions offered in 40% of cycles  4,088 and 3,122 reinserted  4,088 and 3,083 reinserted
every descriptor deferred once and reinserted             3,853 and 3,857 reinserted  3,852 and 3,856 reinserted
========================================================= ========================== ==========================

The first must reach 4,080 decisions. The other two must release more descriptors than the lane has slots, which a
lane that spends a slot on each reinsertion cannot. Beside reinsertions the conforming stream keeps the 4,088 decisions
that it makes alone, where it made 3,379 (seed 1) while new descriptors left the last release place to a waiting
reinsertion.

T14 keeps the new queue fed with conforming descriptors and sends 100 reinsertions, with ``rel_ready`` high in every
cycle, in every second cycle on the phase of the issue slots, in every second cycle on the other phase, and at random
in half of the cycles. In the first three every reinsertion must enter within 70 cycles of reaching the head of its
queue. After 64 cycles no new descriptor is issued, the decisions already issued write the release queue within four
cycles, and at most three of the six places must then be released, one every second cycle. In the two variants of
every second cycle egress takes only what the stream brings, so the reinsertions must be seen to wait the full 64
cycles. The bench's calendar offers the next reinsertion while the queue is full, so the hold rule also stops issue
after 16 cycles. The longest waits, with the means in parentheses, were (commit ``ef8f8e6``):

=================================== =================== ===================
``rel_ready``                       Seed 1              Seed 2
=================================== =================== ===================
every cycle                         1 (0.68)            1 (0.61)
every second cycle, issue phase     65 (17.2)           65 (17.7)
every second cycle, other phase     68 (11.0)           68 (10.9)
at random, in half of the cycles    25 (8.5)            25 (7.4)
=================================== =================== ===================

Each check was seen to fail on seed 1 with one line changed in a copy of the RTL, or of the bench for the bound. The
last row was run on the RTL of commit ``ef8f8e6``, the others on that of ``e7508b3``, before the hold rule:

============================================= =================================================================
Change                                        First error
============================================= =================================================================
reinsertion enters with four places in use    reinsertion entered the release queue with 1 waiting and 4 of 6
                                              places in use (cycle 13,622)
reinsertion enters only with fewer than three reinsertion waited with 3 of 6 release places in use and no
places in use                                 decision writing the queue (cycle 1,656)
reinsertion taken in a decide cycle           the lane's own assertion, reinsertion and decision write the
                                              release queue together, stops the run
new descriptor issued only with fewer than    issue slot left empty with a new descriptor waiting, places in use:
five places in use                            release 5 (cycle 15,889)
no patience                                   new descriptor issued while a reinsertion had waited 397 cycles at
                                              the head of its queue (cycle 42,545)
patience of 128 cycles                        the same at 65 cycles (cycle 1,292,059). With the error limit
                                              raised, T14 fails at 130 and 132 cycles, 70 allowed
patience of 32 cycles                         issue slot left empty with a new descriptor waiting, head
                                              reinsertion waited 33 (cycle 1,292,027)
hold of 64 cycles in place of 16              new descriptor issued while a reinsertion had waited 17 cycles at
                                              the head of its queue (cycle 1,292,011)
new queue of six places                       the lane's own assertion, new descriptor with no room in the new
                                              queue, stops the run
``new_count`` one low in issue cycles         new_count 0 with 1 new descriptors waiting (cycle 1,035)
``defer_urgent`` tied low                     ``defer_urgent`` 0 with 4 of 4 deferral places in use (cycle 1,606)
bench's bound lowered to 67 cycles            reinsertion waited 68 cycles at the head of its queue, 67 allowed
                                              (cycle 1,301,787)
============================================= =================================================================

The ingress bench runs three lanes, so tunnels from 1,536 up are dropped. It models each lane's new queue of seven by
its count, which it returns on ``lane_count``, and drains the queues at random. From those counts, ``reserved``, its
own record of the input register and ``desc_ready``, it predicts ``desc_ready`` for the next cycle by the rule of the
Warthog-SHP specification, section Ingress: no lane holds more than five descriptors, counting the input register's
if it is that lane's, at most 511 reservations are counted, the sweep is done and no memory test runs. ``desc_ready``
must equal the prediction in every cycle, so ready held low without cause fails as well as ready high without room. A
dropped descriptor in the input register is counted among the reservations and in no lane. Every lane write must find
a place in its queue and reach its own lane in order, exactly one cycle after the port transfer. The stimulus drains
slowly, stalls each lane in turn for 150 cycles, and streams lane 1 into its undrained queue, which must take exactly
seven descriptors and leave ready low. A full-rate stream without returns must stop at exactly 512 in use, and then
three single returns, each with a descriptor waiting at the port, must each let exactly the 512th in. The run passes
with 7,366 descriptors delivered and 1,008 dropped. Ready was low for lane room alone in 1,682 cycles and set with a
lane at its limit 999 times. Each check was seen to fail with one line changed in a copy of the RTL:

============================================= =================================================================
Change                                        First error
============================================= =================================================================
lane room without the input register's        ready high against the rule, lanes hold 3 0 5, input register
descriptor                                    lane 2 (cycle 4,095). With the error limit raised, 63 writes into
                                              a full queue, and lane 1's stream is taken past seven
room for one more descriptor, not two         the same first error, then 351 writes into a full queue
room for three more descriptors               ready low without cause, lanes hold 0 4 0, input register lane 1
                                              (cycle 1,208)
lane of the next tunnel                       lane 1 got an unexpected descriptor (cycle 39)
ready left out of the reservation count       ready high against the rule with 512 reservations counted (cycle
                                              9,480), then a 513th reservation taken
============================================= =================================================================

The release bench holds ``rel_ready`` low with every lane offering. The unit must then hold exactly eleven
descriptors with every ``in_ready`` low: each lane's queue of two of the Warthog-SHP specification, section Release,
the stage's two entries and the output register. It does, and with the queues of four entries of the previous revision,
in a copy of the RTL, it holds nineteen and the run fails.

With every lane offering, egress always ready and ``lane_busy`` held on lane 2, that lane must take at least three
quarters of the releases and every other lane must be served within 19 grants. It took 327 of 396 (commit
``ef8f8e6``). With the arbiter's urgent input tied low in a copy of the RTL it took 99 of 396 and the run failed. During
the stalls ``lane_busy`` is set at random in 30% of cycles for each lane, and every other check of the bench holds.

The ring node bench runs one ``ring_node`` with ``ring_clk`` at 10 ns and ``core_clk`` near 0.833 ns with a slow drift,
and counts every access started and every access performed (``acc_done`` taken with ``acc_valid``) on the core side.
Address, data and kind must hold while ``acc_valid`` is high. A core reset of 8 edges starts at each core cycle from the
core's acknowledge to past the last response flit (111 trials), and one of 150 edges at every fifth (23). The ring edge
that takes the acknowledge is found from the first response flit. Each reset from that edge on, 87 during the response
and 13 after it, must leave the access started and performed exactly once, with one correct response and no start in the
next 60 ring cycles (Warthog-SHP specification, section Register ring). A reset while the request waits for the core
side (7, two of them with the request arriving during a reset of 200 edges) or while the core side holds the access in
progress (36) must see it performed exactly once, after the reset (Warthog-SHP interface, section Resets and modes). On
the ring node of commit 36110e8, which held the request through the response, 64 of the resets from the take on start
the access a second time. A core reset that raises the acknowledge, in a copy of the RTL, loses 42 of the 43 held
accesses in both runs.

A reset after the core's acknowledge and before the ring side takes it finds the request still high. A core reset
clears neither the acknowledge nor the request's synchronizer, so the access must not be performed again (Warthog-SHP
specification, section Register ring). The run ``from_acknowledge`` fails on such a second access, and the default run
only counts it. None of the 34 resets in that window repeats the access. With the request's synchronizer given back
its core reset in a copy of the RTL, 21 of them do, every reset of 8 edges from 0 to 19 core cycles after the
acknowledge and one of 150 edges at 0, and ``from_acknowledge`` fails while the default run passes.

The tenant buckets bench opens a configuration access when ``cfg_req`` rises. The addressed bank must take exactly one
configuration slot for it, of the addressed word, before the access's only acknowledge, and a slot or an acknowledge
with no access open fails the run. A core reset restarts the access that it holds. The two seeds check 4,962 and 4,971
accesses, most of them raised one cycle after the last request fell. The run ``ring_pace`` paces the accesses as the
register ring controller does: each request is dropped after its acknowledge and the next one is raised at least 20
cycles later. It writes a tenant at every phase of a unit and reads it back, and the stamp must be the unit of a cycle
from the one that raised the request to the one that gave the acknowledge (the Warthog-SHP interface, section Register
ring). It then configures every tenant at that pace and writes and reads bank 0 every 40 cycles while pipe 0 brings
one new tenant of it a cycle. The run passes with 64 stamps and 1,252 accesses checked, and bank 0 takes 2,744 charges
in 4,000 cycles beside its 100 accesses.

The long deferral run (``+long_deferral``) inserts ten descriptors into an idle calendar and checks that each is
released once, with its descriptor bits as sent and within the bound. The longest case is 2^25 units (65,536 laps),
which keeps the run near a minute. While no insertion or extraction is in flight and the slots around the pointer are
empty, the bench's time base jumps to the next slot edge and then advances a slot a cycle. All other cycles run at the
true rate. Every case left 3 cycles after the start of its due slot, so the lateness below is the rounding of the due
time up to a slot and no lap adds to it. With the remaining delay rounded at every lap, the frozen RTL missed the bound
from 2^18 units and never released 2^24 + 511 units or more.

============= ======= ============= =========== =======
Delay (units) Laps    Late (cycles) Bound       Outcome
============= ======= ============= =========== =======
300           0       86            263         met
40,000        78      115           883         met
2^18          512     15            4,354       met
2^19          1,024   43            8,450       met
2^20          2,048   71            16,642      met
2^20 + 2,000  2,051   99            16,674      met
2^23 - 1      16,383  63            131,330     met
2^24 + 511    32,769  91            262,410     met
2^24 + 2^20   34,816  55            278,786     met
2^25          65,536  83            524,546     met
============= ======= ============= =========== =======

An entry is raced when a take after its slot computation (stage 2) and before its commit takes the slot of its due
time, or a slot a whole number of laps before it. The bench notes the pointer at slot computation, at stage 3 and at
commit, and counts raced entries by the laps left, by the takes in between and by the stage of the take. It also
counts entries with laps that joined their slot's list in the cycle of its take. A raced entry with one lap or more
must be placed exactly and leave on the walk of its due slot. One without laps goes to the next slot to be extracted
and may leave a slot late, within the bound. No run allows a late form for entries with laps.

In release 1.1 a raced entry with laps went to the next slot with its lap count unchanged and left one slot late, or
two after two takes. With the present bench, ``exact_race`` on release 1.1's calendar raced 163 entries, 14 of them
without laps. Every one of the 149 with laps was placed late and left late, 118 by one slot and 31 by two. Of these,
82 lost their slot in stage 2 and 67 in stage 3, 42 saw two takes in the pipeline, 16 were raced by the take of a
slot of 32 entries or more, 61 waited in the pipeline and 4 waited at the commit. The same form failed ``take_race``
four times at a distance of 256 slots, the default run once two slots late in a catch-up, and ``forced_lag`` once
behind the held lane. Each of these releases stayed within the bound of the Warthog-SHP interface, section Shaping.

With the calendar of the Warthog-SHP specification, section Calendar (Taking a list), every calendar run passes.
``exact_race`` raced 93 entries, 21 of them without laps. All 72 with laps lost their slot in stage 2, 26 of them with
two takes in the pipeline, and each left on the walk of its due slot. No slot is now taken in stage 3: 88 entries
with laps, 8 of them in a slot of 32 entries or more, joined their list in the cycle of its take instead. These
figures are the bench's summary lines in the log of ``tb/unit/run_units.py``. Those of release 1.1 come from the
same bench built with ``rtl/release_1_1/shp_calendar.sv`` in place of the present calendar.

The decrement of the held slot distance on a take was removed, in a copy of the RTL only, in three ways. Each is
caught:

============================================ =========================================================================
Change                                       Outcome
============================================ =========================================================================
present calendar, decrement removed          ``exact_race`` fails with 272 errors at the ports and 30 of the head's
                                             source: an entry with laps whose slot is taken in stage 2 goes to the
                                             next slot with one lap fewer and leaves 255 slots early. The default run,
                                             ``take_race``, ``forced_lag`` and ``walk_reset`` fail too
present calendar, decrement removed only     ``exact_race`` fails with 8 errors at the ports and 30 of the head's
where release 1.1 had it (distances other    source, ``forced_lag`` with 2 at the ports. An entry whose distance falls
than zero)                                   to zero in stage 2 no longer holds the take and leaves a slot late. The
                                             default run, ``take_race`` and ``walk_reset`` fail by the head's source
release 1.1's calendar, decrement removed    the head's source check fails in the default run, ``take_race``,
                                             ``walk_reset`` and ``exact_race``, which release 1.1 fails anyway
============================================ =========================================================================

The wait behind re-placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries going round again take stage 0 of the calendar's insertion pipeline ahead of the lanes, and the calendar times
a deferral from the cycle in which its arbiter takes it. A deferral offered while a walk re-places ``n`` entries is
therefore placed ``n`` cycles after its offer, and that wait comes on top of the slot rounding. The interface's bound
was short by this wait, and now adds a cycle for each entry going round again that the arbiter takes while the
deferral waits there. The RTL is unchanged.

In ``replace_wait`` the wait at the arbiter equals the count of entries going round again taken ahead of the deferral
in all 16 cases (63 to 126). The worst case, a deferral of 2 units behind 126 entries, before and after the term:

==================================== ============= ============ ===================================================
Bound                                Late (cycles) Bound        Outcome
==================================== ============= ============ ===================================================
without the term                     259           257          fails, the run stops at this deferral (8th of 16)
with the term                        259           383          passes, 16 deferrals checked, 123 cycles under the
                                                                bound at the closest
==================================== ============= ============ ===================================================

The first row is the run on the bench before the term was added, when it was listed as a known miss. The second is
the run of ``tb/unit/run_units.py`` with the term, whose summary line reads ``16 deferrals behind a walk with laps, up
to 126 re-placements ahead, worst 259 cycles after the due time, 123 under the bound``. The run now also requires a
deferral with 126 entries going round again ahead of it. The model's ``release_bound`` takes the term, and its test
holds these figures, 257 cycles without it and 383 with it. With the term taken out of ``release_bound`` that test
fails, 257 against 383.

Only documents, the unit bench and the model changed. On this revision sign-off's bench and coverage passed at both
levels (``--only bench,coverage``), with 996.2 releases in 1,000 cycles and a conforming latency of 12 cycles, as
before. Line coverage was 99.1% for the partition and 99.2% for the top, and branch coverage 97.7% and 98.0%.

Top testbench
-------------

The bench list of both levels' design files holds twelve runs, the most that sign-off takes. Their wall times on
the RTL add up to 26 seconds, two runs at a time. So the two planted-fault memory test runs share one run, the long
deferrals follow the power virus, the over-limit order check goes ahead of the memory test of every SRAM, the last
reservation follows the fill, and the answered reset goes ahead of the planted-fault memory test, the run with
``ring_clk`` at its specified 10 ns.

================================== ==================================================================================
Run                                Checks
================================== ==================================================================================
``workload``                       the throughput condition of the Warthog-SHP specification, section Throughput.
                                   Every pipe is offered one descriptor a cycle and egress is always ready. Pipe N
                                   sends tenant N and takes 64 tunnels in turn, tunnel 33i mod 2048 for i = 0 to 63,
                                   16 a lane, each at 64 bytes a unit with a burst of 128 bytes. Each length leaves
                                   its tunnel 3.5 units in debt after the charge in the bench's own account of the
                                   bucket, so every descriptor is deferred once. The releases of each pipe are
                                   counted over 30,000 cycles after 4,000, and the run fails below 992 in 1,000
                                   cycles in the slowest pipe (``release_per_kcycle``) or on a descriptor that
                                   conforms at its first decision. ``+workload_tunnels``,
                                   ``+workload_debt_units``, ``+workload_order`` and ``+workload_lane_share`` set
                                   the load (section Throughput)
``virus``                          power virus. Every pipe takes one descriptor a cycle, each deferred exactly once,
                                   and the top takes four charges a cycle. The handle, length, tenant and endpoint at
                                   each pipe's input are inverted every cycle and each lane bit in three cycles of
                                   four, 98.5 of the 128 bits, while the reserved bits stay zero. A release counts as
                                   deferred once when it is flagged as deferred, no earlier than its due time and
                                   within half a lap of its arrival. The run fails below 992 releases in 1,000
                                   cycles, or below 76.34% of the input bits changing a cycle (98.5 bits at 992
                                   transfers in 1,000 cycles). It prints ``virus_release_per_kcycle``,
                                   ``virus_desc_toggle_pct``, ``virus_deferred_once_pct`` and its window
                                   (``measure_start_ns``, ``measure_end_ns``). Sign-off's power run is this run
                                   without ``+long_deferral``, with ``ring_clk`` at 10 ns
``latency``                        conforming latency without contention (``conform_latency_cycles``); release round
                                   robin after a stall; deferrals whose rates select reciprocal entries 36 and 219
``forwarding``                     one SRAM word decided one and two decisions apart (R1)
``tenants``                        pipe N on tenant 8N+3 (R2), one tenant charged at gaps of one to three cycles (R3),
                                   byte sums of 24 tenants charged from all pipes at full rate, read back exactly
``shaping``                        one tunnel shaped at 100 Gb/s (R7)
``stall``                          ``rel_ready`` low for 640 cycles and more in mid-traffic (R8), lane order after it
``fill``                           every calendar reservation taken while descriptors wait at the input
``fill +last_reservation``         after the fill, pipe 1 alone is sent 511 descriptors of 200 bytes, 16 cycles
                                   apart, on two tunnels at one token a unit, which hold 511 reservations. With
                                   0x1003 at 511 entries and 511 reservations, the 512th descriptor must be taken
                                   within 4 cycles of its offer and 0x1003 must then read 512 of each, and a 513th
                                   must not be taken in 1,000 cycles. A core reset then discards the deferrals,
                                   which would wait thousands of laps, and the pipe must release new descriptors
``core_reset``, ``ring_reset``     each reset alone in mid-traffic, an access in the first cycle after it, the
                                   over-limit bits of every group after a core reset, ring reads that leave records
``bist`` (two runs)                memory test of all 52 SRAMs through the ring under traffic with egress stalled;
                                   faults planted in a lane SRAM and a tenant SRAM with a slow word line in another
                                   lane SRAM, then in every SRAM at once, after the over-limit order check
                                   (``+over_order``): tenants 11 to 31 of one group go over together and tenant 10
                                   six charges later, whose bit must reach the pipes after tenant 31's
``bist +answered_reset``           before the planted-fault memory test, with ``ring_clk`` at 10 ns. The memory test
                                   is started through the top's 0x1001, and ``core_rst_n`` is held low for 4 cycles
                                   from 0 to 7 ``ring_clk`` cycles after the response header left the top's node, one
                                   offset at a time. After each reset every pipe's ``desc_ready`` must rise 1,031
                                   cycles after the first edge that samples ``core_rst_n`` high, the top's 0x1001
                                   must not read running, and four descriptors in every pipe must be released
``virus +long_deferral``           after the power virus, four deferrals in every pipe of 1.0 to 3.1 laps of the
                                   calendar, each in a lane of its own. The due time comes from the debt at the charge and the rate, and the
                                   release must fall between it and the bound of the Warthog-SHP interface, section
                                   Shaping (``long_deferral_max_laps``, ``long_deferral_margin_cycles``)
================================== ==================================================================================

The bound of ``virus +long_deferral`` is that of the Warthog-SHP interface, section Shaping: two slots and 1/4096
of the delay after the due time, plus the bench's skew between the charge and the first decision. Up to release 1.2
it also allowed 100 cycles for each lap after the first, from the rounded remaining delay of the calendar before the
lap count. The interface has no such term, so the allowance was taken out after the release run of release 1.2.
Sign-off's bench check alone (``signoff run --only bench``) then passed at both levels, and the tightest release left
135 cycles of margin (``long_deferral_margin_cycles``, against 235 with the allowance in runs 51 and 52). The
release run's bench had the allowance.

Every ring access is timed from its first request flit to the end of its response. An access takes at most 60
``ring_clk`` cycles (the Warthog-SHP interface, section Register ring). A configuration access that a core reset holds
waits at most from the first ``core_clk`` edge that samples ``core_rst_n`` low until the sweep ends at the 1,032nd
edge that samples it high (section Resets and modes). For a reset held for L edges that is L + 1,031 core cycles,
after which the access goes on at the next ``ring_clk`` edge. The bench allows such an access this many ``ring_clk``
cycles, with T the clock periods, and any other access 60::

    60 + 1 + ceil((L + 1031) * T_core / T_ring)

An access counts as held if it starts or ends during a core reset or its sweep, or a reset is applied while it
waits. Every core reset of the bench lasts 8 edges, but those of ``bist +answered_reset``, which last 4:

============ ====== ================= ====================================================================
``ring_clk`` Bound  Longest measured  Run
============ ====== ================= ====================================================================
10 ns        148    101               ``make ring-reset-bound`` (``core_reset``, CI)
1.7 ns       571    527               ``core_reset`` of the bench list, built by the same rule, run by hand
============ ====== ================= ====================================================================

``make ring-reset-bound-fails`` runs ``core_reset`` at 10 ns with ``+ring_hold=100``, which makes the bench wait 100
``ring_clk`` cycles more before it takes the response of an access held by a reset. The run must fail with exactly
one error, that access at 201 cycles against 148. Both targets are part of ``make ci``.

Throughput
~~~~~~~~~~

The Warthog-SHP specification, section Throughput, asks for 992 releases in 1,000 cycles at one descriptor a cycle,
at any share of conforming descriptors that is steady over a few hundred cycles, for delays of up to 5 units and tunnels spread evenly over the lanes on
average. The ``workload`` run offers a descriptor in every cycle of every pipe, with ``rel_ready`` always high, and
sets each length from its own account of the tunnel's bucket, refilled by the elapsed units times the rate and clamped
to the burst, at the unit in which it expects the lane to read the bucket, 8 cycles after the transfer. The length is
``round((T + D) / 64)`` bytes, at least one, so the tokens after the charge are within half a byte of the debt ``-D``.
A read in the unit before or after, and the clamp at the first decision of a tunnel, move the debt by one unit, so at
a debt of a unit or more every descriptor is deferred (the run fails if one conforms), at 0 about half conform and at
half a unit about a tenth. The model's bound on the time from the transfer to the bucket's read is a unit.

Lane 0 takes a share of the descriptors and lanes 1 to 3 the rest in turn. Within its lane a tunnel is taken in turn
or drawn at random from the bench's seed (``+seed``, 1 by default). Conformance can also be grouped: the tunnels of
the lanes below ``+workload_conform_lanes``, or every tunnel in alternate spells of ``+workload_period`` cycles, take
a debt of -1.5 units and conform. Each load runs a warm-up of 4,000 cycles, a window of 20,000 and a drain, and the run
prints the slowest pipe's mean over the window and the fewest releases of any pipe in 1,000 consecutive cycles.

=========================== ======= ==========================================
Plusarg                     Default Load
=========================== ======= ==========================================
``+workload_tunnels``       64      tunnels a pipe, a multiple of 4
``+workload_debt_units``    3.5     debt after each charge, in units
``+workload_order``         turn    ``turn`` or ``random``
``+workload_lane_share``    25      percent of the descriptors in lane 0
``+workload_conform_lanes`` 0       lanes whose tunnels conform
``+workload_period``        0       cycles of each conforming or deferred spell
=========================== ======= ==========================================

Without load plusargs, as in sign-off's bench list, the run takes four loads of 64 tunnels in turn and prints the
slowest as ``FIGURE release_per_kcycle``: 3.5 units in turn, 0 and half a unit in random order, and 5 units in random
order with lanes 0 and 1 conforming. ``make throughput`` runs 16 loads and fails if a mean is below 992 or a run
fails. On the RTL of commit ``ef8f8e6``:

======= ======= ======= ====== =============== ============== ===============
Tunnels Debt    Order   Lane 0 Conforming      Releases in    Fewest in any
a pipe  (units)         share                  1,000 cycles   1,000 cycles
======= ======= ======= ====== =============== ============== ===============
64      3.5     turn    25%    none            996.6          995
256     4       turn    25%    none            996.6          995
16      2       turn    25%    none            996.6          996
256     1       turn    25%    none            996.1          996
64      3.5     random  25%    none            995.3          987
16      2       random  25%    none            993.5          984
256     4       random  25%    none            995.6          986
64      3.5     turn    40%    none            993.6          988
64      0       random  25%    56%             998.3          986
64      0.5     random  25%    10%             998.8          994
64      0.5     turn    25%    0.4%            1,000.0        1,000
64      -1.5    random  25%    all             999.9          998
64      5       random  25%    lanes 0, 1      998.8          985
64      1       random  25%    lanes 0, 1      998.8          989
64      5       random  25%    128-cycle turns 997.0          989
64      5       random  25%    256-cycle turns 997.0          988
======= ======= ======= ====== =============== ============== ===============

The conforming shares are those of the releases in the run. On the RTL of commit ``8b8c286``, before the change of
the release places and the ingress path, the loads at 0 and half a unit in random order gave 846.0 and 864.0 and the
other ten of the first twelve passed. On the RTL of commit ``e7508b3``, with that change but a round-robin release
arbiter, the two loads with lanes 0 and 1 conforming gave 984.4 and 986.3 and failed, and those of alternate periods of
128 and 256 cycles gave 996.4 and 997.3 (the design review's model had predicted 976 for the first). Trials of other sizes of the queues, on the first eight and the
first two loads of the half-conforming kind, are recorded in the commit message of ``e7508b3``. With ``+seed=2`` to
``+seed=5`` on the RTL of commit ``ef8f8e6``, the random loads gave 993.1 to 995.0 (16 tunnels at 2 units), 995.0 to
995.5 (256 at 4), 997.9 to 998.5 (0 units), 998.5 to 999.2 (half a unit) and 998.6 to 999.3 (lanes 0 and 1
conforming, 5 units), and every run passed.

Loads whose conforming share changes in longer spells are outside that figure (the specification, section
Throughput, states what a rise of the share costs) and are not part of ``make throughput``. They were run by hand on
the RTL and bench of commit ``ef8f8e6``, which release 1.4 holds unchanged, each with 64 tunnels in random order, lane
0's share 25%, every tunnel conforming in alternate spells of ``+workload_period`` cycles and deferred by the debt in
the others, as in::

    build/checks/top_bench/obj/bench +verilator+seed+1 +test=workload +ring_ns=1.7 +workload_tunnels=64 \
      +workload_debt_units=4 +workload_order=random +workload_lane_share=25 +workload_period=1024

All but the first fail the bench's check of 992, as the specification expects of such loads:

=========== ============ =============== ============== ===============
Spell       Debt in the  Conforming      Releases in    Fewest in any
(cycles)    deferred     share           1,000 cycles   1,000 cycles
            spells
=========== ============ =============== ============== ===============
256         4 units      8.0%            996.7          989
384         4 units      20.8%           991.0          968
512         4 units      27.5%           978.5          957
1,024       4 units      37.4%           953.0          890
2,048       4 units      41.1%           940.3          750
4,096       4 units      46.6%           937.1          589
512         1 unit       44.9%           951.5          932
512         2 units      38.6%           961.5          936
=========== ============ =============== ============== ===============

The figures are the slowest pipe's mean over the window of 20,000 cycles and the fewest releases of any pipe in 1,000
consecutive cycles. The pipes' internal signals were not probed in these runs, so the cause given in the
specification (due descriptors that reach the 64-cycle and 16-cycle limits and stop their lanes' issue) follows from
the lane's rules and was not measured.

``make throughput-fails`` runs 64 tunnels at 3.5 units in turn with 70% of the descriptors in lane 0. That lane must
then decide 0.7 descriptors a cycle, where a lane can decide 0.499 (a quarter of the 1.996 of the specification,
section Throughput), so a pipe carries at most 713 in 1,000 cycles. The run must fail with exactly one error, the
workload's figure below 992::

    throughput-fails: 64 tunnels, 3.5 units, order turn, lane share 70%, conforming lanes 0, period 0: 712.6 releases in 1,000 cycles, worst 1,000 cycles 705, BENCH FAIL: 1 errors
    throughput-fails: caught, as it must be

Both targets are part of ``make ci`` and share one bench build, about 8 minutes. The 16 loads then take about 75
seconds and the failing case 5.

Runs that fail without the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs of the bench list fail on the RTL of commit ``3ff3637``, which has neither the lanes' reinsertion path,
the ingress reservation rule nor the ring node's acknowledge of the present RTL, and pass on the present RTL:

============================ ======================================================================================
Run                          Errors
============================ ======================================================================================
``workload``                 ``workload: 972.5 releases per 1,000 cycles, at least 992 needed``
``fill +last_reservation``   ``pipe 1: descriptor 512 not taken in 100 cycles with one reservation free,
                             desc_ready 0``, after 0x1003 read 511 entries and 511 reservations
``bist +answered_reset``     at offsets of 0.12, 1.07, 2.10, 3.04 and 4.07 ``ring_clk`` cycles, ``desc_ready 0000 0
                             cycles after it, all pipes after 1031 expected`` and ``the memory test runs again,
                             status 01``. At 5.10, 6.06 and 7.10 cycles every pipe's ``desc_ready`` rose 1,031
                             cycles after the reset, the test did not run and every pipe released its descriptors
============================ ======================================================================================

The ``workload`` run of the bench list, with its loads of part of the descriptors conforming, fails on the RTL of
commit ``8b8c286``, before the change of the release places and the ingress path: ``workload: 846.2 releases per
1,000 cycles at 0.00 units, order random`` and ``878.6 ... at 0.50 units``, with 13 outcome errors where a
descriptor waited more than a unit before its decision (the run then had three loads, without the grouped one).

Mutants
-------

Sign-off draws 30 mutants from all of the RTL and 20 from its control logic at each level, and requires 85% and 70%
of them to be caught. Its mutation runs use the top testbench, and a mutant that its own equivalence check proves
equal counts as caught. On the RTL of release 1.4 (runs 61 and 62) it reports:

========== ======================================= =======================================
Level      All of the RTL                          Control logic
========== ======================================= =======================================
top        26 of 30 (86.7%), 4 of them proved      17 of 20 (85%), 1 of them proved equal
           equal
partition  27 of 30 (90%)                          18 of 20 (90%), 2 of them proved equal
========== ======================================= =======================================

The top's survivors are the same mutations as in release 1.3 under new numbers (3, 6, 11, 12, 94, 100 and 101 for
top 3, 6, 13, 12, 95, 101 and 102 below). The partition's are survivor 1, the release arbiter's ``advance`` term with
bit 2 of ``head_valid`` inverted, survivor 11, bit 3 of lane 1's passed-over count in the calendar's arbiter
(partition 9 below), survivor 16, lane 3's ingress room with ``steer_lane[3]`` stuck at zero, and survivors 90 and
105 (partition 90 and pipe104 below). Survivors 1 and 16 are caught by unit runs (``make unit-mutant-catches``,
``partition 1`` and ``partition 16``): the release bench serves each lane alone, waits, then offers every lane and
requires the next lane in turn to leave first, and the mutant sends lane 0 where lane 1 was due (cycle 526); the
ingress bench's run at four lanes fails the ready rule at cycle 4,117 with lane 3 holding five and the input register
holding a lane-3 descriptor.

Each survivor was rebuilt by hand in a copy of the RTL, with the change in the named instance only. A survivor is
caught by a unit run, proved equal at the ports of the module that holds it, or shown to be equal in the pipe where
no run can reach it. Sign-off does not run the unit benches, so its figures still count their catches as survivors.
The survivors at the top are top 3, 6, 12 and 13, from all of the RTL, and top 95, 101 and 102, from the control
logic:

============================================ =========================================================================
Mutant                                       Outcome
============================================ =========================================================================
top 3, ``shp_lane``: ``writeback_valid_q``   caught by the lane unit bench, both seeds. The write-back registers take
stuck at one in lane 3 of pipe 2             the decide stage's record in every slot, so with the valid bit stuck the
                                             next decision of the same endpoint takes its record from them however old
                                             it is, and refills it by at most one unit of its rate, where the design
                                             refills it for the whole time since its stamp. The bucket is left short
                                             of tokens and later deferrals are too long. In T4 the deferrals of
                                             endpoint 70 are held back and then let go, and the first decision after
                                             the pause gives a delay of 39,551 units where the model gives 39,545
                                             (cycle 43,702 of seed 1, and cycle 42,852 of seed 2). With the stuck bit
                                             in the memory's write enable alone, so that the last record is written
                                             again in every slot, both seeds pass
top 6, ``tenant_buckets``: ``!cfg_busy_q``   caught by the unit run ``ring_pace``. The configuration access is
stuck at one                                 repeated with the same data four cycles after the first, so a second slot
                                             and a second acknowledge come with no access open, and where the two
                                             straddle a unit edge the stamp read back is a unit later than the
                                             acknowledge. The top testbench misses it because the ring controller
                                             raises no request within four cycles of an acknowledge. There the second
                                             acknowledge is ignored, the ring's answer comes from the first, and the
                                             repeat shows only as an earlier fall of ``chg_ready`` in a bank that is
                                             short of entries
top 12, ``cal_arbiter``: ``request[2]``      caught by no run, and equal in the pipe. The mutant differs from the
stuck at one in ``request & aged`` in        design only while lane 2 is aged and does not request. A lane's request
pipe 3                                       is its deferral queue's valid, which falls only at the lane's transfer,
                                             in a cycle in which the arbiter advances and grants that lane and so
                                             clears its count, or at a core reset, which reaches the lanes and the
                                             calendar in the same cycle and clears both. The count rises only while
                                             the lane requests, so no lane is aged while its request is low. At the
                                             arbiter's own ports a lane that withdraws an aged offer shows the mutant.
                                             The specification gives the calendar's insertion port no rule of its
                                             own, and its only source is the deferral queue, which never withdraws an
                                             offer, so such a run would test a calendar outside the design. All twenty
                                             calendar unit runs pass with the mutant (run by hand), because their
                                             lanes hold an offer until it is taken. ``make arbiter-mutant-proof``
                                             proves the argument (below)
top 13, ``cal_out_queue``: the first spare   caught by the calendar unit run ``forced_lag``. A lane is held for more
place left out of ``again_held`` in pipe 3   than a lap with an entry going round again in that place. The pointer
                                             does not stop behind it and is 0 slots behind after 300 slots of the
                                             hold, where the run fails (cycle 40,188). With more errors allowed, the
                                             pointer takes the entry's slot again before the entry is re-placed, and
                                             the entry leaves from slot 525, a lap after its slot 269. The top
                                             testbench never holds a lane for a lap. The same mutation was top 12 in
                                             the sign-off of the lap count
top 95, calendar: bit 12 of the lag counter  caught by the calendar unit runs ``lag_wrap`` and the default run. The
stuck at zero in pipe 0                      count wraps from 4,095 slots to zero, so egress must stall for 4,096
                                             slots (524,288 cycles) with the list walk held. ``lag_wrap`` lets the
                                             walk go in the slot after the wrap, where the lag then reads 65,535 and
                                             the pointer takes slots ahead of wall time. The bench's lag check fails
                                             at the wrap (cycle 525,056, a lag of 0 against 4,096), and the next nine
                                             errors of the run are deferrals placed before the stall that leave 8,022
                                             to 28,342 cycles before their slots. The default run's stall of 4,688
                                             slots fails the lag check at the wrap too. After a stall that ends in any
                                             other slot, the pointer stays 4,096 slots behind wall time and every
                                             later insertion is timed correctly, so there only the lag check sees the
                                             mutant. The top testbench never stalls egress for 4,096 slots
top 101, ``cal_free_list``: bit 6 of store   caught by the store check of every calendar unit run, and listed for
0's free count inverted where an entry is    ``late_behind``. Sign-off names line 137, whose multiplexer takes the
taken and none released, in pipe 3           decrement of line 139 on its other input, while the hold is the
                                             register's enable. The first insertion into store 0 without a release
                                             leaves 191 free entries where 255 are free, and the check fails there
                                             (cycle 2,309 of ``late_behind``). The count only chooses the store of an
                                             insertion in a cycle without an extraction read. Entries come from the
                                             free lists, never from a full store, and lists keep their order, so every
                                             descriptor is released within the calendar's bounds. Without the store
                                             check, ``late_behind`` failed on the mutant only because its longest
                                             commit wait fell from 243 cycles to 24, below the 100 that the run
                                             requires
top 102, ``shp_lane``: ``decide_base_q``     proved equal at the lane's ports (``top102`` below). The register is
loaded in every cycle in lane 0 of pipe 0    read only in the decide cycle that follows a refill, and the write-back
                                             registers that take its sum are read only while their valid bits are set
============================================ =========================================================================

``make unit-mutant-catches-buckets`` (``tb/unit/bucket_mutant.py``) puts the repeated configuration access into a copy
of the RTL and requires ``ring_pace`` to fail. The run stops at the error limit, which the target raises to 1,000,
while it configures the tenants. It has then reported 500 slots and 499 acknowledges with no access open, and, among
the writes at every phase of a unit, tenant 233 written in unit 62 with stamp 63. Run by hand without a limit, it
reports 1,252 of each and that one stamp, and bank 0 takes 2,296 charges beside its 100 accesses, against 2,744 on the
present RTL. Both seeds of the default run fail at the first access of the configuration, whose second slot comes
after its acknowledge. Run without a limit, each of them reports all five errors of the access check, from a slot with
no access open (3,964 and 3,848) to a second slot for one access (1 and 97). Before the access check was added, the
default run failed at the first read after the configuration of every tenant (``read of tenant 0 not seen by the
model``), because the repeat's acknowledge answered the next access.

The partition's survivors are partition 9, from all of the RTL, and partition 90 and 104, from the control logic:

============================================ =========================================================================
Mutant                                       Outcome
============================================ =========================================================================
partition 9, ``cal_arbiter``: bit 3 of lane  caught by the calendar unit runs ``aged_lanes`` and ``urgent_first``.
1's passed-over count stuck at zero          Bit 8 of the flattened ``passed_q`` is bit 3 of lane 1's count, which
                                             then runs from 7 back to 0 and never ages the lane. ``aged_lanes`` fails
                                             at cycle 403, where lane 0 is taken while lane 1 has been passed over by
                                             16 grants. With no error limit it reports 4,435 errors, among them 24
                                             trials in which lane 1's single deferral is not taken within 200 cycles
                                             beside urgent lanes, and a lane passed over by up to 201 grants.
                                             ``urgent_first`` fails at cycle 408 in the same way, and reports 184
                                             errors and up to 34 grants with the error limit at 1,000
partition 90, ``shp_calendar``:              caught by the accept check in ``accept_gap`` and in the default run. The
``i2_valid_q`` stuck at one in the accept    mutant refuses an insertion for one cycle when stage 2 is empty and
test                                         stages 1 and 3 are full in the cycle of a heads prefetch or a blocked
                                             commit. ``accept_gap`` makes that case with the prefetch read after an
                                             odd slot's take, and the check fails at its first (cycle 1,793 of the
                                             run). The insertion, or an entry going round again, is taken in the next
                                             cycle, and a deferral that is one cycle later lies within the bounds of
                                             the Warthog-SHP interface, section Shaping, so no check at the ports sees
                                             it
partition 104, ``shp_lane``: ``phase_q``     proved equal at the lane's ports (``pipe104`` below). The mutant loads
inverted in the choice of the second         the second write-back endpoint on phase 1 rather than phase 0, so in a
write-back endpoint in lane 0                phase-0 cycle it already holds the newer endpoint, and in a phase-1
                                             cycle both copies hold the older one. Forwarding compares it only in
                                             refill cycles, and these always fall on phase 1 because slots issue
                                             only on phase 0. No bench can catch it. The lane unit bench, both seeds,
                                             passes with the mutant in a copy of the RTL
============================================ =========================================================================

Survivors of earlier sign-offs that the present one does not list were caught, when they were drawn, by these runs:

============================================ =========================================================================
Mutant                                       Outcome
============================================ =========================================================================
``ovl_broadcast``: ``below_q[10]`` stuck     caught by the over-limit order check (``+over_order``) of the top
at one in the window's join test             testbench. Tenants 11 to 31 of group 20 go over together, and tenant 10
                                             goes over six charges later, behind the last one sent. The broadcast
                                             sends the next pending tenant after the last one sent, so tenant 10 must
                                             reach the pipes after tenant 31. The mutant sends it 17 cycles before
                                             tenant 31
``lane_recip``: bit 4 of the table select    caught by ``latency``. The select is the inverted mantissa, so entries
stuck at one in lane 2                       16 lower are read and delays grow by up to 6%. A deferral of 144 units
                                             or more at mantissa 16 leaves past the quiet pipe's bound
``shp_pipe``: bit 0 of the memory test       caught by the lane SRAM ``bist`` run. The test still visits every word
address register inverted                    but in the order 1, 0, 3, 2, so it misses the slow word line planted at
                                             word 6 of lane 2's first SRAM in pipe 0, and that fail bit stays low
``shp_lane``: the refresh pointer advanced   caught by ``ring_reset``. Refreshes come 1,024 cycles apart, so the
in every cycle in lane 3                     pointer returns to the same endpoint, and endpoints 0 to 2 keep stamps
                                             that are not those of their refresh slots
============================================ =========================================================================

The mutant of the remaining-delay scaling went with that unit when the calendar came to carry the exact remaining
delay. The figures of earlier sign-offs are given in run records 011 and 013.

``make unit-mutant-catches`` (``tb/unit/mutant_catches.py``) keeps the six catches of the lane and the calendar. For
each mutant it copies ``rtl/`` under ``build/``, makes the change in the text of the named line, builds the mutant's
bench on the copy and requires the run named for it to end in a failed check. The target fails on an edit whose text
is not found exactly once and on its line, on a failed build, on a passing run and on a run that ends without a failed
check. In the copy of top 101 the change sits behind a parameter that only store 0's instance sets. In the copy of top
3 the register reads one from the first reset edge on, in the lane whose ``LANE_ID`` is 3, which is the lane bench's.
The lane bench stops at its thirtieth error. ``make unit-mutant-catches-fails`` shows the target reporting top 13
alive under ``phase_sweep``. A copy with the stuck bit in the lane memory's write enable alone, checked by hand
through the same script, was reported alive under seed 1 of the lane bench. Commit ``e7508b3`` moved top 3's two
lines of the lane from 586 and 589 to 602 and 605 with their text unchanged, and the target failed on top 3 (text
expected on line 586, found on line 602) until the script named the new lines. The other edits still find their text
on their lines of the present RTL: 120 for top 13, 99 for top 95, 1, 139 and 539 for top 101, and 146 for partition
90. On that commit the target and its failing case took 3 minutes 39 seconds together at three threads, and both
passed. Both are part of ``make ci``:

============ ================================= ================================================================
Mutant       Run                               First error
============ ================================= ================================================================
top 3        lane ``+seed=1``                  ring read of 42: fe0ff0415add756e, expected fe0ff0415add756f
                                               (cycle 19,757), four errors in all
top 13       calendar ``forced_lag``           lane hold: entry with a lap walked 1 times, pointer 0 slots behind
top 95       calendar ``lag_wrap``             lag 0 slots, 4102 slots started and 6 taken, then nine releases
                                               before their slots
top 101      calendar ``late_behind``          store 0 counts 191 free entries, 255 are free
partition 9  calendar ``aged_lanes``           lane 0 taken ahead of lanes 0010 passed over by 16 grants
partition 90 calendar ``accept_gap``           insertion offered with stage 2 empty not taken, lag 0 slots
============ ================================= ================================================================

Before ``urgent_first`` was added, each copy of top 13, 95, 101 and partition 90 was also run by hand through all
eighteen calendar runs of the time. Top 13 fails only ``forced_lag``, top 95 fails ``lag_wrap`` and the default run,
top 101 fails every run, and partition 90 fails ``accept_gap`` and the default run.

``make arbiter-mutant-proof`` (``tb/unit/arbiter_mutant_proof.py``) checks the argument for top 12 with SBY and
ABC's PDR. Its harness (``tb/unit/arbiter_request_check.sv``) puts four copies of the lane's deferral queue in front
of the design's arbiter and of a copy with the mutant, connected as the calendar connects its arbiter, with the
calendar's opening of the lanes, the pushes into the queues and the urgent flags left free. It proves that the two
grant alike in every cycle after the first reset, in about a second. The calendar's state follows the grants, so the
two pipes stay equal. ``make arbiter-mutant-proof-fails`` lets each request take any value in each cycle, and the same
check then finds lane 2 granted by the mutant alone in frame 17 of its trace, after the lane was aged and withdrew
its offer. Both targets are part of ``make ci``.

The over-limit order check runs ahead of the memory test of every SRAM at once, in the same run, because sign-off
takes at most twelve runs.

A mutant is proved equal by ``make mutant-proofs`` (``tools/mutant_proof.py``), at the ports of the module that holds
it. A lane's ports carry all that the partition and the top see of it, so a proof of the lane covers both levels. The
copy with the mutant carries it behind a generate condition on ``LANE_ID``, so only lane 0 has it. Both copies hold a
memory's address and data at zero while the memory is idle, which it ignores, and the memory's pins are compared in
every cycle. The equivalence checker compares the two from reset, with a budget of 15 minutes a proof. Where it gives
no answer, an open proof stands in with the same budget:

* a miter of the two copies from a start of zeros, proved by induction with signal correspondence;
* for ``decide_base_q`` and ``phase_q``, a relation between the two copies' registers, proved to hold after one step
  and after a reset cycle from any state that both share, and to make the ports agree, so the two agree from reset.
  For ``decide_base_q`` every register is equal in both copies, except ``decide_base_q``, ``writeback_tokens_q`` and
  ``writeback2_tokens_q``, which are equal while ``decide_valid_q``, ``writeback_valid_q`` and ``writeback2_valid_q``
  are set.
* for ``phase_q``, every register but ``writeback2_endpoint_q`` is equal in both copies, and an invariant is stated
  with the relation: ``read_valid_q`` and ``refill_valid_q`` are set only on phase 1 and ``multiply_valid_q`` only on
  phase 0, both copies hold the same second endpoint on phase 1 while ``writeback2_valid_q`` is set, and the mutant's
  copy equals ``writeback_endpoint_q`` on phase 0 while ``writeback_valid_q`` is set. Without the phase terms, or
  without the valid guards, the step fails (both run by hand).

============================== ========================================= ==========================================
Mutant                         Equivalence checker                       Stand-in
============================== ========================================= ==========================================
``decide_base_q`` in lane 0    no answer after 693 s                     relation holds after one step
``phase_q`` in lane 0          no answer after 632 s                     equal by induction in 109 s, release 1.0
``pipe104``, ``phase_q``       no answer after 626 s                     relation and invariant hold, 5 s
============================== ========================================= ==========================================

Both proofs of the lane are in the default set of ``make mutant-proofs``. The ``pipe104`` figures come from that
target on this revision, with one thread. Before it, the induction of the miter gave no answer after 900 s and
1,800 s, and a PDR run of the same miter none after 850 s.

``make mutant-proof-fails`` shows each way of proving fail on a change that reaches the ports. The checker finds the
broadcast mutant above unequal at ``ovl_over`` in 8 s. The induction finds a lane that leaves its sweep early
unequal in the third cycle. The one-step check fails on the ``decide_base_q`` mutant when no relation is stated, and
with the relation and invariant of ``pipe104`` on a lane that takes its second write-back endpoint from the decide
stage, one slot early.

Reset and hand-off checks
-------------------------

``make reset-figures`` runs a bench of ``shp_top`` alone on the RTL (``tb/integration/reset_bench.sv``) that counts
the clock edges after each reset until each port takes a transfer, the ring's first usable cycle after a ring reset,
and the length of the memory test. It fails only on a wrong ring response, and its figures are quoted in the
Warthog-SHP integration notes.

``make views`` checks that each level's netlist ports, LEF pins and Liberty pins at every corner agree, that the LEF
has both supply pins and obstructions, that the Liberty has its supply pins, that both SPEF files name the level, that
each mode's SDC defines both clocks, propagates them and holds ``scan_en`` and ``test_mode`` at the mode's values, and
that the GDS has the level as its only top cell. ``make views-fails`` shows it rejecting a LEF without its ground pin.
``make clock-check-fails`` shows the flat clock check rejecting skew over the target and a missing ``ring_clk``
figure.

``make pass-through-check`` loads both final netlists and the top's constraints in ``func`` and in ``mbist``, traces
every pipe scan pin that the twelve-cycle multicycle paths pass through, and lists the endpoints reached. It passes
only when each endpoint is a scan output port of the top or the scan input of a flop whose scan enable the mode holds
at 0, or another pipe's pass-through pin, whose own fan-out the check traces in turn. ``make pass-through-check-fails``
moves the D pin of a top register onto the net behind ``u_pipe0/scan_out[0]`` and shows the check naming that
register.

The walk goes through hierarchical pins into the pipes, so it never ends on one. It did not when a scan input or a
scan output of ``u_pipe1`` was moved onto that net, nor when the logic behind the scan input was cut. The branch that
accepts another pipe's pass-through pin is therefore exercised by moving a pin of ``u_pipe1`` onto the net behind
``u_pipe0/scan_out[0]`` and handing that pin to the classification as one more endpoint of that source, in the
routed top of the build folder (mode ``func``):

=============================== =================================== ===============================================
Target                          Pin moved                           Outcome
=============================== =================================== ===============================================
``pass-through-check-chained``  ``u_pipe1/scan_in[0]``, which       passed on, 1 of 33 endpoints, PASS
                                chains the two pipes
``pass-through-check-fails``    ``u_pipe1/rel_ready``               FAIL, a hierarchical pin outside the
                                                                    pass-through set, and the D pins of 108
                                                                    registers of ``u_pipe1`` behind it
=============================== =================================== ===============================================

Known weaknesses
----------------

* Top 6 of ``tenant_buckets`` is caught only by that unit's bench, top 3 only by the lane's, and the calendar's
  mutants top 13, 95 and 101 and partition 9 and 90 only by the calendar's unit bench. Sign-off does not run the unit
  benches, so its own figures still count them as survivors. Mutants 101 and 90 are caught by checks that read the
  calendar's free counts and stage flags, and nothing at the calendar's ports shows them. The stand-in proofs of
  equal mutants start from zeros or from a reset of any state both copies share, and do not cover registers without a
  reset that power up differently in the two copies. The invariant of ``pipe104`` is written by hand and holds only
  because the step proves it.
* Top 12 is caught by no run. Its proof covers the arbiter from the RTL and four deferral queues connected to it in
  the proof's harness, not the pipe, so a change to how the pipe connects a lane's deferral queue to the calendar, or
  the calendar its arbiter, must be carried into the harness by hand.
* The 20 ps spine allowance and the 500 ps spine budget of the partition ports are reasoned; only ``rel_ready`` was
  measured on a routed top.
* The top testbench's ``long_deferral`` run reaches 3.1 laps. Lap counts above that are checked only by the calendar's
  unit bench, whose longest followed case is 2^25 units (65,536 laps). Lap counts above 65,536 are checked at placement
  and in the first two or three passes only.
* The unit bench gives exact delays, so the bound's 1/4096 term is never used there, and it reads internal signals of
  the calendar, so a renamed signal breaks its build.
* ``replace_wait`` measures at the calendar's output, not at the shaper's release port, so the lane's own cycles after
  the reinsertion are not in it. It takes the due time as the start of the unit of the offer plus the delay, the latest
  that the lane's decision allows, so where the lane decided in an earlier unit the lateness it reports is short by
  those units.
* The top testbench sees only the ports and cannot count entries going round again, so its own bound in
  ``long_deferral`` does not include the interface's cycle for each of them taken ahead of a waiting deferral. A probe
  added by hand to a copy of the bench counted the cycles in which a calendar took such an entry while a lane offered
  a deferral, in the twelve runs of the bench list on the present RTL. It found none in the runs that check an upper
  bound, and 3 in each pipe in ``stall``, which checks only that no release comes before its due time, so the term is
  zero wherever the top testbench checks the bound.
* The check of the head's source reads the calendar's choice between the prefetch flops and the SRAM word. The two
  hold the same head at every commit that the benches make, so on release 1.1's calendar the removal of the take
  decrement of the held slot distance shows only there, never at the ports. It was neither proved equal at the
  calendar's ports nor shown to differ there.
* A take waits a cycle for an insertion in stage 3 whose slot it would take. The bench's bound allows a cycle for each
  insertion that could hold a take, counted from the calendar's stage 3 registers whether or not a take was waiting,
  so it is looser than the rule by those cycles. No run holds the pointer back with a long stream of such insertions.
* ``exact_race`` raced no entry without laps twice, because the Warthog-SHP specification, section Calendar, shows that
  it cannot happen. Only 4 raced entries with laps waited at the commit for a store.
* The calendar change was checked by the unit runs and by every check of sign-off at both levels in the release runs
  of release 1.2 (runs 51 and 52, record 018, and runs 53 and 54, record 019, with the same figures): bench and
  coverage with 996.2 releases in 1,000 cycles and a conforming latency of 12 cycles, as before, the mutants (the
  partition's survivors are 90 and 104, as before), the gate-level runs on the synthesized and final netlists, and the
  RTL check of the partition's patched final netlist. The layouts' bases still hold release 1.1's calendar; only the
  partition's final layout carries the fix.
* The tenant buckets bench counts configuration slots at the bank's read stage, and only its acknowledge and stamp
  checks work from the ports. No run predicts ``chg_ready`` from a reference of the bank's entries, so
  the retirement that an access costs under load is measured, not bounded. An access waits for an empty pipeline and
  holds the next three cycles, and in ``ring_pace`` bank 0 takes 2,744 charges in 4,000 cycles beside 100 accesses,
  where the default run's ``one new tenant a cycle`` without accesses takes 984.5 in 1,000 cycles.
* The ring access bound counts one core reset an access. A configuration access that the memory test holds waits
  for the next core reset, and no run makes one, so such an access would be held to 60 cycles. The failing case of
  the bound stretches an access in the bench, not in the design.
* The workload's debt is set at the unit in which the bench expects the lane's read, so the delays that the lanes
  compute lie within a unit of the chosen debt. With a debt of one unit, a descriptor read a unit later than that
  would conform at its first decision and fail the run. None did at the eight loads of ``make throughput``.
* ``bist +answered_reset`` places each reset from the latency of a status read of the top, and finds its offset from
  the response at ``ring_out``, with the 16 ``ring_clk`` cycles from the top's node to the port that the Warthog-SHP
  interface, section Register ring, gives. It runs only resets after the response header left the node. A reset
  between the end of the access in the core domain and the header's departure is not run, because the interface does
  not say whether that access is answered or in progress.
* The pass-through check finds the scan pins by name and runs on the final top only. Its walk never ended on another
  pipe's pass-through pin, so the branch that accepts one is exercised only with the pin handed to it as an endpoint.
* The lane bench sees a reinsertion enter the release queue at that queue's write port inside the lane, so a renamed
  signal breaks its build. The calendar bench drives ``ins_urgent`` from a model of the lanes' deferral places, and
  the lane bench checks ``defer_urgent`` against the same rule, but no unit bench runs a lane and the calendar
  together.
* A lane offered more than it can carry decides in 94% of its slots with every descriptor deferred and reinserted,
  and in 99.8% beside reinsertions offered in 40% of cycles. Why the deferred stream stays at 94% was not examined. The
  Warthog-SHP specification, section Throughput, needs half of the slots.
* The lane bench bounds a reinsertion's wait only while ``rel_ready`` is high in at least every second cycle. With
  ``rel_ready`` at random in half of the cycles the longest waits were 71 and 72 cycles, and no bound is checked.
* The arbiter's bound of 19 grants is checked in every calendar run but never reached. The longest wait seen is 18
  grants, in ``aged_lanes`` beside one urgent lane. The bench's lanes hold an offer until it is taken, so no run has a
  lane that stops offering between two grants.
* The ingress bench counts a dropped descriptor in the input register among the reservations, as the rule's words
  "the descriptor in the input register" read, so an ingress that left it out would fail the bench. Its lanes
  return their count from the bench's own model. That the lanes' ``new_count`` follows the same timing is checked in
  the lane bench, but no unit bench runs ingress and the lanes together.
