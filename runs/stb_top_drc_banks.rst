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
seed 4    14        12           307          127           248      5.6
seed 42   13        10           317          132           246      5.5
seed 54   16        8            325          138           242      5.7
seed 30   10        7            332          144           328      5.3
seed 46   16        6            338          149           262      5.5
seed 18   12        6            344          154           282      5.4
seed 3    7         6            350          156           338      5.3
seed 57   16        5            355          161           248      5.3
seed 34   10        5            360          165           340      5.2
seed 31   12        5            365          169           342      5.2
seed 50   11        5            370          172           282      5.2
========  ========  ===========  ===========  ============  =======  =======

The last eleven seeds ran the same way at eight threads, from 19:46 to 20:49
(seed 4 was chosen from its draw on the kept layout). With the eleven runs
before them, the union is 370 of the 450 windows: 198 of the 225 over the
bank strip and 172 of the 225 over the lanes. ``run.sh`` over all 22 runs
(``WORK=build/h_drc/check3``, 12 minutes) printed::

    drc banks: pin sites with markers over 22 runs: 280, of 280 sites in the abstracts
    drc banks: windows FAILED: DRC WINDOWS OPEN: 80 windows not covered
    drc_windows: union 370 of 450 windows
    27 passed, 23 failed

Each of the 22 runs passed with ``--allow-flush-access`` and failed strictly,
as below, and the five bad copies failed as they must.

For the first eleven runs alone:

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

After all 22 runs, 80 windows were never run: 27 over the bank strip and 53
over the lanes. The rebuild's seeds covered them (section Rebuilt layout).

======  =========  =====================================================
Row     Unchecked  Columns
======  =========  =====================================================
0       6          12 20 23 32 34 44
1       5          1 2 8 16 20
2       8          0 5 17 23 25 42 43 44
3       8          0 1 2 9 32 35 39 43
4       0
5       12         3 4 7 8 9 13 19 22 26 34 37 41
6       17         0 2 6 9 16 17 18 22 23 25 27 33 35 36 42 43 44
7       11         2 3 8 11 13 15 17 19 21 30 39
8       13         4 8 12 16 17 18 20 25 33 35 36 41 44
9       0
======  =========  =====================================================

The window number is 45 x row + column. The full list is in
``build/h_drc/check3/windows.log``. The draw reaches these windows seldom. Of
the 155 left after the first eleven runs, 39 were in none of the 48 draws
probed then and 84 in one or two. The last
runs of the best remaining seeds added only 5 windows each, because most of
their 90 windows fall on the heavily drawn bank edges, so the rest would
take many more runs and probes.

Rebuilt layout
--------------

A new checkout of commit ``23531b7`` rebuilt the same layouts with ``make
signoff`` (top ``final.def`` sha256 ``36dc98c52622``, lane
``d530c8d9d099``). Its whole run of the top, with sign-off command 1.6d, found
the same 334 markers in the same 90 windows as the release run, and nothing
else. The row was tried once more on 2026-12-24 (run ``retry_s13``, command
1.6d, the whole draw at four threads), with the same result::

    fail rule/M4.S.2: 334 of 'Min. horizontal spacing between M4 : 40nm' at (185.86, 41.68) in stb_top, ...

The folders of the 22 earlier runs were not kept, so their union of 370
windows is carried in ``runs/stb_top_drc_windows_release.txt``, which
``drc_windows.py`` reads with ``--covered``. It refuses the list for any
layout whose digest differs, and was seen to refuse a stale list.

The remaining 80 windows were covered by 28 more seeds, run from 22:08 to
01:45 UTC, each alone at six or eight threads. The seeds were chosen from 404
probes (every seed from 2 to 425 that no earlier run had used), up to seven
side by side at one thread each. Each time a full run ended, the probed seed
with the most windows still unchecked was run in full::

    signoff run signoff/stb_top.toml --only drc --seed N --out build/h_drc/seedN -j 8

========  ========  ===========  ===========  ============  =======  =======
Run       Windows   New          Union        Union over    M4.S.2   Minutes
          over      windows                   lanes         markers
          lanes
========  ========  ===========  ===========  ============  =======  =======
earlier   -         -            370          172           -        -
whole     12        0            370          172           334      12.6
seed 10   12        7            377          174           196      9.1
seed 19   12        4            381          177           382      9.1
seed 15   14        4            385          181           254      9.7
seed 59   15        4            389          185           290      9.7
seed 8    12        4            393          187           300      9.2
seed 82   7         4            397          191           322      7.3
seed 97   10        4            401          194           260      6.3
seed 96   13        4            405          196           244      6.4
seed 112  12        4            409          199           310      6.0
seed 137  14        3            412          200           276      6.5
seed 146  11        4            416          202           270      7.1
seed 159  12        4            420          204           334      6.2
seed 176  10        3            423          205           398      6.3
seed 161  12        3            426          208           304      6.6
seed 188  13        3            429          210           280      6.5
seed 201  11        2            431          210           308      7.1
seed 221  10        2            433          211           312      7.3
seed 228  12        2            435          213           314      6.5
seed 255  10        2            437          214           226      6.8
seed 266  14        2            439          215           316      6.6
seed 283  13        2            441          217           314      6.8
seed 252  16        2            443          219           320      7.3
seed 251  11        2            445          221           232      6.5
seed 331  13        1            446          222           264      6.4
seed 344  11        1            447          223           340      6.8
seed 374  14        1            448          223           280      7.2
seed 384  8         1            449          224           370      6.6
seed 407  9         1            450          225           332      6.1
========  ========  ===========  ===========  ============  =======  =======

The last windows were drawn seldom: windows 229 and 376, the last two, were
in 8 and 5 of the 404 probes. The minutes are those of the drc item alone,
with probes running beside it.

``run.sh`` over the whole run and the 28 seeds, with the earlier union
(``COVERED=runs/stb_top_drc_windows_release.txt WORK=build/h_drc/check4``),
printed::

    drc banks: layout build/stb_top/final.def, 36dc98c526223518
    drc banks: seed407 strict FAILED: BANK MARKERS FAIL: 332 markers touch the pins' own access wires
    drc banks: seed407 passed: BANK MARKERS PASS: 332 markers, each between two shapes of one bank's abstract, 332 of them on the pins' own access wires
    drc banks: pin sites with markers over 29 runs: 280, of 280 sites in the abstracts
    ...
    drc banks: windows passed: DRC WINDOWS PASS: every window covered at least once
    drc_windows: runs/stb_top_drc_windows_release.txt: 370 windows of earlier runs
    drc_windows: union 450 of 450 windows
    drc banks: the stale_covered copy fails as it must: drc_windows: build/h_drc/check4/bad/stale_covered.txt lists windows of layout 0000000000000000, not of this one (36dc98c526223518)
    36 passed, 29 failed

The other 28 runs print the same pair of lines with their own marker counts
(table above), and the other bad copies fail as before. The 29 strict verdicts
are the listed misses of ``run.sh``, which ends with failures for that reason.
The union that it wrote (``build/h_drc/check4/covered.txt``) is copied to
``runs/stb_top_drc_windows.txt``.

Every judged marker of the 29 runs is ``M4.S.2`` between a supply bar and a
signal pin of one bank's abstract, with only that pin's own access wire on
it, and no run judged any other rule. Each run passed with
``--allow-flush-access`` and failed strictly, as before.

Lane windows
------------

The lane's die has 55 windows, and each lane run draws 36. The lane's whole
run and seeds 1 to 7 (``signoff run signoff/stb_lane.toml --only drc --seed N``,
each passing with no judged marker) cover 54 of the 55 windows, as
``drc_windows.py`` counts them on the lane's ``final.def``. Window 32 (column
10, row 2, at the east edge) was in none of those eight draws, nor in the
draws of seeds 8 to 13, which were stopped once their windows were written.
Seed 14 draws it. Its whole run passed (``PASS drc 3 of 3 items passed,
365 s``), and with the earlier runs' windows the count is complete (written to
``runs/stb_lane_drc_windows.txt``)::

    drc_windows: build/h_drc/lane_seed14: 36 windows (weakest vote 100%), 11801 markers
    drc_windows: union 55 of 55 windows
    DRC WINDOWS PASS: every window covered at least once

The 11,801 markers are the kit's stock rules, which the command counts apart
and does not judge. The first count of seed 14 stopped on one of them, a
``LIG.S.4-5`` marker at (18.89, 3.11) um, 18 nm inside window 1 from the edge
of window 2, which the run covered. A window layout holds the shapes that
cross its edge up to 0.65 um beyond it, so ``drc_windows.py`` now gives a
marker within that margin to the covered window, and still fails on a marker
far from every covered window (bad copy ``stray_marker`` below).

Negative tests
--------------

``run.sh`` makes bad copies from the first run and expects each to fail:

::

    the foreign_wire copy fails as it must: BANK MARKERS FAIL: 1 markers have other routed metal within 40 nm
    the moved_marker copy fails as it must: BANK MARKERS FAIL: 1 markers lie outside one bank's abstract, 1 markers have other routed metal within 40 nm
    the garbled copy fails as it must: ... violations.txt:35677: cannot read 'M4.S.2 185.832 41.664 185.832'
    the no_report copy fails as it must: bank_markers: missing .../no_report/report.json
    the other_layout copy fails as it must: ... is not the layout that the run judged
    the stray_marker copy fails as it must: drc_windows: .../stray_marker: a M4.S.2 marker at 4.9778, 4.551 lies in 0 (column 0, row 0), which no window layout of the run covers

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

Every one of the 450 windows was checked at least once, over 51 runs of the
same layout (a whole run and 21 seeds earlier, a whole run and 28 seeds on
the rebuild). The earlier runs' windows are taken from their record, since their
folders were not kept. The runs together marked all 280 abstract sites. The
lanes are read from their LEF, not their GDS, so the script does not see
lane metal that the abstract omits. Rules other than M4.S.2 were not judged
by the check and are not looked at here.
