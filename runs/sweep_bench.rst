Reset order sweep in the sign-off bench
=======================================

Run ``sweep_bench`` brings the reset order sweep into the bench that the
sign-off command runs, answers the survivors that it left, and signs off the
layouts of ``ac809ae`` again with that bench, last by ``make signoff`` from a
clean checkout. It also checks the drc windows
that run ``fifo_clear`` left unchecked, and repeats the hand-off views, the
clock offset table and the proof of the routed top on these layouts. The RTL
and the layouts are those of ``fifo_clear``.

The sweep in the bench
----------------------

The sweep had been built only with ``RESET_ORDER_SWEEP``, because with it the
sign-off command's build of the bench did not end within its 60-minute limit.
The cause is how the simulator emits a test process. Every task call is
inlined (``reg_access`` appears 302 times), and each top-level statement of
an ``initial`` block becomes one C++ coroutine. All tests stood in one
``case`` statement, so they formed one coroutine of 17.8 MB, and 24.6 MB with
the sweep, which was called from two places. Its compile time grows much
faster than its size. A task marked not to be inlined is refused there,
since every task of the bench reads the bench's own variables.

Commit ``1fbcf27`` gives each part of a test a statement of its own
(``if (test_name == ...)``), calls the sweep from one place, and ends run
``resets`` with it, so the twelve runs stay twelve. ``make check-reset-order``
runs the sweep alone with other clock phases (``aa1101f``).

====================================  =======================  ==================
Bench build at ``-O1``, four jobs     Before                   After
====================================  =======================  ==================
Largest C++ file                      24.8 MB                  3.95 MB
Whole bench build                     not ended after 45 min   176 s
Bench build inside sign-off           not ended after 60 min   9.0 min (lane)
All twelve runs                       7.5 s (without sweep)    17.1 s (top)
Run ``resets``, simulated time        29 us                    137 us
====================================  =======================  ==================

Two checks came with it, each written from *Hexastyle-STB specification*,
section Resets. ``patL_valid`` must be 0 from the fourth ``tx_clk`` edge of a
lane's ``tx_clk`` reset, since the read side discards every word in its
reset. The sweep also releases each ``tx_clk`` reset alone 2.25 to 3.75
``core_clk`` cycles before the first group of a flash at write pointer 31,
and that flash must arrive whole.

Survivors
---------

=================================================  =================  ==========================================
Survivor                                           ``fifo_clear``     Now
=================================================  =================  ==========================================
Lane 98, read pointer cleared while the            caught only by     caught by ``resets`` (``lane 3: old word
synchronized write pointer is not 0                ``make check-      ... sent after the tx_clk reset``)
                                                   reset-order``
Top 3, lane 2's clear request on the ``tx_clk``    survived           caught by ``resets`` (``traffic did not
notice alone                                                          drain``)
Top 16, lane 1's ``tx_clk`` reset synchronizer     survived           caught by ``txstop`` (``lane 1: patL_valid
first stage stuck at 1                                                is not 0 at edge 4 of its tx_clk reset``)
Lane 90, ``sending`` not cleared by a ``tx_clk``   open proof         proved equivalent (run ``h_lane90``)
reset
=================================================  =================  ==========================================

Lane 90 rested on ``fresh_head``, which PDR had left undecided after 1500 s.
It is now proved in six levels of invariants of the pattern FIFO and its
clear protocol, each proved with the levels below it assumed and each seen to
fail on a FIFO that breaks it (testbench notes, section Survivors). The lane
90 checks take about 12 minutes and joined the default target of
``tests/mutants/run.sh``, which ended ``MUTANTS PASS`` in 51 minutes. Two
levels are proved by PDR and not by induction, and every unit starts from
zeros with the tracker's step logic free.

The sign-off command counts a mutant as a survivor when its own proof does
not settle it, so its counts are lane 30 of 30 and 17 of 20 (survivors 90, 95
and 108) and top 29 of 30 and 18 of 20 (survivors 21, 91 and 94), each with
the project's proof. No mutant that was caught in ``fifo_clear`` survives.

Sign-off
--------

Both levels were run whole at eight threads with the testbench of
``ee0e74c``, the lane from 22:26 and the top after it, until 23:17 UTC on
2026-12-24::

    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Both ``record`` checks pass. The figures equal those of ``fifo_clear``
(lane setup +41.5 ps and FF hold +4.9 ps, top +32.6 ps and +7.3 ps, top power
73.5 mW), as the layouts are the same. Coverage is 100% of lines and branches
in the lane and 99.4% and 99.6% at the top. Gate simulation passed 24 of 24
items at each level. Every own script of ``make signoff`` passed on these
layouts afterwards (hold buffers 3.65% and 3.02%, SLVT 7.8% and 4.6%, flat
timing +27.4 ps setup at SS and +4.2 ps hold at FF, ``core_clk`` across the
hierarchy 285.6 to 380.0 ps, read to FIFO write 7 cycles, scan shift, the
four-state check, the reset sweep and the floorplan checks), each with its
bad input failing as it must.

Drc windows
-----------

The lane's whole run and seeds 11 to 16 covered all 55 of its windows, and
every draw passed (``runs/stb_lane_drc_windows.txt``).

The top's whole run and 36 seeds, up to three at a time at four threads,
covered all 450 windows (``runs/stb_top_drc_windows.txt``). The seeds were
chosen by the windows that each draws, read from its first window layouts
before the deck runs. Every draw found only M4.S.2 markers, 172 to 364 of
them, and every other item of the check passed. ``tests/drc/run.sh`` placed every marker of
the 37 draws between two shapes of one bank's abstract, on the pin's own
access wire and with no other routed metal within 40 nm, and found markers at
all 280 pin sites::

    drc banks: pin sites with markers over 37 runs: 280, of 280 sites in the abstracts
    drc banks: the stray_marker copy fails as it must: drc_windows: ... a M4.S.2 marker at 4.9778, 4.551 lies in 0 (column 0, row 0), which no window layout of the run covers
    45 passed, 37 failed

The 37 failures are the strict verdicts, which count the pins' own access
wires as faults and fail as before, so the script ends with exit 1. The
pending row of the rule names these draws.

A disk that filled at 23:19 stopped ten draws and the first run of seed 135
with ``No space left on device``. Their folders were deleted and the draws
were run again after the drc runs of earlier layouts were removed.

Other checks on these layouts
-----------------------------

``make handoff`` wrote the views of both levels, each corner of the top in a
session of its own, ``make handoff-check`` passed and caught its missing pin,
and ``make offsets`` rewrote the clock offset table (no offset scheduled,
the bank clock pins at 285.6 to 307.0 ps, the seeded 150 ps offset caught). ``make eq-crossings`` on the routed netlist stops where
it did on the earlier layout::

    crossings: the checker stopped at: u_totalizer.add_last$_DFF_P_:q has a reader that the golden lacks (the control rule is not met)
    crossings: stb_top with the scan inputs tied to 0 equivalent, register by register, with the control rule on

so the routed top stays unproved with the control rule on, as in run
``equivalence_crossings``.

Clean checkout
--------------

``make signoff`` ran from a clean checkout of ``c261063`` from 00:20 to 01:05
UTC on 2026-12-25, beside the root folder of the locked limits. It rebuilt
both levels from synthesis to GDS in about five minutes, and the final layouts
equal those signed off above byte for byte (lane ``final.def``
``01e7689ff66e637c``, top ``2fd6c9280e3f5c3b``). The sign-off runs and the own
scripts gave the same verdicts and figures::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS stb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and script passed

    real    45m19.367s

Its drc runs used the default seed only, as a whole run does. The other
windows were covered by the draws above on the same layout.
