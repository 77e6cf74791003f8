Top mesh sized for the drop, and the partitions' pin centres
============================================================

Sign-off read 11.6% of static drop on VDD at the top (record 008), at the centre of partition 2, and 5.4% on VSS at a
tenant SRAM, against 1.4%. Three causes were found in its solver's output and in grid-only runs.

* The mesh was too thin. M8 and M9 straps of 1.6 um every 25 um cover 6% of each layer for each net, so the spread
  from the bumps alone took several percent.
* The solver feeds a hardened partition at the centre of each of its pin shapes, all tied together. The partition's
  M7 pin straps of both nets had their centres on its middle row, so the whole partition current (130 mA at the
  workload) entered at 14 points a net and ran along M7 (0.74 ohm/um) to the nearest M8 strap of its net.
  ``VDD.voltage.csv`` of that run shows each partition's terminal node at its centre, 76 to 81 mV down.
* Each tenant SRAM draws 6.6 mW at the workload in a column 8.4 um wide, and its current reached M7 through two M5
  straps and one M7 strap a net.

The fixes, each judged in a grid-only run (``flow/ir_grid.tcl``) at the estimated virus power of 579 mW, with the
solver's own feed over each 16 um pad:

============================================================= ======= ======= ========= =========
Top grid                                                      VDD     VSS     VDD       VSS
                                                              cells   cells   partition partition
============================================================= ======= ======= ========= =========
first grid (record 009)                                       5.13%   5.04%   14.4%     --
M8 and M9 straps of 2 um with 1 um gaps (6 um pairs)          2.14%   2.18%   1.67%     2.76%
the same, M8 gap centred on the partitions' middle row        2.25%   2.17%   2.25%     2.47%
pin centres 3 um apart, M8 strap of each net on them          2.35%   2.20%   1.39%     1.29%
the same with 25 um pads (not taken)                          2.10%   1.99%   1.07%     1.10%
and M5, M6 and M7 straps over the tenant SRAMs (taken)        1.02%   1.32%   1.38%     1.29%
============================================================= ======= ======= ========= =========

The drop at a partition follows the distance from its pin centres to the nearest via array of the same net: 0.1 um
gave 1.67%, 0.5 um gave 2.25% and 0.9 um gave 2.76%. Since both nets' straps can't cross the middle row, the
partition's VDD straps now stop 5.28 um short of its north edge and its VSS straps 0.72 um short of its south edge,
and the top centres an M8 strap of each net on them. The phase also puts straps of both nets over the rows north of
the partitions, whose VDD had reached M8 only far away (2.25% in the second run). The rows of the last three runs
were made in a scratch copy of the flow, with the grid built again on the placed top and the partition's shorter pins
emulated in a copy of its LEF. Larger pads were not taken, because the 16 um pad already meets the share.

The committed flow then gave run 28 (top) on run 27 (partition). The partition's timing and cell count did not change.
At the top, global routing came out at -12.7 ps and routing at -19.7 ps on paths between the release ports and the
partition pins. An ECO round to 0 ps left flat timing at -1.1 ps on ``rel_p3_ready`` into partition 3, so the ECO
stage now counts setup as failing under the level's margin (25 ps at the top) and repairs to it, in up to two
rounds. Run 28 then closed at +20.5 ps in the flow and +13.7 ps in flat timing. On run 28's grid-only drop at the
virus estimate (``make grid-drop``) the top's cells read 0.75% on VDD and 0.87% on VSS, and the partitions 1.38% and
1.29%.

Sign-off of run 28
------------------

The partition (run 27) passed sign-off with 28 checks, its own drop at 0.575% on VDD and 0.679% on VSS. The top (run
28) passed 28 checks and failed only ``ir`` on VSS::

    OPEN  ir           1 of 2 items passed, 1824 s
            fail drop/VSS: 1.5191 % (at most 1.4), 10.6 mV at u_buckets.g_bank[5].u_pipe.clamp4_q[18]$_DFF_P_ (413.181, 122.58)

VDD read 1.22% at partition 1. Every VSS point above 1.3% lies within 10 um east of the east stack of tenant SRAMs,
and the strip west of the west stack is next (1.2%). Both stacks stand on VDD bumps, whose four nearest VSS bumps are
50 um away, so the current of the stacks and the logic beside them travels furthest there on VSS. The grid-only run
at the virus estimate had put this point at 0.87%, because the solver's own pad model feeds a pad at every node under
it. So the grid-only run was given sign-off's feed points and the workload's instance power (``GRID_POINTS``,
``GRID_POWER``), with which it read run 28 within 0.002 points of sign-off. On run 28's final layout:

=================================================== ======= ========= ======= =========
Change                                              VDD     VDD       VSS     VSS
                                                    cells   partition cells   partition
=================================================== ======= ========= ======= =========
none (run 28)                                       1.125%  1.216%    1.519%  1.068%
nine feed points on each strap in place of five     1.122%  1.200%    1.510%  1.031%
20 um pads                                          1.015%  1.155%    1.414%  1.040%
25 um pads                                          0.981%  1.179%    1.297%  0.917%
M7 pairs every 5.4 um over the top's own logic      1.067%  1.210%    1.354%  1.067%
the same and 20 um pads                             0.964%  1.154%    1.255%  1.039%
M7 pairs every 3.6 um (taken)                       1.030%  1.210%    1.307%  1.067%
=================================================== ======= ========= ======= =========

The pads stay at 16 um, since the grid alone meets the share. Run 29 (top) carries the denser M7. It reached global
route at +3.1 ps, against -12.7 ps in run 28, and closed at +18.4 ps in the flow and +3.8 ps in flat timing (again on
``rel_p3_ready`` into partition 3).

Sign-off of run 29
------------------

The top of run 29 passed sign-off on the partition of run 27, with ``signoff/pending`` empty::

    PASS  ir           2 of 2 items passed, 1852 s
    SIGNOFF PASS shp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============ ============ ============
Figure                           Run 26       Run 28       Run 29
================================ ============ ============ ============
VDD drop                         11.6%        1.22%        1.21%
VSS drop                         5.37%        1.52%        1.33%
setup slack, SS                  +26.5 ps     +30.8 ps     +33.7 ps
hold slack                       +6.9 ps      +8.7 ps      +5.9 ps
power                            454.8 mW     456.6 mW     454.7 mW
verdict                          OPEN         OPEN         PASS
================================ ============ ============ ============

The worst VDD point is now partition 1's pin centres (1.21%) and the worst VSS point a cell east of the east SRAM stack
(1.33%). The partition's own drop is 0.58% on VDD and 0.68% on VSS (run 27), so the two levels add to at most 2.0%
at the workload's power, against 2.4% at the virus power. A first whole run of run 29 was stopped once its drop check
had passed and then failed on the stale pending row, and was run again with the row removed.

The IR maps after this work are ``shp_top.ir_vdd.run29.png``, ``shp_top.ir_vss.run29.png`` and
``shp_pipe.ir_vdd.run27.png``, from the grid-only run at the virus estimate (top cells 0.71% on VDD and 0.83% on
VSS, partitions 1.37% and 1.29%). Those before it are ``shp_top.ir_vdd.png`` and ``shp_pipe.ir_vdd.png`` (record 009).

Not done: the drop of the partitions and the top was not solved together on one flattened grid, so how much the
solver's feed at the pin centres differs from a partition's spread current was not measured.
