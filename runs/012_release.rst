Release 1.0
===========

Runs 33 and 34 are the release run of commit ``10b768d``. The commit was cloned afresh, ``build/`` was linked to an
empty folder, and ``make signoff`` rebuilt both levels from synthesis to GDS, built the hand-off views, ran the
sign-off command at both levels and then every own check. ``signoff run --release`` followed at each level with an
``--out`` of its own.

Changes since runs 31 and 32
----------------------------

* The top's M9 straps are its supply pins. The top's database had no VDD or VSS terminal, so its first abstract
  carried every supply shape as pin geometry (7.7 MB of LEF) and its Liberty had no supply pins, which the views
  check rejected. With ``-pins M9`` on the top's grid the LEF has VDD and VSS on M9 only, and the Liberty has both.
  Placement and routing kept their cell count (75,941). A partial sign-off of the rebuilt top (placement, macros,
  grid, routing, power, ir, drc, lvs, levels) passed before the release was started.
* ``make views`` builds and checks the hand-off views of both levels, and the top's abstract is written as the
  partition's.
* Flat timing reports the ``ring_clk`` insertion and skew, and ``make reset-figures`` counts the cycles after each
  reset at the top's ports.

The top's drop moved with the pins: sign-off read 0.891% on VDD and 1.042% on VSS against 0.884% and 1.070% in run
32, at the same two instances. Flat timing moved by up to 0.3 ps. The partition's figures equal run 31's.

``make signoff``
----------------

It ended with exit status 0. Lines from its log::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    LISTED starting utilization 73.1%, not 63% (floorplan-starting-utilization in signoff/pending)
    flat core_clk: 103489 sinks, insertion 420.6 to 473.6 ps, skew 52.9 ps
    flat ring_clk: 879 sinks, insertion 353.9 to 385.2 ps, skew 31.3 ps, no target
    VDD flat partitions 0.944% at u_pipe1__u_calendar.u_heads.u_mem (261.1000, 99.7440), within the 2.4% budget
    VSS flat top cells 1.027% at FILLER_460_5770 (312.7140, 125.2800)
    views: shp_top: 12 files in build/views/shp_top, pins, supplies, clocks and modes agree

Sign-off's items at the limits:

============================ ================================== ==================================
Item                         ``shp_pipe`` (run 33)              ``shp_top`` (run 34)
============================ ================================== ==================================
setup/func/SS                +27.2 ps, inside a lane            +39.3 ps, ``rel_p3_ready`` in
hold/func/FF                 +3.0 ps, ``desc_data[34]`` in      +5.8 ps, over-limit broadcast
drop/VDD                     0.543% of 1.0                      0.891% of 1.4
drop/VSS                     0.518% of 1.0                      1.042% of 1.4
power at the virus           102.58 mW                          500.74 mW
mutants, all and control     30 of 30, 18 of 20                 29 of 30, 17 of 20
============================ ================================== ==================================

Every own check passed: flow checks, floorplan and scan targets, flat timing and the clock targets, SLVT share
(7.5%, 12.4%, chip 8.3%), scan shift through all 23 chains of both netlists, four-state reset on RTL and netlists,
equivalence of both final netlists, the mutant proofs of top 102 and partition 107, the grid-only and flat drop
runs, the views check, and each check's failing case.

``--release``
-------------

Both ran on the release build and passed, with the same checks and figures as the plain runs. Lines from their
reports::

    SIGNOFF PASS shp_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.039324 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    drop/VSS 1.0419 % (at most 1.4), 7.29 mV at u_buckets.g_bank[1].u_pipe.tokens10_q[16]$_DFF_P_ (312.579, 125.28)

Sign-off's DRC ran on 69 of the partition's 345 windows and on 365 of the top's 1,825, at a release as in the plain
run. The runs took 20 minutes (partition) and 30 minutes (top).

Not checked
-----------

The starting utilization stays missed and listed. The surviving mutants, the open design review findings and the
other weaknesses are those of the Warthog-SHP verification and the Warthog-SHP integration notes.
