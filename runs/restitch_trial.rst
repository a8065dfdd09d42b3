Scan chains stitched again by clock leaf (trial)
================================================

The scan chains of both levels are stitched by location after the first
global placement, in serpentine order, long before the clock tree exists.
Neighbors on a chain therefore often hang on different leaf buffers of the
tree, and the shift hold repair pads those hops against the leaves' skew.
Scan-in hops were the largest class of hold buffers in the release (see
*Hold buffers at both levels*, section Result), with 1,282 buffers (3.48%)
in the lane and 911 (2.41%) at the top.

This run, ``restitch_trial``, measures what a second stitch after the clock
tree saves. It is a trial. The release flow and the release layouts are
unchanged, and nothing here is part of the release. The trial was built from
a clean checkout of commit ``23531b7`` with ``runs/restitch_trial.patch``
applied. That patch is the trial's only generator, and ``git apply
runs/restitch_trial.patch`` on that commit reproduces the trial flow.

Change
------

Right after the clock tree is built and legalized, and before any setup or
hold repair, ``scan_restitch_by_leaf`` in the scan library traces each of the
level's own chains from its input port and stitches it again:

- The chain's flops are grouped by the cell that drives their clock pin (a
  tree leaf buffer or a clock gate).
- The groups follow the chain's current route by their mean position on it,
  and keep their flops in the chain's order, which is the order by location.
- Each synchronizer's second stage is put back right behind its first stage.
  The stitch stops with an error when a chain would end on a first stage or
  change its length.
- The chain is joined again with ``scan_connect_chain``, so the hops still run
  from QN to SI and the chains invert as before. Ports and lengths are those
  of placement.
- Buffers that the old hops leave without loads are removed (3 in the lane,
  84 at the top). The old output buffer of a chain is renamed and removed only
  if it has no loads left, because repair at placement can hang functional
  loads on it.

The stage then checks every chain with ``scan_check_chains`` and goes on to
the existing functional and shift hold repair.

The lane's ECO stage also changed, as described under Failures. Its repair
now starts when the worst setup slack is under the repair's own 15 ps
margin, and not only when setup fails.

Lockup latches were not needed. The largest rise of clock arrival across a
hop between leaves was 27.1 ps in the lane and 26.0 ps at the top (FF,
estimated wires, before repair). After hold repair the scan-in hops kept 114
buffers in the lane and 89 at the top, fewer than the 280 and 262 hops
between leaves, while a ``DLLx1`` latch takes the area of about four
``HB1xp67`` buffers. No latch was added, so the chains and the scan shift
test stay as they are.

Hops between leaves along each chain, counted by the flow:

==========  ======  ==================  ===================
Level       Chain   Leaves on chain     Hops between leaves
==========  ======  ==================  ===================
Lane        0       135                 1,148 to 137
Lane        1       128                 1,185 to 127
Lane        2       11                  37 to 16
Top         0       82                  485 to 82
Top         1       70                  463 to 70
Top         2       106                 855 to 105
Top         3       6                   11 to 5
==========  ======  ==================  ===================

Result
------

Every stage was built at 4 threads. The release builds synthesis and routing
with 8 threads, so the unchanged flow was first built the same way as the
baseline. Its final layouts are identical to the release's (``final.def``
sha256 ``d530c8d9d099`` for the lane and ``36dc98c52622`` for the top), so
the baseline figures below are the release's own. The trial lane's placement
is identical to the baseline's.

The trial top was built twice. The first build takes the trial lane's views,
as the trial as a whole would. The second takes the release lane's views,
which shows the top's own stitch apart from the changes in the lane.

Hold buffers by class (``hold_classes.py`` on the final DEF), with each
share taken of that layout's own standard-cell area:

============  ==============  ==============  ==============  ==============  ==============
Class         Lane base       Lane trial      Top base        Top trial       Top trial on
                                                                              release lane
============  ==============  ==============  ==============  ==============  ==============
Scan-in hop   1,282 (3.48%)   114 (0.32%)     911 (2.41%)     89 (0.24%)      47 (0.13%)
Functional    1,195 (3.51%)   1,321 (4.05%)   351 (1.04%)     384 (1.17%)     293 (0.88%)
Bank pin      none            none            292 (0.80%)     275 (0.78%)     290 (0.82%)
Port input    64 (0.20%)      65 (0.21%)      580 (1.67%)     511 (1.52%)     540 (1.64%)
Mixed         2 (0.01%)       none            1 (0.00%)       none            none
Total         2,543, 7.19%    1,500, 4.58%    2,135, 5.93%    1,259, 3.70%    1,170, 3.47%
============  ==============  ==============  ==============  ==============  ==============

::

    hold: 1500 hold buffers, 126.09 of 2751.35 um2 of standard cells, 4.58% (limit below 8%)
    hold: 1259 hold buffers, 101.08 of 2728.50 um2 of standard cells, 3.70% (limit below 8%)
    hold: 1170 hold buffers, 94.04 of 2707.83 um2 of standard cells, 3.47% (limit below 8%)

The stitch saves 1,043 hold buffers in the lane (2.61 points) and 876 at the
top (2.23 points), or 965 (2.46 points) on the release lane. The scan-in hops
alone lose 1,168 buffers in the lane and 822 at the top. The functional class
grew by 126 buffers in the lane and by 33 at the top, and it fell by 58 on
the release lane. This trial did not trace those changes. Each figure comes
from one build, and a top built from the same inputs with only the order of
the stitch's database edits changed gave 1,229 buffers (3.63%).

Timing, from the flow's final reports and from the sign-off command's
``slack`` check alone (``--only slack``, both modes, three corners):

============================  ==========  ==========  ==========  ==========  ============
Figure                        Lane base   Lane trial  Top base    Top trial   Top trial on
                                                                              release lane
============================  ==========  ==========  ==========  ==========  ============
Flow, final WNS               0.0 ps      0.0 ps      0.0 ps      -2.6 ps     0.0 ps
Flow, final worst hold        +3.7 ps     +8.0 ps     +8.8 ps     +7.6 ps     +8.7 ps
Flow, final shift worst hold  -           -           +4.7 ps     +7.6 ps     +6.2 ps
Sign-off setup slack          +24.5 ps    +5.2 ps     +16.7 ps    -2.5 ps     +16.7 ps
Sign-off hold slack           +4.6 ps     +5.5 ps     +4.9 ps     +7.9 ps     +5.8 ps
Cells                         20,741      19,722      21,121      20,286      20,069
Cell area (um2)               2,827.0     2,751.3     25,886.2    25,818.4    25,797.7
============================  ==========  ==========  ==========  ==========  ============

The lane's worst setup path at sign-off is the pattern output
``pat_data[43]`` at SS (the release had ``pat_data[29]``). Lane clock skew at
SS is 42.6 ps on ``core_clk`` and 34.8 ps on ``tx_clk`` (release 41.7 ps and
30.1 ps). The top's ``core_clk`` sinks arrive at 289.3 to 315.5 ps at SS on
the trial lane and 276.7 to 301.8 ps on the release lane (release 273.6 to
303.7 ps). The trial's final layouts have ``final.def`` sha256
``85101d86fe8b`` (lane), ``4bf51a69d7cf`` (top) and ``f6e6751706d3`` (top on
the release lane).

Scan shift
----------

``SCAN_STAGE=final tests/scan/run.sh`` passes on the trial lane and on both
trial tops. Every chain shifts with its length and polarity unchanged, and
the broken copy fails in both the trace and the shift::

    scan: chain 0 PASS, 1732 flops, true
    scan: chain 1 PASS, 1732 flops, true
    scan: chain 2 PASS, 155 flops, inverted
    scan: stb_lane intact passes, broken copy fails in trace and shift
    SCAN PASS

At the top all 16 chains pass (the top's four chains of 1,120, 1,121, 1,052
and 61 flops, then the lanes' twelve) with ``SCAN PASS``. A trace of the
trial's final databases found every synchronizer's first stage directly
followed by its second stage (13 pairs in the lane, 14 in each top), and no
chain ending on a first stage. With the two stages swapped, the same trace
reports 13 and 14 faults. The stitch's own length and chain-end checks were
seen to stop the stage on a chain cut short by one flop and on a chain with a
first stage moved to its end.

Failures
--------

The first lane build of the trial missed sign-off setup by 4.4 ps on
``pat_data[2]`` (13 of 315 endpoints, 25.2 ps in all). The flow read +3.6 ps
there, so the ECO stage, which repaired only when setup failed, did not run.
Its 15 ps setup margin, kept for sign-off's worse reading of the pattern
outputs, was therefore never applied. The release's routed lane failed setup
by 14.1 ps, so its repair ran. The trial's ECO now starts below its own
margin. It resized cells, added 27 hold buffers and met sign-off. That first
build had 1,473 hold buffers (4.51%), 98 of them on scan-in hops.

The first top built on the release lane stopped at the clock tree stage with
``u_lane3/pb_word[36]`` untimed. Repair at placement had moved functional
loads of the last flop of chain 1 behind ``scan_chain_1_out``, and the stitch
deleted that buffer with its old chain end. The stitch now renames the old
buffer and removes it only when nothing is left on it. The lane's final
layout came out identical with this change.

The trial top on the trial lane misses setup at sign-off by 2.5 ps (2.6 ps in
the flow) on the 150 ps path delays from ``tx_rst_n[3:0]`` to the lanes'
``tx_rst_n`` pins, which keep 16.7 ps in the release. The same top flow on
the release lane keeps 16.7 ps, so the cause is the trial lane's view. It asks
for 128.1 ps of setup from ``tx_rst_n`` to ``tx_clk`` in place of 110.9 ps.
Inside the lane the port's buffer stands at x = 86 um and its two loads, the
first stages of ``u_tx_reset_sync`` and ``u_tx_notice_sync``, at x = 7 um.
The trial's routing put that 80 um net largely on M3 in place of M4 and M5,
which added 8 ps at the buffer and 10 ps on the wire. This is not fixed in
the trial, because the fix belongs to the lane's reset input (the buffer's
placement or a budget in the lane's constraints), not to the chains.

At the top's clock tree stage the new first flop of chain 0 stood far from
``scan_in[0]``, and that input missed setup by 109 ps on estimated wires
before repair. The stage's own repair closed it.

Not checked: the rest of sign-off on the trial layouts (the rules, layout
versus schematic, equivalence of the routed netlists, power, the clock
targets). The floorplan check passes on the trial, with 0 failed and the
top's utilization open as in the release. It reads the placed DEF, though,
where the chains are still stitched by location, and on a final DEF its scan
rules stop with an error, on the release layouts as well.

Second trial
------------

Run ``restitch_trial2`` built the stitch again on commit ``f539760`` with
``runs/restitch_trial2.patch``, which holds four changes (written by ``git
diff`` from the trial's working tree, and its only generator):

- The stitch of the first trial, in the same place of both flows.
- The chain's ends kept: the leaf group of the old first flop opens the chain
  and the group of the old last flop closes it. When both flops share a leaf,
  the first half of that group opens the chain and the second half closes it.
- The lane's ``tx_rst_n`` port buffer is a ``BUFx6f`` in place of a ``BUFx2``,
  because it drives both reset synchronizers some 80 um away and the lane's
  view carries that path into the top's 150 ps check.
- The lane's core outputs with a minimum output delay of -20 ps (DR-24).

Every stage was built at the flow's pinned threads. The lane's placement is
the release's (``place.def`` ``0c5ebeec8b0a``). The final layouts are lane
``422286264418`` and top ``73d4c486b3b4``.

==================================  ==================  ==================
Figure                              Release             Second trial
==================================  ==================  ==================
Lane hold buffers                   2,543, 7.19%        1,500, 4.62%
Lane scan-in hop buffers            1,282               115
Top hold buffers                    2,135, 5.93%        1,157, 3.52%
Top scan-in hop buffers             911                 52
Lane sign-off setup, hold           +24.5, +4.6 ps      +6.0, +6.9 ps
Top sign-off setup, hold            +16.7, +4.9 ps      +8.0, +4.9 ps
Top sinks, ``core_clk``             327.2 ps            327.4 ps
Window across the hierarchy         85.1 ps             75.2 ps
Lane ``tx_clk`` setup arc of        110.9 ps            55.3 ps
``tx_rst_n`` (SS view)
Lane core output hold at FF         +63.9 ps (0 ps)     +41.7 ps (-20 ps)
Flat, func SS setup                 +25.2 ps            -5.7 ps
==================================  ==================  ==================

The lane's whole sign-off run (``signoff run signoff/stb_lane.toml``) passed
every check except ``record``, whose figures belong to the release (cell area
2,756.7 against 2,827 um2, wire length 129,660 against 121,330 um). Clock
slew, static drop, drc and the mutants passed. At the top only ``slack`` and
``clocks`` were run, and both passed. The top's worst setup is the output
``scan_out[12]`` from ``u_lane2/scan_out[2]`` at +8.0 ps. The clock targets
script passed both levels, and flat timing passed the shift mode at SS and FF
and the functional mode at FF.

Flat timing fails the functional mode at SS by 5.7 ps, from ``scan_in[10]``
to the first flop of lane 2's chain 0, ``u_input.index_q[0]``, through its
scan input::

    500.0  847.2 v input external delay
     24.0  876.1 v rebuffer34/Y (BUFx3_ASAP7_75t_SL)
     35.3  911.4 v u_lane2/scan_in_0_input1990/Y (BUFx2_ASAP7_75t_R)
     ...        12 hold buffers, hold2675 to hold3529
     39.2 1274.6 v u_lane2/hold3529/Y (BUFx4_ASAP7_75t_R)
               -5.7   slack (VIOLATED)

The head is the release's, but the lane now has 12 hold buffers on this input
where the release has 10. Eight come from the clock tree stage and four from
the later stages, each repaired with 8 ps in hand on estimated wires. The
lane alone keeps 48.6 ps of hold on this input at FF in the functional mode,
so the last buffers are not needed there. The top's 500 ps input budget for
``scan_in`` also reaches the lane pin later than the lane's own 450 ps budget
from its mean register arrival assumes, which the lane's view does not show:
the top's own check of the same input reads +8.4 ps. The trial was therefore
not taken into the flow. A layout build also restarts the top's drc window
cover, which took 51 draws on the release layout.

Before this trial, run ``restitch_bound200`` built the first trial's stitch,
the -20 ps bound and the padding removal with the lane's ``tx_rst_n`` bound
cut from 650 to 200 ps in place of the larger buffer, and ran ``make
signoff`` on it. That
bound moved 17,466 of the lane's 17,472 placed instances, split both reset
synchronizers about 80 um apart (stage one beside the port buffer), raised the
lane's ``core_clk`` skew from 41.7 to 62.8 ps, and failed the lane's sign-off
on clock slew at TT (64.5 ps against 60) and static drop (0.548% of VDD
against 0.5%). On that lane the top's sinks reached 358.7 ps against 350, and
the stitch without kept ends started lane chain 0 on the lane's latest leaf,
27 um from its input, where 13 hold buffers failed flat timing by 24.3 ps. The
design review of that build (run ``restitch_review``, on copies of its
databases) found these causes (*Design review*, section Stitch change).

What a next build needs: an ECO that trims hold buffers on the scan inputs
down to the specification's 10 ps at FF in both modes, or a lane budget for
``scan_in`` that follows the top's 500 ps, then flat timing again, the whole
sign-off of both levels and the top's drc window cover.
