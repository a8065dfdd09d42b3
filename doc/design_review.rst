Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, in two rounds. They worked concrete cases through it and reported only
faults that they could show. Every row below gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. No requirement was eased. A row whose cover is not yet in place says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Four intake entries with two-flop synchronizers give 0.4875 transfers
       per ns at a 1.0 ns pointer bound, a flash every 262.6 ns against 256.
       The zero-delay RTL bench cannot show it.
     - major
     - Four entries kept. Each Gray pointer register sits beside the first
       stage of its synchronizer, and the intake pointer crossings are bounded
       at 0.15 ns.
     - Bench run ``workload`` (``FIGURE flash_cycles 256``), and the timing
       report of the 0.15 ns bounds at SS on the placed top (run
       ``stb_top_place``, 24 to 36 ps to spare).
   * - DR-02
     - A core reset after transfer 60 makes transfer 61 word 0 of the next
       slot, and every later flash stays out of place while the column sum
       still passes.
     - major
     - A rast-side transfer counter writes a first-of-flash bit into each
       entry, and after a core reset the core discards entries until the next
       first-of-flash entry.
     - Bench run ``resets`` (core reset in mid-fill with three flashes
       ready).
   * - DR-03
     - Core reset in mid-flash closes the lane clock gate, so 4 to 5 stale
       groups reach the FIFO later, and from power-on they stay unknown.
     - major
     - Every gate enable includes the synchronized reset. Valid bits and FIFO
       pointers are on free-running clocks.
     - Four-state reset check (``tests/xcheck``), bench run ``resets`` (core
       reset at group 100).
   * - DR-04
     - tx_clk0 stops mid-flash, the lockstep lanes overwrite unread entries,
       and five mixed words leave as valid with no status when the clock
       returns. A synchronous tx reset with the clock stopped reaches nobody.
     - major
     - The write side checks full against its synchronized read pointer,
       drops words until the next first-of-flash word and sets a sticky bit.
       The core synchronizes the raw ``tx_rst_n[i]``.
     - Bench runs ``txstop`` and ``resets`` (each tx reset alone).
   * - DR-05
     - Back to back, the only resolved total is that of the next flash, so a
       dose-15 flash followed by a dose-0 flash fails a correct check.
     - major
     - *S* is stored with each slot and compared against the slot that played.
     - Bench run ``review`` (case ``alternating``).
   * - DR-06
     - Writing 0x00 as an order puts plane 0 in every position, which always
       fits and gives a dose-15 beam 4 ticks.
     - major
     - A write that is not a permutation is refused, keeps the old entry and
       sets ``ORDER_REFUSED``.
     - Bench run ``review`` (invalid order writes in mid-traffic).
   * - DR-07
     - The 350 ps cap on top sinks and the 100 ps hierarchy skew hold lane
       flops to 450 ps, while the trunk plus an unbudgeted lane tree reaches
       440 to 490 ps.
     - major
     - Latency budgeted per level (specification, section Clock latency
       budget), and hold repair on top-to-lane bits counted in the
       hold-buffer cap.
     - Clock targets script (``tests/targets``) on the final layouts of run
       ``register_reset_mend``: top ``core_clk`` sinks at most 314.0 ps and
       ``rast_clk`` sinks at most 243.9 ps against the 350 ps cap, lane
       flops at most 379.0 ps against 595 ps, ``core_clk`` across the
       hierarchy 292.2 to 379.0 ps (86.8 ps). The first routed layouts had
       top sinks at 389 ps, which the top's trunk redesign closed (run
       ``stb_top_clock_trunk``).
   * - DR-08
     - Two rows of 40 um bumps put all SRAM power on one row, and the top
       reads 2.8 to 5.8% drop against its share.
     - major
     - The 3% is shared as 2.5% top and 0.5% lane, with a 30 um bump array in
       three rows, one over the SRAM strip.
     - Sign-off ``ir`` check: lane 0.48% of its 0.5% share (run
       ``stb_lane_signoff``). The top's run is in ``stb_top_signoff``.
   * - DR-09
     - A 1.0 ns Gray pointer bound with 80 ps launch skew lets two pointer
       bits arrive 40 ps apart around the capture edge.
     - minor
     - Every crossing bound is at most 0.8 ns.
     - Sign-off checks ``sdc`` and ``slack`` on the final layouts of run
       ``sweep_bench``, where every crossing bound is timed on extracted
       wires and met. No report of the skew between the bits of one
       pointer was made: the bound alone keeps them inside 0.8 ns.
   * - DR-10
     - The last groups reach the FIFO at cycles 258 to 261, so a gate closed
       at 256 loses 32 beams and the profile.
     - minor
     - The lane gate stays open until the last group is written and the
       profile captured.
     - Bench run ``review`` (single flash, then idle).
   * - DR-11
     - A margin written between fill and play is ignored for up to three
       ready flashes.
     - minor
     - ceil(*S*/15) is stored and the margin added at flash start.
     - Bench run ``review`` (margin written while slots are ready).
   * - DR-12
     - One scan chain per lane cannot hold about 150 ``tx_clk`` flops.
     - minor
     - A lane has two ``core_clk`` chains and one ``tx_clk`` chain.
     - Scan shift simulation (``tests/scan``) through the three lane chains
       and the four top chains.
   * - DR-13
     - 24,000 cells at 0.14 um\ :sup:`2` over 102 x 56 um is 58.8%.
     - minor
     - 104 x 56 um lanes in a 448 x 88 um die, resized from the first
       synthesis.
     - Floorplan check in CI (``tests/floorplan``).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - K = 4, reset table, margin 0, 136 groups of dose 8 then 120 of dose 7.
       Plane 3 covers tick 7 in every order, so *H*\ [7] ends at -59. The
       dose-7 groups place nothing there, yet no candidate fits at every
       tick, every pick falls back to *g* mod *K*, and tick 14 reaches 1,760
       where order 0 would peak at 1,088.
     - major
     - Tick 7 is left out of both fit tests, and a tick on which a candidate
       places no load always fits.
     - Case ``overfull`` in bench run ``review`` and in the lane smoke test.
   * - DR-15
     - A rast reset near the last transfer clears the write pointer, which
       can reach the core a cycle before the reset notice and look like one
       more entry, or discard a flash that the rasterizer counts as sent.
     - major
     - A rast reset alone keeps the intake pointers and the accepted entries,
       which the core drains. Only the transfer counter clears, and the next
       first-of-flash entry discards the partial flash. Pointers clear only
       when both sides are in reset.
     - Bench run ``resets`` (rast reset alone, including at the last
       transfer of a flash).
   * - DR-16
     - ``flash_last`` had no stated edge. If it marked the last read, a
       controller allowing 9 cycles would fire while the last words are still
       in the pattern FIFOs.
     - major
     - ``flash_last`` is a pulse 8 cycles after the last read, one cycle
       after the last FIFO write. *Hexastyle-STB interface*, section Flash
       handshake, gives the ``tx_clk`` edge by which the last word leaves.
     - Bench run ``flashlast`` over several ``tx_clk`` phases.
   * - DR-17
     - Top sinks at 300 to 350 ps and lane flops at 400 to 450 ps can differ
       by 150 ps against the 100 ps hierarchy target, and hold repair planned
       for 100 ps of late capture is 50 ps short.
     - major
     - One window of 320 to 420 ps for every ``core_clk`` sink at both
       levels, with the lane's internal budget derived from it.
     - Clock targets script on the final layouts of run
       ``register_reset_mend``: ``core_clk`` sinks at 292.2 to 379.0 ps,
       86.8 ps across the hierarchy. The top sinks lie inside the
       specification's plan (292.2 to 314.0 ps against 290 to 340 ps). The
       lane flops, each lane's latest less its 57.5 ps skew, start up to
       8.5 ps earlier than planned (from 321.5 ps against 330 ps), which the
       README lists as a weakness. On the layouts of run ``sweep_bench`` the
       window was 285.6 to 380.0 ps (94.4 ps), and on those of run
       ``top_clock_window`` 293.2 to 380.0 ps (86.8 ps).

Floorplan change
----------------

The pin-access proof that the plan asked for on the first floorplan failed,
and the floorplan was changed. The change was reviewed in the same way, by
working the sizes and budgets through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Banks turned with their M4 pins north: every pin needs a via whose M4
       landing is wider than the 24 nm pin, beside the macro's obstruction,
       and M4 runs only along the pin row. The detailed route of the bank nets
       gave 2,429 violations (1,115 shorts, 836 spacing).
     - major
     - Banks in their drawn orientation, back to back, pins facing the top
       logic to the west and east. The strip grows to 42 um, the lanes become
       about 104 x 42 um, and the die stays near 5:1. The top then starts near
       30% utilization, below the planned 52%, which stays listed.
     - Run ``stb_top_sram_access`` (0 violations in the drawn orientation),
       floorplan check in CI.

Drawn-bank floorplan
--------------------

The floorplan with the banks in their drawn orientation, its clock trunk and
its power figures were read again against the requirements. Two cases held
and are below. A third, that each lane draws about 9 mW at the top and so
drops some 1.3% against its 0.5% share, did not hold: the top's figure counts
the banks twice, and the lanes at the top count with the lane's own 3.34 mW
(run ``ir_levels``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The column taps of lanes 1 and 2 stand on the far side of their bank
       pairs and also feed the central logic, so a register 24 um from the
       center buffer gets its clock over about 196 um of wire. That column
       (911 registers) sets the padding of every branch, and top sinks reach
       433 ps against 350 ps.
     - major
     - The central logic has its own tap on the center buffer, no column tree
       crosses a bank pair, and the trunk and trees are SLVT.
     - Clock targets script on the routed top (run ``stb_top_clock_trunk``):
       top sinks 338.3 ps.
   * - DR-20
     - The 16 intake clock gates hang on one ``rast_clk`` net of about
       400 um below the root, and ``rast_clk`` arrives at 378 ps with the
       late derate, against 350 ps.
     - major
     - A ``rast_clk`` trunk along the south edge with a tap at each intake
       slice for its four gates, and a middle tap for the pointers and
       synchronizers. No RTL change.
     - Clock targets script on the routed top (run ``stb_top_clock_trunk``):
       ``rast_clk`` 222.2 ps.

Clock trunk change
------------------

The new trunks, the hold repair at both corners and the paired synchronizer
stages in the chains were reviewed in the same way, against the requirements,
the specification and the stage reports, with nothing run. No row below breaks
a limit of the specification on the closing build. The rows that stay open
are listed as weaknesses in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The lane pin padding never acts: the pins come at 141 ps against a
       target of 89.2 ps, and nothing warns. The target takes the latest top
       branch instead of the mean, and the lane's own report counts the
       driving cell of the lane's constraints (about 20 ps), so the lane
       registers land about 60 ps after the top's mean instead of 10.
     - major
     - Fixed by removing the step. The specification says that no lane pin
       is padded, and the top's clock tree stage no longer pads them or reads
       the lane's clock report; it prints each lane pin's arrival. The step
       never acted, so the top's clock tree database and final layout are
       byte for byte the same without it. The window holds on the trunk's own
       delay (85.1 ps against 100). A lane pin driver nearer the spine, which
       would narrow the window, was not built, since it changes the clock
       structure.
     - Clock targets script on the closing build (run
       ``stb_top_clock_trunk``); the top rebuilt from its clock tree stage
       without the step, ``final.def`` ``36dc98c52622`` as before (run
       ``dr21_removal``).
   * - DR-22
     - The specification's window figures do not match the build: the lane
       tree reaches 253.7 ps after its pin (stated 210 to 250), the lane skew
       is 41.7 ps (stated under 40), top sinks start at 287 ps late (stated
       290) and ``rast_clk`` at 212 ps (stated 220).
     - minor
     - Fixed in the specification (section Clock trees and latency budget),
       which now gives every figure as the latest arrival at SS with the late
       derate, as the clock targets script measures it: top sinks 290 to
       340 ps, lane flops 330 to 390 ps, lane skew under 50 ps, ``rast_clk``
       210 to 250 ps. It also says that no lane pin is padded (DR-21).
     - Clock targets script on the closing build (top sinks 296.3 to
       327.2 ps, lane flops 337.4 to 381.3 ps, lane skew 43.9 ps,
       ``rast_clk`` 219.3 to 241.7 ps; run ``stb_top_clock_trunk``). On the
       final layouts of run ``sweep_bench`` the top sinks arrived at 285.6 to
       328.2 ps and ``rast_clk`` at 230.7 to 267.1 ps. The top's ECO stage
       now brings each padded or gated top branch into its window, and on
       the final layouts of run ``top_clock_window`` the top sinks arrive at
       293.2 to 328.2 ps and ``rast_clk`` at 230.8 to 247.9 ps, inside the
       plan, with 86.8 ps across the hierarchy. The top rebuilt from
       ``a02842d`` keeps them inside it (307.0 to 337.5 ps and 231.2 to
       247.8 ps, 73.3 ps across the hierarchy, run ``core_reset_mend``), and
       so does the top rebuilt from ``eefe742`` (292.2 to 314.0 ps and 215.3
       to 243.9 ps, 86.8 ps across the hierarchy, run
       ``register_reset_mend``). The lane flops still arrive up to 8.5 ps
       before the plan (from 321.5 ps),
       with a lane skew of 57.5 ps read from the top; a trial that sized
       early lane leaves down did not move the skew (run
       ``top_clock_window``). Both are
       inside the requirements' limits but off the plan, and the README
       lists them as a weakness.
   * - DR-23
     - The top's stage digests left out ``flow/lib/scan.tcl``, so a trial
       build kept the old chain order while the lane took the new one.
     - minor
     - ``flow/lib/scan.tcl`` is now an input of every top stage. The closing
       build was placed after the change and pairs all 14 first stages.
     - Place log, scan shift simulation of both levels.
   * - DR-24
     - The constraints say every top sink switches before the lane's earliest
       register. With the hold derates the latest top sink can come about
       20 ps after it, so a lane output with a 0 ps minimum output delay is
       protected only by the top's own hold repair against the lane's view.
     - minor
     - Fixed. The lane's core outputs have a minimum output delay of -20 ps
       in both modes, and the sign-off port budget with them. Sign-off reads
       31.9 ps of hold slack at FF on the worst of them, and flat hold at FF
       is +7.1 ps (run ``restitch_adopted``). Release 1.0 has the 0 ps bound and met -20 ps
       with 43.9 ps to spare (run ``lane_output_hold``).
     - Flat timing at FF, the lane's sign-off run and the lane output report
       (runs ``lane_output_hold`` and ``restitch_adopted``).

Stitch change
-------------

The stitch by clock leaf, the lane's -20 ps output hold bound, a 200 ps bound
on the lane's tx reset path and the removal of the lane pin padding were
built together as a trial (run ``restitch_bound200``) and reviewed against
the requirements and the documents, with failing cases worked on that build,
its sign-off run and copies of its databases (run ``restitch_review``). The
build failed its own sign-off. A second trial (run ``restitch_trial2``) took
up the fixes; both are recorded in *Scan chains stitched again by clock leaf
(trial)*, section Second trial. Only the padding removal was taken into the
flow (DR-21) at first. A third build with the fixes of this review (run
``restitch_build``) passed its sign-off and is the flow since run
``restitch_adopted``, which also fixed DR-29, DR-31 and DR-33. Rows that hold
for release 1.0 too say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The stitch ordered the leaf groups by their mean position and started
       lane chain 0 with ``g_entry[4].word[10]``, on the lane's latest leaf,
       27 um from ``scan_in[0]``. Hold repair put 13 buffers on that input,
       and flat timing failed the functional mode at SS by 24.3 ps in all
       four lanes, while the top's own check read +8.4 ps.
     - major
     - Fixed. The group of the old first flop opens the chain and the group
       of the old last flop closes it, so the head is the release's
       ``u_input.index_q[0]``.
     - Flat timing of ``restitch_bound200`` (the failure), of
       ``restitch_trial2`` (the head is back, but the path still fails by
       5.7 ps, DR-28) and of ``restitch_adopted`` (+30.7 ps).
   * - DR-26
     - A 200 ps bound on the lane's ``tx_rst_n`` path moved 17,466 of the
       lane's 17,472 placed instances. It put each reset synchronizer's first
       stage beside the port buffer, about 80 um from its second stage (75 and
       125 ps less resolution time), raised the lane's ``core_clk`` skew from
       41.7 to 62.8 ps, and the lane failed sign-off on clock slew at TT
       (64.5 ps against 60) and static drop (0.548% against 0.5%). The top's
       sinks on that lane reached 358.7 ps against 350.
     - major
     - Not taken. The lane keeps its 650 ps bound. In the later builds the
       port buffer is a ``BUFx6f`` instead, which leaves the placement as it
       was and cuts the view's setup arc to 55.3 ps.
     - Lane sign-off of ``restitch_bound200`` (the failures) and of
       ``restitch_trial2``: every check but ``record`` passed, placement
       identical to the release's.
   * - DR-27
     - The top's 150 ps bound to a lane's ``tx_rst_n`` pin ends on the setup
       arc of the lane's view, which is the lane's path to stage one less the
       lane's clock latency there. So the top's check covers part of the
       lane's path, which *Timing constraints* gives the lane's 650 ps. Holds
       for the release: arc 110.9 ps, top slack +16.7 ps. A lane whose reset
       net took M3 gave 128.1 ps, and the top missed by 2.5 ps.
     - minor
     - Fixed. The lane drives the path from a ``BUFx6f`` port buffer, and
       the budget text says that the top's check ends on the view's arc
       (arc 55.3 ps, run ``restitch_adopted``). Flat timing holds the
       800 ps from the port with about 700 ps to spare.
     - Top sign-off ``slack`` (release), first trial (*Scan chains stitched
       again by clock leaf (trial)*, section Failures), ``restitch_trial2``.
   * - DR-28
     - The lane budgets ``scan_in[1:0]`` in the functional mode at 450 ps
       from its mean register arrival, but the top drives them with its own
       500 ps budget from a later reference. Flat timing of the release keeps
       28.5 ps on ``scan_in[10]`` to ``u_lane2/u_input.index_q[0]`` with 10
       hold buffers in the lane; the trial lane put 12 there, and the path
       failed by 5.7 ps. The lane alone kept 48.6 ps of hold on it at FF.
     - minor
     - Fixed. The lane's ECO takes the core scan inputs' spare hold buffers
       off down to 10 ps of hold (4 buffers) before it repairs hold again,
       and flat functional setup at SS is +30.7 ps (run
       ``restitch_adopted``).
     - Flat timing of the release, of ``restitch_trial2`` and of
       ``restitch_adopted``.
   * - DR-29
     - The stitch moves any functional load on a chain's output port net to
       the new chain end without a word: a load moved there on a copy of the
       lane's database ended on ``g_entry[2].word[17]``, and the chain check
       still passed. No port net of the trial's builds carries such a load.
     - minor
     - Fixed. The stitch stops with an error when a chain's output port
       feeds anything but the port.
     - ``make check-stitch-faults``: a load moved onto ``scan_out[0]`` stops
       the stitch (run ``restitch_adopted``).
   * - DR-30
     - No project check read the chains that ship: the floorplan check ran on
       the placed layouts, and its DEF reader took the routed wiring's points
       for net terminals and stopped on a final layout. Holds for the release.
     - minor
     - Fixed. The reader stops at each net's first property, and ``make
       check-floorplan-final`` runs the same rules on both final layouts as
       part of ``make signoff``; a copy with a bank turned fails.
     - ``make check-floorplan-final`` on the release layouts: 0 failed, the
       top's utilization open as listed.
   * - DR-31
     - The top's clock tree stage pads every branch to the latest one and
       stops at no target. In the first trial the target was 331.3 ps and
       the top's sinks reached 358.7 ps against 350 (run
       ``restitch_bound200``). Only the clock targets script at sign-off saw
       it. Holds for the release flow.
     - minor
     - Fixed. The stage stops when a padded branch ends past the top sinks'
       340 ps (specification, section Clock trees and latency budget). The
       latest branch of the final layout ends there at 320.9 ps, and sign-off
       reads the top's sinks at 329.7 ps.
     - The stage's fault test (``make check-stage-faults``): with a
       ``core_clk`` source latency of 60 ps the stage stops at 380.9 ps (run
       ``restitch_adopted``). Clock targets script in every ``make
       signoff``.
   * - DR-32
     - *Timing constraints*, lane outputs, said that the latest top sink
       switches about 10 ps before the lane's earliest register at SS; the
       specification's window (top 290 to 340 ps, lane 330 to 390 ps) lets it
       come 10 ps after, and the output delay is counted from the lane's mean
       register arrival, not its earliest. Holds for the release.
     - minor
     - The text now says so. DR-24 stays open for the -20 ps bound, which
       the trial lane met with 41.7 ps at FF.
     - Lane output report of ``restitch_trial2``; *Lane output hold*.
   * - DR-33
     - Notes on the trial's code: the stitch destroys a port buffer marked
       don't-touch when it runs on a repaired database; the ECO does not
       check after its repair that the 15 ps margin was reached; the chain
       wiring grew from 5,094 to 13,781 um in lane chains 0 and 1.
     - note
     - Fixed for the first two. The stitch never removes a cell marked
       don't-touch and stops instead, so on a repaired database it stops at
       the ``scan_in[1]`` input buffer. The ECO reports its final worst setup
       against the 15 ps margin (9.8 ps in the final layout, sign-off +6.2 ps)
       and stops on negative setup or hold. The longer chain wiring is
       accepted: the chains pass shift timing at SS and FF and the scan shift
       simulation, and global routing has no overflow.
     - ``make check-stitch-faults`` (a marked output buffer and the repaired
       database both stop the stitch) and the ECO log of
       ``restitch_adopted``.

FIFO clear protocol
-------------------

The write side of each clock-crossing FIFO now clears the pointers alone and
the read side follows a clear notice. The change was reviewed against the
requirements, the specification and the interface, with the reset orders and
synchronizer outcomes worked cycle by cycle. Its first version (commit
``3cd49ef``) had the read side copy the synchronized write pointer while the
notice stands. The second (commit ``9b3524b``) drops a clear once the write side
has left its reset and has the read side clear its own pointer when the
synchronized write pointer reads zero under the notice. Each row says which
version it reads. Rows whose fix says "Holds" found no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - Before the change. The lane clears the read pointer when its read
       side sees its own reset with the core reset's notice, and the write
       pointer when its core side sees its own reset with the ``tx_clk``
       reset's notice. A ``tx_rst_n`` falling about three ``core_clk``
       cycles after ``core_rst_n`` is released at the pins clears the read
       pointer alone, the drain in the rest of the 32-cycle reset cannot
       reach a write pointer of 31, and an old word leaves after the reset.
       A core reset that starts just after a ``tx_clk`` reset ends clears
       the write pointer alone. The intake FIFO was built the same way.
     - major
     - Fixed by the write side deciding alone and the read side following
       its clear notice (commits ``3cd49ef`` and ``9b3524b``, section Resets
       of the specification). Release 1.0 (commit ``5a664ca``, tag ``v1.0``)
       predates the fix and carries the fault.
     - The reset order sweep, which ends bench run ``resets`` and runs
       alone in ``make check-reset-order`` (``+test=reset_order``, run
       ``h_sweep``). On the RTL of ``fd5ed87`` it fails with
       ``lane 1: old word ... (first 1) sent after the tx_clk reset, before
       the next flash`` at *k* = 1.5 cycles, and at *k* = -3 for a core
       reset after a ``tx_clk`` reset. Its intake cases pass on that RTL too,
       so they were never seen to fail.
   * - DR-35
     - First version. ``dose_ready`` waits for the intake's clear notice,
       which stands until the fourth ``rast_clk`` edge after the last
       request. After all resets together the last request is at the edge
       at which ``rast_reset_n`` rises, about three ``rast_clk`` edges after
       the pins, so ``dose_ready`` rises some seven edges after the release.
       *Hexastyle-STB interface*, section Resets that meet a transfer,
       promises the second ``rast_clk`` edge after the core domain leaves
       the reset, and every bench run starts with that reset.
     - major
     - Fixed in the second version. ``dose_ready`` no longer reads the
       notice, and a delayed clear falls only while the ``rast_clk`` domain is
       still in its reset, so no clear meets a transfer accepted after it.
     - The bench's release check, which every run makes after its
       power-up reset and which every run of the first version failed.
   * - DR-36
     - Both versions. The mutant proofs still wire the removed
       ``core_notice_n`` port: the pattern FIFO pair does not elaborate
       (``port 'core_notice_n' does not exist``), so the FIFO check fails
       and with it the verdicts of top mutants 93, 91 and 21 that count it.
       The change of the trace for lane mutant 105 matches no line. The
       lane mutants were drawn on the RTL before the change, so mutants 90
       and 105 may no longer exist under those numbers.
     - major
     - Fixed for the proof units, which take the new ports (run
       ``h_mut5``). The default target of the mutant proof script ends
       ``MUTANTS PASS`` again, and its old trace now shows the lane with the
       old read-pointer clear sending an old word. The new lane draw of
       sign-off (run ``fifo_clear``) leaves survivors 90, 95, 98 and 108:
       95 and 108 are the old 96 and 104, proved equivalent, and 90 stays
       open. Lane 98 is caught by the reset order sweep, which ends bench
       run ``resets`` since run ``h_sweep``, and so are the new top
       survivors 3 and 16 of the top's draw in ``fifo_clear``.
     - The mutant proof script (``h_mut5``), the mutant checks of
       ``fifo_clear`` and ``h_sweep``.
   * - DR-37
     - Both versions. *Hexastyle-STB specification*, section RTL freeze,
       still names ``059efbc`` as the last commit that changed the RTL. The
       routed layouts, their sign-off runs and the mutant and coverage runs
       were made on it, and the layouts still hold the removed notices
       (``u_core_notice_sync`` in the lane, ``u_rast_notice`` at the top)
       and none of the clear flops.
     - minor
     - Fixed. The section names ``9b3524b``, and both levels were rebuilt
       from it and signed off again (run ``fifo_clear``).
     - The sign-off runs of ``fifo_clear``.
   * - DR-38
     - Both versions, pattern FIFO, every order of the two resets at their
       32-cycle minimum. A ``tx_clk`` reset that starts three ``core_clk``
       cycles after the core reset ends (the old fault) gives no request, and
       the ``tx_clk`` reset drains the read side up to the write pointer. A
       one-cycle overlap seen by the write side requests at edge *k*, clears
       at *k* + 2 and holds the notice from *k* to *k* + 4. A word and a
       request never meet at one edge, because both read ``tx_notice_n``, and
       after a core reset nothing is written before a slot has filled.
     - none
     - Holds. A random trial of the FIFO alone (20,000 reset pairs per
       version at offsets of -40 to +40 cycles, every synchronizer bit
       resolved late at random inside its bound) left no pointer pair apart
       and sent no word from before a ``tx_clk`` reset. The RTL before the
       change failed it once (write pointer 31, read pointer 30).
     - Bench run ``resets``, which ends with the reset order sweep (run
       ``h_sweep``), and ``make check-reset-order`` with other clock phases:
       the ``tx_clk`` resets from 3 cycles before to 10 cycles after the
       core reset's release, in quarter cycles near it. Offsets further
       apart, which the trial reached, are not covered, and the trial
       itself is not one of the project's checks.
   * - DR-39
     - Second version, intake. A ``rast_clk`` reset of exactly 8 cycles
       that ends together with a long core reset gives 8 requests, the first
       clear 5 edges before ``rast_reset_n`` rises and the first accept one
       edge after it, 9.6 ns after that clear. The cleared read pointer is
       back on the ``rast_clk`` side within 8.0 ns (0.15 ns bound, a late
       ``core_clk`` edge, two flops, the read register, 0.15 ns and two
       flops), so full is never taken from the old read pointer. A shorter
       overlap ends with a reset still held for 8 ``rast_clk`` cycles or a
       core notice of about 19, and ``dose_ready`` stays 0. A request whose
       clears all fall after the release clears nothing, and a read pointer
       cleared under that notice while the write pointer reads zero drops
       only entries that the core reset would discard.
     - none
     - Holds, with one ``rast_clk`` cycle to spare.
     - Not covered.
   * - DR-40
     - Both versions, lead and trail under metastability. In the lane the
       last pointer change leaves at ``core_clk`` edge *m* + 2 and the notice
       ends at *m* + 4, each bounded at 0.8 ns. A pointer bit resolved late
       at the first ``tx_clk`` edge after *m* + 2.8 ns is taken at the next
       edge, before the notice can be taken, so the read side's last update
       under the notice sees the settled pointer. The same holds at the lead.
       In the intake the two launches are 3.2 ns apart against bounds of
       0.15 and 0.8 ns.
     - none
     - Holds. The lane keeps about 0.2 ns less the launch skew between
       ``clear_notice_n`` and ``write_gray``. A bound of 1.0 ns on either
       path would let the notice and a late pointer bit land on one edge.
     - The 0.8 ns and 0.15 ns bounds in sign-off checks ``sdc`` and
       ``slack``. No simulation shows it, since the bench has no delays.
   * - DR-41
     - Both versions. The lane sending while it follows, an entry presented
       under the notice, and a pattern word written after the core side sees
       the ``tx_clk`` reset end. ``send`` and ``entry_valid`` are gated by
       the synchronized notice, and a request needs the core in reset, so no
       word is written under a request. The notice follows the raw
       ``tx_rst_n``, so the read side is in its own reset within a few
       cycles of it and ``sending`` is cleared.
     - none
     - Holds.
     - Bench runs ``resets`` and ``resets_all`` for the orders that they
       reach. The other orders are not covered.
   * - DR-42
     - Both versions. Power-up reset of 8 ``ctl_clk`` cycles.
       ``clear_delay`` and ``clear_notice_n`` have no reset and become known
       three cycles after the request is known. The read pointers take a
       known value under the notice.
     - none
     - Holds. No control output is unknown after the release.
     - Four-state reset check (``tests/xcheck``), 0 unknown samples on
       both versions.
   * - DR-43
     - Both versions, scan. Each ``u_clear_sync`` is named like every other
       synchronizer, so the stitch pairs its stages and never ends a chain
       on its first stage. ``clear_delay`` and ``clear_notice_n`` are
       ordinary flops. Each level loses one notice synchronizer and gains
       one, so the count of first stages is unchanged.
     - none
     - Holds.
     - Scan shift simulation and the floorplan check on the final layouts
       of run ``sweep_bench``, built from this RTL: both pass at both
       levels.
   * - DR-44
     - Both versions. Nothing in the RTL reads the removed lane core notice
       or the top's ``rast_clk`` notice, and ``rast_reset_n`` no longer
       leaves its domain. The crossing entries, bounds and offset groups
       name the clear notices instead. Only the mutant proofs still use the
       old port (DR-36).
     - none
     - Holds.
     - Sign-off check ``crossings`` on the netlists of run
       ``sweep_bench``, built from this RTL: passes at both levels.

Core reset taken from the synchronizer output
---------------------------------------------

Commit ``a02842d`` lets the sequencer's intake take, ``flash_rdy`` and the
register port read ``core_synced_n``, the output of the core reset
synchronizer, besides ``core_reset_n``, the distribution register one edge
behind it. The change was reviewed against the requirements, the
specification (sections Function, Resets and Clocks) and the interface
(sections Flash handshake, Register port, Requests that meet and Resets that
meet a transfer), with each case worked edge by edge through the RTL. In the
rows, e0 is the last ``core_clk`` edge before ``core_rst_n`` falls and e1, e2
and so on are the edges after it, as the interface counts them. The
synchronizer's first stage takes the fall at e1, ``core_synced_n`` is 0 from
e2, ``core_reset_n`` from e3, and the top's registers take their reset at e4
(the lanes at e5). R1, R2 and so on count the edges after ``core_rst_n``
rises in the same way. Rows whose fix says "Holds" found no fault. Some rows
quote a directed simulation of the top at zero delay with the RTL of
``a02842d`` and, for comparison, with its four changed files taken from the
commit before it, or runs of the bench and of the reset sweep on copies of
the RTL with one of the three new terms removed. Neither is one of the
project's checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-45
     - Intake, next flash. Flash A's transfer 127 is taken, ``core_rst_n``
       falls between e0 and e1, and transfer 0 of flash B is accepted at the
       next ``rast_clk`` edge. B's write pointer step reaches its first stage
       at e1 at the earliest, so ``entry_valid`` rises after e2 at the
       earliest, when ``core_synced_n`` is already 0. The entry is not taken
       at e3, the reset holds it from e4, and the intake read pointer, which
       no core reset moves, keeps it. From R4 the core discards A's last
       entries, which are not first-of-flash, and B starts slot 0 whole.
       Before the change the entry was taken at e3, B's slot was cleared at
       e4, the rest of B was discarded and C played in its place.
     - none
     - Holds.
     - The sweeps of ``reset_next``, which end bench run ``resets_all``
       (run ``core_reset_mend``). On this RTL every one of its 51 leads from
       25 to 985 ps, at three ``rast_clk`` phases, plays B whole. The
       sequencer without the new ``entry_take`` term loses B at 26 of them,
       as the RTL before the change does.
   * - DR-46
     - Handshake at the reset edges. One slot ready, nothing playing,
       ``core_rst_n`` falls between e0 and e1. ``flash_rdy`` is sampled 1
       at e1, e2 and e3 and 0 from e4, because it is registered as 0 at e3
       from ``core_synced_n``. ``accept`` is ``flash_go`` and the registered
       ``flash_rdy``, so the port and the sequencer always agree on an
       accept. A ``flash_go`` at e3 is accepted, the sequencer still updates
       at e3 because ``core_reset_n`` is still 1 there, and the reset clears
       the start at e4. No word and no ``flash_last`` follow, as the
       interface says for a flash accepted before the fourth edge. A
       ``flash_go`` at e4 is refused. Before the change ``flash_rdy`` was
       still 1 at e4, the edge at which the reset acts, and the flash was
       accepted there. The directed simulation shows both.
     - none
     - Holds. No port accepts at an edge at which the logic behind it takes
       its reset.
     - The sweeps of ``reset_next`` in ``resets_all`` for e4 (12 leads),
       which fail all 12 on the sequencer without the new ``flash_rdy``
       term. The accept at e3 is not covered.
   * - DR-47
     - The Flash handshake row says that a flash accepted before the fourth
       edge is lost. A flash that reads its word 0 at e-1 or earlier
       (accepted at e-2 or earlier while nothing plays) has groups written
       into the pattern FIFO up to e5, and they are sent, ahead of the next
       flash when there are fewer than four. In the directed simulation
       lane 0 sends 1 group of a flash accepted at e-2 and 7 of one accepted
       at e-8. Only flashes accepted from e-1 to e3 are lost without a
       word.
     - minor
     - Fixed in the documents. The row now says that a flash accepted from
       the edge before the fall to the third edge after it is lost without
       a word, and that an earlier one is cut as the pattern word row
       describes.
     - The bench's check of every run that each group written before a core
       reset is sent. The handshake sentence itself is not checked.
   * - DR-48
     - Register write across the fall, at zero delay. The ``ctl_clk`` edge C
       samples ``reg_req`` at 1 for a ``MARGIN`` write of 0x5A5, and e1 is
       the first ``core_clk`` edge after C. The request shows in the core
       after e2 and is performed at e3 unless ``core_synced_n`` is 0 there,
       which is the case exactly when the reset was taken at e1 or earlier.
       A fall 0.24 ns before e1 performs the write at R4 and ``MARGIN``
       reads 0x5A5. A fall 0.01 ns after e1 performs it at e3, the reset
       clears it and ``MARGIN`` reads 0. In a sweep of 17 falls from 1.49 ns
       before e1 to 2.51 ns after it, each write is performed once and the
       outcome changes exactly at e1. Before the change it changed at e0,
       so a request that crossed after the fall was performed and cleared.
     - none
     - Holds at zero delay. DR-50 gives the boundary on silicon.
     - The register case of ``reset_next`` in ``resets_all`` (16 falls
       from 2.875 cycles before to 2.875 cycles after e1) and the reset
       sweep ``tests/resets``.
   * - DR-49
     - The register port's new term is not checked. With ``core_synced_n``
       removed from ``access_valid`` and the rest of the change kept, the
       reset sweep ``tests/resets`` passes from both start states, and so do
       bench runs ``resets``, ``resets_all`` with seeds 3 and 5, ``random``
       with seeds 1, 2 and 4, ``reset_next`` and ``reset_order``. The
       register sweep only asks for one access and one boundary, which the
       old term also gives, one edge earlier.
     - minor
     - Fixed. The register case of ``reset_next`` lets ``core_rst_n`` fall
       at 16 leads around e1 of a ``MARGIN`` write and expects the written
       value before e1 and 0 after it. On the RTL before the change it
       fails at the six leads in the cycle before e1.
     - The register case of ``reset_next`` in ``resets_all``.
   * - DR-50
     - Edge counts from the reset pins on silicon. The interface counts
       edges from the fall at the pins, but the reset reaches its first
       stage up to 31.1 ps after the pin (SS, routed top), and
       ``core_clk`` reaches that stage from 286 ps after its pin edge, so a
       fall up to about 0.23 ns after a pin edge is taken by that edge, one
       edge earlier than counted. A ``MARGIN`` write whose ``core_rst_n``
       falls 0.2 ns after e1 at the pins is then blocked at e3 and performed
       after the reset, and the written value stays, where the register row
       says that it is cleared. The request's own crossing (up to 0.8 ns
       from its ``ctl_clk`` launch) moves the boundary further. Under the
       0.8 ns bound of the reset a fall up to about 0.5 ns before a pin edge
       is taken one edge late, and ``flash_rdy`` is then still 1 at the
       counted fourth edge. The reset then acts at the fifth, so no accept
       meets it, and every outcome other than the side of the register
       boundary is unchanged.
     - minor
     - Fixed in the documents. *Hexastyle-STB interface*, section Resets
       that meet a transfer, says that edges are counted at the pins as a
       simulation without delays sees them, that the synchronizer samples
       0.15 to 0.25 ns after each edge at the pin, and that an access near
       the register row's boundary can land on either side, performed once.
       The one-edge-late case under the 0.8 ns bound is not stated, since
       the laid-out reset takes at most 31.1 ps.
     - Not covered. The bench has no delays.
   * - DR-51
     - Release. ``core_synced_n`` is 1 from R2 and ``core_reset_n`` from R3.
       Every new term is ANDed with ``core_reset_n`` or sits in the else
       branch of its reset, so at R3 nothing is taken, no access is
       performed and ``flash_rdy`` is registered 0, as before the change.
       An entry held through the reset is taken from R4, and a held access is
       performed at R4, once, with the written value kept (the directed
       sweep of DR-48 performs it at R4 in every case). Nothing is lost or
       taken twice at the release.
     - none
     - Holds. Release timing is unchanged.
     - Bench runs ``reset_next``, ``resets`` and ``resets_all`` and the
       reset sweep ``tests/resets``, all passing on this RTL.
   * - DR-52
     - The cycle before e3, with ``core_synced_n`` 0 and ``core_reset_n``
       1. ``load`` is set only in the branch that sets ``entry_take``, so no
       word is loaded without its take, and the totalizer and the holding
       gates see no new word. A held bank write, the totalizer stages, a
       slot becoming ready, a flash ending and a pending start may still
       advance at e3. The reset clears all of them at e4 except the bank
       contents, written into a slot that the reset frees, and the
       totalizer's data registers, which the next first word reloads.
       ``flash_rdy`` is already 0, so a slot made ready at e3 is never
       shown. A read command registered at e3 is carried out by the bank at
       e4, but ``read_done`` is cleared there and no word reaches a lane.
     - none
     - Holds.
     - Bench runs ``reset_next`` and ``resets``, passing on this RTL.
   * - DR-53
     - Minimum length. At exactly 32 cycles ``core_synced_n`` is 0 from e2
       to R2 and ``core_reset_n`` from e3 to R3, so the top takes its reset
       at e4 to R3 and the lanes at e5 to R4, 32 edges each. The one-edge
       lead holds for any length, since ``core_reset_n`` is
       ``core_synced_n`` one edge later, so an edge at which
       ``core_synced_n`` reads 0 takes nothing and the next one resets the
       top. A second reset that falls between R2 and R3 of the first leaves
       one edge (R4) at which an entry held through the first reset can be
       taken, and that entry is then lost to the second reset. It was
       accepted before the second fall, so no rule is broken.
     - none
     - Holds.
     - Bench runs ``reset_next`` and ``resets`` and the four-state reset
       check, each with 32-cycle core resets.
   * - DR-54
     - Other crossed inputs that the change leaves alone. The intake read
       side clears its pointer from ``following_n`` and the synchronized
       write pointer, never from the core reset, and ``entry_valid`` also
       reads ``following_n``, so a clear notice cannot meet a take. In the
       lane, which registers the reset once more, the core side takes only
       the synchronized ``tx_clk`` read pointer, for full, and the
       synchronized ``tx_rst_n``. A stale pointer or a late notice at e4 or
       e5 can only drop a word, never write one twice, and the reset clears
       ``dropping`` at e5. The lane accepts no transfer from another domain.
       The ``rast_clk`` side still learns of the reset from ``core_reset_n``,
       and the entries it accepts meanwhile stay in the FIFO.
     - none
     - Holds. The lane needs no change.
     - Bench runs ``resets`` (with the reset order sweep), ``resets_all``
       and ``reset_order``.
   * - DR-55
     - The register port's core half clears its acknowledge on
       ``!core_reset_n && ctl_reset_notice``, where the notice has crossed
       from ``ctl_clk`` while the request may still read 1 in the core. A
       ``MARGIN`` write of 0x5A5 is sampled at C, ``core_rst_n`` falls at
       C + 0.5 ns and the write is performed at e3. ``ctl_rst_n`` falls at
       C + 19.9 ns for 200 ns and ``core_rst_n`` rises at C + 45 ns. The
       notice reaches the core at about C + 41.5 ns and clears the
       acknowledge, ``request_level`` falls only at the ``ctl_clk`` edge of
       C + 60 ns, and the core leaves its reset before the request does, so
       the write is performed a second time and ``MARGIN`` reads 0x5A5. With
       the core reset released at C + 70 ns or later it is performed once
       and ``MARGIN`` reads 0. The RTL before the change does the same. The
       two resets overlap by 25 ns here, and the 160 ns overlap of the
       specification, section Resets, rules this out only if it is read as
       applying to any two resets that are low at the same time.
     - minor
     - Fixed in ``eefe742``. The core half lowers its acknowledge only when
       ``request_synced`` is 0, in reset or not, so the notice no longer
       acts while the crossed request still stands. Overlapping resets stay
       legal.
     - The overlap sweep of ``reset_next`` in ``resets_all`` (29 releases
       35 to 63 ns after C, 19 of them fail on the RTL before the change),
       and run ``register_reset_mend``.
   * - DR-56
     - Intake on silicon. The change relies on the reset reaching its first
       stage no later than a pointer step that left after the fall, but the
       constraints let the reset take 0.8 ns and bound only the maximum of
       the pointer's path. With the reset at 0.8 ns and B's transfer 0 accepted 0.3 ns
       after the fall at the pins, the pointer reaches its stage 0.45 ns
       after the fall (from 152 ps after the ``rast_clk`` edge) and the
       reset at 0.8 ns. A ``core_clk`` edge between the two takes the
       pointer alone, the entry shows one edge before ``core_synced_n``
       falls and is taken, and B is lost as in DR-45 before the change. The
       routed top needs a lead of -103.0 ps at FF and -175.3 ps at SS
       (reset at most 14.4 and 31.1 ps), so any lead of 0 or more keeps B,
       with margin for a late resolution of either first stage. The
       crossings check does not judge this reconvergence of two
       synchronizers.
     - minor
     - Holds as laid out. Keep the window check in ``make signoff``,
       because the constraints do not keep the row. The reset's bound is
       0.8 ns, and the pointer's path has no minimum. At FF the reset may
       take at most 117 ps on this layout (151.8 ps pointer, less 24.6 ps
       of clock spread and 9.8 ps of setup).
     - ``make check-reset-window``, part of ``make signoff``, on the top
       routed from this RTL (FF -103.0 ps, SS -175.3 ps, a reset input made
       400 ps late is caught at 297.0 ps, run ``core_reset_mend``) and on the
       top routed from ``eefe742`` (FF -97.3 ps, SS -171.9 ps, the late copy
       caught at 302.7 ps, run ``register_reset_mend``).
   * - DR-57
     - Scan, four-state values, glitches and crossings. ``core_synced_n`` is
       the synchronizer's last stage, which the crossings check lets feed
       any logic, and it stays paired with its first stage in the chain. In
       shift every flop takes scan data, so its new fanout has no effect.
       ``flash_rdy`` is still the output of a flop and cannot glitch. At
       power-up an unknown ``core_synced_n`` reaches only terms ANDed with
       ``core_reset_n`` or the else branch of its reset, which is 0 from the
       third edge. The second stage now drives a few dozen gates across the
       strip instead of five flops, but its value has had a whole cycle to
       settle.
     - none
     - Holds.
     - Four-state reset check ``tests/xcheck`` on this RTL (0 unknown
       control output samples), the scan shift simulation and sign-off
       check ``crossings`` on the top routed from it (run
       ``core_reset_mend``).
   * - DR-58
     - *Hexastyle-STB specification*, section RTL freeze, still names
       ``9b3524b`` as the last commit that changed ``rtl/`` and says that
       the routed layouts and their sign-off runs were made on it.
       ``a02842d`` changes the top's RTL, so the routed top, its netlists,
       equivalence, crossings, scan and mutant runs and the hand-off views
       are of the RTL before the change, and the new paths from
       ``u_reset_control.u_core_sync`` to ``entry_take`` (the intake read
       pointer, the eight holding gates and the totalizer), ``flash_rdy``
       and ``access_valid`` (every register enable) have never been timed.
       The lane's RTL is unchanged. The README also says that the commits
       after its run change only documents and run records.
     - minor
     - Fixed. The top was rebuilt from ``a02842d`` and signed off again,
       and the section and the README name the commit.
     - Run ``core_reset_mend``.

Register port acknowledge after a ``ctl_clk`` reset
---------------------------------------------------

Commit ``eefe742`` lets the register port's core half lower its acknowledge
only once the crossed request has fallen. Before it, the crossed notice of a
``ctl_clk`` reset lowered the acknowledge with the core in reset while
``request_synced`` could still read 1, and a core reset that ended in that
gap performed the write a second time (DR-55). The change was reviewed
against the requirements, the specification (section Resets) and the
interface (sections Register port and Resets that meet a transfer), together
with the other notices that cross between domains: the intake FIFO's, the
pattern FIFO's and those of the reset control. Each case was run as a
directed simulation of the top at zero delay, or of the FIFO with the reset
control where that is enough, on the RTL of ``eefe742`` and with the register
port of ``a02842d`` for comparison. These simulations are not among the
project's checks. In the rows, C is the ``ctl_clk`` edge that first samples
``reg_req`` at 1 and e1 the first ``core_clk`` edge after C.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-59
     - The case of DR-55 and its neighbours. A sweep of 17,340 register
       accesses met by a core reset, a ``ctl_clk`` reset or both (two
       ``ctl_clk`` and three ``core_clk`` phases, reads and writes, core
       resets falling from C - 30 to C + 100 ns for 32.3 to 400 ns,
       ``ctl_clk`` resets falling from C + 0.5 to C + 100 ns for 160.5 and
       200 ns) performed 528 writes twice before the change and none after
       it. 300 starts from random register states, with random phases and
       reset offsets, read ``MARGIN`` at 0 after power-up and left the port
       able to serve a read. The only failures of both runs are DR-60.
     - none
     - Holds at zero delay.
     - The overlap sweep of ``reset_next`` in ``resets_all``.
   * - DR-60
     - A write lost under a ``ctl_clk`` reset while the core is in reset.
       ``reg_req`` rises for a ``MARGIN`` write, ``core_rst_n`` falls 1 ns
       before C for 120 ns, and ``ctl_rst_n`` falls at C + 19 ns for
       200 ns. ``core_synced_n`` holds the access back, the ``ctl_clk`` reset
       lowers ``request_level`` at C + 60 ns, and when the core leaves its
       reset no request is left. ``MARGIN`` reads 0, where the interface
       said that the core side finishes the access and a write lands. 900
       cases of the sweep of DR-59 fail so, before and after the change
       alike.
     - minor
     - The interface's row for ``ctl_rst_n`` now says that an access that a
       core reset holds back until the ``ctl_clk`` reset reaches the port is
       abandoned. The design cannot keep such a request. No register has an
       asynchronous reset, power-up holds every reset low together, and a
       port that kept a request through its own reset with the core in
       reset would also keep the unknown request of power-up and perform it
       after the release.
     - Not in the bench. The directed simulation above shows the
       abandoned access.
   * - DR-61
     - ``reg_ack`` after ``ctl_rst_n`` falls. A write sampled at C with no
       core reset, and ``ctl_rst_n`` falling at C + 21 ns. ``reg_ack`` rises
       at the ``ctl_clk`` edge of C + 60 ns with the reset already low at the
       pin, because the reset passes the two-flop synchronizer first. The
       interface said that ``reg_ack`` stays 0 in the reset.
     - minor
     - The interface's row for ``ctl_rst_n`` gives the edges: the reset
       lowers ``reg_ack`` at the third ``ctl_clk`` edge after the fall, so
       it can still rise at the first or second, and the fourth and every
       later edge of the reset sample it at 0.
     - The bench's register monitor, which requires ``reg_ack`` at 0 from
       the fourth edge after the fall in the ``ctl_clk`` reset cases of
       ``resets`` and of the overlap sweep.
   * - DR-62
     - Latency of the first access after a ``ctl_clk`` reset. With
       ``ctl_rst_n`` rising between two edges and ``reg_req`` already 1 at
       the first edge after the rise, the request is taken at the third edge
       and ``reg_ack`` rises 6 cycles after ``reg_req``. The new sentence of
       the interface gave 5 for any request after the rise.
     - minor
     - The section Register port gives 5 cycles for a request raised in the
       first cycle after the rise and 6 for one already raised at the first
       edge after it. The rule of the third edge covers both.
     - The bench's register task holds every access that starts out of
       reset and that no reset meets to the rule of the third edge. In the
       sign-off runs a ``ctl_clk`` reset holds an access back 3 times in
       ``resets`` and 65 times in each ``resets_all``, each raised in the
       first cycle after the rise (5 cycles). No run has ``reg_req`` already
       at 1 at the first edge after the rise, the case of 6 cycles.
   * - DR-63
     - Intake FIFO clear on silicon. The read side clears its pointer only
       while it sees the synchronized write pointer at 0. When
       ``rast_rst_n`` ends at the clear edge and the core's notice has
       already gone, the next transfer is accepted one ``rast_clk`` cycle
       later, so the write pointer reads 0 for 1.6 ns. Its step from the old
       Gray value to 0 changes several bits at once, and a late resolution
       of the first stage could show a mixed value and then 1, never 0. The
       read pointer would then keep its old value after the notice ends.
       This is reasoning only, since a simulation without delays cannot show
       it. The pattern FIFO writes no word within a few cycles of a clear.
     - none
     - Holds, with no change to the design. The step to 0 reaches all three
       first stages within the crossing's 150 ps bound, and the 0 stands
       for at least one ``rast_clk`` period, so it stands at the first
       stages for longer than a ``core_clk`` period. A stage that took a
       mixed value or turned metastable at one edge takes a clean 0 at the
       next, which falls inside the 0, and the second stage passes it on
       one cycle later. The clear notice falls two ``rast_clk`` edges
       before the first clear and rises two after the last, so it stands
       at the read side across that cycle. A stage still unresolved after a
       whole cycle is the synchronizer failure that every crossing carries.
     - Run ``intake_clear_window``: ``make check-reset-window`` on the
       routed top of run ``register_reset_mend``. With 3% of each period
       lost to jitter, the 0 stands 381.7 ps (SS) and 447.5 ps
       (FF) longer than it must, and the notice margins are 1,978 ps or
       more. A copy of the constraints with ``rast_clk`` at 1.0 GHz fails
       the check by 134.5 ps.
   * - DR-64
     - The other notices. 3,000 seeds of 40 rounds of random overlapping
       core and ``rast_clk`` resets at or above their minimum lengths on the
       intake FIFO with the reset control (about 260 clears a seed) gave no
       repeated, mixed, lost or unaccepted entry, and pointers that agree at
       rest. With ``following_n`` removed from ``entry_valid`` that bench
       fails 63 of 100 seeds. 3,000 seeds on the pattern FIFO with the
       lane's reset paths passed too, but there the same mutant was not
       caught, so those seeds exercise the clear window weakly. Each read
       side clears its pointer only on the synchronized write pointer, so
       no notice acts before the crossed pointer shows the clear.
     - none
     - Holds at zero delay, and on the routed top for the step that DR-63
       times.
     - Bench runs ``resets``, ``resets_all`` and ``reset_order``, and the
       reset sweep ``tests/resets``.
