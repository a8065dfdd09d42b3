ECO stages that stop on what they leave
=======================================

Run ``eco_stops`` closes a gap in the layout flow that the README listed as a
weakness: the lane's ECO stage read no slew on the scan enable's tree, and
the top's ECO stage printed the figures of its final layout without judging
them. The RTL, the constraints and both layouts are unchanged.

Cause
-----

In function mode the constraints hold ``scan_en`` at 0 by case analysis. The
timer then propagates no edge through the enable's tree and reports no slew
on its pins. The top's ECO already lets the enable free while it counts slew,
capacitance and fanout violations and while it repairs them. The lane's ECO
did neither, so a slow enable tree passed the lane's flow and was seen only by
sign-off's ``electrical`` check. One lane build of run ``fifo_clear`` ended
that way, with 123 scan enable pins over 320 ps at SS.

The top's ECO judged its route, repaired what it found, and routed the
touched nets again. It then wrote the final layout and printed its setup,
hold and limit figures and the router's markers, but did not stop on a miss.
The lane's ECO stopped on a final setup or hold miss and on router markers,
but not on a limit violation.

Fix
---

``flow/stb_lane/eco.tcl`` (commit ``141f1c5``):

- The limit check before the repair lets ``scan_en`` free of case analysis
  while it counts, as the top's does, and the repair of slew, capacitance
  and fanout runs with the enable free.
- The final layout is checked the same way after extraction, and the stage
  stops if any slew, capacitance or fanout limit is broken.

``flow/stb_top/eco.tcl`` (commit ``f0daf9c``):

- The stage stops if the router leaves markers after routing the touched
  nets again.
- The final layout is judged as the route was: setup and hold in function
  mode, hold in shift mode, and the limits with the enable free. The stage
  stops on any miss.

Bad inputs
----------

Each fault copies the routed database of the level, adds one line to a copy
of its function constraints and runs the ECO stage on it. ``make
check-eco-fault`` runs the lane's cases and ``make check-top-eco-fault`` the
top's. Both ended with a pass on the layouts of ``ac809ae``:

=========  ====================================================  ===========================================================
Level      Line added to the constraints                         Result
=========  ====================================================  ===========================================================
Lane       ``set_output_delay -clock tx_clk -max 950`` on        stopped: final worst setup -319.5 ps (case kept from
           ``pat_data[0]``                                       run ``restitch_adopted``)
Lane       ``set_load 120`` on the enable tree net               stopped: 22 slew, capacitance and fanout violations with
           ``scan_en_tree_2_6_net``                              the enable free
Top        ``set_output_delay`` of 990 ps against ``core_clk``   stopped: final WNS -251.4 ps
           on ``flash_last``
Top        ``set_load 2000`` on the enable tree net              stopped: 16 limit violations
           ``scan_en_tree_1_0_net``
=========  ====================================================  ===========================================================

The lane's enable fault was chosen so that the old check could not see it. On
the final lane with the 120 fF load, the limit check with the enable held by
case analysis reported no violation, and the same check with the enable free
reported the net's driver and its two loads at 505.6 ps against the cells'
320 ps at SS, with no capacitance violation (a probe run on the final
database). The lane's repair leaves the enable tree alone, since its buffers
and nets are marked don't-touch when the tree is built, so the stage stopped.
The top releases its tree after the clock tree stage. The top's 2 pF load is
over the capacitance limit of every buffer, so no repair can mend it.

Layouts
-------

Both levels were rebuilt from their floorplans with the new stages in a build
folder of their own. Each final layout equals the one before byte for byte
(lane ``final.def`` sha256 ``01e7689ff66e``, top ``2fd6c9280e3f``). The
lane's stage read 0 violations before its repair and 0 on the final layout
with the enable free. The top's read 0 at both points, with hold 9.5 ps and
shift hold 7.5 ps on the final layout by its own timer, and did not repair::

    eco: final layout, 0 slew, capacitance and fanout violations with the scan enable free
    eco: final layout, WNS 0.0 ps, hold 9.5 ps, shift hold 7.5 ps, 0 limit violations

Drc tool row, tried again
-------------------------

The sign-off command 1.6d ran its ``drc`` check of the top alone on the same
layout, as the ``tool:`` row asks, and gave the same result as before::

    OPEN  drc          3 of 4 items passed, 420 s
            fail rule/M4.S.2: 322 of 'Min. horizontal spacing between M4 : 40nm' at (185.83, 41.68) in stb_top, ...
            note: the deck ran on 90 of the die's 450 windows; --seed draws others

322 markers in the default draw, as in run ``sweep_bench``. The row stays
open.

Sign-off
--------

``make signoff`` ran on a clean checkout of ``f0daf9c`` beside the locked
limits, at 8 threads, from 02:11 to 02:56 UTC on 2026-12-25. It rebuilt both
levels to GDS, with the same layouts as above, and ended::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and script passed

``lock`` and ``record`` passed at both levels. Every figure that the sign-off
command reports equals that of run ``sweep_bench`` but the bench's run time
(lane setup +41.5 ps and hold +4.9 ps at FF, top +32.6 ps and +7.3 ps, top
power 73.5 mW, top drop 2.22%, lane drop 0.48%). The project's own scripts
gave the same figures too: hold buffers 3.65% (lane) and 3.02% (top), SLVT
7.8% and 4.6%, flat timing +27.4 ps setup at SS and +4.2 ps hold at FF,
``core_clk`` 285.6 to 380.0 ps across the hierarchy, top sinks at most
328.2 ps. ``make check-eco-fault`` and ``make check-top-eco-fault`` passed on
the same checkout.
