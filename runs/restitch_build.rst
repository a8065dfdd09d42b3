Stitch by clock leaf, ready build
=================================

Run ``restitch_build`` is the third build of the stitch by clock leaf, with
the fixes that the second trial and the design review asked for. It passes
every check of ``make signoff`` except the figures that ``runs/signoff.csv``
records for the release, and the top's ``drc`` row, which is the ``tool:``
row of the release. It was kept out of the flow until its new top layout had its
own drc window cover (section Drc windows), and is the flow since run
``restitch_adopted``. The four changes and the recorded figures are kept as
five commits in ``runs/restitch_build.patch``, written by ``git
format-patch`` on a branch of commit ``920354d`` (``git am
runs/restitch_build.patch`` applies them):

1. The chains are stitched again by clock leaf right after the clock tree,
   with their ends kept (*Scan chains stitched again by clock leaf (trial)*,
   section Second trial), and the lane's ECO repairs when setup is under its
   own 15 ps margin.
2. The lane's core outputs have a minimum output delay of -20 ps (DR-24).
3. The lane's ``tx_rst_n`` input has a ``BUFx6f`` port buffer (DR-27).
4. The lane's ECO takes the spare hold buffers off the core chains' scan
   inputs down to 10 ps of hold, before it repairs hold again (DR-28). It
   removed 4: three on ``scan_in[0]`` (hold at FF 51.3 to 12.2 ps as the stage
   reads it) and one on ``scan_in[1]``. On ``scan_in[2]``, the tx chain, the
   stage read 17 ps more hold than sign-off, which failed by 3.5 ps after a
   trim there, so that input is left alone.

The build ran at the flow's pinned threads, from a working tree whose flow
files are byte for byte those of the patch. The lane's placement is the
release's (``place.def`` ``0c5ebeec8b0a``). The final layouts are lane
``decba11188e6`` and top ``763f5591d3bf``. ``make signoff`` ran on it from
04:59 to 05:38 UTC on 2026-12-24, at 8 threads.

Result
------

::

    SIGNOFF FAIL stb_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL stb_top (not signed off): 27 passed; failed: levels, record; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: failed: stb_lane stb_top

``record`` fails on the figures of the release (lane cell area 2,756.3
against 2,827 um2 and wire length 129,660 against 121,330 um; top cell area
2,720 against 2,796.3 um2 and wire length 197,190 against 190,490 um). The
top's ``levels`` fails because the lane's run failed on ``record``. Run
again with ``--record`` at 4 threads (the patch's fifth commit holds the
``runs/signoff.csv`` that they wrote), the levels gave::

    SIGNOFF PASS stb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN stb_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of both levels passed, and the top's ``drc`` found 332 markers of
M4.S.2, the ``tool:`` row. Every own script passed: scan shift of both levels,
hold buffers and SLVT share, clock targets, flat timing in both modes at SS
and FF, the latency probe (7 cycles), the four-state check, the reset sweep,
and the floorplan check on the placed and on the final layouts.

==========================================  ==================  ==================
Figure                                      Release 1.0         ``restitch_build``
==========================================  ==================  ==================
Lane setup, hold (sign-off)                 +24.5, +4.6 ps      +6.2, +6.9 ps
Top setup, hold (sign-off)                  +16.7, +4.9 ps      +31.4, +5.0 ps
Lane hold buffers                           2,543, 7.19%        1,495, 4.61%
Top hold buffers                            2,135, 5.93%        958, 2.87%
Scan-in hop buffers, lane and top           1,282 and 911       112 and 50
Top sinks, ``core_clk``                     327.2 ps            329.7 ps
``core_clk`` across the hierarchy           85.1 ps             78.3 ps
Lane flops, latest                          381.3 ps            376.4 ps
``core_clk`` and ``tx_clk`` skew, lane      43.9, 33.0 ps       41.0, 32.1 ps
Flat, func SS setup and FF hold             +25.2, +3.7 ps      +30.7, +7.1 ps
Flat, shift SS setup and FF hold            +33.5, +8.0 ps      +30.7, +7.5 ps
Lane core output hold at FF                 +63.9 ps (0 ps)     +41.7 ps (-20 ps)
``tx_rst_n`` setup arc, lane view, SS       110.9 ps            55.3 ps
Power at TT, lane and top (estimates)       3.19, 73.4 mW       3.21, 73.5 mW
==========================================  ==================  ==================

Hold buffers by class, from ``hold_classes.py`` on the final layouts:

============  ==============  ==============
Class         Lane            Top
============  ==============  ==============
Functional    1,322 (4.09%)   220 (0.69%)
Scan-in hop   112 (0.32%)     50 (0.14%)
Port input    61 (0.20%)      450 (1.38%)
Bank pin      none            238 (0.66%)
Total         1,495, 4.61%    958, 2.87%
============  ==============  ==============

Drc windows
-----------

The top's ``drc`` draws 90 of its 450 windows a run. The release layout's
cover took 51 draws. On this layout the whole run of ``make signoff`` and the
seeds listed in ``runs/stb_top_drc_windows_restitch.txt`` were run in full
(``signoff run signoff/stb_top.toml --only drc --seed N``), each at three to
five threads, with the seeds chosen by the windows that they drew on the
release layout. A seed draws nearly the same windows on both layouts (83 and
84 of 90 for the two seeds compared), since the draw depends on the seed and,
a little, on the layout. That file, written by ``drc_windows.py``, holds the
windows covered and the layout's digest, so that a later build of the same
layout can go on from it with ``--covered``; the flow has rebuilt its layouts
byte for byte before.

Over the whole run and 20 seeds (424, 425, 101, 267, 330, 294, 135, 238, 72,
392, 384, 299, 423, 264, 407, 191, 340, 246, 114 and 338), run from 04:52 to
07:50 UTC, two or three at a time, ``drc_windows.py`` counts::

    drc_windows: union 388 of 450 windows
    DRC WINDOWS OPEN: 62 windows not covered

The 62 windows still unchecked were listed in its output. Run
``restitch_adopted`` checked them, and ``runs/stb_top_drc_windows_restitch.txt``
now holds all 450 windows. Every run's only
judged rule was M4.S.2. ``tests/drc/run.sh`` placed the markers of the whole
run and all 20 seeds (164 to 358 a run): in every run each marker lies
between two shapes of one bank's abstract, on the pin's own access wire, with
no other routed metal within 40 nm, and the runs together marked all 280
sites of the abstracts. The bad copies failed as they must. The script ended
with ``28 passed, 22 failed``: the 21 strict verdicts, which count the pins'
own access wires as faults as in the release's record, and the window count
above (62 not covered).

To take it into the flow
------------------------

These steps were taken in run ``restitch_adopted`` (*Stitch by clock leaf,
taken into the flow*), which rebuilt both layouts byte for byte.

1. ``git am runs/restitch_build.patch`` on the landing commit, then ``make
   signoff``, which must rebuild lane ``decba11188e6`` and top
   ``763f5591d3bf``. Any other digest starts the drc cover again.
2. The patch's fifth commit holds ``runs/signoff.csv`` as ``signoff run ...
   --record`` wrote it for this layout, so ``record`` passes if the figures
   are the same.
3. Run the drc seeds that ``runs/stb_top_drc_windows_restitch.txt`` does not
   yet cover, and check them with ``COVERED=runs/stb_top_drc_windows_restitch.txt
   tests/drc/run.sh RUNS`` until ``DRC WINDOWS PASS``; draw the lane's 55
   windows again on its new layout.
4. Update the README's figures, the integration guide, ``make offsets``,
   ``make handoff``, the layout pictures and the tool row's text from that
   run, and move DR-24, DR-27 and DR-28 to fixed.
