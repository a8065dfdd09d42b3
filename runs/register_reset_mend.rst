Register port acknowledge after a ctl_clk reset
===============================================

Run ``register_reset_mend`` rebuilds the top from the RTL of ``eefe742`` and
signs both levels off again. The lane's RTL did not change, and its layout
rebuilt byte for byte.

Cause
-----

The register port's core half lowered its acknowledge on
``!core_reset_n && ctl_reset_notice``. The notice crosses from ``ctl_clk``
through a two-flop synchronizer from ``ctl_reset_n``, which falls one
``ctl_clk`` edge before the port's own register lowers ``request_level``, and
``request_synced`` falls two ``core_clk`` edges after that. A write sampled
at C and performed at e3, just before a core reset acted, kept its
acknowledge until the notice arrived, about C + 42 ns with ``ctl_rst_n``
falling at C + 19 ns. The acknowledge then fell while ``request_synced``
still read 1 until about C + 62 ns. A core reset that ended in that gap let
``access_valid`` perform the write a second time, after the reset had
cleared ``MARGIN``, which then read 0x5A5 instead of 0 (review row DR-55).

Fix
---

The core half lowers its acknowledge only when ``request_synced`` is 0, in
reset or not, and clears the read data with both sides in reset once the
request has fallen. The FIFOs' read sides already clear their pointers only
when the synchronized write pointer reads 0, so no other notice acts before
the crossed request or pointer has fallen (review row DR-64).

The bench's ``reset_next`` sweeps, which ``resets_all`` runs, gained an
overlap sweep: ``MARGIN`` at 0x123 written with 0x5A5, ``core_rst_n``
falling 0.2 to 0.8 ns after A1 and rising 35 to 63 ns after C (29 points),
``ctl_rst_n`` falling 18 to 19.5 ns after C for 10 cycles. On the register
port of ``a02842d`` it fails at 19 of the 29 points with every seed tried
(``reset_next`` 1, 2, 4, 7 and ``resets_all`` 3, 5):

::

    resets_all: ERROR core_rst_n 0.800 ns after A1 to 39.879 ns after C, ctl_rst_n 18.500 ns after C: MARGIN (01) after both resets expected 00000000 got 000005a5
    resets_all: 19 of 29 points failed

With ``eefe742`` all 29 points pass, and the twelve sign-off runs pass in
about 20 s.

The review of the change (rows DR-59 to DR-64 of the design review) found
three older faults of the documents, now corrected in the interface: an
access that a core reset holds back until a ``ctl_clk`` reset reaches the
port is abandoned (DR-60), ``reg_ack`` can still rise at the first two
``ctl_clk`` edges after ``ctl_rst_n`` falls (DR-61), and the first access
after a ``ctl_clk`` reset takes 5 or 6 cycles (DR-62). DR-63, a possible
loss of the intake FIFO's zero pointer on silicon when a clear meets a
transfer one cycle later, is reasoning only and stays open.

Results
-------

``make signoff`` ran on a clean checkout of ``25b34f3``, beside the lock,
with 8 threads for the sign-off command. It ran the same flow as the working
tree's build of ``eefe742`` and gave the same layouts. Lane ``final.def`` is
``01e7689ff66e``, as before, and top ``final.def`` is ``a772f8044c03``. The
top's synthesis gives 10,535 cells by the sign-off's count (10,391 before),
and 21,210 are placed.

::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
            fail rule/M4.S.2: 332 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
    signoff: every level and script passed

The top's ``record`` item held the new figures to those recorded by run
``core_reset_mend`` and passed (wire 198,656 um against 201,585 um, setup
+34.1 against +33.1 ps, hold +3.4 against +5.3 ps), so they were not
recorded again. Every own script of ``make signoff`` passed in the clean
checkout.

=============================================  ======================  ========================
Figure                                         ``core_reset_mend``     ``register_reset_mend``
=============================================  ======================  ========================
Top setup, SS                                  +33.1 ps                +34.1 ps
Top hold, worst of every mode and corner       +5.3 ps (shift, FF)     +3.4 ps (shift, FF)
Top hold in function mode, FF                  +6.3 ps                 +7.5 ps
Flat timing, setup at SS and hold at FF        +32.8, +4.2 ps          +26.6, +4.2 ps
Top hold buffers, SLVT share                   3.42%, 5.2%             3.50%, 5.0%
``core_clk`` top sinks                         307.0 to 337.5 ps       292.2 to 314.0 ps
``core_clk`` across the hierarchy              73.3 ps                 86.8 ps
``rast_clk`` top sinks                         231.2 to 247.8 ps       215.3 to 243.9 ps
Top drop                                       2.22%                   2.22% (VSS)
Top power at TT                                73.5 mW                 73.4 mW
Top drc markers, whole run                     322                     332
Top utilization, routed                        64.5%                   64.5%
Reset window, lead needed at FF and SS         -103.0, -175.3 ps       -97.3, -171.9 ps
=============================================  ======================  ========================

The lane's figures are those of ``top_clock_window``. The sign-off's mutant
draw of the top leaves general mutant 21 and control mutants 91, 94 and 103
(29 of 30 and 17 of 20 caught, bars 26 and 14). Mutant 103 inverts the core
reset term of the new read data clear. The read data reaches ``reg_rdata``
only with a new acknowledge, after the access that writes it, so the clear is
not visible at the ports, and ``tests/mutants/run.sh port`` proves the
mutant equivalent (PDR, about 4 s) on the port with the top's reset control,
both clocks free with at least 3 ``core_clk`` edges between two ``ctl_clk``
edges and each reset held for its minimum. The same unit finds a
counterexample for a port whose read returns 0. Without the reset rules it
finds one for the mutant too, with a ``ctl_clk`` reset of one cycle. The
whole of ``tests/mutants/run.sh`` was not run again, since the RTL of its
other proofs did not change.

The hand-off views and their check passed, the clock offset table and the
top pictures were written again, ``make check-top-eco-fault`` stopped on both
cases, ``make eq-crossings`` proved the synthesized top, and ``make
eq-crossings-routed`` stops where it did before, at the scan input that
reads ``u_totalizer.add_last``, with the copy whose scan inputs are tied to
0 proved.

Flat timing in the working tree first gave the figures of the layout before,
because ``tests/flat/run.sh`` was run before ``tests/targets/clock_run.sh``,
whose copies it reads. It now refuses copies that differ from the final
layouts. ``make signoff`` runs the two in the right order, and its figures
are the ones above.

The ``drc`` tool row was tried again. The whole run gives 332 markers of the
banks' M4.S.2 in 90 of the 450 windows. The layout is new, so the 36 seeds
that covered every window of the layout of run ``sweep_bench`` were drawn
again (``--only drc --seed``, each with its own ``--out``, up to three at a
time at four threads): 424, 101, 278, 422, 341, 404, 330, 282, 238, 340,
279, 303, 384, 283, 108, 294, 343, 407, 392, 408, 419, 359, 17, 423, 191,
66, 307, 200, 162, 58, 99, 118, 188, 218, 135 and 401.

======================================  ==============================
Draws on the new layout                 37 (the whole run and 36 seeds)
M4.S.2 markers a draw                   180 to 368
Other failing rules                     none
Windows covered                         442 of 450
Draws checked by ``tests/drc/run.sh``   37, all 280 pin sites marked
======================================  ==============================

``tests/drc/run.sh`` ran on the draws in three groups (11, 19 and 7). It
placed every marker of every draw between two shapes of one bank's
abstract, on the pin's own access wire and with no other routed metal within
40 nm, and each group's bad copies failed as they must. Its strict verdicts,
which count those access wires, fail as in every earlier run, and so does
each group's window verdict. Over all 37 draws windows 35, 80, 174, 273,
299, 308, 321 and 353 were not drawn (``runs/stb_top_drc_windows_port.txt``,
written by ``tests/drc/drc_windows.py``).

What is not covered
-------------------

- DR-63 rests on reasoning only and no run covers it.
- Eight drc windows of the new layout were not drawn.
- The abandoned access of DR-60 and the ``reg_ack`` edge of DR-61 are not in
  the bench. The directed simulations of the review show them.
- Top hold fell to +3.4 ps (shift, FF) on the rebuilt top, and the
  ``core_clk`` window across the hierarchy widened to 86.8 ps against 100 ps.
