drc row on the port mend layout
===============================

Run ``drc_row_port`` tries the ``drc`` tool row again on the top of run
``register_reset_mend`` (``final.def`` sha256 ``a772f8044c03``), whose whole
run and 36 seeds had left windows 35, 80, 174, 273, 299, 308, 321 and 353
undrawn. The layout and the sign-off command (1.6d) did not change.

Draws
-----

35 new seeds were drawn with ``signoff run signoff/stb_top.toml --only
drc --seed N``, each with its own ``--out`` and four threads, up to three at
a time: 501 to 532 and 543 to 545.

======================================  ==============================
Draws on this layout                    72 (the whole run and 71 seeds)
M4.S.2 markers a new draw               208 to 394
Other failing rules                     none
Windows covered                         449 of 450
New draws checked by tests/drc/run.sh   35, all 280 pin sites marked
======================================  ==============================

``tests/drc/run.sh`` ran on the new draws in two groups (24 and 11). It
placed every marker of every draw between two shapes of one bank's
abstract, on the pin's own access wire and with no other routed metal within
40 nm, and each group's bad copies failed as they must. Its strict verdicts,
which count those access wires, fail as in every earlier run, and so does
each group's window verdict, since no group covers every window alone.

With the earlier 37 draws and the first 24 new ones (seeds 501 to 524),
windows 174 and 299 were still undrawn; the other 11 drew 299. Over all 72
draws only window 174 (column 39, row 3) was not drawn
(``runs/stb_top_drc_windows_port.txt``, written by
``tests/drc/drc_windows.py``). Each of the 35 new draws failed only M4.S.2.

Outcome
-------

The row stays open with ``tool:`` as its reason: the command draws the banks'
abstract as metal and marks the abstract's own spacing. Its evidence in
``signoff/pending`` now counts these draws.
