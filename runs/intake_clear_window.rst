Intake clear window
===================

Run ``intake_clear_window`` answers review row DR-63 by timing the routed top
of run ``register_reset_mend`` (``final.def`` sha256 ``a772f8044c03``). The
design did not change.

Case
----

The intake FIFO's read side clears its pointer only while the clear notice
stands and the synchronized write pointer reads 0. When ``rast_rst_n`` ends at
the edge of the last clear, the first transfer after it can be accepted one
``rast_clk`` period later, so the write pointer holds 0 for as little as
1.6 ns. Its step from the old Gray value to 0 can change several bits at once.
DR-63 asked whether the first stages on ``core_clk`` could take a mixed value
and then the step to 1, and never 0, so that the read pointer keeps its old
value after the notice ends.

Argument
--------

A core edge that falls inside the 0 at all three first stages, clear of setup
and hold, takes 0 on all of them, whatever a stage did at the edge before: a
stage that sampled the step late or turned metastable is overwritten there.
The second stage passes that 0 on at the next edge, and the read side clears
one edge later if the notice still stands. Three margins decide it:

- zero: one ``rast_clk`` period, plus the earliest arrival of a pointer bit,
  less the latest, the setup and hold of the first stages, the ``core_clk``
  skew among them and one ``core_clk`` period. Positive means that some core
  edge always takes 0.
- notice before: the notice falls two ``rast_clk`` edges before the first
  clear. Its fall must reach its first stage no later than the earliest edge
  that can take a bit of the pointer's step.
- notice after: the notice rises two ``rast_clk`` edges after the last clear.
  Its rise must not reach its second stage before the second stage of the
  pointer has taken the 0.

Each period loses 3% to jitter, the constraints' setup uncertainty. A first
stage still unresolved after a whole ``core_clk`` period is the synchronizer
failure that every crossing carries, and is left out.

Figures
-------

``make check-reset-window`` (``tests/resets/window.sh``, commit ``3bd1416``)
on the routed top with its extracted wires:

=========================================  ===================  ===================
Figure                                     SS                   FF
=========================================  ===================  ===================
Pointer bits at their first stages         271.8 to 322.8 ps    146.8 to 172.3 ps
Clear notice at its first stage            316.3 to 373.6 ps    165.1 to 190.6 ps
First stages, setup and hold               37.2 and 8.3 ps      17.7 and 7.7 ps
core_clk skew among the four stages        43.7 ps              23.6 ps
Zero margin                                381.7 ps             447.5 ps
Notice before                              2,913.0 ps           3,011.3 ps
Notice after                               1,978.1 ps           2,017.9 ps
=========================================  ===================  ===================

Arrivals are from the ``rast_clk`` pin and include the clock tree. The core
reset window of the same script is unchanged (lead -171.9 ps at SS and
-97.3 ps at FF, the late copy caught at 302.7 ps).

The check was seen to fail on a copy of the constraints that runs
``rast_clk`` at 1.0 GHz, which leaves the 0 too short::

    window:   intake clear margins: zero -134.5 ps, notice before 1847.3 ps, notice after 853.9 ps

Outcome
-------

DR-63 holds, with 381.7 ps to spare at SS. The 150 ps bound on the pointer
crossing in the constraints keeps it so on any layout that meets the bound.
The check runs in ``make signoff`` with the core reset window.
