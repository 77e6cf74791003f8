The calendar's fix by a proved patch, placed beside the base
============================================================

Runs 41 and 42 (record 016) left the calendar's fix out of the layout: the patch computation judged the netlists by
random patterns, found only some of the forms in which synthesis built the take, and sign-off's equivalence check
still found 20 to 68 registers that differ from the present RTL. Runs 43 to 50 replace the patterns by a proof at
every endpoint and close the placed form's timing. Each ran ``make patch-apply`` (``flow/patch.mk``, placed form) on
the base that ``make base-pipe`` builds from release 1.1's RTL (run 39's flow), with the present RTL synthesized by
the same script (66,960 cells), at ``THREADS=8``. Runs 48 and 50 were also judged by sign-off's ``equiv``,
``frozen``, ``slack`` and ``electrical`` checks (``--only``).

The proof
---------

``flow/eco_prove.py`` writes one combinational miter of two flat netlists: both are cut at the same points (ports,
register states by name, macro outputs), with ``scan_en`` held low, and each endpoint (a register's next state, a
clock gate's enable, a macro input, an output port) becomes one output, the XOR of its two sides. ABC's SAT
sweep (``flow/prove_abc.sh``: ``strash``, ``&fraig``) merges every pair of nodes that it proves equal, so an
endpoint that is proved equal becomes a constant zero. Any other output counts as a difference, whether it was
disproved or left undecided. On the base against the present RTL's netlist the sweep took 25 s and 175,141 SAT
calls, none of which failed for its conflict limit, and left 372 of 17,859 endpoints open, all in the calendar:

================================================= ===========
Registers and enables that the change reaches      Endpoints
================================================= ===========
slot-valid flags (``u_slot_valid``, 16 groups)     256, and 16 group enables
prefetch word ``pf0_q``                            38, and its clock gate's enable
lag ``lag_q``                                      16
walk (``walk_left_q``, ``walk_addr_q``, others)    21
pointer ``slot_q``                                 8
``r_ahead_q``, ``r_taken_q``, ``i2_taken_q``       12
``lag_any_q``, ``i1_taken_q`` and two more        4
================================================= ===========

The two more are ``next_valid_q`` and ``fill_pending_q``. The patterns of runs 41 and 42 had shown 15 of them. The same proof now judges every patched netlist, in the
computation and in the stage's last step (``eco_patch check``), and ``make patch-check-fails`` shows it failing on
the unpatched base.

The computation
---------------

The computation first proves the base against the new netlist. It then puts a net of the new netlist in place of a
base net where their simulated values differ only in the patterns that tell the changed endpoints apart (the take,
here ``_060235_`` for ``net6087`` and three copies), wires the new netlist's gates behind every moved pin down to
base nets that it proves equal, and proves the result at every endpoint. An endpoint that the change reaches and
the patch leaves open has its whole cone rebuilt in the next round. An endpoint that the change does not reach and
the patch breaks marks the replaced nets in front of it, which are not taken again: in run 46 two of them
(``_028285_``, ``_048556_``) broke nine unchanged endpoints, among them ``r_slot_q``, whose rebuilt cones had cost
run 45 its worst path. Each round starts from the same patterns, since a proof's counterexamples only turned the
endpoints that the replaced take mends into cones rebuilt one by one (run 43's first try: 737 cells).

Runs
----

WNS and Hold are the setup slack at the slow corner and the hold slack at the fast corner of the paths through the
new cells, from the stage's own report (``patch_figures.txt``), and Cells counts the new cells after repair. The
final layout's own hold slack at the fast corner was +9.8 ps in run 43 and +10.0 ps in runs 48 and 50.

=== ===================================================== ====== ========= ======== ============================
Run Change                                                Cells  WNS ps    Hold ps  Result
=== ===================================================== ====== ========= ======== ============================
43  every endpoint proved; cones rebuilt where open       358    -28.5     +49.1    proved equal; setup missed
44  complement from a base inverter on either side        269    -118.4    +37.0    a full adder's sum loaded
45  complement from a base inverter that reads the net    --     -41.1     +34.0    ``r_slot_q`` rebuilt
46  replaced nets that break unchanged endpoints dropped  --     -20.4     +49.0    one new gate drove 21 loads
47  fan-out limit 8 on new nets                           --     --        --       1,653 router violations
48  fan-out limit 12, router called up to three times     434    +4.0      +45.3    418 start cells shifted
49  start cells fixed through repair                      254    -14.7     +49.6    setup missed
50  fill opened 8 um and five rows round each new cell    329    +8.1      +25.9    taken
=== ===================================================== ====== ========= ======== ============================

Runs 43 to 46 had 319, 219, 250 and 215 patch cells before repair; the cell counts of runs 45 to 47 after repair
were not kept.

* Run 43 proved the patched netlist equal at every endpoint for the first time: 78 changed endpoints, 116 moved
  pins, 203 gates of the new netlist and 116 inverters for complements, since the base's flops give only ``QN``.
  Its worst path went through a base inverter, an added inverter and a buffer that repair put behind it.
* Run 44 took each complement from an existing base inverter, reading or driving the net. Two new gates then
  loaded the sum of a full adder (``_078839_``, ``FAx1``), whose output slowed to 182 ps with 205 ps of slew on the
  path to ``r_slot_q[7]``. Freeing the nets that new cells read for repair to buffer (kept since) made it -129.3 ps.
* Run 45 took only the output of a base inverter that reads the net: 47 added inverters, 69 taken from the base.
* Run 46 dropped the replaced nets that broke unchanged endpoints: 70 changed endpoints, 106 moved pins, 175
  gates, 215 cells. Its worst path ran through a new ``OR2`` with 21 loads and a ``NOR2x1`` with 11, copied from the
  unrepaired synthesis netlist.
* Run 47 set a fan-out limit of 8 on the new nets: repair met setup (+2.7 ps) with 81 buffers, which crowded the
  calendar's corner east of the head memory, and the router left 1,653 violations.
* Run 48, at 12 and with up to three router calls, met timing in the flow and at sign-off (``equiv`` passed, setup
  +14.7 ps, hold +9.3 ps), but ``frozen`` found 418 start cells shifted by a site and three clock cells moved:
  repair legalizes the cells that it inserts, and the start cells were only ``dont_touch`` outside legalization.
* Run 49 held the start cells ``FIRM`` through the whole stage. Nothing of the base moved, but the new cells stood
  up to 11 um from their places in a corner that is 97% full with its fill, and setup missed by 14.7 ps; repair at
  high effort gave the same.
* Run 50 opens the fill 8 um and five rows round each new cell, where run 49 opened 3 um and two rows, so that
  legalization finds room nearby; the fill comes back wherever no new cell stands.

Run 50
------

The patch has 215 cells: the gates behind 106 moved pins of 70 endpoints, 40 inverters for complements and 65
complements taken from base inverters. Repair added 114 cells (buffers) and resized cells of the patch only; 329 new cells
stand in the layout, and the touched nets (643) were routed again on M2 to M6 with no violation. The stage's proof
passed: every endpoint of the new netlist is equal in the final one. ``runs/shp_pipe.patch.png`` shows the new
cells, east of the calendar's head memory.

================================ ================================ ================================
Figure                           Base (``make base-pipe``)        Run 50
================================ ================================ ================================
Routed cells (flow)              78,414                           78,743
Setup slack, slow (flow)         +26.9 ps                         +8.1 ps
Hold slack, fast (flow)          +10.0 ps                         +10.0 ps
Setup slack (sign-off)           see record 015                   +22.7 ps
Hold slack (sign-off)            see record 015                   +9.4 ps
SLVT share (flow)                4.9%                             5.0%
================================ ================================ ================================

Sign-off of run 50, ``--only frozen,equiv,slack,electrical``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    figures: period_ns=0.833 setup_slack_ns=0.022718 hold_slack_ns=0.009363

The ``frozen`` check started from the base DEF and kept placement, pins, pin order, outline, clock tree and the
layers M7 to M9 with V6 to V8. ``base_layers`` cannot hold, since the patch adds cells. The equivalence checker proved the
final netlist equal to the present RTL in 21 s with the present RTL's synthesis stages as hints (``make equiv-pipe
CHECK_NETLIST=final``); with the base's stages it had no answer after 420 s and was stopped.

The spare cells
---------------

The computation of run 50 was also run in the spares form, as far as the mapping and the choice of spares
(``make patch-compute PATCH_FORM=spares`` into a scratch folder; nothing was placed or routed). The same 175 gates
mapped onto 396 spare cells of the cluster's types: 98 ``INVx1``, 86 ``AO22x1``, 55 ``AOI21x1``, 49 ``NOR2x1``,
45 ``OAI21x1``, 38 ``NAND2x1``, 18 ``INVx2``, 5 ``XNOR2x1``, one ``XOR2x1`` and one ``BUFx2``. They fit the free
spares, but only by taking 86 ``AO22x1`` of 109 from 86 of the 109 clusters: the spares chosen sat a median 51.2 um
and at most 143.4 um from the places that their pins want, and the widest patch net spans 205.7 um of a 148.6 um
wide block. Run 41's patch of 21 gates on spares within 20.7 um already missed setup by 291 ps on the take path
(record 016), so this form was not routed. The placed form is the one that the partition's final layout takes, as
the README says under Status.
