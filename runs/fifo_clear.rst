FIFO clear protocol
===================

Run ``fifo_clear`` takes the fix of the lane's reset-order fault through both
levels: the RTL change, the layouts that it moved, the sign-off runs and the
drc windows of the new top.

Cause
-----

The search for lane mutants 90 and 105 (run ``h_proof4``) ended with
counterexamples. Each side of the pattern FIFO cleared its own pointer when it
saw its own reset together with a synchronized notice of the other side's.
Near the end of one reset the two sides disagree: a ``tx_rst_n`` that falls
about three ``core_clk`` cycles after ``core_rst_n`` is released at the pins
clears the read pointer alone, and with a write pointer of 31 the read side's
drain in the rest of its 32-cycle reset stops one word short. That word leaves
after the reset. A core reset that starts just after a ``tx_clk`` reset ends
clears the write pointer alone. The intake FIFO at the top was built the same
way. The specification allows both orders, so this is a fault of the design
(DR-34).

Fix
---

Commit ``3cd49ef`` lets the write side of both FIFOs decide. It requests a
clear while it sees its own reset with the read side's notice, clears two
cycles later, and raises a clear notice from the request until two cycles
after the last clear. The read side takes the notice through a two-flop
synchronizer and never clears its pointer on its own. In that first version
the read side copied the synchronized write pointer while the notice stood,
and the intake held ``dose_ready`` low for the whole notice. ``make signoff``
of ``3cd49ef`` stopped on the lane's bench, every run failing its release
check::

    fail run/test=workload: BENCH FAIL ... ERROR dose_ready is not 1 two rast_clk cycles after the core left a reset of all domains

Commit ``9b3524b`` drops a delayed clear once the write side has left its
reset, so a clear never meets a transfer accepted after the release, and the
read side clears its own pointer when the synchronized write pointer reads
zero under the notice. ``dose_ready`` is released as before, and the twelve
bench runs passed (``signoff --only bench``, 16 of 16 items). The lane's core
reset notice into ``tx_clk`` and the top's ``rast_clk`` reset notice into
``core_clk`` had no other reader and went, with their constraints, crossing
entries and offset groups. The review of the change is in *Design review*,
section FIFO clear protocol (DR-34 to DR-44).

The bench gained the run ``reset_order``, which places each reset a few
cycles after the other ends. On the RTL of ``fd5ed87`` it fails::

    [12197.231 ns] reset_order: ERROR lane 1: old word 00077ff97ff8007900797ffe00010079 (first 1) sent after the tx_clk reset, before the next flash

Its intake cases pass on that RTL as well, so they were never seen to fail.

Layout
------

The new netlist moved the lane's placement, and four faults came up one
after another. Each row is one build of the lane to its ECO stage, or to the
stage that stopped it.

=============================================  ==========================================  ========================================
Lane build                                     Result                                      Cause and next step
=============================================  ==========================================  ========================================
``9b3524b``, tracker region at 0.60            global route: 1 edge over capacity,         small tracker gates at (62.1, 14.8) um,
                                               stage stopped                               where an M5 strap's via stacks cut the
                                                                                           horizontal tracks: more room
``320a5ab``, tracker at 0.56                   ECO +20.9 ps setup, 6.9 ps hold;            output driver ``_16762_`` inside two
                                               sign-off ``placement`` failed               overlapping output regions: split them
``a5e1231`` trials, tracker at 0.56            1 edge over capacity at x = 43.9 um         the same strap columns; a route without
                                                                                           the 0.05 reserve still had one, and a
                                                                                           placement density of 0.60 left two
``a5e1231``, tracker at 0.52                   ECO +19.9 ps setup, 6.9 ps hold;            scan enable buffers pushed out of the
                                               sign-off ``electrical`` failed: 123         regions, up to 70 um from their flops,
                                               scan enable pins over 320 ps at SS          unseen by the flow under case analysis
``302b58f`` trial, buffers in the regions,     global route setup -42.2 ps, stopped        the region holds the buffers too
tracker at 0.52
``302b58f``, buffers in the regions,           no edge over capacity; ECO +23.0 ps         taken
tracker at 0.56                                setup, 4.2 ps hold; ``placement`` and
                                               ``electrical`` pass
Trial, buffers in the regions, tracker at      no edge over capacity; ECO +15.2 ps
0.60                                           setup, 5.8 ps hold
=============================================  ==========================================  ========================================

The flow's own limit check reads no slew on ``scan_en``, because case
analysis holds it constant there. Sign-off reads it. That gap stays: the
flow still cannot see a slow enable tree. (Run ``eco_stops`` later closed it
in the lane's ECO stage.)

Sign-off
--------

The layouts of ``ac809ae`` (top ``final.def`` ``2fd6c9280e3f``, lane
``01e7689ff66e``) were signed off at 6 and 8 threads from 18:51 to 19:40 UTC
on 2026-12-24, the lane with ``--record``, the top once with ``--record`` and
once without, since the first top run read the lane's folder while the lane's
run was still writing it: it failed ``levels`` and recorded a power figure
without the lanes (60.9 mW). The second run then failed ``record`` on
``power_mw`` alone (73.5 mW), and ``--only power --record`` recorded it. The bench was
that of ``7dbf9b9``, without the reset-order sweep::

    SIGNOFF PASS stb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL stb_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults

============================================  ======================  ====================
Figure                                        Before (``3298a1e``)    This run
============================================  ======================  ====================
Lane setup, SS                                +6.2 ps                 +41.5 ps
Lane hold, FF                                 +6.9 ps                 +4.9 ps
Top setup, SS                                 +31.4 ps                +32.6 ps
Top hold, FF                                  +5.0 ps                 +7.3 ps
Flat timing, setup at SS and hold at FF       +30.7, +7.1 ps          +27.4, +4.2 ps
Hold buffers, lane and top                    4.61%, 2.87%            3.65%, 3.02%
``core_clk`` sinks across the hierarchy       298.0 to 376.4 ps       285.6 to 380.0 ps
Lane VDD drop                                 0.44%                   0.48%
Top drop                                      2.22% (VSS)             2.22% (VSS)
Lane cell area                                2,756.3 um2             2,741.9 um2
Top power at TT                               73.5 mW                 73.5 mW
Top drc markers, whole run                    332                     322
============================================  ======================  ====================

The lane's mutant draw leaves survivors 90, 95, 98 and 108 (30 of 30 and 16
of 20). The top's leaves 3, 16 and 21 in the general draw and 91 and 94 in
the control draw. Lane 98 is caught by ``make check-reset-order`` (``lane 3:
old word ... sent after the tx_clk reset``, with the mutated FIFO in its file
list), top 3 and 16 are new and not answered.

Every own script passed (``hold``, ``slvt``, clock targets, flat timing in
both modes at SS and FF, scan shift of both levels, latency probe, four-state
check, reset sweep, floorplan on the placed and final layouts), each with its
bad input failing as it must. ``make check-reset-order`` passed in about three
minutes, and failed on the RTL before ``3cd49ef`` with::

    [ 12197.231 ns] reset_order: ERROR lane 1: old word 00077ff97ff8007900797ffe00010079 (first 1) sent after the tx_clk reset, before the next flash

Drc windows
-----------

The whole top run and 18 seeds (424, 101, 278, 422, 341, 404, 330, 282, 238,
340, 279, 303, 384, 283, 108, 294, 343 and 407), two at a time at four
threads, covered 386 of the 450 windows, counted from where each draw's window
layouts lie. Each draw found only M4.S.2 markers, 172 to 340 of them.
``tests/drc/run.sh`` placed every marker of the 19 draws between two shapes of
one bank's abstract, on the pin's own access wire and with no other routed
metal within 40 nm, and found markers at all 280 pin sites::

    drc banks: pin sites with markers over 19 runs: 280, of 280 sites in the abstracts

The strict verdicts, which count the pins' own access wires as faults, fail
as before. The other windows were not checked on this layout, and the cover
of ``restitch_adopted`` belongs to the old one. The lane's whole run covered
36 of its 55 windows and passed. Seeds were not run for the lane.

The layout pictures in ``doc/images/`` were drawn again from these layouts
(``make image-lane image-top image-top-routed``). Not run: the proof of the
routed top with the control rule on, ``make handoff`` and ``make
handoff-check``, and the clock offset table, which still stand for the
layouts of ``restitch_adopted``.
