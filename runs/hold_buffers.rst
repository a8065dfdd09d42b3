Hold buffers at both levels
===========================

Both levels missed the specification's limit of hold buffers under 8% of
standard-cell area: the lane with 8.07% (2,854 buffers) and the top with
11.52% (4,310). The buffers were sorted by the endpoint that each chain of
hold buffers feeds, with ``tests/targets/hold_classes.py`` on the final DEF.

Cause
-----

The top's flow timed only the slow corner, so hold was repaired against guard
bands instead of the fast corner's own figures: 35 ps on the shift mode, and
60 ps of hold uncertainty on the bank clock pins. The lane's final ECO
repaired with 12 ps beyond the constraints' own 10 ps uncertainty, which put
736 buffers on endpoints that met hold by less than 12 ps, while only one
endpoint actually missed (by 2.5 ps).

Fix
---

- The top loads SS and FF from the clock tree stage on, reads the extracted
  wires into both, and repairs hold at both with 3 ps beyond the constraints'
  10 ps. The guard on the bank clock pins is gone: the banks' typical-only view
  is timed at FF as it is at sign-off, and their own 50 ps hold requirement
  is in that view.
- The lane's final ECO repairs with 3 ps beyond the constraints and reads the
  extracted wires into each of its three corners. Its earlier stages keep
  8 ps: with 3 ps there, global routing was left 1 to 3 edges over capacity at
  the tracker region's edge in two trial runs.
- The new top clock trunk (record ``stb_top_clock_trunk``) brings the top's
  registers 100 ps earlier and closer together, which shortens the scan-in
  hops' skew.

Re-stitching the chains by clock leaf after the tree was not done, because
both levels end under the limit without it. Scan-in hops stay the largest
class at the top and the second largest in the lane, and are the next step if
margin is needed.

Result
------

Final layouts of the closing build (the commit that the README names), ``tests/targets/run.sh`` and ``hold_classes.py``:

============  ====================  ====================  ====================  ====================
Class         Lane before           Lane after            Top before            Top after
============  ====================  ====================  ====================  ====================
Scan-in hop   1,784 (4.95%)         1,282 (3.48%)         2,184 (5.99%)         911 (2.41%)
Functional    1,034 (3.00%)         1,195 (3.51%)         915 (2.38%)           351 (1.04%)
Bank pin      none                  none                  780 (2.01%)           292 (0.80%)
Port input    34 (0.11%)            64 (0.20%)            406 (1.08%)           580 (1.67%)
Mixed         2 (0.01%)             2 (0.01%)             25 (0.06%)            1 (0.00%)
Total         2,854, 8.07%          2,543, 7.19%          4,310, 11.52%         2,135, 5.93%
============  ====================  ====================  ====================  ====================

::

    hold: 2543 hold buffers, 203.38 of 2827.00 um2 of standard cells, 7.19% (limit below 8%)
    hold: 2135 hold buffers, 165.76 of 2796.31 um2 of standard cells, 5.93% (limit below 8%)

The figures move with placement: the same lane settings gave 6.20% on the
placement before the synchronizer stages were paired in the chains and 7.27%
after, and the top gave 4.46% and 6.82% in two earlier builds. The port input
class grew at the top, because the fast corner now times the ports' 0 ps
minimum input delays directly. Hold at FF is +3.7 ps in flat timing across
the hierarchy on the same layouts.
