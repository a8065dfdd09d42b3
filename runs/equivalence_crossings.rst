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
Routed top (``final.v``)       not run                      refused, scan inputs read
                                                            first stages and join data
                                                            pins, see below
=============================  ===========================  ==============================

Routed netlist
--------------

The routed top of the closing build (``build/stb_top/final.v``, digest
``376aa83cd8e9``) was proved with the tools of commit ``8362212``. The run
took 10 s::

    make eq-crossings CROSSINGS_NETLIST=build/stb_top/final.v CROSSINGS_DIR=build/h_eq/routed

::

    crossings: the netlist of this synthesis is byte for byte build/synth/stb_top/stb_top.v
    crossings: the layout of build/stb_top/final.v read build/synth/stb_top/stb_top.v with digest 27ee8d6d3eb9
    crossings: all 3378 registers and clock gates keep their names in the routed netlist
    crossings: proof paired 3378 registers, compared 557 outputs and 1136 box pins
    crossings: stb_top not proved (exit 2)
    crossings: tied 3354 scan inputs to 0 in /var/cache/stb/build/h_eq/routed/function.v
    crossings: stb_top with the scan inputs tied to 0 equivalent, register by register, with the control rule on
    crossings: BUFx5_ASAP7_75t_R rebuffer2436 now INVx1_ASAP7_75t_R, on the request synchronizer input
    crossings: the changed gate is found unequal, as it must be
    crossings: \u_register_port.u_request_sync.stage1$_DFF_P_ takes its data through an AO22 with reg_req
    crossings: the added pulse is refused by the control rule, as it must be
    crossings: build/stb_top/final.v is not proved with the control rule on

The routed top is therefore not proved with the control rule on, and the
target fails. No register or output is unmatched. All 3,378 registers and
clock gates pair by name, and the 557 outputs and 1,136 pins of the lanes and
banks are common to both sides, but the equivalence check stops at the rule
before it compares them. The copy with every scan input tied to 0 passes with the same
counts, so the clock tree, hold buffers, resized cells and the tie cell keep
the function and the plain clocks. Every hazard lies in the scan wiring.

The first hazard is ``\u_totalizer.add_last$_DFF_P_`` (``SDFHx1``,
``core_clk``). Its data comes from ``\u_intake_fifo.first_bits[0]`` to
``[3]`` (``rast_clk``), which makes it the first ``core_clk`` stage of the
intake FIFO's read path, so the rule takes it as a first stage, whose output
may have no reader that the RTL lacks. In the
synthesized top its output ``_03351_`` is read only through ``_19159_`` by
``\u_totalizer.merge_last$_DFF_P_``. In the routed top the scan chain also
takes ``_03351_`` into the ``SI`` pin of ``\u_totalizer.merge_first$_DFF_P_``.
The scan stitch keeps the 14 synchronizer first stages apart, but not the
other first stages of the crossings.

Copies of the routed netlist with some scan inputs tied to 0 were then proved
by hand in ``build/h_eq/`` with the same job, to find what else the rule
refuses.

=========================================================  ===================
Scan inputs left as stitched                               Result
=========================================================  ===================
All (the routed top)                                       ``add_last`` has a
                                                           new reader
All but the readers of ``add_last`` and ``add_first``      pulse on the data
                                                           of
                                                           ``column_first``
Only ``u_register_port.u_request_sync.stage2``             pulse on its data
Only ``u_register_port.u_request_sync.stage1``             pulse on its data
Only ``u_column_check.column_first``, with its ``SE``      pulse on its data
tied straight to 0
Only ``u_column_check.column[0]``                          equivalent
All but 1,772 flops (``scan_classes``)                     equivalent
=========================================================  ===================

Two kinds of scan wiring are refused. In the first, a register that takes
another clock's data drives the ``SI`` pin of a flop that the RTL does not
have it drive. This holds for 708 such registers, most of them in
``u_plane_writer``, ``u_register_port.read_data``, ``reg_rdata`` and
``u_register_file``. In the second, an ``SI`` wire joins a flop whose data
in the RTL comes straight from one register or input, where no pulse can
arise. This holds for 1,070 flops, among them the 1,024 entry bits of the
intake FIFO, both stages of all 14 synchronizers, ``lane_reset_n``, and
``column_first`` and ``column_last``. The rule refuses this even with
``SE`` tied straight to 0, and even for a synchronizer's second stage that
follows its own first stage. Tying the scan inputs of those 1,772 flops
(both kinds, 6 in common) and leaving the other 1,582 as stitched passes.
Not every one of the 1,772 was tried alone.

The bad copies were made from the copy with the scan inputs tied to 0,
because the routed top itself does not pass. The gate copy turns
``rebuffer2436``, the buffer that the router put after the inverter
``_13323_``, into an inverter. It ends as not equivalent, first at
``u_register_port.access_address[0]``, because the buffer also feeds the load
logic of the access fields. The pulse copy is refused by the control rule at
``u_register_port.u_request_sync.stage1``. The routed path's own checks were
run once on bad inputs in ``build/h_eq/bad/``, and each refused it:

========================================  ====================================
Bad input                                 Result
========================================  ====================================
The stage record names another digest     the layout read ... with digest
                                          ``00ee8d6d3eb9``, not
                                          ``27ee8d6d3eb9``
No stage record beside the netlist        no stage record ... names
                                          ``build/synth/stb_top/stb_top.v``
One register renamed                      1 registers lost and 1 added by the
                                          layout
A netlist with no scan input (the         has no scan input to tie
copy that ties them)
========================================  ====================================

The synthesized top was proved again with the same tools in 7 s
(``build/h_eq/synthesized``) and passed as before, both bad copies refused.

An earlier routed top, stitched before the scan chains paired the
synchronizer stages, stopped at the first stage of
``u_register_port.u_acknowledge_sync``.

=============================================  =============  ================
Routed top                                     Earlier        Closing build
=============================================  =============  ================
Synchronizer first stages with a new reader    11 of 14       0 of 14
First hazard                                   reader of      reader of
                                               acknowledge    ``add_last``
                                               stage 1
With the scan inputs tied to 0                 not run        equivalent
=============================================  =============  ================

A proof of the routed top with the rule on needs a scan stitch that leaves
both kinds out of the chains, or an equivalence check that lets off a scan
input whose enable is held at 0. The layout was not changed here.

What is not covered
-------------------

- The routed netlist as laid out, for the reasons above. The synthesized top
  passes, and the routed top passes only with its scan inputs tied to 0, so
  its scan wiring goes unjudged by the rule.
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
