Handshake edges in the bench
============================

Run ``handshake_edges`` holds the bench to two edges that the documents give
and that it checked loosely or not at all: the edge from which a pending
flash no longer keeps ``flash_rdy`` at 0 (*Hexastyle-STB specification*,
section Flash sequencer and handshake) and the edge at which ``reg_ack``
rises (*Hexastyle-STB interface*, section Register port; review row DR-62).
The design did not change.

Pending flash
-------------

A flash accepted while another plays is pending and starts at the edge after
the last read of the flash that plays. The sequencer prepares ``flash_rdy``
at the edge of that last read, so ``flash_rdy`` is 0 at every edge up to and
including it and can be 1 at the edge at which the pending flash starts. A
flash accepted there is pending behind it and plays 256 cycles later.

The bench counts a flash's start from its first read, one edge after the
start. Its check that ``flash_rdy`` is 0 while a flash waits allowed 1 up to
two edges before that first read, one edge more than the rule; commit
``3a2dae9`` allows it only from the edge before. The same commit removes an
exemption for flashes accepted within four cycles of the predicted end of the
flash before: their ``flash_rdy`` was not checked and their ``flash_last``
was allowed two cycles either way. Every flash is now held to the exact
cycle. Of the twelve sign-off runs only ``random`` with seed 2 accepts a
flash at the edge at which a pending flash starts, once. Two of its flashes
fell in the old exemption; no other run had one.

Seen to fail:

- A sequencer that prepares ``flash_rdy`` one edge early fails ``workload``,
  ``resets`` and ``review`` with the new check first, for example
  ``ERROR flash_rdy is 1 while flash 5 waits to start`` in ``workload``.
  With the old bound ``workload`` and ``resets`` failed only later, on the
  pattern words of the flash accepted at that edge.
- A sequencer whose ``flash_last`` comes one cycle late fails all ten
  flashes of ``random`` with seed 2, including the two of the old exemption.

Register access
---------------

The port takes a request at the first ``ctl_clk`` edge that samples
``reg_req`` at 1, but not before the third edge after ``reg_ack`` fell or
after ``ctl_rst_n`` rose, and raises ``reg_ack`` at the third edge after the
one that takes it. The bench only noted the longest access. Commit
``b0d611e`` holds every access of its register task that starts with the
core and ``ctl_clk`` out of reset, and that no reset meets, to that edge.

==============================  ================  ===============================
Run                             Accesses checked  Held back by a ``ctl_clk`` reset
==============================  ================  ===============================
``workload``                    43                0
``random``, seeds 1, 2 and 4    47 each           0
``resets``                      152               3
``resets_all``, seeds 3 and 5   167 each          65 each
``review``                      138               0
``cases``                       175               0
``txstop``                      37                0
``flashlast``                   43                0
``headroom``                    258               0
==============================  ================  ===============================

Each access held back was raised in the first cycle after ``ctl_rst_n``
rose, the case of 5 cycles. No run has ``reg_req`` already at 1 at the first
edge after the rise (6 cycles), and none raises it in the cycle after
``reg_ack`` falls, since the task waits for an edge first.

Seen to fail: a port that holds a request back for one edge more after
``ctl_rst_n`` rises fails ``resets`` with 4 errors and ``resets_all`` with
seed 3 with 79, the first at the first access after the power-up reset::

    ERROR register access to 00: reg_ack sampled at ctl_clk edge 6 after reg_req rose, expected edge 5

With the bench before the change that port passed ``resets`` and failed
``resets_all`` only in the overlap sweep of ``reset_next``.

Figures
-------

On the layouts of run ``register_reset_mend`` (top ``final.def``
``a772f8044c03``), with the bench of ``b0d611e``:

=============================================================  =========================
Check                                                          Result
=============================================================  =========================
``signoff run signoff/stb_top.toml --only bench,mutants``      PASS, bench 21 of 21 items,
                                                               mutants 2 of 2
``signoff run signoff/stb_top.toml --only gatesim``            PASS, 24 of 24 items
``make check-reset-order``                                     passed
=============================================================  =========================

The gate simulations ran the synthesized and the final netlist of the top,
each from the four start states that the sign-off command uses. The mutant
draw gives the same figures as before, 29 of 30 and 17 of 20 (96.7% and
85.0%), with the same survivors 21, 91, 94 and 103. The tighter checks caught
no mutant that the bench had missed.
