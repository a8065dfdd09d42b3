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

========  =======  ===========  ================  ===========  =====
Run       Markers  One bank's   Routed in gap     Other routed  Sites
                   abstract                       metal
========  =======  ===========  ================  ===========  =====
whole     350      350          0                 0            175
seed 1    276      276          0                 0            138
seed 2    304      304          0                 0            152
seed 3    338      338          0                 0            169
seed 4    248      248          0                 0            124
seed 5    276      276          0                 0            138
seed 6    274      274          0                 0            137
seed 7    290      290          0                 0            145
seed 8    300      300          0                 0            150
seed 9    264      264          0                 0            132
seed 10   244      244          0                 0            122
seed 11   370      370          0                 0            185
========  =======  ===========  ================  ===========  =====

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

The draw favours the bank strip: each seed ran about 79 of its 90 windows in
rows 0 to 4. The first seven runs together covered 204 of the 450 windows
(146 of the 225 in rows 0 to 4, 58 of the 225 over the lanes). The union of
all twelve is in ``build/drcwork/check/windows.log``. The run lists per seed
are there too.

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

The 450 windows were not all covered: the seeds draw the windows over the
lanes seldom, and 12 runs of about 9 minutes each left part of the die
unchecked. Six of the 280 abstract sites were never in a window that ran. The
lanes are read from their LEF, not their GDS, so the script does not see
lane metal that the abstract omits. Rules other than M4.S.2 were not judged
by the check and are not looked at here.
