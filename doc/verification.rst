Warthog-SHP verification
========================

The design is verified by unit testbenches of the hardest units, by one self-checking testbench of the whole top
(``tb/shp_tb.sv``), and by the sign-off command's function checks: the bench on the RTL, line and branch coverage,
mutants, and the same runs on the synthesized and final netlists. The reference model (``model/shp_model.py``) and
the bench's own arithmetic both come from the specification.

Unit testbenches
----------------

``tb/unit/run_units.py`` builds and runs nine unit testbenches in Verilator: calendar (two runs), ingress, lane (two
seeds, including a run past one wrap of the time base), memory test controller with a planted fault, over-limit
broadcast, release, ring nodes (two seeds), spine and tenant buckets (two seeds). The calendar's long deferral run
takes about 50 seconds, and the calendar bench about 60 seconds with its build. At two benches at a time the unit run
takes about 85 seconds with or without that run, because the calendar bench runs beside the others.

A run that fails on the frozen RTL is listed in the script as a known miss. It is reported as ``KNOWN MISS`` with the
errors from its log and does not fail the unit run. If it passes, the unit run fails, so the listing must be removed
together with the fix. The long deferral run is the only known miss.

The long deferral run (``+long_deferral``) inserts seven descriptors into an idle calendar, follows each through every
lap of its deferral and checks its release against the bound given in the Warthog-SHP interface, section Shaping.
While no insertion or extraction is in flight and the slots around the pointer are empty, the bench's time base
advances one unit a cycle. Every slot edge and every take still occurs, two cycles apart, and all other cycles run at
the true rate. The releases of the cases up to 2^19 units match a run at the true rate to the cycle.

============= ======= ============= =========== ================
Delay (units) Laps    Late (cycles) Bound       Outcome
============= ======= ============= =========== ================
300           1       86            261         met
40,000        79      5,107         8,681       met
2^18          516     57,743        55,852      missed
2^19          1,036   257,451       111,948     missed
2^20          2,093   1,204,551     225,840     missed
2^23 - 1      19,882  112,049,059   2,119,428   missed
2^24 + 2^20   endless never         3.8 million never released
============= ======= ============= =========== ================

Top testbench
-------------

The bench list of both levels' design files holds twelve runs, about 20 seconds together.

================================== ==================================================================================
Run                                Checks
================================== ==================================================================================
``workload``                       power virus: every pipe at one descriptor a cycle, each deferred once, payload
                                   toggling every cycle, tunnels spread over the lanes, the top at four charges a
                                   cycle; prints ``release_per_kcycle``
``latency``                        conforming latency without contention (``conform_latency_cycles``); release round
                                   robin after a stall; deferrals whose rates select reciprocal entries 36 and 219
``forwarding``                     one SRAM word decided one and two decisions apart (R1)
``tenants``                        pipe N on tenant 8N+3 (R2), one tenant charged at gaps of one to three cycles (R3),
                                   byte sums of 24 tenants charged from all pipes at full rate, read back exactly
``shaping``                        one tunnel shaped at 100 Gb/s (R7)
``stall``                          ``rel_ready`` low for 640 cycles and more in mid-traffic (R8), lane order after it
``fill``                           every calendar reservation taken while descriptors wait at the input
``core_reset``, ``ring_reset``     each reset alone in mid-traffic, an access in the first cycle after it, the
                                   over-limit bits of every group after a core reset, ring reads that leave records
``bist`` (three runs)              memory test of all 52 SRAMs through the ring under traffic with egress stalled; a
                                   fault planted in a lane SRAM, in a tenant SRAM, and in every SRAM at once
================================== ==================================================================================

Mutants
-------

Sign-off draws 30 mutants from all of the RTL and 20 from its control logic. In the whole sign-off runs of runs
record 010 (runs 27 and 29), the top catches 28 of 30 (93%, the bar is 85%) and 17 of 20 (85%, the bar is 70%), and
the partition 29 of 30 (97%) and 18 of 20 (90%). The survivors at the top and the reasons they live are:

============================================ =========================================================================
Mutant                                       Why the bench does not catch it
============================================ =========================================================================
``ovl_broadcast``: ``below_q[10]`` stuck     changes only the order of pending over-limit changes within one lap; a
at one in the window's join test             change is sent sooner, never lost or stale, and the specification bounds
                                             only the latest time
``tenant_buckets``: ``!cfg_busy_q`` stuck    repeats a configuration access four cycles later with the same data; the
at one                                       ring's response comes from the first, and only retirement is held longer
calendar: bit 12 of the lag counter          needs a lag of 4,096 slots, about 524,000 cycles of stalled egress, far
                                             beyond the bench's 40-second budget
``cal_free_list``: bit 6 of the free count   the count only picks the store for an insertion, so the stores can drift
                                             about 64 entries apart; allocation and every descriptor are unaffected
``shp_lane``: ``decide_base_q`` loaded       equivalent at the ports, since the register is read only in the decide
every cycle                                  cycle that follows a refill; sign-off's proof timed out
============================================ =========================================================================

The partition's six survivors were each rebuilt by hand in a copy of the RTL, with the change in the named instance
only, and run against the bench. Three of them now fail a run, as sign-off's run 27 confirms. The other three stay
alive for the reasons given.

============================================ =========================================================================
Mutant                                       Outcome
============================================ =========================================================================
``lane_recip``: bit 4 of the table select    caught by ``latency``. The select is the inverted mantissa, so entries
stuck at one in lane 2                       16 lower are read and delays grow by up to 6%. A deferral of 144 units
                                             or more at mantissa 16 leaves past the quiet pipe's bound
``shp_pipe``: bit 0 of the memory test       caught by the lane SRAM ``bist`` run. The test still visits every word
address register inverted                    but in the order 1, 0, 3, 2, so it misses the slow word line planted at
                                             word 6 of lane 2's first SRAM in pipe 0, and that fail bit stays low
``shp_lane``: the refresh pointer advanced   caught by ``ring_reset``. Refreshes come 1,024 cycles apart, so the
in every cycle in lane 3                     pointer returns to the same endpoint, and endpoints 0 to 2 keep stamps
                                             that are not those of their refresh slots
``cal_rem_scale``: bit 0 of the exponent     acts only on a remaining delay of 2^23 to 2^24 units, which then never
constant inverted (the term of bit 23)       shrinks, so the descriptor stays on the calendar. This shows only after
                                             more than 2^23 units (537 million cycles), far beyond the runs
``shp_calendar``: ``i2_valid_q`` stuck at    refuses an insertion for one cycle when stage 2 is empty and stages 1
one in the accept test                       and 3 are full in the cycle of a heads prefetch or a blocked commit. The
                                             insertion is taken in the next cycle, which the specification's bounds
                                             allow, and no run reaches that state
``shp_lane``: ``phase_q`` inverted in the    equivalent at the ports. The register is read only in refill cycles,
choice of the second write-back endpoint     which always fall on phase one, and there it holds the same endpoint
in lane 0                                    either way
============================================ =========================================================================

Known weaknesses
----------------

* The mutants above that no run catches stay alive.
* The 20 ps spine allowance and the 500 ps spine budget of the partition ports are reasoned; only ``rel_ready`` was
  measured on a routed top.
* The calendar rounds a deferred descriptor's remaining delay up to a 16-bit mantissa again at every lap. A lap of 510
  units then reduces the remaining delay by only 508 units from 2^17 units, 504 from 2^18, 496 from 2^19, 384 from 2^22
  and 256 from 2^23, and not at all from 2^24. A deferral of 2^18 units is released 57,743 cycles after its due time
  against a bound of 55,852, one of 2^23 - 1 units 112 million cycles after it (21% of its delay) against 2.1 million,
  and a deferral of more than 2^24 + 510 units is never released. The calendar's long deferral run is a known miss.
  Carrying the exact remaining delay (30 bits in place of 20, so 10 more bits in each store entry) met the bound in
  every case of that run in a copy of the calendar alone. It is an RTL change after the freeze, and the lanes, the
  partition and the top were not simulated with it.
