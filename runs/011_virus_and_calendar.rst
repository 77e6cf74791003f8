Power virus, the calendar's exact remaining delay, and the drop by class
=======================================================================

Runs 30 to 32 take both levels through the calendar's RTL change and sign-off at the power virus. Both levels pass a
whole sign-off run: the partition in run 31 (28 checks) and the top in run 32 (29 checks, levels included).

The power virus
---------------

Sign-off had judged power and drop on the bench's ``workload`` run. The bench now has a ``virus`` run (every pipe at
one descriptor a cycle, each deferred exactly once, 98.5 of the 128 input bits inverted a cycle, the top at four
charges a cycle), and ``[power] workload`` of both levels points at it. On the layouts of runs 27 and 29 it drew
92.35 mW a partition against the workload's 91.39, and the top's own cells 89.7 mW against 89.2, so the workload was
already within 1% of the virus. The grid-only estimate of ``flow/power_virus.tcl`` (579 mW for the chip) takes every
data net at a quarter of a transition a cycle and is well above both. Sign-off's drop at the virus on those layouts
(``--only power,ir``) is the "before" column below.

The calendar
------------

The calendar's long deferral unit run failed on the frozen RTL: the remaining delay was rounded up to a 16-bit
mantissa at every lap, so deferrals of 2^18 units and more were late and those beyond 2^24 + 510 units were never
released. The RTL now carries the remaining delay exactly in 30 bits, 20 in the store entry and 10 in 5,120 flops
beside the stores (the Warthog-SHP specification, section Calendar, derives it). The unit run now meets the bound in
all ten cases up to 2^25 units. The partition grew from 69,282 to 90,130 synthesized cells and from 80,745 to
102,841 routed, and its frozen core is 73.1% full at the start and 76.8% routed. The design review of the change
(Warthog-SHP design review, third table) found that a lap count in the existing 20 bits would have fitted if the
calendar put each entry back into its own slot; that was not built, so the starting utilization of 63% is missed and
listed in ``signoff/pending``. Run 31 placed at +34.8 ps and closed at +23.5 ps in the flow with no router violation. Sign-off lines::

    SIGNOFF PASS shp_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    drop/VDD 0.88371 % (at most 1.4), 6.19 mV at clkbuf_leaf_345_core_clk (412.938, 139.05)
    drop/VSS 1.0699 % (at most 1.4), 7.49 mV at u_buckets.g_bank[1].u_pipe.tokens10_q[16]$_DFF_P_ (312.579, 125.28)
    setup/func/SS 0.039422 ns (at least 0), rel_p3_ready to u_pipe3/rel_ready
    hold/func/FF 0.003022 ns (at least 0), desc_data[34] to u_ingress.in_desc_q[34]$_DFF_P_/D   (partition)

Drop by class
-------------

Sign-off's voltage files at the virus on runs 27 and 29 showed four classes of hot spot.

* The top's worst VDD point was the centre of partition 1's pins (1.21%). The solver feeds a partition at the centre
  of each supply pin shape, and each M7 pin strap was one shape, so the whole partition current entered the mesh at
  its middle row. Each strap is now four shapes, each centred on an M8 strap of its net.
* The partition's worst VDD points were the descriptor input buffers along its north edge (0.64%), and its south row
  was next on VSS. The pin straps had been trimmed 5.28 um short of the north edge (VDD) and 0.72 um short of the
  south edge (VSS) to set the pin centres 3 um apart. The four shapes now set the centres, and the straps run the full
  height.
* The partition's worst VSS point was the clock buffer at the heads SRAM's clock pin (0.68%), and the top's VSS points
  above 1.2% were cells and clock buffers along the tenant SRAM stacks, which stand on bumps of one net. Clock buffers
  now keep two free sites on each side, and the bump pads are 25 um in place of 16, so each lands on three or four
  straps of its net.
* A trial of M5 and M6 straps of their own over every SRAM of the partition (run 30) cut the core grid away from the
  row above the store SRAMs and read 2.25% on VDD there, so it was taken out.

The changes were judged first in grid-only runs on run 29's top with sign-off's feed points, at 1.27 times its
workload's instance power (the virus estimate's ratio, before the virus run had been measured):

=========================================== ======= ======= ========= =========
Top grid, grid-only, 1.27 x workload        VDD     VSS     VDD       VSS
                                            cells   cells   partition partition
=========================================== ======= ======= ========= =========
run 29                                      1.337%  1.689%  1.535%    1.354%
four pin shapes a strap                     1.442%  1.611%  0.885%    0.812%
the same and 20 um pads                     1.276%  1.437%  0.747%    0.564%
the same and 25 um pads (taken)             1.188%  1.332%  0.565%    0.486%
=========================================== ======= ======= ========= =========

Before and after
----------------

Sign-off figures at the virus, and flat timing from ``make flat``. "Before" is runs 27 and 29 (their sign-off, with
drop from ``--only power,ir`` at the virus), "after" is runs 31 and 32.

================================== ========================= =========================
Figure                             Before                    After
================================== ========================= =========================
Partition power                    92.35 mW                  102.58 mW
Top power, partitions included     455.3 mW                  500.7 mW
Partition drop, VDD                0.637% (north row)        0.543% (heads SRAM)
Partition drop, VSS                0.676% (SRAM clock        0.518% (heads SRAM)
                                   buffer)
Top drop, VDD                      1.210% (partition 1 pin   0.884% (clock buffer by
                                   centres)                  the east stack)
Top drop, VSS                      1.305% (by the west       1.070% (by the west
                                   stack)                    stack)
Flat drop at the partitions, VDD   1.181%                    0.951%
Flat drop at the partitions, VSS   1.422%                    0.911%
Setup WNS, partition / top         +29.6 / +33.7 ps          +27.2 / +39.4 ps
Hold WNS, partition / top          +7.7 / +5.9 ps            +3.0 / +5.8 ps
Flat setup at SS / hold at FF      +3.8 / +6.9 ps            +23.5 / +6.1 ps
Insertion delay, flat at SS        413.3 to 471.0 ps         420.3 to 473.4 ps
Skew, flat at SS                   57.7 ps                   53.0 ps
================================== ========================= =========================

The limits are 1.0% for the partition, 1.4% for the top, 2.4% for both levels together, 650 ps of insertion delay and
120 ps of skew. The maps are ``shp_pipe.ir_vdd.virus_run27.png``, ``shp_pipe.ir_vss.virus_run27.png``,
``shp_top.ir_vdd.virus_run29.png`` and ``shp_top.ir_vss.virus_run29.png`` before, and the same names ending in
``.virus.png`` after, drawn by ``flow/ir_map.py`` from sign-off's voltage files (``make ir-maps``), blue at no drop to
red at the level's limit.

Both levels on one grid
-----------------------

``make flat-drop`` flattens the four partitions into the top, cells and supply wires, gives every cell the power that
sign-off solved its level with, feeds the bumps at sign-off's points and solves both nets (about 10 minutes and
8.5 GB). Adding sign-off's two levels, the top at a partition's pin centre and the partition alone, reads more than the
flat solution, because the flat current enters the mesh along the straps and not at the pin centres:

===================================== =============== =============== =============== ===============
Both levels at the virus              VDD before      VSS before      VDD after       VSS after
===================================== =============== =============== =============== ===============
flat, worst partition point           1.181%          1.422%          0.951%          0.911%
sign-off's two levels added           1.846%          1.743%          0.944%          1.039%
flat, worst top cell                  1.112%          1.215%          0.890%          1.029%
===================================== =============== =============== =============== ===============

Both are within the 2.4% budget. With one pin shape a strap, feeding each partition at its centre overstated the drop
by 0.67 points on VDD. With four shapes a strap, sign-off's feed lies within 0.01 points of the flat solution on VDD
and 0.13 points above it on VSS. The flat worst points are the heads SRAMs of partitions 1 (VDD) and 3 (VSS)::

    VDD flat partitions 0.951% at u_pipe1__u_calendar.u_heads.u_mem (261.1000, 99.7440), within the 2.4% budget
    VDD sign-off sum 0.944% = top 0.401% at the pin centre of u_pipe2 (499.5440, 126.3600) + partition 0.543% at
      u_calendar.u_heads.u_mem (109.2280, 84.6240); flat reads 0.007 points more
    VSS flat partitions 0.911% at u_pipe3__u_calendar.u_heads.u_mem (615.4520, 99.3600), within the 2.4% budget

The "before" flat run used runs 27 and 29's layouts as sign-off had exported them, with their virus power.

``make grid-drop`` now holds each level's grid-only figure to its share and fails above it, and ``make
grid-drop-fails`` and ``make flat-drop-fails`` show both checks failing on a raised figure.

Mutants
-------

Runs 31 and 32 left five survivors at the top and two in the partition. A new over-limit order check, run ahead of the
memory test of every SRAM, catches the broadcast's join mutant, which sends a tenant's over-limit bit 17 cycles early.
The lane's decide base load and its second write-back choice were proved equal at the lane's ports by ``make
mutant-proofs``, where the equivalence checker gave no answer in 15 minutes and an induction and a one-step relation
check stood in. Four stay open with their reasons in the verification record. The layouts of runs 31 and 32 were then
signed off again with the new bench: SIGNOFF PASS at both levels, the top at 29 of 30 and 17 of 20, the partition at
30 of 30 and 18 of 20, every other figure as before.

Not done
--------

The contended case of the per-lap bound (many entries of one lane in one slot) was not simulated, and no top run
reaches a remaining delay of 2^20 units. The partition's starting utilization misses its target, as listed.
