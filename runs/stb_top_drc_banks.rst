Bank pin edge markers
=====================

The last whole sign-off run of the top failed ``rule/M4.S.2`` (M4 spacing
40 nm) with 350 markers in the 90 windows that the deck ran. Each bank is a
``fakeram_256x64`` with no layout, so the drc check draws its LEF pins as
metal: the M4 supply bars and the 24 nm signal pin squares, with no
obstruction (seen in the window layouts). This record places every marker
against the bank abstracts and the top's routed metal, with the script in
``tests/drc/``.

How it was run
--------------

Every run judged the kept layout, through a copy of the top's configuration
in ``build/drcwork/stb_top.toml`` whose files point at
``/var/cache/stb/build/prev/stb_top/final.def`` (sha256 ``e9d4afef33e5``)
and ``final.gds`` (``f733badab10b``), and at the lane views and GDS beside
them. These are the digests that the whole run lists. Each seed ran alone::

    signoff run build/drcwork/stb_top.toml --only drc --out build/drcwork/seed_N -j 4 --seed N

Seeds 1 to 11 took 8.8 to 10.2 minutes each. The markers were then read with::

    DEF=/var/cache/stb/build/prev/stb_top/final.def \
    LANE_LEF=/var/cache/stb/build/prev/stb_lane/views/stb_lane.lef \
    WORK=build/drcwork/check tests/drc/run.sh RUN...

``bank_markers.py`` reads the judged markers of a run (``drc/violations.txt``,
rules named in ``report.json``), rebuilds the layout from the DEF and LEF,
and gives for each marker the shape it lies on, the shape across the gap,
the bank, and the distance to the nearest routed shape on the layer.
``drc_windows.py`` finds the window of each window layout on the 45 x 10 grid
(9.956 x 9.126 um) and joins the runs.

Result
------

Every marker of every run is a 24 nm gap between a supply bar and a signal pin
of one bank's abstract. The bar ends 48 nm inside the bank edge and the pin is
24 nm wide. The pin's own access wire of the top covers the pin and ends flush
with its inner edge, so it lies on the marker (0 nm), and no routed shape
enters a gap or comes nearer to a bar than the pin does.

========  =======  ===========  ================  ============  =====
Run       Markers  One bank's   Routed in gap     Other routed  Sites
                   abstract                       metal
========  =======  ===========  ================  ============  =====
whole     350      350          0                 0             175
seed 1    276      276          0                 0             138
seed 2    304      304          0                 0             152
seed 3    338      338          0                 0             169
seed 4    248      248          0                 0             124
seed 5    276      276          0                 0             138
seed 6    274      274          0                 0             137
seed 7    290      290          0                 0             145
seed 8    300      300          0                 0             150
seed 9    264      264          0                 0             132
seed 10   244      244          0                 0             122
seed 11   370      370          0                 0             185
========  =======  ===========  ================  ============  =====

The abstract has 35 signal pins that face a supply bar closer than 40 nm
(``rd_out[0,4,...,60]``, ``wd_in[3,7,...,63]``, ``addr_in[1]``, ``addr_in[5]``,
``we_in``), so the eight banks hold 280 such sites. The twelve runs marked 274
of them, and no marker lies anywhere else::

    drc banks: pin sites with markers over 12 runs: 274, of 280 sites in the abstracts

The router's access is the only way to reach these pins. Removing the access
wires would leave every marker in place, since the pin itself stands 24 nm
from the bar.

Windows
-------

The deck cuts the die into 45 x 10 windows of 9.956 x 9.126 um and runs on
90 of them per run. Windows 0 to 224 (rows 0 to 4) lie over the bank strip
and windows 225 to 449 (rows 5 to 9) over the lanes. The draw is weighted
towards the bank pin edges. Over 48 draws, 96 strip windows were drawn in 20 to
48 of them, while a window in rows 5 to 8 was drawn in about one draw in 27,
and 61 strip windows in at most two. A seed
draws nearly the same windows on any layout (seed 1 drew the same 90 windows
on the kept layout and on this one, bar three).

The twelve runs above judged the kept layout, so their windows do not count
here. The windows were covered again on the closing build, with the
top's ``final.def`` at sha256 ``36dc98c52622`` and the lane's at
``d530c8d9d099``. The top's ``final.gds`` was streamed twice from that DEF.
The first stream (``b1a3ad5c9c29``) was judged by the whole run and
seeds 1, 13 and 21. The second (``80543fc31394``, written at 16:57 after the
lane was rebuilt from the same DEF) was judged by the later seeds. The two
differ in the stream date that the GDS header holds, and the 109 windows that
runs on both streams cut are identical shape for shape, so every run below
counts. Each seed ran alone at three threads::

    signoff run signoff/stb_top.toml --only drc --seed N --out build/h_drc/seedN -j 3

The seeds were chosen from probes. A probe starts a run, places its 90 window
layouts with ``drc_windows.py`` once they are written (after about 100 s),
and is then stopped. Seeds 12 to 57 were probed. Each time the previous full
run ended, the probed seed that added the most windows to the union was run
in full. Seed 1 was chosen from its draw on the kept layout.

========  ========  ===========  ===========  ============  =======  =======
Run       Windows   New          Union        Union over    M4.S.2   Minutes
          over      windows                   lanes         markers
          lanes
========  ========  ===========  ===========  ============  =======  =======
whole     12        90           90           12            334      7.5
seed 1    12        41           131          23            260      11.5
seed 13   13        28           159          35            310      11.1
seed 21   13        20           179          48            272      11.8
seed 29   16        24           203          63            234      11.7
seed 26   16        21           224          74            190      12.5
seed 35   14        15           239          83            252      11.4
seed 45   17        18           257          96            268      11.3
seed 47   12        15           272          104           310      10.9
seed 48   11        13           285          111           306      10.8
seed 53   13        10           295          119           290      11.2
========  ========  ===========  ===========  ============  =======  =======

The ten seeds ran one after another from 16:19 to 18:18, about two hours with
the probes beside them. The whole run's drc took 7.5 minutes of its own. The union is 295 of
the 450 windows: 176 of the 225 over the bank strip and 119 of the 225 over
the lanes. ``run.sh`` over the eleven runs (``WORK=build/h_drc/check``) printed:

::

    drc banks: layout build/stb_top/final.def, 36dc98c526223518
    drc banks: seed53 strict FAILED: BANK MARKERS FAIL: 290 markers touch the pins' own access wires
    drc banks: seed53 passed: BANK MARKERS PASS: 290 markers, each between two shapes of one bank's abstract, 290 of them on the pins' own access wires
    drc banks: pin sites with markers over 11 runs: 280, of 280 sites in the abstracts
    drc banks: windows FAILED: DRC WINDOWS OPEN: 155 windows not covered
    drc_windows: union 295 of 450 windows
    drc banks: missed: whole strict seed1 strict seed13 strict ... seed53 strict windows
    16 passed, 12 failed

The other ten runs print the same pair of lines with their own marker counts
(table above), and the five bad copies fail as they must. The strict verdicts
and the open windows are the listed misses.

Every judged marker of the eleven runs is ``M4.S.2`` between a supply bar and
a signal pin of one bank's abstract, with only that pin's own access wire on
it. No other judged rule and no marker elsewhere turned up. About 70,000
further markers per run fall in the 15 rules that stock blocks break too,
which the sign-off does not judge (most of them ``AUX.2`` rules of the vias
V2 to V7), and they are not placed here.

155 windows were never run: 49 over the bank strip and 106 over the lanes.

======  =========  =====================================================
Row     Unchecked  Columns
======  =========  =====================================================
0       13         6 12 17 20 23 27 28 32 33 34 38 42 44
1       12         1 2 8 16 17 20 24 25 32 33 35 39
2       12         0 5 6 10 17 23 25 33 35 42 43 44
3       11         0 1 2 5 9 16 32 35 38 39 43
4       1          5
5       20         0 3 4 5 7 8 9 12 13 19 22 26 28 33 34 37 39 41 42 44
6       31         0 2 5 6 8 9 12 13 15 16 17 18 19 20 21 22 23 25 26 27 29 30 33 34 35 36 37 39 42 43 44
7       26         2 3 5 7 8 11 12 13 14 15 17 19 20 21 24 25 27 30 31 32 33 36 39 40 41 43
8       22         0 4 5 7 8 12 13 16 17 18 20 25 27 28 31 33 35 36 40 41 42 44
9       7          4 11 18 32 33 37 38
======  =========  =====================================================

The window number is 45 x row + column. The full list is in
``build/h_drc/check/windows.log``. The draw reaches these windows seldom. Of
the 155, 39 were in none of the 48 draws and 84 in one or two. A run of the
best remaining seed added only 10 to 15 windows at the end, because most of
its 90 windows fall on the heavily drawn bank edges. At that rate the rest
would take at least another ten to fifteen runs of 11 minutes, with far more
probes to find seeds that reach the 39 windows never drawn so far.

Negative tests
--------------

``run.sh`` makes bad copies from the first run and expects each to fail:

::

    the foreign_wire copy fails as it must: BANK MARKERS FAIL: 1 markers have other routed metal within 40 nm
    the moved_marker copy fails as it must: BANK MARKERS FAIL: 1 markers lie outside one bank's abstract, 1 markers have other routed metal within 40 nm
    the garbled copy fails as it must: ... violations.txt:35677: cannot read 'M4.S.2 185.832 41.664 185.832'
    the no_report copy fails as it must: bank_markers: missing .../no_report/report.json
    the other_layout copy fails as it must: ... is not the layout that the run judged

The foreign wire is a new M4 net one track beside the ``we_in`` pin of
``u_plane_buffer.g_lane[1].g_bank[1]``. The moved marker sits on the far end
of that pin's access wire (net13299, 191.001 um).

What fails and what was not checked
-----------------------------------

Counted strictly, with any routed shape within 40 nm of a marker as a fault,
every marker fails (``strict FAILED: 350 markers touch the pins' own access
wires``), because each access wire ends on the marker edge. The check passes
only with ``--allow-flush-access``, which accepts a routed shape that lies on
the pin and comes no nearer to the bar than the pin itself. Both verdicts are
printed in every run of ``run.sh``, which therefore ends with failures listed
as misses.

The 450 windows were not all covered. Eleven runs on the closing build left
155 windows unchecked, 106 of them over the lanes, because the draw reaches
them seldom (see Windows). Those runs together marked all 280 abstract sites. The
lanes are read from their LEF, not their GDS, so the script does not see
lane metal that the abstract omits. Rules other than M4.S.2 were not judged
by the check and are not looked at here.
