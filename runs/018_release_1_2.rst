Release 1.2
===========

Runs 51 and 52 are the release run of commit ``f21829d``. The commit was cloned afresh, ``build/`` was linked to an
empty folder, and ``make signoff`` rebuilt both levels' bases from release 1.1's RTL, took the partition's base to
its final layout by the patch stage (the calendar's fix, record 017), built the hand-off views, ran the sign-off
command at both levels and then every own check. ``signoff run --release`` followed at each level with an
``--out`` of its own.

The partition's base and final DEF files are byte for byte those of run 50 (SHA-256 equal), so record 017's
figures of the patch hold for this release. The top's final DEF is its base DEF (``make top-base-check``).

A first release run of commit ``e44a072`` (the same flow, with the record of release 1.1's synthesis count) gave
the same layouts, and its partition's sign-off failed only the record check: the patch synthesis of the present
RTL has 66,949 cells, 2.1% above the recorded 65,579. ``signoff run --only size --record`` on that build wrote the
new count into ``runs/signoff.csv`` (commit ``f21829d``), and the run was started again from a clean clone. The
first run was stopped during its top's sign-off, so that two sign-offs would not run side by side.

``make signoff``
----------------

It ended with exit status 1. Every check and every failing case passed but one: ``make top-base-check-fails``
caught the spare that it moves by a site in a copy of the top's final DEF, and then looked for the report's line
as ``final: - spare_1_inv0``, where the report prints the DEF line with its leading spaces, so it said "failed for
another reason". Commit ``89c3fcb`` mends the matcher, and the mended target, run on this build, reports the moved
cell as caught. Lines from the log::

    SIGNOFF PASS shp_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 31 passed; not applicable: antenna, rebuilt, faults
    shp_pipe: final passes the flow checks
    same layout PASS: build/shp_top/final.def equals build/shp_top/base.def byte for byte, 159113626 bytes
    shp_pipe: starting utilization 62.6% with the spares, 62.0% without them
    flat core_clk: 80005 sinks, insertion 376.0 to 426.4 ps, skew 50.4 ps
    flat ring_clk: 879 sinks, insertion 417.0 to 450.9 ps, skew 33.9 ps, no target
    chip         382783    23251    6.1%
    shp_pipe: equivalence passed
    shp_top: equivalence passed
    VDD flat partitions 0.926% at u_pipe1__u_calendar.u_heads.u_mem (261.1000, 99.7440), within the 2.4% budget
    VSS flat partitions 0.954% at u_pipe3__sram_clock_buffer_1110296 (621.3780, 115.5600), within the 2.4% budget
    pass-through func: PASS
    pass-through mbist: PASS

The other own checks passed too: the base RTL check, the spare check on both bases, scan shift through every chain
of both final netlists, the four-state reset check on RTL and netlists, the grid-only drop of each level, the IR
maps, the views check and the reset figures, and each check's failing case that ran. ``patch-check-fails`` stood in
the same make call as ``top-base-check-fails``, after it, and did not run; run afterwards on the release build
(``make patch-check-fails`` in the release clone), it caught the unpatched base in 26 s.
The flat drop read 0.896% (VDD) and 1.308% (VSS) at the top's worst cells, beside the 0.893% and 1.315% of the top's
sign-off.

Sign-off's items at the limits, beside release 1.1 (runs 37 and 38) and the bases with spares (runs 39 and 40,
record 015):

=========================================== ================== ================== ==================
Item                                        Runs 37, 38        Runs 39, 40        Runs 51, 52
=========================================== ================== ================== ==================
Partition, synthesized cells (sign-off)     65,579             65,579             66,949
Partition, routed cells (flow)              75,910             78,414             78,743
Partition, routed utilization (sign-off)    65.0%              65.8%              65.9%
Partition, setup at SS (sign-off)           +29.5 ps           +34.6 ps           +22.7 ps
Partition, hold at FF (sign-off)            +7.5 ps            +9.4 ps            +9.4 ps
Partition, drop VDD and VSS                 0.543%, 0.635%     0.543%, 0.517%     0.543%, 0.517%
Partition, power at the virus               90.79 mW           91.44 mW           91.52 mW
Partition, mutants all and control          30 of 30, 18 of 20 --                 30 of 30, 18 of 20
Partition, ``frozen``                       not applicable     not applicable     11 of 11
Top, routed cells (flow)                    75,060             75,866             75,866
Top, setup at SS (sign-off)                 +46.6 ps           +34.2 ps           +34.2 ps
Top, hold at FF (sign-off)                  +5.9 ps            +7.1 ps            +7.1 ps
Top, drop VDD and VSS                       0.826%, 0.948%     0.893%, 1.315%     0.893%, 1.315%
Top, power at the virus                     452.90 mW          455.01 mW          455.33 mW
Top, mutants all and control                28 of 30, 17 of 20 --                 28 of 30, 17 of 20
Top, ``frozen``                             not applicable     not applicable     4 of 4
Flat, setup at SS and hold at FF            +24.7 ps, +6.5 ps  +23.5 ps, +6.9 ps  +8.1 ps, +6.9 ps
``core_clk`` insertion and skew, flat       374.9 to 422.8 ps, 376.0 to 426.4 ps, 376.0 to 426.4 ps,
                                            48.0 ps            50.4 ps            50.4 ps
SLVT share, partition, top and chip         5.8%, 10.3%, 6.7%  5.0%, 10.1%, --    5.1%, 10.1%, 6.1%
=========================================== ================== ================== ==================

Record 015 gives no mutant figures for runs 39 and 40, so that column has none. The partition's worst setup path is now the calendar's fix, from
``u_calendar.i2_taken_q[1]`` to ``u_calendar.r_ahead_q[6]`` through the new cells; it is also the flat worst path
(+8.1 ps in the flow's flat timing, with the flow's own extraction). Lines::

    setup/func/SS 0.022718 ns (at least 0), u_calendar.i2_taken_q[1]$_DFF_P_/QN to u_calendar.r_ahead_q[6]$_DFF_P_/D
    hold/func/FF 0.009363 ns (at least 0), u_release.g_queue[2].u_queue.g_slot[2].data_q[86]$_DFF_P_/QN to g_lane[2].u_lane.desc_delay_q[86]$_DFFE_PP_/SI
    setup/func/SS 0.034228 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    hold/func/FF 0.00705 ns (at least 0), u_broadcast.g_group[7].group_pending_q[29]$_SDFF_PP0_/QN to u_broadcast.g_group[6].group_pending_q[28]$_SDFF_PP0_/SI
    drop/VSS 1.315 % (at most 1.4), 9.21 mV at clkbuf_4_11__f_core_clk (413.1, 129.06)

The top's figures are those of run 40 but for its power (+0.32 mW): its layout is run 40's, timed and simulated
with the patched partition. Sign-off's ``frozen`` figures of the partition: 329 cells added, none removed, resized
or moved, 1,235 nets rerouted. The surviving mutants are those of the Warthog-SHP verification, section Mutants:
partition 90 and 104 (control), top 6 and 12 (all) and 95, 101 and 102 (control); 104 and 102 are proved equal by
the stand-in proofs of ``make mutant-proofs`` (1,081 s and 662 s), where the equivalence checker gave no answer.

``--release``
-------------

Both ran on the release build with the same checks and figures as the plain runs: the partition's from 06:31 to
07:04 UTC, beside the last own checks of ``make signoff``, and the top's after it. Lines from their reports::

    SIGNOFF PASS shp_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS 0.022718 ns (at least 0), u_calendar.i2_taken_q[1]$_DFF_P_/QN to u_calendar.r_ahead_q[6]$_DFF_P_/D
    drop/VDD 0.54271 % (at most 1), 3.8 mV at u_calendar.u_heads.u_mem (109.228, 84.624)
    setup/func/SS 0.034228 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    drop/VSS 1.315 % (at most 1.4), 9.21 mV at clkbuf_4_11__f_core_clk (413.1, 129.06)

Power at the virus: 91.52 mW (partition) and 455.33 mW (top).

CI
--

``.ci/run`` ran on a clean clone of commit ``ddc71d9`` with an empty ``HOME`` and ended with exit status 0 after
32 minutes. That commit adds to the release commit the mended matcher, the documents and one fix that CI needed:
the top's outline is now read from the partition's base views, since CI's parallel make had reached the top's
floorplan before the partition's final views existed (a first trial of ``89c3fcb`` failed there).

Release 1.1
-----------

A clean clone of commit ``c9710b4`` was rebuilt with ``make all`` on the same machine on 2026-12-23, so its commit
still builds. Its final DEFs were byte for byte those of runs 37 and 38 (same MD5 at both levels): 75,910 and
75,060 routed cells, flow setup +24.7 and +43.7 ps, and flat ``core_clk`` insertion 374.9 to 422.8 ps with 48.0 ps
of skew. Its sign-off was not run again.
