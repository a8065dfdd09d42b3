Stitch by clock leaf, taken into the flow
=========================================

Run ``restitch_adopted`` takes the ready build of the stitch by clock leaf
(run ``restitch_build``) into the flow, adds the stops that the review's
notes asked for (DR-29, DR-31, DR-33), and checks the drc windows of both new
layouts.

Rebuild
-------

The five commits of ``runs/restitch_build.patch`` were applied with ``git
am`` as commits ``b2de2b4`` to ``3298a1e``. ``make signoff`` on that commit
ran from 08:31 to 09:09 UTC on 2026-12-24, at the flow's pinned 8 threads,
and rebuilt the layouts of the ready build: top ``final.def``
``763f5591d3bf``, lane ``decba11188e6``.

::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and script passed

``record`` passed on both levels against the figures of the patch's fifth
commit. The top's ``drc`` found 332 markers of M4.S.2, the ``tool:`` row,
which is the row tried again with sign-off command 1.6d. Every own script
passed, with the figures of *Stitch by clock leaf, ready build*, section
Result: hold buffers 4.61% (lane) and 2.87% (top), flat functional timing
+30.7 ps setup at SS and +7.1 ps hold at FF, top sinks 329.7 ps, the
``core_clk`` window 78.3 ps (298.0 to 376.4 ps).

Stops
-----

Commits ``86352f6``, ``022dd24`` and ``b2a2527`` add three stops to the
stages. ``make gds-lane views-lane gds-top`` then ran every stage again,
since ``flow/lib/scan.tcl`` is an input of each, and wrote the same
``final.def`` files. The GDS files differ only in the dates of their library
and cell records.

=========================================  ==========================================  ===============================
Stop                                       Stage's own figure on the final build       Bad input, result
=========================================  ==========================================  ===============================
A chain's output port feeds anything but   none                                        a register's D pin moved onto
the port (DR-29)                                                                       ``scan_out[0]``: stopped
The stitch would remove a cell marked      none                                        the output buffer marked:
don't-touch (DR-33)                                                                    stopped; the clock tree database
                                                                                       itself: stopped at the
                                                                                       ``scan_in[1]`` input buffer
A padded top branch ends past 340 ps       latest branch 320.9 ps                      ``core_clk`` source latency of
(DR-31)                                                                                60 ps: stopped at 380.9 ps
The lane's final layout misses setup or    setup 9.8 ps against the repair's 15 ps,    950 ps output delay on
hold (DR-33)                               hold 7.1 ps                                 ``pat_data[0]``: stopped at
                                                                                       -340.4 ps
=========================================  ==========================================  ===============================

``make check-stitch-faults`` stitches the lane's clock tree database again,
once clean and once for each fault::

    stitch_faults: none passed as it must
    stitch_faults: port_load stopped the stitch: Error: stitch_fault.tcl, 50 scan: scan_out[0] also drives u_pattern_fifo.g_entry\[0\].word\[0\]$_DFF_P_/D
    stitch_faults: dont_touch stopped the stitch: Error: stitch_fault.tcl, 50 scan: scan_chain_0_out_old drives scan_out[0] but is marked don't-touch
    stitch_faults: repaired stopped the stitch: Error: stitch_fault.tcl, 50 scan: scan_in_1_input1991 is left without loads but marked don't-touch
    stitch_faults: 4 passed, 0 failed

``make check-stage-faults`` ended with ``stage_faults: 7 passed, 0 failed``,
the new case among them::

    stage_faults: late_source stopped the stage: Error: cts.tcl, 478 clocks: a padded branch reaches 380.9 ps, past 340 ps

A source latency of 20 ps moved the branches by the same 20 ps and stopped
the stage at 340.9 ps, too close to the limit for a test.

``make check-eco-fault`` runs the lane's ECO on a copy of the routed
database whose constraints ask 950 ps outside the lane on ``pat_data[0]``::

    eco: final worst setup -340.4 ps against the repair's 15 ps margin, worst hold 7.1 ps
    eco_fault: the ECO stopped on the miss, as it must
    ECO FAULT PASS

``flow/lane.mk`` is an input of every lane stage, so the two make targets
above made the lane's stages run again. The layouts stayed the same (section
Drc windows gives the digests that the checks read).

The ready build's record gives the lane's worst core output 41.7 ps of hold
beyond the -20 ps bound at FF, as the lane's output report read it.
Sign-off's own hold slack at FF on that output (``prof_tick[162]``) is
31.9 ps, with the 10 ps hold uncertainty, and the documents now give that
figure.

Views and documents
-------------------

``make offsets``, ``make image-lane image-top image-top-routed``, ``make
handoff`` and ``make handoff-check`` ran on the rebuilt layouts. The offset
table's bank pins read 305.4 ps and the lane ``core_clk`` pins 133.5 ps at
SS, with no offset scheduled, and ``HANDOFF CHECK PASS``.

Drc windows
-----------

The top's ``drc`` draws 90 of its 450 windows a run, the lane's 36 of 55.
The cover of the ready build (21 draws, 388 windows, kept in
``runs/stb_top_drc_windows_restitch.txt`` with the layout's digest) was
carried on, since the layout is the same. 19 more seeds were run in full,
one or two at a time at four to six threads from 08:31 to 10:44 UTC, each
chosen by the windows that a short start of its run drew:
421, 343, 210, 279, 215, 118, 266, 146, 371, 312, 293, 416, 341, 346, 218,
419, 413, 402 and 400. Every run ended ``OPEN drc 3 of 4 items passed`` on
M4.S.2 alone. ``tests/drc/run.sh`` placed their markers and counted the
windows together with the earlier file::

    COVERED=runs/stb_top_drc_windows_restitch.txt tests/drc/run.sh RUNS

    drc_windows: union 450 of 450 windows
    drc banks: pin sites with markers over 19 runs: 280, of 280 sites in the abstracts

Each of the 19 runs has 218 to 374 markers, each between two shapes of one
bank's abstract, on the pin's own access wire, with no other routed metal
within 40 nm. Over all 40 draws the counts run from 164 to 374. The strict
verdicts, which count the pins' own access wires as faults, fail as in the
release's record. ``runs/stb_top_drc_windows_restitch.txt`` now holds all
450 windows.

The first try of the script made no bad copies: ``bad_inputs.py`` took the
first marker pair of the first run, and in seed 421 that pair lies at a pin
with no access wire, so three copies were never made and their checks
failed. The script now takes the first pair whose pin has an access wire.
Run again, every bad copy failed as it must (a foreign wire, a moved
marker, a garbled line, a missing report, another layout, a stray marker, a
stale list of windows), and the script ended with ``27 passed, 19 failed``:
the 19 strict verdicts.

The lane's whole run of ``make signoff`` and seeds 1 to 7 and 14 passed
``drc`` and cover its 55 windows::

    drc_windows: union 55 of 55 windows
    DRC WINDOWS PASS: every window covered at least once

``runs/stb_lane_drc_windows.txt`` holds them with the lane's digest
``decba11188e6cf13``. The release lane's cover is kept in
``runs/stb_lane_drc_windows_release.txt``.

Rebuilt layouts
---------------

After the last flow change (commit ``26d94c2``), ``make gds-lane views-lane
gds-top`` wrote the same ``final.def`` files, top ``763f5591d3bf6cef`` and
lane ``decba11188e6cf13``, and GDS files whose records match the earlier ones
except for their dates.

What was not run
----------------

``make signoff`` was not run again after commits ``86352f6`` to
``26d94c2``, which change the flow's stops and tests but not its layouts. The
sign-off figures are those of commit ``3298a1e``.
