Runs
====

Runs 1 to 18 stopped after placement, with placed timing at SS, ideal clocks, 5% derates (10% on the SRAMs) and
25 ps of setup and 8 ps of hold uncertainty. Runs 19 to 26 were routed, with propagated clocks: their WNS is the
final setup slack at SS and their hold the final hold slack at FF, from the flow's own reports. DRC counts the
router's violations.
Utilization counts cells, taps and macros over the core, the pipes included at the top. The RTL of both levels
changed between most runs.

=== ===== ========== ========= ========= ========== ======== ======== ===== ======== ===== ======
Run Level Synth      Stage     WNS ps    TNS ps     Hold ps  Overflow DRC   Core um2 Util  Record
=== ===== ========== ========= ========= ========== ======== ======== ===== ======== ===== ======
1   pipe  70,747     placed    -19.5     -510       +11.9    --       --    32,361   65.3% 001
2   top   60,867     placed    -733.7    -3,570,000 +58.9    --       --    167,313  --    002
3   top   --         placed    -249.1    -114,400   +26.1    --       --    173,490  --    003
4   top   62,824     placed    -71.5     -5,622     +26.7    --       --    173,490  --    005
5   pipe  66,524     placed    -2.7      -2.7       +10.4    --       --    32,170   --    005
6   pipe  68,665     placed    +5.0      0          +5.6     --       --    32,265   64.3% 005
7   top   61,897     placed    -34.2     -452       +26.7    --       --    173,490  83.5% 005
8   top   61,713     placed    -91.5     -7,778     +26.8    --       --    173,490  --    005
9   top   61,713     placed    -4.2      -22.3      +26.7    --       --    173,490  83.5% 005
10  pipe  69,014     placed    +13.8     0          +19.6    --       --    32,265   --    --
11  top   --         placed    +8.2      0          +4.6     --       --    173,490  --    --
12  top   62,469     placed    -41.5     -806       +36.3    --       --    173,490  --    006
13  pipe  68,988     placed    +9.1      0          +19.3    --       --    32,265   64.4% 006
14  pipe  68,988     placed    +7.4      0          +18.0    --       --    32,265   --    006
15  pipe  68,988     placed    +6.2      0          +19.4    --       --    32,265   --    006
16  top   62,469     placed    +9.6      0          +23.3    --       --    173,490  83.7% 006
17  top   62,469     placed    +7.7      0          +36.9    --       --    173,490  --    006
18  top   62,469     placed    -55.6     -372       +36.9    --       --    173,490  --    006
19  pipe  --         final     +16.6     0          +8.5     0        0     32,265   --    007
20  top   63,117     final     +9.8      0          +8.9     0        0     173,490  --    007
21  pipe  --         final     +27.6     0          +9.0     0        0     32,265   --    007
22  top   63,117     final     --        --         --       0        0     173,490  --    007
23  pipe  --         final     --        --         --       0        0     32,265   --    007
24  top   63,117     final     +4.5      0          +3.5     0        0     173,490  --    007
25  pipe  69,256     final     +24.3     0          +8.2     0        0     32,265   66.3% 007
26  top   63,117     final     +6.3      0          +6.8     0        0     173,490  --    007
27  pipe  69,256     final     +24.3     0          +8.2     0        0     32,265   66.3% 010
28  top   63,117     final     +20.5     0          +9.1     0        0     173,490  --    010
29  top   63,117     final     +18.4     0          +6.9     0        0     173,490  --    010
30  pipe  90,119     final     +21.3     0          +7.2     0        0     32,265   --    011
31  pipe  90,119     final     +23.5     0          +7.3     0        0     32,265   76.8% 011
32  top   63,123     final     +43.5     0          +6.1     0        0     173,490  --    011
33  pipe  90,119     final     +23.5     0          +7.3     0        0     32,265   76.8% 012
34  top   63,123     final     +43.5     0          +6.0     0        0     173,490  --    012
35  pipe  65,579     final     +24.7     0          +9.6     0        0     32,265   65.0% 013
36  top   63,123     final     +43.7     0          +7.2     0        0     173,490  --    013
37  pipe  65,579     final     +24.7     0          +9.6     0        0     32,265   65.0% 014
38  top   63,123     final     +43.7     0          +7.2     0        0     173,490  --    014
39  pipe  65,579     final     +26.9     0          +10.0    0        0     32,265   65.8% 015
40  top   63,123     final     +25.3     0          +6.9     0        0     173,490  --    015
41  pipe  66,960     ECO       -291.4    --         +38.5    0        0     32,265   --    016
42  pipe  66,960     ECO       +10.7     0          +9.3     0        0     32,265   --    016
43  pipe  66,960     ECO       -28.5     -257.7     +49.1    0        0     32,265   --    017
44  pipe  66,960     ECO       -118.4    --         +37.0    0        0     32,265   --    017
45  pipe  66,960     ECO       -41.1     --         +34.0    0        0     32,265   --    017
46  pipe  66,960     ECO       -20.4     --         +49.0    0        0     32,265   --    017
47  pipe  66,960     ECO       --        --         --       0        1,653 32,265   --    017
48  pipe  66,960     ECO       +4.0      0          +45.3    0        0     32,265   --    017
49  pipe  66,960     ECO       -14.7     --         +49.6    0        0     32,265   --    017
50  pipe  66,960     ECO       +8.1      0          +25.9    0        0     32,265   --    017
51  pipe  66,949     final     +8.1      0          +10.0    0        0     32,265   65.9% 018
52  top   63,123     final     +25.3     0          +6.9     0        0     173,490  --    018
53  pipe  66,949     final     +8.1      0          +10.0    0        0     32,265   65.9% 019
54  top   63,123     final     +25.3     0          +6.9     0        0     173,490  --    019
55  pipe  65,391     final     +21.0     0          +6.9     0        0     32,265   65.6% 020
56  top   63,521     final     +40.9     0          +4.7     0        0     173,490  --    020
57  pipe  65,391     final     +21.0     0          +6.9     0        0     32,265   65.6% 020
58  top   63,521     final     +40.9     0          +4.7     0        0     173,490  --    020
59  pipe  69,068     final     +23.5     0          +7.7     0        0     32,265   67.5% 021
60  top   63,521     final     +29.6     0          +2.6     0        0     173,490  --    021
61  pipe  69,068     final     +23.5     0          +7.7     0        0     32,265   67.5% 021
62  top   63,521     final     +29.6     0          +2.6     0        0     173,490  --    021
=== ===== ========== ========= ========= ========== ======== ======== ===== ======== ===== ======

Runs 6 and later synthesize at high effort. Runs 13 to 15 and 16 to 18 are the placement seeds 1, 2 and 3 of one
RTL, and seed 1 is the flow's setting. The placed pictures are ``shp_pipe.placed.png`` and ``shp_top.placed.png``.

Runs 19 to 26 share one RTL and differ in the partition's ``rel_ready`` budgets and the hold repair settings
(record 007); runs 22 and 23 were judged by flat timing only, and their flow figures were not kept. The routed
pictures are ``shp_pipe.final.png`` and ``shp_top.final.png``.

Runs 27 to 29 keep the frozen RTL and change the power grid of both levels and the ECO stage (record 010). Run 29
adds M7 straps to run 28's top.

Runs 30 to 32 carry the calendar's exact remaining delay and the drop work at the power virus (record 011). Run 30
gave every partition SRAM straps of its own, read 2.25% of VDD drop at sign-off and was not taken. Runs 31 and 32
passed sign-off.

Runs 33 and 34 are the release run of commit ``10b768d``: one ``make signoff`` from a clean checkout, with the
top's M9 straps as its supply pins, then ``signoff run --release`` at both levels (record 012).

Runs 35 and 36 carry the calendar's lap count in the store entry (record 013). The partition's starting utilization
is 62.0%, inside the floorplan check's window around 63%.

Runs 37 and 38 are the release run of commit ``c9710b4``: one ``make signoff`` from a clean checkout, then
``signoff run --release`` at both levels (record 014). Their layouts are identical to those of runs 35 and 36.

Runs 39 and 40 add spare cells to both levels' base layers on the RTL of runs 37 and 38 (record 015). The spare
pictures are ``shp_pipe.spares.png`` and ``shp_top.spares.png``.

Runs 41 and 42 apply the calendar's fix by the patch stage to the partition that run 39's flow builds: on the spare cells in metal only
(41), and as new cells placed beside the base (42), whose hold is sign-off's. Neither layout was taken: run 41 missed
setup, and sign-off's equivalence check found registers of run 42 that still differ from the present RTL (record
016). Their WNS is that of the paths through the patch, and their Synth is the synthesis script's own count of the
present RTL (65,590 for release 1.1's).

Runs 43 to 50 apply the calendar's fix by the patch stage with a proof at every endpoint, in the placed form
(record 017). Their WNS and hold are those of the paths through the new cells, as in runs 41 and 42. Run 50 is the
form that the flow takes, and runs 48 and 50 were judged by sign-off's ``equiv``, ``frozen``, ``slack`` and
``electrical`` checks. The picture of the new cells is ``shp_pipe.patch.png``.

Runs 51 and 52 are the release run of commit ``f21829d``: one ``make signoff`` from a clean checkout, then
``signoff run --release`` at both levels (record 018). The partition's final layout is run 50's; its Synth is
sign-off's count of the present RTL's synthesis, and its WNS and hold are those of the whole final layout. The top's
layout is run 40's.

Runs 53 and 54 are the release run of commit ``7802595``, the same flow with the mended failing case of the top's
same-layout check (record 019). Their DEF files are those of runs 51 and 52, byte for byte, and ``make signoff``
exited 0.

Runs 55 and 56 are the first layouts of release 1.3's RTL, built by the flow that takes every level from synthesis to
its final layout, and their first ``make signoff`` (commit ``39b9e6b``, record 020). Runs 57 and 58 are the release
run of commit ``c7ade11``; their DEF files are those of runs 55 and 56, byte for byte. WNS and hold are the flow's
final figures at the slow and fast corners; sign-off reads +27.4 and +6.9 ps for the partition and +44.0 and +3.2 ps
for the top.

Runs 59 and 60 are the first layouts of the RTL that carries part of the descriptors conforming at line rate, and
their first ``make signoff`` (commit ``ef8f8e6``, record 021). Runs 61 and 62 are the release run of commit
``a6dd643``; their DEF files are those of runs 59 and 60, byte for byte. WNS and hold are the flow's final figures at
the slow and fast corners; sign-off reads +25.1 and +7.4 ps for the partition and +35.4 and +3.3 ps for the top.
