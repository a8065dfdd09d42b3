Top clock branches brought into the latency budget
==================================================

Run ``top_clock_window`` takes up a weakness that the README and review
finding DR-22 listed: the top's clock sinks arrived outside the windows that
the specification plans (section Clock trees and latency budget), though
inside every limit of the requirements. The RTL, the constraints and the
lane's layout are unchanged. The top's layout changes in 12 cells of its
clock trees and in row fillers, and nothing else.

All arrivals here are the latest arrivals at SS with the late derate on
extracted wires, as the clock targets script measures them and as the
specification gives its figures.

Cause
-----

The tree builder pads every branch of a top tree (a clock gate with its
registers, a bank, or the free registers of a column) to the latest branch of
its clock. It pads on wires estimated from the placement, one ``BUFx4f`` of
about 20 ps at a time, and stops within 8 ps of the target. After routing,
extraction moved the branches apart again, and nothing on the routed layout
brought them back:

- The free registers of the ``rast_clk`` middle tap (pointers,
  synchronizers, transfer counter, 32 sinks) took eight padding buffers at
  the tree stage and ended at 265.2 to 267.1 ps, 17 ps past the plan's
  250 ps. Seven of the 16 intake entry gates ended between 248.2 and
  252.4 ps.
- Two banks, ``g_lane[3].g_bank[1]`` and ``g_lane[0].g_bank[0]``, ended at
  285.6 and 288.3 ps, before the plan's 290 ps. They set the start of the
  ``core_clk`` window across the hierarchy, 94.4 ps against 100 ps.

Fix
---

``flow/stb_top/eco.tcl`` and ``flow/stb_top/clocks.tcl`` (commit
``2f849a1``): the top's ECO stage, on the extracted route and before its
repair, brings each padded or gated branch of ``core_clk`` and ``rast_clk``
into its clock's window with 2 ps in hand at each end (``core_clk`` 292 to
338 ps, ``rast_clk`` 212 to 248 ps):

- A branch past the high end has its padding buffers, from the tap down,
  and then its clock gate moved one threshold flavour faster at a time (RVT
  to LVT to SLVT). The cells keep their footprint and the routing stays.
- A branch before the low end has its padding buffers moved to a slower
  flavour, and then sized down one step at a time (``BUFx4f``, ``BUFx4``,
  ``BUFx3``, ``BUFx2``). A new size moves the pins, so each size is measured
  and taken back, and the stage applies it where it routes the touched nets
  again. That pass now also runs when only a size changed, without the
  repair.
- A step that takes the branch's other end out of the window is taken
  back.

The stage then reports where each clock's top sinks stand. Lines from the
top's ECO log of ``make signoff`` on commit ``2f849a1``::

    clocks: core_clk branch u_plane_buffer_g_lane_0__g_bank_0__u_bank_u_ram from 288.3 to 288.3 ps to 299.7 to 299.7 ps
    clocks: core_clk branch u_plane_buffer_g_lane_3__g_bank_1__u_bank_u_ram from 285.6 to 285.6 ps to 297.1 to 297.1 ps
    clocks: core_clk threshold changes: 0, size changes: 2
    clocks: core_clk top sinks at SS, late derate, 293.2 to 328.2 ps, window 292 to 338 ps with the margins
    clocks: rast_clk branch u_intake_fifo_g_slice_3__u_slice_g_entry_0__u_gate_u_icg from 250.7 to 252.4 ps to 244.4 to 246.1 ps
    clocks: rast_clk branch rast_clk_free_148 from 265.2 to 267.1 ps to 243.1 to 245.0 ps
    clocks: rast_clk threshold changes: 12, size changes: 0
    clocks: rast_clk top sinks at SS, late derate, 230.8 to 247.9 ps, window 212 to 248 ps with the margins
    eco: 2 clock buffers take their new sizes
    eco: 0 violations after routing again
    eco: final layout, WNS 0.0 ps, hold 9.5 ps, shift hold 6.7 ps, 0 limit violations

The cells that changed, against the layout of ``ac809ae``:

=============================================================  ==================  ==================
Cell                                                           Before              After
=============================================================  ==================  ==================
``rast_clk_free_148_pad7_buf``, ``pad6_buf``                   ``BUFx4f`` RVT      ``BUFx4f`` SLVT
``rast_clk_free_148_pad5_buf``                                 ``BUFx4f`` RVT      ``BUFx4f`` LVT
First padding buffer of seven intake entry gates (slice 0      ``BUFx4f`` RVT      ``BUFx4f`` LVT
entries 0 to 2, slice 2 entry 3, slice 3 entries 0, 1 and 3)
First padding buffer of banks ``g_lane[0].g_bank[0]`` and      ``BUFx4f`` RVT      ``BUFx4`` RVT
``g_lane[3].g_bank[1]``
=============================================================  ==================  ==================

No clock gate had to change. The pass that routes the resized buffers again
takes the row fillers out and puts them back: two half-site fillers now fill
the room that the smaller buffers left, and the fillers of rows 38 and 39
came back in another threshold flavour.

Results
-------

Both levels were built by ``make signoff`` from the working tree of
``2f849a1`` and again from a clean checkout of ``d454294`` (the same flow,
with the offset table and the picture written again). The lane's layout
rebuilt byte for byte (``final.def`` ``01e7689ff66e``), and the top's came out
the same in both runs (``final.def`` ``df2a890ad06a``). Clock targets script:

==========================================  =======================  =======================  ==============
Figure                                      ``eco_stops``            ``top_clock_window``     Plan
==========================================  =======================  =======================  ==============
``core_clk`` top sinks                      285.6 to 328.2 ps        293.2 to 328.2 ps        290 to 340 ps
``core_clk`` top skew                       42.6 ps                  35.0 ps                  -
``core_clk`` across the hierarchy           285.6 to 380.0 ps,       293.2 to 380.0 ps,       within 100 ps
                                            94.4 ps                  86.8 ps
``rast_clk`` top sinks                      230.7 to 267.1 ps        230.8 to 247.9 ps        210 to 250 ps
``rast_clk`` skew                           36.4 ps                  17.2 ps                  -
Lane flops, read from the top               322.5 to 380.0 ps        322.5 to 380.0 ps        330 to 390 ps
Lane skew                                   57.5 ps                  57.5 ps                  under 50 ps
==========================================  =======================  =======================  ==============

Sign-off 1.6d of the clean checkout::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and script passed

=============================================  ======================  ======================
Figure                                         ``eco_stops``           ``top_clock_window``
=============================================  ======================  ======================
Top setup, SS                                  +32.6 ps                +32.6 ps
Top hold, worst of every mode and corner       +7.3 ps (shift, FF)     +6.8 ps (shift, FF)
Top hold in function mode, FF                  +9.3 ps                 +9.3 ps
Flat timing, setup at SS and hold at FF        +27.4, +4.2 ps          +27.4, +4.2 ps
Top hold buffers, SLVT share                   3.02%, 4.6%             3.02%, 4.6%
Top drop                                       2.22% (VSS)             2.22% (VSS)
Top power at TT                                73.5 mW                 73.5 mW
Top drc markers, whole run                     322                     322
=============================================  ======================  ======================

The worst top hold moved from ``dose_data[26]`` into slice 0's entry 2 to
``dose_data[150]`` into slice 2's entry 2, both in shift mode at FF. The
entries' input budget counts from the mean ``rast_clk`` arrival, and that
mean came about 3 ps earlier while slice 2's entry 2 did not move.

The top's ECO fault check (``make check-top-eco-fault``) still stops the
stage on both of its cases: the late output at -251.8 ps (was -251.4 ps, the
balancing runs first) and the enable tree net with 2 pF at 16 violations.
The hand-off views and their check passed, and the clock offset table was
written again (``doc/offsets.rst``): the banks now arrive at 297.0 to
307.0 ps, and still no offset is scheduled.

The drc tool row was tried again with sign-off 1.6d on the layout of
``ac809ae`` before the change (``--only drc``, 322 markers) and in both
whole runs above (322 markers each), all of M4.S.2 at the banks' abstracts,
as before. On the new layout the changed cells lie in ten drc windows: 49,
66, 75, 85, 94 and 130 hold the 12 clock cells, and 66 to 70 the row
fillers that came back in another flavour. The whole run draws 90 of the
450 windows. Fifteen seeds (424, 101, 7, 9, 13, 17, 21, 33, 45, 57, 69,
81, 278, 422 and 341, ``--only drc --seed``, each with its own ``--out``)
drew more:

==================================  ==================================
Draws on the new layout             16 (the whole run and 15 seeds)
M4.S.2 markers a draw               224 to 322
Other failing rules                 none; in every draw the other 3 of
                                    its 4 items pass
Windows covered                     319 of 450
Bank pin sites with markers         280 of 280
Windows with changed cells covered  9 of 10; 69, which holds only row
                                    fillers, was not drawn
==================================  ==================================

``tests/drc/run.sh`` placed every marker of these 16 runs between a bar and
a pin of one bank's abstract, with no routed metal in a gap and none within
40 nm but the pin's own access wire (``BANK MARKERS PASS`` for each run).
Its strict verdicts, which count those access wires, fail as in every
earlier run, and its window verdict stays open, since the draws on this
layout cover 319 of the 450 windows, not all. All 450 were drawn on the
layout before the change (run ``sweep_bench``).

``make eq-crossings-routed`` on the new routed top stops where it stopped
before, at the scan input that reads ``u_totalizer.add_last``, and the copy
with its 3,358 scan inputs tied to 0 is proved equivalent with the control
rule on. All 3,382 registers and clock gates pair by name, and the two bad
copies are refused as they must be.

A lane trial that was not taken
-------------------------------

The lane's flops stay off the plan: from 322.5 ps read from the top, with
57.5 ps of skew. The lane's ECO already slows its early leaves by threshold
flavour, but 33 leaf buffers that arrive before its window are RVT already.
A trial added a step that sizes such leaves down, inside the lane's repair,
on a copy of the lane's routed database. It sized 28 leaves down (29 steps),
each 7 to 19 ps later, but the lane's skew stayed at 53.5 ps in the stage's
own measure (53.0 ps before): the earliest leaves that remain are 14 whose
registers would see more than the 70 ps slew bound if slowed, and the latest
leaf, behind the pattern FIFO's entry 8, did not move. Hold at FF fell from
4.2 to 3.9 ps in the stage. The trial was not taken, and the lane's
departures stay listed.

What is not covered
-------------------

- The windows are judged at SS with the late derate only, where the plan
  gives them. FF is not judged against them; hold at FF is checked by the
  flow and by sign-off as before.
- ``rast_clk`` ends 2.1 ps under the plan's 250 ps, and the top's latest
  ``core_clk`` sink 11.8 ps under 340 ps.
- The lane's flops (from 322.5 ps, plan 330) and the lane's skew (57.5 ps,
  plan under 50) stay off the plan, as above.
- drc on the new layout drew 319 of the 450 windows. Window 69, which
  holds only row fillers of another flavour, and 130 others were not drawn
  on it.
