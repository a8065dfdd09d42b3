Pending flash and flash_rdy
===========================

Run ``pending_flash_edge`` holds the bench to the edge from which a pending
flash no longer keeps ``flash_rdy`` at 0, which *Hexastyle-STB
specification*, section Flash sequencer and handshake, now gives. The design
did not change.

Rule
----

A flash accepted while another plays is pending and starts at the edge after
the last read of the flash that plays. The sequencer prepares ``flash_rdy``
at the edge of that last read, so ``flash_rdy`` is 0 at every edge up to and
including it and can be 1 at the edge at which the pending flash starts. A
flash accepted there is pending behind it and plays 256 cycles later.

Bench
-----

The bench counts a flash's start from its first read, one edge after the
start. Its check that ``flash_rdy`` is 0 while a flash waits allowed 1 up to
two edges before that first read, one edge more than the rule; commit
``3a2dae9`` allows it only from the edge before. The same commit removes an
exemption for flashes accepted within four cycles of the predicted end of the
flash before: their ``flash_rdy`` was not checked and their ``flash_last``
was allowed two cycles either way. Every flash is now held to the exact
cycle.

Of the twelve sign-off runs only ``random`` with seed 2 accepts a flash at the
edge at which a pending flash starts, once. Two of its flashes fell in the
old exemption; no other run had one.

Seen to fail:

- A sequencer that prepares ``flash_rdy`` one edge early fails ``workload``,
  ``resets`` and ``review`` with the new check first, for example
  ``ERROR flash_rdy is 1 while flash 5 waits to start`` in ``workload``.
  With the old bound ``workload`` and ``resets`` failed only later, on the
  pattern words of the flash accepted at that edge.
- A sequencer whose ``flash_last`` comes one cycle late fails all ten
  flashes of ``random`` with seed 2, including the two of the old exemption.

Figures
-------

On the layouts of run ``register_reset_mend`` (top ``final.def``
``a772f8044c03``), with the bench of ``3a2dae9``:

=====================================================  =========================
Check                                                  Result
=====================================================  =========================
``signoff run signoff/stb_top.toml --only bench``      PASS, 21 of 21 items
``signoff run signoff/stb_top.toml --only gatesim``    PASS, 24 of 24 items
=====================================================  =========================

The gate simulations ran the synthesized and the final netlist of the top,
each from the four start states that the sign-off command uses. The mutant
counts with the new bench come from the CI run of the landing commit, as the
README says.
