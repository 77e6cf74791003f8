Warthog-SHP integration
=======================

``shp_top`` is the egress tunnel shaper of a 3.2 Tb/s VXLAN gateway, delivered as one hard block in ASAP7 for
``core_clk`` at 1.2 GHz (0.833 ns). It holds four identical ``shp_pipe`` partitions in a row over a spine, and a centre
column between partitions 1 and 2 with the tenant buckets, the over-limit broadcast, the register ring controller,
the memory test controller and the eight tenant SRAMs. In the chip, the encapsulation block abuts the north edge and
sends one descriptor a cycle to each pipe, egress takes the releases across a channel on the south edge, and a ring
master on the west edge configures and tests the block on ``ring_clk``. The block is supplied from bumps directly
over it.

Release 1.4 (commit ``a6dd643``) was rebuilt from a clean checkout by one ``make signoff``, which synthesized and
laid out both levels from the present RTL: the partition in run 61 and the top in run 62, both SIGNOFF PASS (run
record 021). Release 1.3 (commit ``c7ade11``, runs 57 and 58, record 020) met the throughput only with every
descriptor deferred. Release 1.2 (commit ``7802595``, runs 53 and 54, record 019) carried the calendar's fix as an ECO on
layouts built from release 1.1's RTL (see A later fix). Release 1.1 (commit ``c9710b4``, runs 37 and 38, record 014)
was the first signed-off release, and release 1.0 (commit ``10b768d``, runs 33 and 34, record 012) missed the
partition's starting utilization at 73.1%. Ports, registers and their rules
are in the Warthog-SHP interface, and sizes and their derivations in the Warthog-SHP specification.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/views/shp_pipe/`` and ``build/views/shp_top/``, checks
that netlist ports, LEF pins and Liberty pins agree, and writes a ``MANIFEST`` that lists every file with its size
and SHA-256 and the commit it was built from. None of the views is committed.

Released set: runs 61 and 62, commit ``a6dd643``

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - File (``LEVEL`` is ``shp_pipe`` or ``shp_top``)
     - Made from
   * - Layout
     - ``LEVEL.gds``
     - GDS stage (``flow/gds.py``). KLayout merges the final DEF with the kit's cells, and the top's also with
       the partition's GDS. It is the file that sign-off judged.
   * - Abstract
     - ``LEVEL.lef``
     - abstract stage (``flow/abstract.tcl``) on the final database, with pins, supply pins and obstructions
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - abstract stage (``flow/abstract.tcl``), one corner a session on the final database and its parasitics,
       from ``flow/sdc/LEVEL.abstract.sdc``, which has no driving cells
   * - Netlist
     - ``LEVEL.v``
     - final stage (``flow/finish.tcl``), without fill and tap cells
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - the same stages
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``, ``LEVEL.mbist.sdc``
     - views SDC stage (``flow/views.tcl``). The mode's SDC is read on the final database with its slow
       parasitics and written as plain SDC, with the case values and the port budgets resolved against the
       layout's clock arrival.
   * - Manifest
     - ``MANIFEST``
     - ``flow/views.py``

The kit has one set of extraction rules, so the slow and fast SPEF files are equal and the typical Liberty reads
the slow one. The Liberty views are written in the flow's own mode, in which ``scan_en`` and ``test_mode`` are free
and have no setup check, so their timing in scan shift must be taken from ``LEVEL.scan_shift.sdc``. The SRAM macros
(``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_128x64``) are empty cells in both GDS files, because the
kit has no layout for them, and the chip must merge their real layouts.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``shp_top`` (run 38)
     - ``shp_pipe`` (run 37)
   * - Die
     - 725.760 x 241.920 um
     - 148.608 x 222.480 um
   * - Core, 1.08 um in from each edge
     - 723.600 x 239.760 um
     - 146.448 x 220.320 um
   * - Signal routing
     - M2 to M7
     - M2 to M6
   * - Supply pins
     - M9 straps, 2 um wide, full height, 6 um pitch for each net, VSS 3 um east of VDD
     - M7 straps every 10.8 um for each net, each in four pin shapes (56 shapes a net)
   * - Obstructions
     - every layer from M1 to M9 over the whole outline, so the chip reaches the block only at its pins and the
       bumps land on the M9 supply pins
     - every layer from M1 to M7 over the whole outline

The outlines are frozen and are locked goals of sign-off (``build/shp_top/outline.txt``,
``build/shp_pipe/outline.txt``). The top is three times as wide as it is tall. The partitions stand on a spine
14.04 um tall, under a strip of rows 3.24 um tall for the descriptor port buffers, with 2.16 um channels between
them. Partitions 2 and 3 are mirrored, so that every partition has its spine pins towards the centre column:

===================== ====================== ===========
Instance              Origin (um)            Orientation
===================== ====================== ===========
``u_pipe0``           (1.104, 15.120)        N
``u_pipe1``           (151.872, 15.120)      N
``u_pipe2``           (425.304, 15.120)      FN
``u_pipe3``           (576.072, 15.120)      FN
===================== ====================== ===========

Pins of the top
~~~~~~~~~~~~~~~

Coordinates are pin centres in the final DEF of run 38. Every signal pin is 24 x 84 nm. The east edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Edge
     - Ports
     - Placement
   * - North, M5
     - ``desc_pN_valid``, ``desc_pN_ready``, ``desc_pN_data``
     - straight above pipe N's own pins at a 0.432 um pitch: pipe 0 from x = 47.340 to 103.068 um, pipe 1 from
       198.108 to 253.836, pipe 2 from 471.948 to 527.676, pipe 3 from 622.716 to 678.444. Valid, ready and data
       bits 0 to 127 run west to east on pipes 0 and 1, and east to west on the mirrored pipes 2 and 3.
   * - South, M5
     - ``rel_pN_valid``, ``rel_pN_ready``, ``rel_pN_data``
     - straight below pipe N's pins, at the same x as its descriptor pins
   * - South, M5
     - ``core_clk``
     - x = 362.892 um, in the centre column
   * - West, M4
     - ring, ``ring_clk``, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - beside the spine at a 0.144 um pitch, from y = 1.212 um upwards: ``ring_in_data`` (1.212 to 3.372),
       ``ring_in_valid``, ``ring_out_data`` (3.660 to 5.820), ``ring_out_valid``, ``ring_clk`` (6.108),
       ``ring_rst_n``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` (6.828 to 9.420) and ``scan_out``
       (9.564 to 12.156)

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The budgets of ``flow/sdc/shp_top.sdc`` are counted from the mean arrival of the port's clock at the block's own
registers, midway between early and late, which the sign-off command's SDC procedure ``at_mean_arrival`` finds on
the layout. An input budget is the latest arrival at the pin after that time, and an output budget is what the
block leaves to the receiver after its pin. The minimum of 0 asks an input to hold, and an output to stay, until
that mean arrival. Every input is driven by ``BUFx2_ASAP7_75t_R``. Every output drives 10 fF, except
``desc_pN_ready``, which drives 5 fF outside scan shift. Both clocks have 25 ps of setup and 8 ps of hold
uncertainty, and cells and wires a derate of 5% each way.

================================================ ===== ===== ============================ =============
Ports                                            Dir   Clock Functional and memory test   Scan shift
================================================ ===== ===== ============================ =============
``desc_pN_valid``, ``desc_pN_data``              in    core  330 ps                       5,000 ps
``desc_pN_ready``                                out   core  330 ps                       5,000 ps
``rel_pN_valid``, ``rel_pN_data``                out   core  375 ps                       5,000 ps
``rel_pN_ready``                                 in    core  375 ps                       5,000 ps
``ring_in_valid``, ``ring_in_data``              in    ring  5,000 ps                     5,000 ps
``ring_out_valid``, ``ring_out_data``            out   ring  5,000 ps                     5,000 ps
``core_rst_n``, core scan chains                 both  core  417 ps                       5,000 ps
``scan_en``, ``test_mode``                       in    core  held by case values          5,000 ps
``ring_rst_n``, ring scan chains                 both  ring  5,000 ps                     5,000 ps
================================================ ===== ===== ============================ =============

``ring_clk`` and ``core_clk`` are asynchronous. Inside the block they meet only in the ring nodes, whose crossings
are bounded to 833 ps each way with no hold check. The pipes' scan chains pass from the west pins to the partitions
unregistered and are given twelve core cycles by a multicycle path outside scan shift. ``rel_pN_data`` carries SRAM
data and may be unknown while ``rel_pN_valid`` is low.

The partition in the top
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``shp_pipe`` has its descriptor pins on the north edge (M5, 0.432 um pitch, x = 46.236 to 101.964 um) and all
others on the south edge: the release pins under the descriptor pins, then the spine pins at a 0.288 um pitch from
x = 102.684 to 130.620 um, ``core_clk`` at 126.876 and ``ring_clk`` at 127.164. Every partition port is registered
inside the partition, and its budget is the top's plus what the top spends before the partition's pin
(``flow/sdc/shp_pipe.sdc``, derived in the Warthog-SHP specification, section Partition port budgets):

=========================================== ============ ============================================
Partition ports                             Budget (ps)  Basis
=========================================== ============ ============================================
``desc_*``, in and out                      350          top's 330 and 20 ps reasoned
``rel_valid``, ``rel_data``, out            395          top's 375 and 20 ps reasoned
``rel_ready``, in                           465          top's 375 and 85 ps measured on a routed top
``chg_*``, ``ovl_*``, ``bist_*``            500          spine segment, reasoned
``ring_*``, ``ring_rst_n``, ring chain      5,000        half of ``ring_clk``
``core_rst_n``, test controls, core chains  417          half of ``core_clk``, 5,000 in scan shift
=========================================== ============ ============================================

Clocks
------

``core_clk`` enters at the south edge of the centre column. The top's tree drives its own registers, and a trunk of
``BUFx16f_ASAP7_75t_L`` buffers runs from the pin to each partition's ``core_clk`` pin. Delay buffers then even out
the trunks and bring the top's registers to the partitions' own latency. Each SRAM clock pin hangs on an ungated
``core_clk`` leaf of the register tree. ``ring_clk`` enters at the west edge and clocks only the ring side of the ring
nodes, the ring's spine stages and the ring reset stages, 879 registers in all, which form the ring scan chains.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Figure
     - Value
     - Source
   * - ``core_clk`` insertion from the top's pin to every register and SRAM clock pin of both levels (83,405
       sinks), late arrival at SS
     - 399.1 to 453.4 ps
     - flat timing, runs 61 and 62, ``build/shp_top/flat_figures_func.txt``
   * - ``core_clk`` skew over the same sinks (targets: 650 ps insertion, 120 ps skew)
     - 54.3 ps
     - the same
   * - ``core_clk`` inside a partition, late arrival at SS from its own pin with no driver
     - 249.5 to 281.1 ps, mean 266.7
     - run 61, ``build/shp_pipe/shp_pipe_clock.txt``
   * - ``ring_clk`` insertion from the top's pin to all 879 ring registers of both levels, late arrival at SS
     - 427.3 to 442.0 ps, skew 14.7 ps
     - flat timing, runs 61 and 62
   * - Mean arrival that the budgets count from, midway between early and late, SS, TT, FF
     - ``core_clk`` 365.5, 271.0 and 216.9 ps, ``ring_clk`` 417.9, 320.3 and 264.6 ps
     - sign-off of run 38
   * - Setup slack at SS, hold slack at FF, both levels flat
     - +23.5 ps, +2.6 ps
     - flat timing, runs 61 and 62

The insertion and skew of ``core_clk`` are the same in all three modes (``flat_figures_mbist.txt``,
``flat_figures_scan_shift.txt``). The earliest sinks are lane registers of partition 0 and the latest are
over-limit broadcast registers of the top (``build/shp_top/reports/flat_insertion_func.rpt``). The clock gates
themselves sit higher in the tree and are not counted among the sinks. ``ring_clk`` has no insertion or skew
target, and its figures are reported only.

The budgets assume that the registers on the other side of the descriptor and release ports, in encapsulation and
egress, are clocked at the top's mean arrival. The chip's tree must therefore deliver ``core_clk`` to those registers
within the top's insertion range, and whatever they differ from it comes off the 330 ps and 375 ps budgets. The
ring master is in the same position against the ``ring_clk`` figures, with 5 ns of budget.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ICG cell instantiated through ``rtl/clock_gate.sv``, and synthesis adds none. Its test enable
is ``scan_en`` or ``test_mode``, so ``test_mode`` holds every gate open. All gates are on ``core_clk``: 107 in each
partition (run 37) and 96 in the top's own logic (run 38). They gate the four insertion stages and the heads
prefetch words of ``shp_calendar``, the calendar's output queue, free lists and slot-valid flops, the release queue
slots and over-limit bit groups, the pending tables of the tenant banks (``bank_table``) and the pending groups of
``ovl_broadcast``. No gate is on ``ring_clk``, and no SRAM clock pin is behind a gate.

Resets
------

Each reset enters at the top through a two-flop synchronizer (``rtl/reset_sync.sv``) and is carried to the
partitions by two spine stages (``rtl/spine_reset.sv``) and a port register. Every flop has a synchronous reset or
none, so both clocks must run while a reset is low, and a reset must be held for at least four cycles of its clock.
The reset pins may change at any time, and each domain can be reset alone.

A core reset discards every descriptor in the pipes, clears the calendars and the over-limit bits, and sweeps every
tunnel and tenant bucket to its burst with its stamp at the present time, keeping rates and bursts. A ring reset
drops the flits and packets in the ring nodes. An access that the core side has already taken completes there
without an acknowledge. Core traffic is not touched. The Warthog-SHP interface, section Resets and modes, gives
the rules.

The cycle figures below come from ``make reset-figures``, which runs the bench ``tb/integration/reset_bench.sv`` on
the RTL in Verilator with ``core_clk`` at 0.833 ns and ``ring_clk`` at 10 ns, and writes
``build/checks/reset/figures.txt``. The bench drives inputs and samples outputs on falling edges, and counts rising
edges from the first one that samples the changed reset as edge 1. It gave the same figures with two seeds. The top
testbench's runs ``core_reset`` and ``ring_reset`` agree: "desc_ready fell within 6 cycles of the reset and
returned 1031 cycles after it".

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Event
     - Measured
   * - ``core_rst_n`` falls: ``desc_pN_ready`` low
     - from ``core_clk`` edge 7, every pipe
   * - ``core_rst_n`` rises: each partition's sweep done
     - edge 1,031
   * - ``core_rst_n`` rises: ``desc_pN_ready`` high, first descriptor taken
     - edge 1,032, every pipe (1,031 cycles after edge 1)
   * - ``core_rst_n`` rises: top's tenant sweep done (top status bit 0)
     - edge 136
   * - Status read of pipe 3 sent as ``core_rst_n`` fell
     - answered in 33 ``ring_clk`` cycles
   * - Tunnel configuration read of pipe 3 sent as ``core_rst_n`` rose
     - held until the sweep ended, answered 997 ns after the release (34 ring cycles once the sweep is done)
   * - ``ring_rst_n`` rises: request at ``ring_in`` answered, top node and pipe 3
     - first flit at ``ring_clk`` edge 4 or later. Edges 1 to 3 are lost, with no response and no stray packet
   * - ``ring_rst_n`` pulses (20 of 5 cycles): ``desc_pN_ready``
     - high throughout

The interface promises the ring from the eighth ``ring_clk`` edge, four edges later than measured. Chip bring-up:

1. Start both clocks with both resets low, and hold them for at least four cycles of each clock.
2. Release the resets, in either order.
3. Send the configuration of every tunnel and tenant through the ring. It may start at once, because a
   configuration access waits for the sweep and status registers answer at once. A ring master's time-out must
   allow for an access held by a core reset, whose bound is derived in the Warthog-SHP verification, section Top
   testbench.
4. Offer descriptors. None is taken before ``desc_pN_ready`` rises, 1,031 cycles after the release.

Modes and test
--------------

The case values are those of ``flow/sdc/shp_top.sdc`` and ``flow/sdc/shp_pipe.sdc``, and the slacks those of the
flat timing of runs 61 and 62 (``build/shp_top/flat_figures_MODE.txt``):

=============== ============ ============ ============ ============== =====================================
Mode            ``core_clk`` ``ring_clk`` ``scan_en``  ``test_mode``  Flat setup at SS, hold at FF
=============== ============ ============ ============ ============== =====================================
``func``        0.833 ns     10 ns        0            0              +23.5 ps, +2.6 ps
``scan_shift``  10 ns        10 ns        1            1              +555.0 ps, +2.6 ps
``mbist``       0.833 ns     10 ns        0            0              +23.5 ps, +2.6 ps
=============== ============ ============ ============ ============== =====================================

In ``mbist`` the partition's SDC also holds its ``bist_active`` port at 1. The top has no such port, so its
``mbist`` constraints equal its ``func`` constraints. In scan shift the 833 ps bound on the ring node crossings
stays, and it sets the slack.

Scan
~~~~

Scan is full, with separate chains for each clock domain and no lockup latch. The chains shift with ``scan_en`` and
``test_mode`` at 1 and both clocks at 10 ns (100 MHz). The top's 19 chains use ``scan_in[18:0]`` and
``scan_out[18:0]`` on the west edge:

=================== ============ =============== ========================================
Top chains          Clock        Flops a chain   Through
=================== ============ =============== ========================================
0, 1                ``core_clk`` 7,168 and 7,169 the top's own logic
2                   ``ring_clk`` 211             the top's own logic
3 + 4N to 5 + 4N    ``core_clk`` 5,467           pipe N, its chains 0 to 2
6 + 4N              ``ring_clk`` 167             pipe N, its chain 3
=================== ============ =============== ========================================

The chains come from ``build/shp_top/scan_chains.txt`` (run 38) and ``build/shp_pipe/scan_chains.txt`` (run 37).
The scan check (``flow/scan_check.py``) shifted 14,338 bits through every chain of both final netlists and all 19
passed. The longest chain takes 7,169 shift cycles, 71.69 us at 100 MHz. Chains that end on a flop without a reset
leave their ``scan_out`` unknown until they are loaded (run record 081). The RTL ties ``scan_out`` low, because the
chains are stitched in the layout.

Memory test
~~~~~~~~~~~

``mbist_ctrl`` runs March C- over 256 addresses, with an all-zero and an all-one background, on all 52 SRAMs at
once, and each SRAM's collar keeps a sticky fail bit. The test is run through the ring, and the register fields
are in the Warthog-SHP interface, section Register ring:

1. Write 1 to bit 0 of the top's register 0x1001 (position 0). This starts the test and destroys the contents of
   every SRAM.
2. From the test's first cycles every pipe holds ``desc_pN_ready``, ``rel_pN_valid`` and its charges low, until the
   next core reset. A release that was waiting is dropped.
3. Read the top's 0x1001 until bit 0 (running) is 0 and bit 1 (done since the last start) is 1. Each pipe's status
   0x1000 shows bit 1 while the test runs.
4. Read the fail bits: the top's 0x1002, bit b for tenant bank b, and 0x1001 of each pipe (positions 1 to 4), with
   bits 2l and 2l + 1 for the two SRAMs of lane l, bit 8 for the slot heads and bits 9 and 10 for the two stores.
   They must be read before the core reset of step 5, which clears them.
5. Apply a core reset, then write the configuration of every tunnel and tenant again before traffic resumes.

The reset bench measured the test at 2,569 ``core_clk`` cycles from start to done, with ``desc_pN_ready`` low from
5 cycles after the start and high again 1,031 cycles after the following core reset. With faults planted in
pipe 2's lane 1 SRAM 1 and pipe 1's slot heads it read 0x008 from pipe 2 and 0x100 from pipe 1, and zero from the
rest. The top testbench runs the test twice in the sign-off bench list of run 38, on the RTL and on both netlists:
under traffic with egress stalled at ``ring_clk`` 10 ns, with faults in a lane SRAM of pipe 2, in tenant bank 5 and
a slow word line in a lane SRAM of pipe 0, and then with every SRAM faulty, after the over-limit order check.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a logic fix can be made in the metal
alone. A cluster holds what such a fix needs, all RVT cells:

====================== =============================== ===== ==============================================
Instance               Cell                            Count Use
====================== =============================== ===== ==============================================
``inv0`` to ``inv2``   ``INVx1``, ``INVx1``, ``INVx2`` 3     inverters, one of them the select of the mux
``buf0``, ``buf1``     ``BUFx2``                       2     buffers
``nand0``, ``nand1``   ``NAND2x1``                     2     2-input NAND
``nor0``, ``nor1``     ``NOR2x1``                      2     2-input NOR
``aoi``, ``oai``       ``AOI21x1``, ``OAI21x1``        2     and-or-invert, or-and-invert
``xor``, ``xnor``      ``XOR2x1``, ``XNOR2x1``         2     exclusive or, exclusive nor
``mux``                ``AO22x1``                      1     2:1 mux, with an inverter on its select
``flop``               ``SDFHx1``                      1     register
``tie``                ``TIELOx1``                     1     holds every input of the cluster low
====================== =============================== ===== ==============================================

The kit has no 2:1 mux cell, so a mux is made of the ``AO22x1`` and one of the cluster's inverters on the select.
Every spare is named ``spare_<cluster>_<instance>`` and is placed ``FIXED`` on a legal site by
``flow/spares.tcl``, right after the first global placement, before repair and detailed placement. Placement,
repair, the clock tree and fill work round them. Its inputs are on the tie net ``spare_<cluster>_lo`` and its
outputs are open. The combinational spares, the tie cells and the tie nets are ``dont_touch``. The spare flops are
not, because the tree builder stops at a ``dont_touch`` flop, and their tied clock pin keeps them off the tree.
Placement writes every spare with its master and place into ``build/LEVEL/spares.txt``.

The clusters stand on a regular grid over the core, one on each tile that holds rows beside the macros and their
keep-outs, at the middle of the tile's free rows. More clusters go to the densest bins, on the same grid, of the
registers of the busiest modules after the first global placement: the calendar and the release queues
(``u_calendar``, ``u_release``) in the partition, and the eight tenant bank pipelines (``u_buckets.g_bank[b].u_pipe``)
at the top. The registers are the only cells that keep their module's name after synthesis. The figures below are
those of runs 39 and 40 (``make spare-report``), and ``runs/shp_pipe.spares.png`` and ``runs/shp_top.spares.png``
show where the spares sit. The share is taken of every standard cell of the final layout but the spares, taps and
fill, and the distance is the largest Manhattan distance from a site of any row to the nearest cluster's centre.

================================ ======================= =======================
Figure                           ``shp_pipe`` (run 39)   ``shp_top`` (run 40)
================================ ======================= =======================
Grid pitch                       17 um                   27 um
Clusters on the grid             93                      89
Clusters in dense bins           16                      12
Spares, tie cells                1,635, 109              1,515, 101
Spare area, with the tie cells   187.5 um2, 192.3 um2    173.8 um2, 178.2 um2
Standard-cell area               12,223 um2              11,497 um2
Share, with the tie cells        1.53%, 1.57%            1.51%, 1.55%
Largest distance to a cluster    16.9 um                 27.9 um
================================ ======================= =======================

The floorplan check counts the spares in the partition's starting utilization, since they hold their sites from the
first placement: 64.4% with them and 63.8% without (run 61), inside its window around 63%. At the top the placement density
target is 0.61 instead of 0.60, which gives back the sites that the spares take.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

The spare flops are on no scan chain. Their ``D``, ``SI``, ``SE`` and ``CLK`` pins are tied low, and scan stitching
passes over them. A spare flop that a fix puts to use stays off the chains, so its register is not covered by
scan and its own faults are left untested. The floorplan check and the scan check leave a spare flop out of their
chain counts only while its ``SI`` pin is on its cluster's tie net, and the flow check accepts an unclocked
register pin only on a spare flop, so a real flop off the chains or without a clock still fails them.

A spare flop that is put to use takes its clock from the nearest leaf net of the clock tree that clocks the logic
it joins: ``core_clk`` or ``ring_clk``, and the gated branch of the same clock gate where the registers it works
with are gated. Sign-off's ``clock_tree`` frozen check then lists it as an added sink, to be named under
``except`` with its reason.

Checks
~~~~~~

``make spare-check`` runs ``flow/spare_check.py`` on both final layouts against ``build/LEVEL/spares.txt``: the
same spares, masters, places and orientations, still ``FIXED``, every input on its cluster's tie net, every output
unloaded, tie nets that load spares alone, no spare at a chain's end, and the same spares in the final netlist.
``make spare-check-fails`` shows it failing on a partition DEF with one spare moved by a site and one spare input
cut from its tie. After a fix, ``--used`` names the spares that the fix connected, whose inputs and outputs are
then not judged.

A later fix
~~~~~~~~~~~

Release 1.2's calendar fix reached the routed partition through the patch stage of ``flow/patch.mk``, which
``make final-pipe`` ran on the base at commit ``7802595``. The present build does not include that file, and
synthesizes both levels from the present RTL. The stage worked in three steps:

1. ``patch-synth`` synthesizes the present RTL into ``build/shp_pipe/patch`` with the flow's own script.
2. ``patch-compute`` (``flow/eco_patch.py``) proves the base's netlist against it at every endpoint (``flow/eco_prove.py``
   and ABC's SAT sweep), so that it knows each register, clock-gate enable, macro input and output that the fix
   reaches. It puts a new net in place of a base net where one signal carries the change (the take, for the
   calendar), rebuilds the cone of each endpoint that is still open down to base nets that it proves equal, and
   proves the patched netlist again at every endpoint, round by round, until nothing is open.
3. ``patch-apply`` wires the patch into the routed base and writes ``final.odb``, ``final.def``, ``final.v`` and
   both SPEF files into the pipe's build folder, with ``patch_report.txt`` naming each gate and the cell that took
   it. Its last step proves the final netlist equal to the new one at every endpoint.

``PATCH_FORM = spares`` maps the patch onto the free spares nearest the pins that it drives (``tools/patch_map.tcl``,
with a period of ``PATCH_PERIOD`` ps through the patch) and routes only the touched nets on M2 to M4, with every
other net held: the fix then lies in the metal alone, and sign-off's ``frozen`` check can keep ``base_layers``.
``PATCH_FORM = placed`` (the default) places the new netlist's own gates beside the base's cells instead, with every
start cell fixed, fill opened round them and put back where it stays free, repairs only the new cells and the nets
that they read, and routes the touched nets on M2 to M6; ``frozen`` then keeps ``placement`` in place of
``base_layers``. The pipe's sign-off configuration names the form's kept items, and ``files.synth`` is the patch
synthesis, which sign-off's ``equiv`` compares with.

The spares suit a fix of a few gates off the critical paths. They are RVT cells of the weakest drive, and a cluster
is at most 16.9 um from any row site of the partition, so a patch of several levels on a path near the clock misses
it. The calendar's fix since release 1.1 reaches 372 endpoints through the take, one of the partition's tightest
signals: on the spares even its first, incomplete patch of 21 gates missed setup by 291 ps (run 41, record 016), and
the proved patch has 215 cells. It was taken in the placed form: 329 new cells, setup +22.7 ps and hold +9.4 ps at
sign-off, and ``frozen`` passed with placement, pins, pin order, outline, clock tree and M7 to M9 kept (run 50,
record 017). A later fix starts from the release's final layout, where the spares are unchanged: ``BASE_NAME``
names that layout's files, and ``FINAL_DIR`` a folder of its own for the result.

Supply
------

The block is fed from 75 bumps over it, 38 VDD and 37 VSS, with 25 um pads on a 50 um pitch in 5 rows (A to E) of
15, alternating nets in both directions. Bump A1 (VDD) is at (12.880, 20.960) um from the block's origin, and the
rows lie at y = 20.960, 70.960, 120.960, 170.960 and 220.960 um. The map is ``doc/shp_top_bumps.csv``, generated by
``flow/bumps.tcl`` from the top's floorplan and copied by ``make handoff``. Each pad lands on three or four M9
straps of its own net. Sign-off feeds the grid at five points along each such strap under the pad (760 VDD and
730 VSS points).

======== ============================================================ ===============================================
Layer    ``shp_top`` (``flow/pdn_top.tcl``)                           ``shp_pipe`` (``flow/pdn_pipe.tcl``)
======== ============================================================ ===============================================
M8, M9   mesh over the whole die, straps 2 um wide with 1 um gaps,    none
         VDD and VSS alternating at a 6 um pair pitch. The M9 straps
         are the supply pins, and an M8 strap of each net lies over
         every partition pin shape
M7       pairs every 3.6 um over the top's own logic, and the         straps every 10.8 um for each net, the supply
         partitions' pins joined to M8                                pins
M5, M6   straps every 5.4 um                                          straps every 5.4 um, M5 every 2.7 um over the
                                                                      lane columns
M1, M2   rails on every row                                           rails on every row
SRAMs    tenant SRAMs with M5 every 1.08 um, M6 every 2.16 um and     supply on M4, joined to M5
         M7 every 2.4 um of their own
======== ============================================================ ===============================================

Static drop at the power virus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is 3% static drop at 1.25 times the power-virus power, which is 2.4% at the virus power, because
static drop is linear in current. It is split as 1.0% inside the partition and 1.4% for the top. The figures are
static, with ideal supplies at the feed points, at TT and 0.70 V:

================================================== ======= ======= ======= ==================
Drop at the virus power                            VDD     VSS     Limit   Source
================================================== ======= ======= ======= ==================
Partition alone, sign-off                          0.564%  0.676%  1.0%    run 61
Top, partitions fed at their pin centres, sign-off 0.737%  0.956%  1.4%    run 62
Sign-off's two levels added at a pin centre        0.931%  1.075%  2.4%    runs 61 and 62
Flat grid of both levels, worst partition point    1.090%  1.089%  2.4%    runs 61 and 62
Flat grid of both levels, worst top cell           0.761%  0.953%  2.4%    runs 61 and 62
================================================== ======= ======= ======= ==================

The worst flat points of the partitions are a clock buffer beside the store SRAMs of partition 2 (VDD,
``sram_clock_buffer_1011209`` in the partition) and a cell of partition 1 at (209.6, 117.7) um (VSS). The top's worst
VSS cell is a register of tenant bank 5 at (413.2, 112.9) um, where its sign-off reads 0.956% too.

Power
~~~~~

Sign-off's power is taken at TT on the final netlist with its parasitics, over 6,664.8 ns of the testbench's
``virus`` run (every pipe at one descriptor a cycle, each deferred once, 76.6% of the input bits changing a cycle,
the top at four charges a cycle). The activity comes from a run without cell delays, so glitch power is left out.

================================== ===================== ==============================================
Figure                             Partition             Top with its four partitions
================================== ===================== ==============================================
Power at the virus                 93.43 mW (run 61)     466.81 mW (run 62)
SRAMs, estimated (runs 37, 38)     47.14 mW              241.48 mW, 52.92 mW of it the tenant SRAMs
Clock tree, leakage (runs 37, 38)  8.97 mW, 1.49 mW      7.75 mW, 1.14 mW in the top's own logic
Power at the workload              91.39 mW (run 27)     454.74 mW (runs 27 and 29)
================================== ===================== ==============================================

The ``workload`` run (one descriptor a cycle in every pipe, each deferred once) was last measured by sign-off on the
layouts of runs 27 and 29. Sign-off has judged the virus since, and the workload was not measured on runs 31 to
52. In runs 61 and 62 the partitions draw 93.43 mW each of the top's 466.81 mW. The clock tree figures add the clock buffers and the clock
gates from sign-off's power of each instance (``build/signoff/LEVEL/power/instances.tsv``).

Estimates
~~~~~~~~~

The SRAMs have a typical timing view only. Their own delays therefore carry twice the cells' derate (10% each way)
in every mode's SDC, and sign-off marks every path through them as an estimate. Their power is their typical
Liberty at the virus's activity, plus a fixed figure of the sign-off configuration (``signoff/shp_pipe.power.toml``)
for each instance that brings it to the specification's figure: 0.142 mW for each ``fakeram_256x64`` and 2.642 mW
for each ``fakeram_256x128`` (run record 008). ``fakeregfile_128x64`` stands at its Liberty's 6.6 mW. Nearly half of
the chip's power (241.5 of 452.9 mW) and every drop figure above rest on these estimates.

Known weaknesses and open items
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Starting utilization
     - Met. The frozen partition core is 64.4% full at the start with the spares, 63.8% without (67.5% routed,
       run 61), inside the floorplan check's window of 61% to 65%. The new queues and release places of release 1.4
       took it from 62.6%. In release 1.0 it was 73.1% (Warthog-SHP design
       review, D1, closed).
   * - Cells against the plan
     - The chip has 402,330 routed cells (four partitions of 81,288 and the top's 77,178, runs 61 and 62) against
       about 312,000 in the plan; the spares are counted. The partition synthesizes to 69,068 cells against about
       70,000, and the top's own logic to 63,521 against about 32,000, within its locked limit of 64,000.
   * - Open review findings
     - D6 stands as a record: the calendar cost table's figure for the frozen RTL (69,282 cells) comes from a
       synthesis that the run table does not record. D7 is narrowed: the top testbench reaches 3.1 laps, and lap
       counts above that are checked only by the calendar's unit bench. An entry with laps whose slot is taken
       while it is in the calendar's pipeline leaves one slot later, within the bound.
   * - Surviving mutants
     - Sign-off's mutation run uses the top testbench. At the top 26 of 30 and 17 of 20 mutants are caught, and at
       the partition 27 of 30 and 18 of 20 (runs 61 and 62). Unit runs catch nine survivors: the release arbiter
       forgetting its last grant over an idle spell (the release bench), lane 3's ingress room ignoring the input
       register (the ingress bench at four lanes), a lane's write-back
       valid flag stuck at one (the lane bench), the calendar's ``again_held`` spare place (``forced_lag``), bit 12
       of its lag counter (``lag_wrap``), bit 6 of a free count (the store check of every calendar run), a bit of
       the arbiter's passed-over count (``aged_lanes``), ``i2_valid_q`` stuck at one in its accept test
       (``accept_gap``), and a repeated tenant configuration access (``ring_pace``). The arbiter's request term
       stuck at one beside an aged lane is caught by no run: a model of the pipe's deferral queues around the
       arbiter proves it equal, not the pipe's RTL. The top's ``decide_base_q`` mutant and the partition's
       ``phase_q`` mutant in a lane are proved equal at the lane's ports. The details are in the Warthog-SHP
       verification, section Mutants.
   * - Bench-run limit
     - Sign-off takes at most twelve testbench runs, about 26 s in all. The planted-fault memory tests share a
       run with the core resets around the top's answer (``+answered_reset``), the last reservation follows the
       fill, the long deferrals follow the virus, and the over-limit order check precedes the memory test of every
       SRAM. The answered resets run with ``ring_clk`` at 10 ns and every other run at 1.7 ns. CI runs
       ``core_reset`` again at the specified 10 ns, where its access held across the reset and sweep takes 101
       ``ring_clk`` cycles against a bound of 148, and the workload at sixteen loads (``make throughput``).
   * - SRAMs
     - Typical views only, so SRAM timing, power and drop are estimates. Their layouts are not in the GDS.
   * - Physical checks
     - Sign-off's DRC deck ran on 69 of 345 windows of the partition and 365 of 1,825 of the top, and markers in
       rules that stock blocks also break are not judged. The kit has no LVS deck, so the metal was traced to the
       cells' pins and no device was extracted.
   * - Release 1.2's ECO
     - Release 1.2 took the calendar's fix as an ECO of 329 cells placed beside the partition's base (records 016
       and 017). Release 1.3 lays both levels out from the present RTL, and the patch stage stays in the tree,
       outside the build and CI, for the layouts of commit ``7802595``. No metal-only fix has been made on the
       spares.
   * - Equivalence
     - Each level's final netlist is proved equal to the present RTL by the equivalence checker, with ``scan_en``
       at 0 and the scan outputs left out.
   * - Timing exceptions
     - The multicycle paths on the pipes' scan pass-through are proved by the project's own pass-through check, not by
       sign-off, whose exceptions check still lists them. The 20 ps and 500 ps
       allowances of the partition budgets are reasoned, and only ``rel_ready`` was measured on a routed top.
   * - Test
     - No scan capture mode is constrained, and the project has made no test patterns. Scan is checked by
       shifting only.
   * - Spare cells
     - A spare flop put to use is not on a scan chain, and no spare is covered by scan. The spares' own function
       is not simulated, as they drive nothing.
   * - Supply
     - Drop is static with ideal supplies at the feed points. Package and bump resistance, dynamic drop and
       electromigration were not analysed.
   * - Throughput margins
     - With every descriptor deferred once and the tunnels in random order, the load of 16 tunnels at 2 units
       carries 993.1 to 995.0 releases in 1,000 cycles over seeds 1 to 5 (``make throughput`` and runs by hand, on
       the RTL of commit ``ef8f8e6``), against 992; the calendar's insertions are the limit there. With 40% of the
       descriptors on lane 0 in turn a pipe carries 993.6. With 70% on lane 0 it carries 712.6, at the 713 that the
       lane's decisions allow. Traffic with part of the descriptors conforming carries 997.0 to 1,000.0 in the
       loads run, which draw conformance per descriptor, by lane or in alternate spells of 128 and 256 cycles of
       all conforming and all deferred. Longer spells miss 992: by the lane's rules the descriptors that fall due when
       the share rises stop their lanes' issue (the specification, section Throughput; not probed in the runs). With the tunnels in random order a
       pipe carries 991.0 at spells of 384 cycles, 978.5 at 512, 953.0 at 1,024, 940.3 at 2,048 and 937.1 at 4,096
       with a debt of 4 units, and 951.5 and 961.5 at 512 with debts of 1 and 2 units (runs by hand on the RTL of
       commit ``ef8f8e6``, verification document, section Throughput). Other groupings were not tried.
   * - Lateness behind another lane
     - A due descriptor can wait in the calendar's output behind another lane's reinsertions, each up to 16 cycles
       plus the time that lane needs to free a release place (see the interface's Shaping section). The design
       review's case of an idle lane's descriptor behind eight such reinsertions was worked in a model of the plan
       (95 cycles late with the present rules), not run on the RTL.
   * - Arbiter bound
     - The calendar's arbiter bounds a deferral's wait at 19 grants. The calendar unit bench reaches 18 and checks
       the bound in every run, and its lanes never withdraw an offer, as the lanes of a pipe never do.
