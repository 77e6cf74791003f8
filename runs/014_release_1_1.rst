Release 1.1
===========

Runs 37 and 38 are the release run of commit ``c9710b4``. The commit was cloned afresh, ``build/`` was linked to an
empty folder, and ``make signoff`` rebuilt both levels from synthesis to GDS, built the hand-off views, ran the
sign-off command at both levels and then every own check. ``signoff run --release`` followed at each level with an
``--out`` of its own.

The release carries the calendar's lap count of runs 35 and 36 (record 013). Its final DEF files are identical to
theirs (same MD5 at both levels), and the IR maps and pictures that ``make signoff`` wrote into the clone equal the
committed ones, so every figure of record 013 holds for this release.

``make signoff``
----------------

It ended with exit status 0. Lines from its log::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    shp_pipe: 2032 checks passed, placed utilization 97.6%
    flat core_clk: 80005 sinks, insertion 374.9 to 422.8 ps, skew 48.0 ps
    flat ring_clk: 879 sinks, insertion 420.8 to 435.6 ps, skew 14.8 ps, no target
    VDD flat partitions 0.923% at u_pipe1__u_calendar.u_heads.u_mem (261.1000, 99.7440), within the 2.4% budget
    VSS flat partitions 1.141% at u_pipe3__sram_clock_buffer_109986 (621.3780, 113.9400), within the 2.4% budget
    pass-through func: PASS
    pass-through mbist: PASS

The mutant proof of ``top102`` gave no answer from the equivalence checker and was proved equal by the stand-in,
806 s in all.

The floorplan check passed without a listed row, so the starting utilization (62.0%) is inside its window. Its
"placed utilization" counts the fill cells of the final DEF; without them the partition is 65.0% full.

Sign-off's items at the limits:

============================ ================================== ==================================
Item                         ``shp_pipe`` (run 37)              ``shp_top`` (run 38)
============================ ================================== ==================================
setup/func/SS                +29.5 ps, inside a lane            +46.6 ps, in a tenant bank
hold/func/FF                 +7.5 ps, calendar to release scan  +5.9 ps, over-limit broadcast
drop/VDD                     0.543% of 1.0                      0.826% of 1.4
drop/VSS                     0.635% of 1.0                      0.948% of 1.4
power at the virus           90.79 mW                           452.90 mW
mutants, all and control     30 of 30, 18 of 20                 28 of 30, 17 of 20
============================ ================================== ==================================

Every own check passed: flow checks, floorplan and scan targets, flat timing and the clock targets, SLVT share
(5.8%, 10.3%, chip 6.7%), scan shift through all 23 chains of both netlists (14,338 bits on each top chain),
four-state reset on RTL and netlists, equivalence of both final netlists, the mutant proof of top 102, the grid-only
and flat drop runs, the views check, the reset figures, the pass-through check, and each check's failing case.

``--release``
-------------

Both ran on the release build with the same checks and figures as the plain runs. Lines from their reports::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.046607 ns (at least 0), u_buckets.g_bank[6].u_pipe.refill4_q[0]$_DFF_P_/QN to u_buckets.g_bank[6].u_pipe.gain5_q[29]$_DFF_P_/D
    drop/VSS 0.94786 % (at most 1.4), 6.64 mV at u_buckets.g_bank[5].u_pipe.debit4_q[15]$_DFF_P_ (413.721, 119.88)

CI
--

``.ci/run`` ran on a clean clone of the same content with an empty ``HOME`` and ended with exit status 0 after
27 minutes.

Release 1.0
-----------

A clean clone of commit ``10b768d`` was rebuilt with ``make all`` on the same machine, so its commit still builds. It
gave the figures of runs 33 and 34: 102,841 and 75,941 routed cells, flow setup +23.5 and +43.5 ps, and flat
``core_clk`` insertion 420.6 to 473.6 ps with 52.9 ps of skew. Its sign-off was not run again.

Not checked
-----------

The partition's ``phase_q`` mutant (104) is no longer proved equal, and stays open with the other survivors of the
Warthog-SHP verification, section Mutants. Sign-off's exceptions check still asks for a proof of the pass-through
multicycle paths, which the project's own check gives. The weaknesses of the Warthog-SHP integration notes stand.
