Core reset taken from the synchronizer output
=============================================

Run ``core_reset_mend`` rebuilds the top from the RTL of ``a02842d`` and signs
both levels off again. The lane's RTL did not change, and its layout rebuilt
byte for byte.

Cause
-----

The core reset reaches the top's core logic through the two flops of the
reset synchronizer and then the distribution register, so the logic acts on
it at the fourth ``core_clk`` edge after ``core_rst_n`` falls. The intake
FIFO's write pointer and the register request reach the same logic through
two-flop synchronizers alone. When the reset and the next flash's first
pointer step were taken at the same edge, ``entry_valid`` rose one edge
before ``core_reset_n`` fell, the sequencer took the flash's first entry and
opened a slot, and the reset freed the slot one cycle later. The rest of the
flash then met no filling slot and was discarded, and the flash after it
played in its place. A register write whose request crossed after the fall
was performed in the same cycle and then cleared. ``flash_rdy``, a register
cleared by the reset it must show, was still 1 at the fourth edge, so a
``flash_go`` there was accepted by logic that was taking its reset.

Fix
---

``stb_reset_control`` also gives the synchronizer's output,
``core_synced_n``, which falls one edge before ``core_reset_n``. The
sequencer takes no intake entry and the register port performs no access
while it is 0, and ``flash_rdy`` is registered as 0 from it, so it is 0 from
the fourth edge after the fall. The release is unchanged. The lane's core
side takes no crossed input that could be lost or doubled this way (its
crossed inputs only drop words), so it stays as it was (review row DR-54).

Bench run ``resets_all`` now ends with the sweeps of ``reset_next``, also
runnable alone with ``+test=reset_next``. Sign-off takes at most twelve bench
runs, so a thirteenth failed its ``design`` check in the first build of this
run. On the RTL before the fix:

::

    ERROR lead 0.025 ns phase 0: lane 1 flash 1 group 0: expected 7ff87f877fff7fff7ff97f817f81007e got 007e00077f8600067ff87f8000077f87
    ERROR lead 3.042 ns before edge 4: flash 153: flash_rdy at edge 4 of the core reset expected 0 got 1, with flash_go at 1
    ERROR core_rst_n 0.975 ns before A1: MARGIN (01) after the core reset expected 000005a5 got 00000000

B was lost at 26 of 51 leads, ``flash_rdy`` was 1 at the fourth edge at all
12 leads, and the register case failed at the 6 leads in the cycle before
A1. On the fixed RTL the run passes with seeds 1, 2 and 7, at periods of
0.8, 1.0 and 1.25 ns, and in both simulators.

The silicon window that the constraints leave is measured by a new script,
``make check-reset-window``, which ``make signoff`` runs on the routed top:

::

    window:   reset pin to first stage, latest 31.1 ps (bound 800.0 ps)
    window:   rast_clk pin to pointer first stage, earliest 274.0 ps
    window:   lead needed on this layout -175.3 ps, under the bound 572.6 ps
    window:   reset pin to first stage, latest 14.4 ps (bound 800.0 ps)
    window:   rast_clk pin to pointer first stage, earliest 151.8 ps
    window:   lead needed on this layout -103.0 ps, under the bound 672.8 ps
    window:   lead needed on this layout 297.0 ps, under the bound 672.8 ps
    WINDOW PASS

The first three lines are at SS, the next three at FF, and the last is the
copy with the reset input made 400 ps late, which must fail and does. Laid
out, any positive lead keeps the next flash. Under the 0.8 ns bound alone, a
lead of up to 0.67 ns could lose it, as *Hexastyle-STB interface*, section
Resets that meet a transfer, states.

Results
-------

``make signoff`` ran on a clean checkout of ``1f29e8c``, beside the lock.
It ran the same flow as the working tree's build of ``a02842d`` and gave the
same layouts. Lane ``final.def`` is ``01e7689ff66e``, as before, and top
``final.def`` is ``8ee3d2d5e122``. The top's synthesis gives 10,391 cells
by the sign-off's count (10,402 before), and 21,055 are placed.

::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL stb_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults
            fail wire_length_um: 2.0158e+05, recorded as 2.0676e+05 (within 4.14e+03)

The top's ``record`` item compares the figures with ``runs/signoff.csv``,
written by the run before. The new top's wire is 2.5% shorter, so the top's
figures were recorded again with ``--record`` on the same layout in the
working tree, a whole run in which the ``record`` item does not apply, and
the figures were committed (``596cccb``). A whole run of the top against
them (``--out build/signoff/stb_top_check``, three threads) then passed its
``record`` item. Every own script of ``make signoff`` passed in the clean
checkout, the reset window check among them.

::

    SIGNOFF OPEN stb_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

=============================================  ======================  ======================
Figure                                         ``top_clock_window``    ``core_reset_mend``
=============================================  ======================  ======================
Top setup, SS                                  +32.6 ps                +33.1 ps
Top hold, worst of every mode and corner       +6.8 ps (shift, FF)     +5.3 ps (shift, FF)
Top hold in function mode, FF                  +9.3 ps                 +6.3 ps
Flat timing, setup at SS and hold at FF        +27.4, +4.2 ps          +32.8, +4.2 ps
Top hold buffers, SLVT share                   3.02%, 4.6%             3.42%, 5.2%
``core_clk`` top sinks                         293.2 to 328.2 ps       307.0 to 337.5 ps
``core_clk`` across the hierarchy              86.8 ps                 73.3 ps
``rast_clk`` top sinks                         230.8 to 247.9 ps       231.2 to 247.8 ps
Top drop                                       2.22%                   2.22%
Top power at TT                                73.5 mW                 73.5 mW
Top drc markers, whole run                     322                     322
Top utilization, routed                        -                       64.5%
=============================================  ======================  ======================

The lane's figures are those of ``top_clock_window``. The top's ECO stage
left the ``core_clk`` sinks inside their window without a change and moved 17
``rast_clk`` cells one flavour faster. The mutant draws leave the same
survivors as before (lane 90, 95, 108, top 21, 91, 94).

``make check-top-eco-fault`` stopped on the first case and not on the second
at first, because the second named a net of the scan enable's tree that the
tree builder no longer makes. The case now loads every net of that tree
(``9bb1837``), and both cases stop the stage. The hand-off views and their
check passed, the clock offset table was written again, and ``make
eq-crossings-routed`` stops where it did before, at the scan input that
reads ``u_totalizer.add_last``, with the copy whose 3,358 scan inputs are
tied to 0 proved.

The ``drc`` tool row was tried again. The whole run gives 322 markers of the
banks' M4.S.2 in 90 of the 450 windows. The layout is new, so 32 seeds
(``--only drc --seed``, each with its own ``--out``, up to three at a time at
four threads) drew more: 101, 108, 118, 13, 162, 17, 188, 200, 238, 278,
279, 282, 283, 294, 307, 330, 340, 341, 343, 359, 392, 404, 407, 408, 419,
422, 424, 58, 66, 7, 9 and 99.

======================================  ==============================
Draws on the new layout                 33 (the whole run and 32 seeds)
M4.S.2 markers a draw                   180 to 352
Other failing rules                     none
Windows covered                         428 of 450
Draws checked by ``tests/drc/run.sh``   27, all 280 pin sites marked
======================================  ==============================

``tests/drc/run.sh`` on the whole run and the first 26 seeds placed every
marker between two shapes of one bank's abstract, on the pin's own access
wire and with no other routed metal within 40 nm. 34 of its verdicts
passed, those of its bad copies among them. Its
27 strict verdicts, which count those access wires, fail as in every earlier
run, and so does its window verdict, since 22 windows (17, 58, 67, 68, 92,
95, 114, 140, 178, 186, 225, 229, 234, 243, 262, 294, 308, 318, 330, 382,
391 and 403) were not drawn. The seeds were stopped to land, and six draws
were not checked marker by marker.

What is not covered
-------------------

- The window check times the layout at SS and FF. It leaves out the pointer
  stage's hold time and the synchronizers' resolution time.
- The bench has no delays, so the edge counts of the interface hold at the
  pins there. On the layout the reset synchronizer samples 0.15 to 0.25 ns
  after each ``core_clk`` edge at the pin.
- DR-55, a write performed twice when a ``ctl_clk`` reset overlaps the end
  of a core reset by less than 160 ns, is open. It predates the fix.
- Top hold fell to +5.3 ps (shift, FF) and +6.3 ps (function, FF) on the
  rebuilt top.
