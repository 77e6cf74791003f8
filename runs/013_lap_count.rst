The calendar's lap count and the partition back to 63%
======================================================

Runs 35 and 36 take both levels through the calendar's change from an exact remaining delay to a lap count in the
store entry (Warthog-SHP specification, section Calendar, and the design review's table of the lap count). Both levels
were rebuilt from synthesis on the frozen outline and signed off whole.

Cause and fix
-------------

Release 1.0 missed one target. The partition's frozen core was 73.1% full at the start against 63%, because the exact
remaining delay kept 10 of its 30 bits in 5,120 flops beside the stores and the lanes carried the remaining delay
through their pipelines. The calendar now places an entry in its target slot modulo 256 with its count of whole laps in
bits 127:108, and puts it back into the same slot with one lap fewer each time that slot is taken. A lap is exactly
256 slots, so the delay stays exact, the flops and the lanes' remaining-delay registers are gone, and a reinsertion is
always released. Two further changes came from the design review: new descriptors wait while the pointer lags a lap or
more (E1), and no slot is taken while an entry going round again waits in the output queue (E8).

A first form of the E8 fix held every take while the output queue held any entry. The locked testbench's ``workload``
run fell to 977.0 releases in 1,000 cycles against 992, because under full load the queue is seldom empty and the
pointer fell behind. Holding takes only for a queued entry with laps brought it back to 996.2, the figure of release
1.0.

The floorplan, the pin plan, the grid and the flow settings are those of run 33. The macro keep-outs (1 um), the 14 um
gap between the lane columns and the stores, the placement density of 0.72 and the two sites kept free beside each
clock buffer were all kept. None of them was added for crowding: the keep-outs and the gap come from the first
floorplan, and the clock buffer spacing was added in run 31 to spread the clock current at the power virus, which it
still does.

Figures
-------

Runs 33 and 34 are release 1.0. Sign-off figures are from each level's whole sign-off run, flow figures from the
flow's own reports, and flat figures from ``make flat``.

=========================================== ======================= =======================
Figure                                      Before (runs 33, 34)    After (runs 35, 36)
=========================================== ======================= =======================
Partition, synthesized cells                90,119                  65,579
Partition, routed cells                     102,841                 75,910
Partition, standard-cell area (sign-off)    15,972 um2              12,146 um2
Partition, starting utilization             73.1%                   62.0%
Partition, routed utilization               76.8%                   65.0%
Top, synthesized cells                      63,123                  63,123
Top, routed cells                           75,941                  75,060
Chip, routed cells                          487,305                 378,700
Partition, setup WNS at SS (sign-off)       +27.2 ps                +29.5 ps
Partition, hold WNS at FF (sign-off)        +3.0 ps                 +7.5 ps
Top, setup WNS at SS (sign-off)             +39.3 ps                +46.6 ps
Top, hold WNS at FF (sign-off)              +5.8 ps                 +5.9 ps
Flat, setup WNS at SS                       +23.5 ps                +24.7 ps
Flat, hold WNS at FF                        +6.0 ps                 +6.5 ps
``core_clk`` insertion, flat (650 ps)       420.6 to 473.6 ps       374.9 to 422.8 ps
``core_clk`` skew, flat (120 ps)            52.9 ps                 48.0 ps
``ring_clk`` insertion and skew, flat       353.9 to 385.2, 31.3 ps 420.8 to 435.6, 14.8 ps
SLVT share, partition and top (flow)        7.5%, 12.4%             5.8%, 10.3%
Power at the virus, partition               102.58 mW               90.79 mW
Power at the virus, top                     500.74 mW               452.90 mW
Drop, partition, VDD and VSS                0.543%, 0.518%          0.543%, 0.635%
Drop, top, VDD and VSS                      0.891%, 1.042%          0.826%, 0.948%
=========================================== ======================= =======================

The starting utilization is within the floorplan check's window of 61% to 65%, so ``floorplan-starting-utilization``
left ``signoff/pending``, which is now empty. The partition's synthesis gives 65,596 cells with the SRAMs and
16,568 registers (18,493 um2 with the SRAMs), against 69,282 cells for the frozen RTL with its rounded delay.

The partition placed at +2.7 ps with ideal clocks and closed at +24.7 ps in the flow, with no global routing overflow
and no router violation. The top placed at +25.2 ps and closed at +43.7 ps.

The hold margin at the partition's north pins grew from +3.0 ps on ``desc_data[34]`` to +30.0 ps on the same pin, and
the worst descriptor input is now ``desc_data[61]`` at +17.2 ps. The hold settings are unchanged (10 ps of margin in
the repair), so the change is in placement. The paths were not traced cell by cell, and whether the hold buffers moved
closer to the input registers or the input registers moved was not measured. The partition's worst hold path at FF is
now a scan path inside it (``u_calendar.i1_body_q[76]`` to a release queue flop's scan input) at +7.5 ps.

The partition's VSS drop grew from 0.518% to 0.635%, at a clock buffer beside the store SRAMs
(``sram_clock_buffer_109986``), within the partition's 1.0%. Its power fell by 11.8 mW.

Sign-off
--------

The partition's first whole run failed only its ``record`` check, because its figures moved (synthesized cells, cell
area, power, timed endpoints, wire length and the long deferral margin of the testbench). The top's run recorded its
figures with ``--record`` and failed only ``levels``, which read the partition's failed report. The partition was run
again with ``--record``. Lines::

    FAIL  record       22 of 28 items passed, 0 s
            fail synth_cells: 65579, recorded as 90119 (within 1.8e+03)
    SIGNOFF FAIL shp_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS | 0.029508 ns (at least 0), g_lane[2].u_lane.multiply_record_q[45]$_DFFE_PP_/QN to g_lane[2].u_lane.refill_product_q[17]$_DFFE_PP_/D
    hold/func/FF | 0.007474 ns (at least 0), u_calendar.i1_body_q[76]$_DFF_P_/QN to u_release.g_queue[3].u_queue.g_slot[3].data_q[66]$_DFF_P_/SI
    mutants all | 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)

The new mutants and their outcomes are in the Warthog-SHP verification, section Mutants. The pass-through check
passed on run 36 in ``func`` and ``mbist`` (32 pins, 32 endpoints, each a scan pin) and failed, as it must, with a top
register moved behind ``u_pipe0/scan_out[0]``.

Not checked
-----------

The own drop runs, SLVT check, scan shift, four-state reset and equivalence were run on the release build of the same
commit content (record 014), not on these runs. The IR maps and pictures committed with this record come from runs 35
and 36.
