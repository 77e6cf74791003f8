Release 1.4: line rate with part of the descriptors conforming
==============================================================

Cause
-----

Release 1.3 met 992 releases in 1,000 cycles only when every descriptor was deferred. The top testbench's
``workload`` run was given loads in which a debt of 0 or half a unit after each charge lets about half or about a
tenth of the descriptors conform, with the tunnels in random order (commit ``8b8c286``). On the RTL of release 1.3
they carried 846.0 and 864.0 (``make throughput``; 846.2 and 878.6 in the bench list's workload run), with the worst
1,000 cycles at 794 and 653.

Two couplings stopped the input. Ingress had one skid buffer with a single output register, so a descriptor for a lane
whose new queue was full stopped all four lanes. And a new descriptor reserves a release place at issue, while bursts
of due reinsertions (the deferrals of one slot become due together) filled a lane's four release places: the lane
stopped issuing, its new queue filled and ``desc_ready`` fell. The release port runs at the input's rate, so every
cycle of a low ``desc_ready`` was lost for good.

Fix
---

Commit ``e7508b3``: ingress writes each descriptor from its input register straight into its lane's new queue of
seven, and a lane's release queue has six places in which new descriptors come first, a reinsertion entering only
while two stay free for the decisions in flight and stopping new issue once it has waited 64 cycles. The queue of
``shp_release`` behind each lane went from four entries to two. Trial builds of the top testbench chose the sizes
(new queue, release places, deferral places, release unit's queue):

========== ============================================================================================
Sizes      Result
========== ============================================================================================
8/8/4/4    940.0 and 935.5 with the old priority (reinsertion first); 999.7 and 999.4 with new first
4/6/4/4    about 944 on every random load: a queue of four leaves two places under the room rule
8/6/4/4    991.8 with 40% of the descriptors on lane 0
8/6/6/4    passes every load, but about 3,000 more flops a pipe would start the partition above 65%
6/6/4/2    991.0 for 16 tunnels at 2 units in random order at seed 4
7/6/4/2    993.0 or more there at seeds 1 to 5, and 992.4 to 999.9 over twelve loads
========== ============================================================================================

The design review of that change (findings I1 to I4, Warthog-SHP design review) worked two more cases in a model of
the plan. With the tunnels of lanes 0 and 1 conforming and the rest deferred, the round-robin release arbiter held
the conforming lanes to their arrival rate and their queues drifted until ``desc_ready`` fell; on the RTL of
``e7508b3`` those loads carried 984.4 (5 units) and 986.3 (1 unit). And a due descriptor of an idle lane could wait
behind another lane's reinsertions, each patient for 64 cycles. Commit ``8dcb295`` serves first the lanes whose new
queue holds three or more (the calendar's arbiter, reused, with its passed-over count) and stops issue once a
reinsertion has waited 16 cycles with the calendar's output held for its lane.

``make throughput`` on the RTL of commit ``ef8f8e6`` passes all 16 loads, 993.5 to 1,000.0; the grouped loads carry
997.0 to 998.8 (Warthog-SHP verification, section Throughput). The 70% lane share of ``make throughput-fails`` now
carries 712.6, at the 713 that the lane allows, where it carried 583.5.

Layout and first sign-off
-------------------------

The change reaches every pipe, so both levels were laid out again from the present RTL (runs 59 and 60, the first
``make signoff`` of commit ``ef8f8e6``). Synthesis of the partition gave 69,068 cells against 65,391, and the
partition starts at 64.4% with the spares (63.8% without) against 62.6%, inside the floorplan check's window of 61% to
65%. The partition passed every check but ``record``::

    SIGNOFF FAIL shp_pipe (not signed off): 28 passed; failed: record
    fail synth_cells: 69068, recorded as 65391 (within 1.31e+03)
    fail cell_area_um2: 12946, recorded as 12416 (within 248)
    fail power_mw: 93.433, recorded as 91.444 (within 1.83)
    fail bench_conform_latency_cycles: 10, recorded as 12 (within 0.24)

Nine figures had moved with the change, the conforming latency by the skid buffer's two cycles and the workload run's
cycles by its four loads. The top's run was killed by the kernel for want of memory after its ``corners`` check,
because a second sign-off process (``--only`` with ``--record``) shared the machine, and ``make signoff`` then stopped
at the flat drop for want of the top's drop files. The figures of the bench, size, placement, routing, power and
constrained checks were written at both levels with ``signoff run --only ... --record`` on that run's build (commit
``a6dd643``).

Release run
-----------

Runs 61 and 62 are the release run of commit ``a6dd643``, from a clean clone with ``build/`` linked to an empty folder
and an empty ``HOME``, with nothing else running. ``make signoff`` ended with exit status 0 after 115 minutes. The four
DEF files equal those of runs 59 and 60 (SHA-256). Lines from its log::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    shp_pipe: starting utilization 64.4% with the spares, 63.8% without them
    flat core_clk: 83405 sinks, insertion 399.1 to 453.4 ps, skew 54.3 ps
    VDD flat partitions 1.090% at u_pipe2__sram_clock_buffer_1011209 (470.6100, 114.7500), within the 2.4% budget
    VSS flat top cells 0.953% at u_buckets.g_bank\[5\].u_pipe.margin5_q\[27\]$_DFF_P_ (413.1810, 112.8600)

=========================================== ================== ==================
Item                                        Runs 57, 58        Runs 61, 62
=========================================== ================== ==================
Releases in 1,000 cycles, half conforming   846.0              998.3
Workload run's slowest load                 996.2              996.6
Partition cells, synthesized and routed     65,391, 77,288     69,068, 81,288
Partition, setup at SS and hold at FF       +27.4 ps, +6.9 ps  +25.1 ps, +7.4 ps
Partition, drop VDD and VSS                 0.543%, 0.736%     0.564%, 0.676%
Partition, power at the virus               90.35 mW           93.43 mW
Top, setup at SS and hold at FF             +44.0 ps, +3.2 ps  +35.4 ps, +3.3 ps
Top, drop VDD and VSS                       0.904%, 0.984%     0.737%, 0.956%
Top, power at the virus                     452.75 mW          466.81 mW
Flat setup and hold, skew of ``core_clk``   +21.0, +4.7, 63.3  +23.5, +2.6, 54.3
=========================================== ================== ==================

The stand-in proofs showed top102 and pipe104 equal again, where the equivalence checker gave no answer within its
budget. Mutants: partition 27 of 30 and 18 of 20, top 26 of 30 and 17 of 20. The partition's new survivors 1 (the release
arbiter's advance term) and 16 (lane 3's ingress room) are caught by unit runs added after the release (commit
``560aefd``). A CI trial (``.ci/run`` from a clean clone, empty ``HOME``) of commit ``ef8f8e6`` exited 0 after about
41 minutes, beside the first sign-off. The flat hold slack of +2.6 ps and the top's +3.3 ps are the thinnest margins
of the release. The pictures ``runs/shp_pipe.final.png`` and ``runs/shp_top.final.png`` and the IR maps are those of
runs 61 and 62.
