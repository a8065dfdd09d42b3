Release 1.0
===========

The release run was made on a clean checkout of commit ``5a664ca`` (tag
``v1.0``) with an empty ``build/``, on 8 threads, from 18:44 to 19:33 UTC on
2026-12-23. The checkout stood beside the locked limits, so ``lock`` ran and
passed at both levels. Every step ran and none was skipped.

=====================================  ==========  ======================================
Step                                   Time        Result
=====================================  ==========  ======================================
``make signoff``                       28.5 min    exit 0, both levels and every own script
``make handoff``                       12 s        every view of both levels
``make handoff-check``                 11 s        ``HANDOFF CHECK PASS``
``signoff run ... --release``, lane    8.2 min     ``SIGNOFF PASS stb_lane``
``signoff run ... --release``, top     11.6 min    ``SIGNOFF FAIL stb_top``, ``drc`` only
=====================================  ==========  ======================================

Verdicts
--------

::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and script passed
    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL stb_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The drc line of the top's release run::

    FAIL  drc          3 of 4 items passed, 586 s
            fail rule/M4.S.2: 334 of 'Min. horizontal spacing between M4 : 40nm' at (185.86, 41.68) in stb_top, ... and 331 more; stock blocks have none
            note: the deck ran on 90 of the die's 450 windows; --seed draws others

The lane is signed off. The top's only open item is ``drc``, 334 markers of
M4.S.2 inside the banks' own abstracts, which the ``tool:`` row in
``signoff/pending`` describes. A release allows no open item, so the top's
release run fails on that item. Every other check of the top passed there,
gate simulation, mutants and the record of the figures included.

The layouts are the closing build's: the final DEF of the top
(``36dc98c52622``) and of the lane (``d530c8d9d099``) and the lane's timing
views are byte for byte those of the closing build and of an earlier clean
checkout of commit ``5442f2a``.

Figures
-------

=========================================  ================  ================
Figure                                     Lane              Top
=========================================  ================  ================
Setup slack at SS                          +24.5 ps          +16.7 ps
Hold slack at FF                           +4.6 ps           +4.9 ps
Cell area                                  2,827.0 um2       2,796.3 um2
Hold buffers                               2,543, 7.19%      2,135, 5.93%
SLVT share                                 8.2%              6.0%
Static drop, VDD and VSS (estimates)       0.39%, 0.42%      2.08%, 2.22%
Power at TT on the workload (estimate)     3.19 mW           73.4 mW
Mutants caught, general and control        30 of 30, 16/20   29 of 30, 18/20
Line and branch coverage                   100%, 100%        99.4%, 99.6%
=========================================  ================  ================

Flat timing of the top with the lanes linked in::

    flat: func SS setup 25.2 ps, hold 23.5 ps
    flat: func FF setup 91.2 ps, hold 3.7 ps
    flat: shift SS setup 33.5 ps, hold 24.2 ps
    flat: shift FF setup 91.2 ps, hold 8.0 ps

The latency probe measured 7 cycles from a plane-buffer read to the lane's
FIFO write (bound 9). The scan shift simulation passed all 3 lane chains and
all 16 chains of the top. The floorplan check passed at both levels, with the
top's start utilization (31.0% against 52%) printed as the listed miss
``top_utilization``. The reset sweep and the four-state check passed.

Not run or not covered
----------------------

- The crossing proof of the routed top (``make eq-crossings-routed``) is not
  part of ``make signoff``. It fails as laid out at the scan inputs (run
  ``equivalence_crossings``).
- The drc draw of each run covers 90 of the top's 450 windows. The draws
  made on this layout cover 370 (run ``stb_top_drc_banks``).
- The clean-clone CI run (``.ci/run``) was made separately on the same
  commit, with an empty home folder.
