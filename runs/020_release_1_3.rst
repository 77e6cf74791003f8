Release 1.3: throughput at the specified condition, the last reservation and the answered ring access
=======================================================================================================

Cause
-----

The top testbench's ``workload`` run used to defer every descriptor by exactly one unit. Made to offer the
specification's condition (64 tunnels a pipe in turn, every descriptor deferred once with a debt of 3.5 units of
rate, so that the lanes send delays of 2 to 5 units), it measured on the RTL of commit ``3ff3637``:

========= ======= ================ ===============
Tunnels   Debt    Releases in      Fewest in any
a pipe    (units) 1,000 cycles     1,000 cycles
========= ======= ================ ===============
64        3.5     972.5            944
256       4       972.5            944
16        2       985.6            972
256       1       996.1            996
========= ======= ================ ===============

Each descriptor took two decision slots of its lane, one for its decision and one for its reinsertion, so the
lanes ran at 99.4% of their slots. A slot that a lane lost while one queue of another lane was full never came
back. Deeper queues alone (new, reinsertion and deferral queues of 8, 4 and 8) were reported to reach only 991.2,
986.9 and 992.0.

Fix
---

A reinsertion is due and leaves its bucket alone, so it now enters its lane's release queue in any cycle in which the
decide stage does not write that queue, and takes no decision slot (commit ``5880a3f``). A new descriptor leaves the
last release place to a waiting reinsertion. The calendar, at 0.996 insertions a cycle, is then the limit, and the
round robin held a lane with more than its share of the descriptors to a quarter of the insertions while its four
deferral places turned over: with 40% of the descriptors on lane 0 a pipe carried 857.9. A lane whose deferral room is
used up now asks the arbiter with priority, which gave 995.1. The design review of the change showed that this
priority starves a light lane (finding H2), and a lane passed over by 16 grants is now served first (commit
``6c940cb``); a threshold of four grants cost 3 to 4 releases in 1,000 cycles in random order, and 16 cost none.

``make throughput`` on the RTL of commit ``6c940cb``:

========= ======= ======= ======= ================ ===============
Tunnels   Debt    Order   Lane 0  Releases in      Fewest in any
a pipe    (units)         share   1,000 cycles     1,000 cycles
========= ======= ======= ======= ================ ===============
64        3.5     turn    25%     996.2            995
256       4       turn    25%     996.2            995
16        2       turn    25%     996.2            995
256       1       turn    25%     996.1            996
64        3.5     random  25%     993.6            982
16        2       random  25%     992.2            981
256       4       random  25%     993.3            975
64        3.5     turn    40%     994.7            987
========= ======= ======= ======= ================ ===============

The reservation rule of ``desc_ready`` now counts the descriptor that a high ready can still admit only while ready
is high (commit ``93de3ad``), and the ring node's ring side drops its request as it takes the acknowledge (commit
``f7356b3``), while the core side keeps its acknowledge through a core reset (commit ``6c940cb``, finding H3). The
runs ``fill +last_reservation`` and ``bist +answered_reset`` fail on the RTL of ``3ff3637`` and pass on the present
RTL (Warthog-SHP verification, section Runs that fail without the mends).

Layout and first sign-off
-------------------------

The changes reach the lanes, the calendar, ingress and every ring node, so both levels were laid out again from the
present RTL, with the build that takes every level from synthesis to its final layout (runs 55 and 56, commit
``39b9e6b``). Synthesis of the partition gave 65,402 cells, 16,588 registers and 18,514 um2 with the SRAMs, against 65,596 cells,
16,568 registers and 18,493 um2 for the lap-count RTL of the calendar cost table, and the starting utilization
stayed at 62.6% with the spares. ``make signoff`` then gave:

::

    SIGNOFF FAIL shp_pipe (not signed off): 28 passed; failed: record
    SIGNOFF FAIL shp_top (not signed off): 27 passed; failed: gatesim, levels, record
    fail final/test=latency,ring_ns=1.7: fails from seed2: %Error: shp_calendar.sv:777: Assertion failed in
      shp_tb.dut.u_u_pipe1.u_calendar: shp_calendar: lap count beyond its field
    top102: no step model was built, see build/checks/mutants/top102/original_step.log

* ``record``: the bench's figures moved with the new workload (56,614 cycles against 19,873) and the long-deferral
  margin with the interface's bound (139 against 235). They were written with ``signoff run --only bench --record``
  (and ``size`` and ``design`` for the partition's synthesis count).
* ``gatesim`` at the top, seed 2: each unit's reset copy in a pipe starts at a random value of its own. In pipe 1 the
  calendar's copy was low at the first edge and its lanes' were not, so the calendar's simulation checks counted a
  reset, took the lanes' random deferral queues and reported a lap count beyond its field 5 ns into every run. A
  scratch build of sign-off's flattened netlist with prints in the calendar showed it. The lane's and the calendar's
  checks now count a reset only from the second edge (commit ``a0b2786``); synthesis is unchanged, byte for byte.
* ``levels`` at the top failed because the partition's report did.
* The stand-in proof of mutant top102 could not elaborate the lane, because the reinsertion's take read two
  signals above their declarations, which the simulator accepted and the proof's front end refused. The take now
  follows them (commit ``a0b2786``).

Sign-off's other figures of runs 55 and 56: partition setup +27.4 ps, hold +6.9 ps, drop 0.543% (VDD) and 0.736%
(VSS), 90.35 mW; top setup +44.0 ps, hold +3.2 ps, drop 0.904% (VDD) and 0.984% (VSS), 452.75 mW. Mutants: partition
29 of 30 and 18 of 20, top 26 of 30 and 17 of 20, with the survivors listed in the Warthog-SHP verification, section
Mutants.

Release run
-----------

Runs 57 and 58 are the release run of commit ``c7ade11``, from a clean clone with ``build/`` linked to an empty
folder and an empty ``HOME``. ``make signoff`` ended with exit status 0 after 127 minutes, while a CI trial ran
beside it. The four DEF files equal those of runs 55 and 56 (SHA-256), and sign-off's figures came out the same.
Lines from its log::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    shp_pipe: starting utilization 62.6% with the spares, 62.0% without them
    flat core_clk: 80085 sinks, insertion 404.7 to 468.0 ps, skew 63.3 ps
    VSS flat partitions 1.204% at u_pipe3__sram_clock_buffer_1010569 (621.3780, 114.4800), within the 2.4% budget
    VSS flat top cells 0.970% at FILLER_436_5748 (311.5260, 118.8000)
    shp_top netlist: four-state reset check passed

=========================================== ================== ==================
Item                                        Runs 53, 54        Runs 57, 58
=========================================== ================== ==================
Releases in 1,000 cycles, specified load    972.5              996.2
Partition, setup at SS and hold at FF       +22.7 ps, +9.4 ps  +27.4 ps, +6.9 ps
Partition, drop VDD and VSS                 0.543%, 0.517%     0.543%, 0.736%
Partition, power at the virus               91.52 mW           90.35 mW
Top, setup at SS and hold at FF             +34.2 ps, +7.1 ps  +44.0 ps, +3.2 ps
Top, drop VDD and VSS                       0.893%, 1.315%     0.904%, 0.984%
Top, power at the virus                     455.33 mW          452.75 mW
Flat skew of ``core_clk``                   50.4 ps            63.3 ps
=========================================== ================== ==================

A CI trial (``.ci/run`` from a clean clone, empty ``HOME``) of commit ``7e1ec3e`` exited 0 after 31 minutes, with
the release run beside it. The top's hold slack of +3.2 ps is the thinnest margin of the release.
