Whole sign-off runs of the closing build
========================================

Both levels were rebuilt by the flow at commit ``b90b552`` and run through
the sign-off command from a checkout of that commit with ``build/`` beside
it. That checkout had no copy of the locked limits beside it, so ``lock`` was
not applicable there (it passes in CI).

Lane
----

The first run failed ``electrical`` (``tx_rst_n`` met logic with no buffer,
because setup repair at the ECO took out the input buffer) and ``slack``
(``output_setup/func/SS: -0.004698 ns``, 11 pattern outputs, where the flow's
own extraction read about 10 ps better). The lane's input buffers are now kept
from repair, and the ECO repairs setup with 15 ps in hand. The next run failed
only ``record``, since the figures moved from the older layout, and the one
after it, with ``--record``::

    SIGNOFF PASS stb_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The first run of the closing build, while the lane's run still said FAIL::

    SIGNOFF FAIL stb_top (not signed off): 26 passed; failed: levels, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` failed because the lane's report said FAIL at that time, and
``record`` because the cell area moved by more than 2% (2,796.3 against
2,999.5 um2). Every other check passed, gate simulation of both netlists
included. ``drc`` is open on the bank pin edges only (``tool:`` row).

================  ==============  ==============
Figure            Lane            Top
================  ==============  ==============
Setup slack       +24.5 ps        +16.7 ps
Hold slack        +4.6 ps         +4.9 ps
Power at TT       3.19 mW         73.4 mW
Cell area         2,827.0 um2     2,796.3 um2
================  ==============  ==============

With the lane's report at PASS, the top was run again with ``--record``::

    SIGNOFF OPEN stb_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The only open item is ``drc`` on the bank pin edges, a fault of the drawing
of the bank's abstract (``tool:`` row). ``runs/signoff.csv`` holds the
figures of these two ``--record`` runs.
