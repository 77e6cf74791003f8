The calendar's fix as an ECO on the routed partition
===================================================

The calendar's fix (Warthog-SHP specification, section Calendar, Taking a list) changes three things in
``rtl/shp_calendar.sv``: a new term of ``pipe_hold``, which gates the extraction ``take``, the count of takes in
``r_taken_q``, and the decrement condition of ``r_ahead_q``. It was to reach the partition as an ECO on the routed
base of run 39, first on the spare cells in metal only, and failing that as new cells placed beside the base. Neither
form gave a layout that can be signed off, and the partition's final layout is still its base. The tries below ran
the patch stage (``flow/patch.mk``) on the base that ``make base-pipe`` rebuilt in the project's build folder from
release 1.1's RTL (the flow of run 39), with the present RTL synthesized by the same script, and were judged by
sign-off's ``equiv``, ``frozen`` and ``slack`` checks alone (``--only``).

Finding the change
------------------

The patch computation first compared the endpoints of the two netlists under 8,192 random patterns, and rebuilt the
new netlist's logic behind each endpoint that differed. The new term makes ``take`` differ only when an insertion
waits in stage 3 at distance zero, which the patterns hit a few times, so 15 to 26 endpoints showed a change. Sign-off
then found 331 to 336 registers that still differed, among them the pointer, the lag, the prefetch words and the
slot-valid flops, all of which load on ``take``. Proving each endpoint that the patterns took as unchanged, or
simulating each counterexample in 64 copies, raised the count to 340 and 261, and the patch to 575 new cells, which
no longer routed.

The computation now also tries to put a net of the new netlist that the base lacks in place of a base net that it
differs from under a few patterns only, where that mends changed endpoints and breaks none, and moves every load of
the base net to it. On the fix it found the take, one pattern apart from a base net, with 15 pins to move and 21
gates of the new netlist behind them. Synthesis has built the take in several forms, one for each group of its loads,
and the search finds only those whose change the patterns show. The best patch left 20 registers of the calendar's
walk (``walk_addr_q``, ``walk_left_q``, ``walk_last_q``) different at sign-off, and a later one that also moved the
copies of the replaced net left 68 (``pf0_q``, ``fill_pending_q`` and others).

On the spare cells
------------------

The 21 gates mapped onto 39 spare cells of 8 clusters (NAND2 11, NOR2 11, INV 9, OAI21 4, XOR2 2, XNOR2 1, AOI21 1).
Each spare sat a median 11.1 um and at most 20.7 um from the place its pins wanted, and the widest patch net spans
38.3 um. The stage routed the touched nets on M2 to M4 with every other net held, with no router violation. The
patch misses setup at the slow corner by 291 ps:

.. code-block:: text

    u_calendar.walk_active_q/QN (SDFHx1_ASAP7_75t_R)   408.66
    remap11033 .. rebuffer6039 (base, 5 levels)        610.08
    spare_102_nand1/Y (NAND2x1_ASAP7_75t_R)            638.78
    spare_70_aoi/Y (AOI21x1_ASAP7_75t_R)               688.15
    spare_99_oai/Y (OAI21x1_ASAP7_75t_R)               723.19
    spare_57_nor1/Y (NOR2x1_ASAP7_75t_R)               768.35
    spare_70_oai/Y (OAI21x1_ASAP7_75t_R)               835.00
    spare_70_inv1/Y (INVx1_ASAP7_75t_R, fanout 7)      939.10
    remap12709 .. u_slot_valid.g_group[10] ICG/ENA    1204.54
    slack (VIOLATED)                                  -291.37

The spares add six levels of RVT cells of the weakest drive between four clusters to a path that the base built of
SLVT and LVT cells, and the last of them drives the take's seven loads. ``patch_figures.txt`` gave setup -291.4 ps
slow and +265.9 ps fast, hold +88.4 ps slow and +38.5 ps fast.

As new cells placed beside the base
-----------------------------------

The placed form puts the new netlist's own cells near the pins they connect, takes fill only where they need room,
holds every start cell in place and repairs only the new cells. It met timing:

===================================== ===================== =====================
Figure                                Patch of 15 pins      Patch with the copies
===================================== ===================== =====================
New cells (sign-off ``cells_added``)  36                    63
``nets_rerouted``                     76                    135
Setup, slow (sign-off)                +21.9 ps              not run
Hold, fast (sign-off)                 +9.3 ps               not run
Patch paths, setup slow (flow)        +10.7 ps              -72.9 ps
``frozen`` (placement kept)           10 of 11, one start   11 of 11
                                      cell moved a site
``equiv``                             20 registers differ   68 registers differ
===================================== ===================== =====================

The start cell that moved was locked, not fixed, during legalization; the stage now fixes the start cells.

Open
----

The patch computation must find every form of a changed signal, not only those that the patterns show: a proof of
each register behind the replaced nets, or the equivalence check's differing points fed back into it. Until then the
partition keeps its base, ``final-pipe`` takes that base as it stands, and the fix is in the RTL alone.
