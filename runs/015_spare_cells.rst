Spare cells in both base layers
===============================

Runs 39 and 40 add spare cells to the partition and the top, so that a later logic fix can be made in the metal
alone. The RTL, the synthesized netlists, the outlines, the pins and the grids are those of runs 37 and 38. Both
levels were rebuilt from the floorplan with ``make finish-pipe finish-top flat THREADS=8`` and signed off whole, one
level at a time. The cells, their names and their checks are described in the Warthog-SHP integration notes,
section Spare cells.

Spares
------

``flow/spares.tcl`` runs in placement right after the first global placement. It puts one cluster on every tile of a
regular grid that holds rows beside the macros and their keep-outs, and further clusters at the densest bins of
the registers of the calendar and release queues (partition) and of the eight tenant bank pipelines (top). Each
cluster holds three inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an XNOR2, an AO22
(the 2:1 mux, with one inverter on its select, since the kit has no mux cell), a scan flop and a tie cell, all RVT,
``FIXED`` on legal sites, with every input on the tie cell and every output open. Lines from ``make spare-report``::

    shp_pipe  clusters 109: 93 on the grid, 16 in dense bins; spares 1635, and 109 tie cells
              area 187.5 um2 of spares, 192.3 um2 with the tie cells; standard cells 12223.2 um2
              share 1.53% of it, 1.57% with the tie cells; largest distance 16.9 um
    shp_top   clusters 101: 89 on the grid, 12 in dense bins; spares 1515, and 101 tie cells
              area 173.8 um2 of spares, 178.2 um2 with the tie cells; standard cells 11496.7 um2
              share 1.51% of it, 1.55% with the tie cells; largest distance 27.9 um

The standard-cell area is every standard cell of the final layout but the spares, taps and fill. The distance is
the Manhattan distance from any row site to the nearest cluster's centre; the grid pitch is 17 um in the partition
and 27 um at the top. The pictures are ``runs/shp_pipe.spares.png`` and ``runs/shp_top.spares.png``.

The floorplan check now counts the spares in the partition's starting utilization: 62.6% with them, 62.0% without,
inside its window around 63%.

The top's router
----------------

A first build of the top, whose pattern for the bank pipelines matched nothing because their instance names carry
escaped brackets, had grid clusters only and routed clean. The build with its 12 dense clusters left 33 router
violations after detailed routing and 12 after the ECO stage, and extraction then refused the layout (RCX-0577).
All were in the south strip at x = 427 to 456 um, where pin-dense cells of the over-limit broadcast sit
next to the strip's corner at pipe 2. None of them touched a spare net. The corner was already the tightest spot of
run 38's global routes (126% of what detailed routing can fill). Against run 38, about 350 more cells had been
placed in the strip between x = 420 and 470 um, 286 of them from the centre column, and the cell density there rose
from about 0.45 to 0.55 at global routing: the spares took sites in the densest bins of the bank pipelines, and the
logic they displaced spilled out of the column. The top's placement density target was raised from 0.60 to 0.61,
by about the spares' share of the cell area. The strip went back to run 38's density, and the top routed with no
violation in 0.6 minutes.

Figures
-------

Sign-off figures are from each level's whole run (``build/signoff/LEVEL/report.json``), flow figures from the flow's
own reports.

=========================================== ======================= =======================
Figure                                      Before (runs 37, 38)    After (runs 39, 40)
=========================================== ======================= =======================
Partition, routed cells (flow)              75,910                  78,414
Partition, cell area (sign-off)             12,146 um2              12,416 um2
Partition, starting utilization             62.0%                   62.6% (62.0% without spares)
Partition, routed utilization (sign-off)    65.0%                   65.8%
Partition, setup WNS at SS (sign-off)       +29.5 ps                +34.6 ps
Partition, hold WNS at FF (sign-off)        +7.5 ps                 +9.4 ps
Partition, power at the virus               90.79 mW                91.44 mW
Partition, drop VDD and VSS                 0.543%, 0.635%          0.543%, 0.517%
Partition, setup and hold (flow)            +24.7 ps, +9.6 ps       +26.9 ps, +10.0 ps
Top, routed cells (flow)                    75,060                  75,866
Top, cell area (sign-off)                   11,555 um2              11,675 um2
Top, setup WNS at SS (sign-off)             +46.6 ps                +34.2 ps
Top, hold WNS at FF (sign-off)              +5.9 ps                 +7.1 ps
Top, power at the virus                     452.90 mW               455.01 mW
Top, drop VDD and VSS                       0.826%, 0.948%          0.893%, 1.315%
Top, setup and hold (flow)                  +43.7 ps, +7.2 ps       +25.3 ps, +6.9 ps
Flat, setup and hold                        +24.7 ps, +6.5 ps       +23.5 ps, +6.9 ps
``core_clk`` insertion and skew, flat       374.9 to 422.8, 48.0 ps 376.0 to 426.4, 50.4 ps
SLVT share, partition and top (flow)        5.8%, 10.3%             5.0%, 10.1%
=========================================== ======================= =======================

The partition's worst setup path is inside lane 3 and its worst hold path a release queue's scan path into lane 2,
as before. Sign-off reads no unclocked register: the spare flops' tied clock pins are constants to it. Lines::

    setup/func/SS 0.034584 ns (at least 0), g_lane[3].u_lane.refill_endpoint_q[3]$_DFFE_PP_/QN to g_lane[3].u_lane.decide_burst_minus_length_q[28]$_DFFE_PP_/D
    hold/func/FF 0.009418 ns (at least 0), u_release.g_queue[2].u_queue.g_slot[2].data_q[86]$_DFF_P_/QN to g_lane[2].u_lane.desc_delay_q[86]$_DFFE_PP_/SI
    clock/func 0 register clock pins have no clock

The top lost 12 ps of setup. In the flow its route stage read -23.8 ps from ``core_rst_n`` to the first stage of
the core reset synchronizer, behind five hold buffers, and the ECO stage mended it to +25.3 ps, its margin. The
worst path inside the top's logic is now in bank 4 at +32.2 ps, against +43.7 ps in bank 6 for run 38: the bank
pipelines are where the dense clusters sit. Sign-off's worst setup path is a port path into pipe 3, and its worst
hold path a scan path of the over-limit broadcast, as in run 38::

    setup/func/SS 0.034228 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    hold/func/FF 0.00705 ns (at least 0), u_broadcast.g_group[7].group_pending_q[29]$_SDFF_PP0_/QN to u_broadcast.g_group[6].group_pending_q[28]$_SDFF_PP0_/SI
    drop/VSS 1.3149 % (at most 1.4), 9.2 mV at clkbuf_4_11__f_core_clk (413.1, 129.06)

The top's VSS drop rose from 0.948% to 1.315% of its 1.4%. The worst point is a ``BUFx12f`` leaf of the tree at the
west end of a row beside the east tenant SRAM column, where run 38 had its worst point too (a bank register at
(413.7, 119.9)). No spare lies within 10 um of it. The tree's buffer simply landed at the row's end this time; the
drop was not worked on.

Sign-off
--------

The spares move the recorded figures (the partition's cell area by 2.2% and its wire length by 3.4%), so both
levels were run once with ``--record``, and ``runs/signoff.csv`` carries their new figures. The record check was
therefore not compared in these runs::

    SIGNOFF PASS shp_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

These passed on runs 39 and 40: ``make spare-check`` and ``spare-check-fails``, the flow checks and
``ci-flow-fails`` (which now also plants an unclocked real register), the floorplan check on the placed and final
layouts of both levels and ``check-floorplan-fails``, flat timing and the clock targets, the SLVT share and
``slvt-share-fails``, ``make scan-check fourstate-check`` on both final netlists (4 and 19 chains, 109 and 101 spare
flops off them) and ``scan-check-fails``, and the equivalence of both final netlists with the RTL.

Not checked
-----------

CI (``.ci/run``) was not run. The grid-only and flat drop runs, the IR maps, the views, the reset figures, the pass-through check and the mutant
proofs were not run on these layouts, and the committed IR maps and placed and final pictures are still those of
runs 35 and 36. No spare was put to use, so the ECO path (reconnecting a spare, and sign-off's frozen checks with a
used spare flop) is untried.
