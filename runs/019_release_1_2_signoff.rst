Release 1.2, one clean ``make signoff``
=======================================

Runs 53 and 54 are the release run of commit ``7802595``, the first commit with the mended matcher of
``top-base-check-fails`` (record 018). The commit was cloned afresh and ``build/`` was linked to an empty folder.
``make signoff`` rebuilt both bases from release 1.1's RTL, took the partition's base to its final layout by the
patch stage, built the hand-off views, ran the sign-off command at both levels and then every own check and failing
case. It ended with exit status 0 after 112 minutes. ``signoff run --release`` then ran at the partition and at the
top, one after the other and each with an ``--out`` of its own, once ``make signoff`` had ended. Both passed, after
22 and 32 minutes.

The four DEF files (both bases and both final layouts) are byte for byte those of runs 51 and 52 (SHA-256 equal), so
every figure of record 018 holds, and sign-off's figures came out the same at both levels.

Lines from the log of ``make signoff``::

    SIGNOFF PASS shp_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       11 of 11 items passed, 255 s
    PASS  frozen       4 of 4 items passed, 148 s
    shp_pipe: final passes the flow checks
    same layout PASS: build/shp_top/final.def equals build/shp_top/base.def byte for byte, 159113626 bytes
    top-base-check-fails: caught, as it must be
    patch-check-fails: caught, as it must be
    shp_pipe: starting utilization 62.6% with the spares, 62.0% without them
    flat core_clk: 80005 sinks, insertion 376.0 to 426.4 ps, skew 50.4 ps
    chip         382783    23251    6.1%
    shp_pipe: equivalence passed
    shp_top: equivalence passed
    shp_pipe: scan shift passed
    shp_top: scan shift passed
    shp_top netlist: four-state reset check passed
    VSS flat top cells 1.308% at FILLER_474_7629 (413.1000, 129.0600)
    pass-through-check-chained: passed on, as it must be

Lines from the two ``--release`` reports::

    SIGNOFF PASS shp_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup/func/SS 0.022718 ns (at least 0), u_calendar.i2_taken_q[1]$_DFF_P_/QN to u_calendar.r_ahead_q[6]$_DFF_P_/D
    hold/func/FF 0.009363 ns (at least 0), u_release.g_queue[2].u_queue.g_slot[2].data_q[86]$_DFF_P_/QN to g_lane[2].u_lane.desc_delay_q[86]$_DFFE_PP_/SI
    drop/VDD 0.54271 % (at most 1), 3.8 mV at u_calendar.u_heads.u_mem (109.228, 84.624)
    SIGNOFF PASS shp_top: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS 0.034228 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    hold/func/FF 0.00705 ns (at least 0), u_broadcast.g_group[7].group_pending_q[29]$_SDFF_PP0_/QN to u_broadcast.g_group[6].group_pending_q[28]$_SDFF_PP0_/SI
    drop/VSS 1.315 % (at most 1.4), 9.21 mV at clkbuf_4_11__f_core_clk (413.1, 129.06)

=========================================== ================== ==================
Item                                        Runs 51, 52        Runs 53, 54
=========================================== ================== ==================
``make signoff``                            exit 1             exit 0
Partition, setup at SS and hold at FF       +22.7 ps, +9.4 ps  +22.7 ps, +9.4 ps
Partition, drop VDD and VSS                 0.543%, 0.517%     0.543%, 0.517%
Partition, power at the virus               91.52 mW           91.52 mW
Partition, ``frozen``                       329 cells added,   329 cells added,
                                            1,235 nets         1,235 nets
                                            rerouted           rerouted
Partition, mutants all and control          30 of 30, 18 of 20 30 of 30, 18 of 20
Top, setup at SS and hold at FF             +34.2 ps, +7.1 ps  +34.2 ps, +7.1 ps
Top, drop VDD and VSS                       0.893%, 1.315%     0.893%, 1.315%
Top, power at the virus                     455.33 mW          455.33 mW
Top, mutants all and control                28 of 30, 17 of 20 28 of 30, 17 of 20
Flat ``core_clk`` insertion and skew        376.0 to 426.4 ps, 376.0 to 426.4 ps,
                                            50.4 ps            50.4 ps
=========================================== ================== ==================

The sign-off mutation run drew the same survivors as in runs 51 and 52. After this run, unit runs were added that
catch five of them (the Warthog-SHP verification, section Mutants), and the top testbench's long deferral bound lost
its per-lap allowance. Both changes came after commit ``7802595`` and were not part of this run. Sign-off's bench
check alone passed at both levels with the tighter bound; the other checks were not run again on them.

CI
--

``.ci/run`` ran on a clean clone of commit ``348075b`` (the release commit with the unit runs and the tighter bench
bound) with an empty ``HOME`` and ended with exit status 0 after 19 minutes. Its sign-off function checks gave the
same mutant figures as the release run: 30 of 30 and 18 of 20 at the partition, 28 of 30 and 17 of 20 at the top.
