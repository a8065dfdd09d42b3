Top clock trunks
================

The top's ``core_clk`` sinks reached 433.2 ps and its ``rast_clk`` sinks
378.2 ps at SS with the late derate, against the 350 ps cap (clock targets
script on the layouts of commit ``6994525``).

Cause
-----

- The taps of lanes 1 and 2 stood beside their bank pairs and also fed the
  central logic on the far side of those pairs, so the column of lane 1
  (911 registers) crossed a bank pair and set the level that every other
  branch was padded to. All core_clk branches were also padded to at least
  360 ps, to meet the lane registers, whose pins were fed from the loaded tap
  nets at 178 ps.
- The trunk and trees were RVT and LVT: the trees alone took some 220 ps below
  the taps.
- All 16 intake clock gates of ``rast_clk`` hung on one net below the root
  buffer, about 400 um long.

Fix
---

- The central logic between bank pairs 1 and 2, and the two banks whose pins
  face it, hang on a middle tap on the center buffer, so no column tree
  crosses a bank pair (five columns of 209, 460, 782, 159 and 127 sinks).
- Each lane pin has its own driver beside its column tap, on the branch net.
- The trunk and the trees are SLVT. The padding target is the latest branch
  of each clock, with no floor. The lane pins are padded, when early, to a
  target taken from the lane's own clock report, so that the lane's registers
  land about 10 ps after the mean of the top's sinks.
- ``rast_clk`` has a trunk along the south edge: root, two branches and a tap
  per intake slice for its four gates, and a middle tap for the pointers,
  synchronizers and counter.

Stage reports at SS (mean of early and late arrivals; before at the tree
stage of commit ``6994525``, after at the final stage of the closing build):

======================  ==================  ==================
Figure                  Before              After
======================  ==================  ==================
core_clk top sinks      388.3 to 427.9 ps   273.6 to 303.7 ps
Lane core_clk pins      177.5 to 182.2 ps   126.2 to 127.1 ps
rast_clk sinks          351.6 to 386.1 ps   201.8 to 224.8 ps
ctl_clk sinks           160.7 to 162.7 ps   87.7 to 91.4 ps
======================  ==================  ==================

Result
------

``tests/targets/clock_run.sh top`` on the final layouts of the closing build
(SS, late derate, extracted wires)::

    clock: core_clk top sinks             2249 sinks  insertion  327.2 ps (limit 350) PASS  skew  30.9 ps (limit  80) PASS
    clock: core_clk u_lane0 flops         3464 sinks  insertion  381.3 ps (limit 595) PASS  skew  43.9 ps (limit  80) PASS
    clock: core_clk across the hierarchy  16105 sinks  arrivals  296.3 to  381.3 ps  skew  85.1 ps (limit 100) PASS
    clock: rast_clk top sinks             1052 sinks  insertion  241.7 ps (limit 350) PASS  skew  22.4 ps (limit  80) PASS
    clock: ctl_clk top sinks                61 sinks  insertion   98.6 ps (limit 350) PASS  skew   3.7 ps (limit  80) PASS
    CLOCK TARGETS PASS

The top sinks keep 22.8 ps to their cap, and the hierarchy window 14.9 ps to
its limit. At the tree stage the lane pins came at 141 ps against the 89.2 ps
that the target asks for (lane registers 227.4 ps after the pin in the lane's
own report, top branches padded to 306.6 ps), so no lane pin was padded. The
lane registers land some 60 ps after the top's mean instead of 10, and the
window is set by the natural trunk delay. The target is also too low: it
takes the latest top branch instead of the mean, and the lane's report counts
the driving cell of the lane's own constraints (about 20 ps), which the top's
driver replaces. These are open weaknesses (review row DR-21). An earlier
build of the same flow gave top sinks at 338.3 ps and a 70.9 ps window.
