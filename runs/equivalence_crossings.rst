Equivalence with the control rule on
====================================

The top's equivalence proof (``make eq-top``) names all seven clocks and, for
that reason, runs with the control rule off. Glitches and crossings go
unjudged there, including the request and acknowledge synchronizers between
``ctl_clk`` (register port) and ``core_clk`` (register file) and the reset
notices of the reset control. A netlist in which the first request stage takes
its data through logic that can pulse passes that proof.

``make eq-crossings`` closes the gap. It synthesizes the top again with the
project's synthesis script and settings, unchanged, into
``build/equivalence/crossings/synth``, and also writes a reference of the RTL
whose flip-flops carry the netlist's names. It stops unless the new netlist is
byte for byte the synthesized top that the layout reads
(``build/synth/stb_top/stb_top.v``, digest ``27ee8d6d3eb9``, the digest that
the top floorplan stage recorded). It then proves that netlist with every
register paired by name, the control rule on and all seven clocks named, and
proves two bad copies, which must be refused. The design tools notes (section
"Crossing proof") give the settings.

Run
---

The run used the tools of commit ``b1216d1`` and took 8 s::

    make eq-crossings

::

    crossings: the netlist of this synthesis is byte for byte build/synth/stb_top/stb_top.v
    crossings: stb_top equivalent, register by register, with the control rule on
    crossings: INVxp33_ASAP7_75t_R _13323_ now BUFx2_ASAP7_75t_R, on the request synchronizer input
    crossings: the changed gate is found unequal, as it must be
    crossings: \u_register_port.u_request_sync.stage1$_DFF_P_ takes its data through an AO22 with reg_req
    crossings: the added pulse is refused by the control rule, as it must be

The proof paired 3,378 registers and clock-gate latches, and compared 557
outputs and 1,136 pins of the lanes and banks. The results are in
``build/equivalence/crossings/`` (``proof``, ``mutant_gate``,
``mutant_pulse``).

Bad inputs
----------

Both copies change only the path into the first stage of
``u_register_port.u_request_sync``. The gate copy turns the inverter that
drives it into a buffer. The pulse copy builds the same value as
``(d & reg_req) | (d & !reg_req)``, which can pulse on each edge of
``reg_req``. The table compares the settings of the top proof, run by hand on
the same copies (``build/equivalence/crossings/top_settings``), with the new
proof.

=============================  ===========================  ==============================
Input                          Top proof settings           Crossing proof
=============================  ===========================  ==============================
Synthesized top                equivalent                   equivalent
Gate copy                      not equivalent               not equivalent
Pulse copy                     equivalent                   refused, pulse at the first
                                                            request stage
Routed top (``final.v``)       not run                      refused, see below
=============================  ===========================  ==============================

Routed netlist
--------------

The routed top was run through the same proof with
``make eq-crossings CROSSINGS_NETLIST=build/stb_top/final.v
CROSSINGS_DIR=build/equivalence/crossings/routed``. It ends without a proof,
which counts as a failure. The control rule finds that the first stage of
``u_register_port.u_acknowledge_sync`` has a reader that the RTL lacks: the
scan input of ``u_register_port.access_write_data[7]``. The scan chains were
stitched at placement, and 11 of the 14 synchronizer first stages of the top
drive a scan input. Three of those drive only the scan input of their own
second stage (``u_reset_control.u_core_sync``, ``u_reset_control.u_rast_notice``
and bit 1 of ``u_intake_fifo.u_read_sync``). The others are bits 0 and 2 of
``u_intake_fifo.u_read_sync``, bits 0 to 2 of ``u_intake_fifo.u_write_sync``,
``u_register_port.u_acknowledge_sync``, ``u_register_port.u_request_sync`` and
``u_reset_control.u_core_notice``. The proof stops at the first of them. With
``scan_en`` at 0 these readers do not change the function, but the routed
netlist is not proved with the rule on until the chains leave out the first
stages. The layout was not changed here.

What is not covered
-------------------

- The routed netlist, for the reason above. Only the synthesized top, which
  the layout reads, passes.
- The function against an independent reference. The reference of named
  registers trusts the synthesis's own record for bits that have no flip-flop,
  so the top proof stays the proof of function.
- Crossing sign-off. The proof judges clock paths and pulses on register data
  pins, synchronizer first stages included, and readers of those stages. It
  does not judge metastability, the delay bounds of the crossings, the
  four-phase protocol, or that the access fields stay still while the core
  side reads them. Those rest on the crossing constraints, the sign-off timing
  and the testbenches.
- The inside of the lanes and the banks, which are compared at their pins, so
  the lanes' ``tx_clk`` crossings are still unjudged.
- One clock for each run. The equivalence check refuses a unit with two clocks
  when only one is named, which was seen on the register port synthesized
  alone (``build/equivalence/crossings/unit_one_clock``). All clocks are named
  in one run instead, and each paired register is compared with its own clock.
- ``scan_en`` is held at 0 and ``scan_out`` is left out.
