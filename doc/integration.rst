Integrating Hexastyle-STB
=========================

Hexastyle-STB is a hard block of 448.000 x 91.260 um in ASAP7 that takes the
rasterizer's dose stream on its south edge and sends four pattern streams to
the serializer bank on its north edge, at 1.0 GHz. You place it as one cell,
``stb_top``. The four lanes (``u_lane0`` to ``u_lane3``, each a hardened
``stb_lane``) and the eight ``fakeram_256x64`` banks are already inside it,
merged into its GDS, so you instantiate nothing else.

The function, ports and registers are given in the specification and the
interface description. This guide covers what you need to place, power,
clock and time the block on the chip.

Every figure below names the run that gave it. The layouts are the final
layouts of the leaf stitch build, made by the flow at commit ``b2a2527``, with
the following SHA-256 digests. ``make signoff`` first made them at commit
``3298a1e``, and the flow at ``b2a2527`` rebuilt them unchanged.

=====  ========================  ========================
Level  ``final.def``             ``final.odb``
=====  ========================  ========================
Top    ``763f5591d3bf...``       ``e681fc92ae23...``
Lane   ``decba11188e6...``       ``5b9a66e7e19e...``
=====  ========================  ========================

The whole sign-off runs of these layouts, with the project's own checks
that follow them in ``make signoff``, are the run ``restitch_adopted``. The
views and pins come from ``make handoff`` on the same layouts (handoff of the
leaf stitch build).

The clock figures (sections Latency at the pins and Skew window) come from
the later layouts of run ``register_reset_mend`` (top ``final.def``
``a772f8044c03...``, lane ``01e7689ff66e...``) and from ``make handoff`` on
them, except the skews of the port registers, which are from the layouts of
run ``top_clock_window``. The view check found the same 904 port bits and the
same outline of 448.0 x 91.26 um. The other figures of this guide were not
measured again on those layouts.

Instantiating the block
-----------------------

Instantiate ``stb_top`` from its netlist or from its Liberty and LEF views,
which ``make handoff`` writes (section Views and corners). The block has 904
signal port bits and the two supplies ``VDD`` and ``VSS`` (view check of
the handoff of the leaf stitch build). Its netlist holds the lanes and banks as
instances, so a flat run of your own reads the lane's netlist and SPEF
for each of the four copies as well.

Outline and pins
----------------

==================  ========================================================
Item                Value
==================  ========================================================
Outline             448.000 x 91.260 um (4.9:1), origin at the lower left
Orientation         R0 only, because the north pin order follows the
                    serializers from west to east
Signal pins         M5, 0.024 x 0.084 um, on the north and south edges
Supply pins         M9 straps over the whole height (section Power)
Lanes inside        at x = 6.912, 116.928, 226.944 and 336.960 um,
                    y = 45.696 um, each 104 x 42 um
Banks inside        along the south edge, y = 0.576 um, two under each lane
==================  ========================================================

The 528 north pins are the pattern ports, ``tx_clk[3:0]`` and
``tx_rst_n[3:0]``. The 376 south pins are the dose stream, the flash
handshake, the register port, the other clocks and resets, and the scan
ports. The counts and positions come from the top's abstract written by the
handoff of the leaf stitch build.

=====================================  ==============================  ====================
South pins                             From west to east (um)          Clock
=====================================  ==============================  ====================
``ctl_clk``, ``ctl_rst_n``, ``reg_*``  3.3 to 116.8                    ``ctl_clk``
``dose_data[255:0]``                   35.2 to 410.8, slice *L* under  ``rast_clk``
                                       lane *L*
``core_clk``, ``rast_clk``, their      221.0 to 221.9                  ``core_clk``,
resets, ``dose_valid``,                                                ``rast_clk``
``dose_ready``, ``flash_*``
``scan_en``, ``scan_in``,              9.3 to 353.3                    each chain's clock
``scan_out``
=====================================  ==============================  ====================

North pin order
~~~~~~~~~~~~~~~

Above lane *L* stand 132 pins in the order of the lane's own north edge
(Pattern pin order, section North edge of the lane), with ``pat_data`` read
as ``patL_data``, ``tx_clk`` as ``tx_clk[L]`` and ``tx_rst_n`` as
``tx_rst_n[L]``. Each beam's 16 ticks are adjacent and in tick order, so
your serializer's shift register for a beam can sit over its own pins.

===========  =================================  =========================
Position     Pins above lane *L*                Content
===========  =================================  =========================
0 to 63      ``patL_data[0]`` to ``[63]``       beams 0 to 3, ticks 0 to 15
64           ``patL_first``                     first word of a flash
65           ``patL_valid``                     a word is sent
66           ``tx_clk[L]``                      serializer clock
67           ``tx_rst_n[L]``                    serializer reset
68 to 131    ``patL_data[64]`` to ``[127]``     beams 4 to 7, ticks 0 to 15
===========  =================================  =========================

The pitch is 0.768 um (16 M5 tracks), and a pin that would land on a supply
strap moves by a few tracks without changing the order, so 22 of the 131
gaps above each lane differ from the pitch. Above lane 0 the pin centers
run from 8.220 um (``pat0_data[0]``) to 108.828 um (``pat0_data[127]``),
with ``tx_clk[0]`` at 58.908 um. Each further lane adds 110.016 um, up to
438.876 um for ``pat3_data[127]`` (top abstract from the handoff of the
leaf stitch build). The floorplan check, which CI runs on the placed top, fails
unless every lane's north pins stand in this order from west to east.

Clocks
------

Every clock enters on its own port. All pairs are asynchronous, and the
block bounds its own crossings, so you add no exception between them.

=============  ========  ===================  ====================================
Clock          Period    Port                 Reaches
=============  ========  ===================  ====================================
``core_clk``   1.0 ns    south, 221.9 um      top logic, banks and all lanes
``rast_clk``   1.6 ns    south, 221.7 um      intake write side
``ctl_clk``    20 ns     south, 4.9 um        register port
``tx_clk[L]``  1.0 ns    north, above lane L  read side of lane *L*'s pattern FIFO
=============  ========  ===================  ====================================

Latency at the pins
~~~~~~~~~~~~~~~~~~~

The block's clock trees are built and closed. You balance your own clock
tree against the insertion delay inside the block, which the Liberty views
give as clock tree paths. The figures below are at the lowest input slew,
rising edge, without derate, from the views of the handoff of run
``register_reset_mend``, in ps. ``core_clk`` also clocks the banks, whose timing view is
typical only, so its figures are estimates.

==========================  ==============  ==============  ==============
Clock pin                   SS              TT              FF
==========================  ==============  ==============  ==============
``core_clk`` (estimate)     252.1 to 346.9  182.5 to 277.0  139.2 to 240.8
``rast_clk``                179.7 to 217.6  135.9 to 163.7  111.9 to 136.6
``ctl_clk``                 71.3 to 77.3    56.1 to 60.6    48.1 to 51.8
``tx_clk[L]``               65.7 to 128.1   51.1 to 105.5   42.5 to 94.2
==========================  ==============  ==============  ==============

At SS the whole sign-off run of the top gives mean clock arrivals at the
port registers of 287.6 ps for ``core_clk``, 214.1 ps for ``rast_clk`` and
89.5 ps for ``ctl_clk`` (run ``register_reset_mend``). The endpoint groups, from
the banks to the reset synchronizers, are listed with their arrivals at SS
with the late derate in Clock offsets. No offset is scheduled in either
level.

Skew window
~~~~~~~~~~~

Every ``core_clk`` sink of the block, the lanes' registers included, must
arrive inside one 100 ps window at SS with the late derate, planned at 290
to 390 ps, with no scheduled offset (specification, section Clock trees and
latency budget). The clock targets script measured 292.2 to 379.0 ps on the
final layouts with the lanes linked in, a spread of 86.8 ps inside the
100 ps target (run ``register_reset_mend``). The top's sinks reach 314.0 ps
against their 350 ps cap, ``rast_clk`` 243.9 ps and ``ctl_clk`` 96.9 ps.
The lanes' registers reach 379.0 ps against their 595 ps cap. No lane pin
driver is padded, so the window rests on the trunk's own delay to the lane
pins and keeps 13.2 ps to its limit.

==================================  =========  =======  =======================
Skew at SS                          Measured   Limit    Run
==================================  =========  =======  =======================
``core_clk``, top sinks             21.8 ps    80 ps    ``register_reset_mend``
``core_clk``, lane registers        57.5 ps    80 ps    ``register_reset_mend``
``rast_clk``                        28.6 ps    80 ps    ``register_reset_mend``
``ctl_clk``                         2.8 ps     80 ps    ``register_reset_mend``
``tx_clk[L]``                       60.9 ps    80 ps    ``register_reset_mend``
Top port registers, ``core_clk``    19.9 ps    50 ps    ``top_clock_window``
Top port registers, ``rast_clk``    8.7 ps     80 ps    ``top_clock_window``
Lane port registers, ``tx_clk``     42.0 ps    50 ps    ``top_clock_window``
==================================  =========  =======  =======================

The port budgets count from the block's mean register arrival, about
290 ps after its ``core_clk`` pin at SS (287.6 ps at the port registers,
run ``register_reset_mend``). Clock your own flash handshake registers about
that late, or take the difference from your side of the budget. Each
``tx_clk[L]`` comes from its serializer with no relation to ``core_clk``.

Resets
------

Every domain has an active-low reset port that is asynchronous to its clock.
The block synchronizes each one internally with two flops and resets every
register synchronously, so its clock must run while the reset is held.

===============  ==============================  =======================================
Reset            Minimum length                  Effect of this reset alone
===============  ==============================  =======================================
``rast_rst_n``   8 ``rast_clk`` cycles           ``dose_ready`` is 0 and the transfer
                                                 counter clears, so the next transfer is
                                                 the first of a flash
``core_rst_n``   32 ``core_clk`` cycles          slots, sequencer, totalizer, registers
                                                 and lane pipelines reset, ``dose_ready``
                                                 and ``flash_rdy`` are 0
``tx_rst_n[L]``  32 ``tx_clk[L]`` cycles, with   lane *L*'s read side discards its words,
                 ``tx_clk[L]`` running           the other lanes go on
``ctl_rst_n``    8 ``ctl_clk`` cycles            ``reg_ack`` is 0, a pending access is
                                                 abandoned after the core side has
                                                 finished it
===============  ==============================  =======================================

At power-up, and whenever you apply the resets together, hold all of them
low together for at least 8 ``ctl_clk`` cycles (160 ns) with every clock
running. That clears every FIFO pointer. No register has an asynchronous
reset, so the outputs are unknown until the reset synchronizer of their
domain has acted. Each reset input is bounded inside the block as an
asynchronous crossing (800 ps from the port to the first synchronizer
stage), so you need no timing on it beyond its minimum length.

Port budgets
------------

The budgets are the block's share of each port path, counted from the mean
clock arrival at the block's port registers. Inputs are assumed driven by
``BUFx2_ASAP7_75t_R`` and outputs loaded with 10 fF. Your side must launch
inputs early enough, and capture outputs late enough, to fit in the rest of
the period.

==========================================  ===========  ==================  ==================
Ports                                       Clock        func max, min (ps)  shift max, min (ps)
==========================================  ===========  ==================  ==================
``dose_data``, ``dose_valid`` (in)          rast_clk     750, 50             4,000, 0
``dose_ready`` (out)                        rast_clk     750, 0              4,000, 0
``flash_go`` (in), ``flash_rdy``,           core_clk     500, 0              4,000, 0
``flash_last``, ``flash_alarm`` (out)
``reg_*`` (in and out)                      ctl_clk      10,000, 0           4,000, 0
``patL_*`` (out)                            tx_clkL      450, -50            4,000, 0
``scan_en`` (in)                            core_clk     500, 0              4,000, 0
``scan_in[c]``, ``scan_out[c]``             chain clock  500, 0              4,000, 0
resets (in)                                 none         as crossings        as crossings
==========================================  ===========  ==================  ==================

The handoff writes each mode's constraints as the block was closed, with
every budget resolved against a named reference register (section Views and
corners). The whole sign-off runs give these worst slacks in the functional
mode (run ``restitch_adopted``).

=====================  ============================  ============================
Slack                  Top                           Lane
=====================  ============================  ============================
Setup at SS            +31.4 ps, intake read         +36.7 ps, ``pb_first`` to
                       pointer to its ``rast_clk``   the input stage
                       synchronizer
Output setup at SS     +65.2 ps, ``scan_out[6]``     +6.2 ps, ``pat_data[32]``
Hold at FF             +7.2 ps, ``reg_wdata[1]``     +6.9 ps, pattern FIFO scan
                                                     input
=====================  ============================  ============================

Each ``tx_rst_n[L]`` is bounded at 150 ps from its port to the pin of its
lane, and the worst of the four keeps +59.8 ps at SS (``tx_rst_n[1]``, run
``restitch_adopted``). This check ends on the setup arc of the lane's view,
which covers the lane's own path of some 80 um to its reset synchronizers.
The lane drives that path from a ``BUFx6f`` port buffer to keep the arc
short, so that the routing of the reset net inside the lane does not decide
the top's margin.

In the shift mode the top's worst hold is +5.0 ps at FF, from ``dose_data``
into an intake entry. Timed flat, with the lanes' netlists and wires linked
in, the block has +30.7 ps of setup at SS and +7.1 ps of hold at FF (run
``restitch_adopted``). Paths through the banks use their typical view
with a 10% derate, so those slacks are estimates.

Inside the block, each lane holds its ``core_clk`` outputs to the top
(``prof_tick``, ``prof_valid``, ``lane_status`` and the scan outputs of its
two ``core_clk`` chains) at least 20 ps past its mean register arrival, in
both modes, through a minimum output delay of -20 ps. The derated clock
window lets the top's latest sinks switch after the lane's earliest
registers, so the lane covers this hold with its own repair. At FF the
closest of these outputs, ``prof_tick[162]``, has +31.9 ps of hold slack
(run ``restitch_adopted``).

Hold was repaired at SS and FF with 3 ps beyond the constraints' 10 ps
uncertainty. In the lane's ECO the flow first takes the spare hold buffers
off the scan inputs of the core chains, down to 10 ps of hold, and then
repairs hold again. The hold buffers take 2.87% of the top's standard-cell
area (958 buffers) and 4.61% of the lane's (1,495), under the
specification's 8% (run ``restitch_adopted``).

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
each inside one clock domain, so no lockup latch is needed. Chain *c* of
lane *L* is chain 4 + 3\ *L* + *c*. Some chains invert, because the kit's scan
flip-flop has only an inverted output. The lengths below come from the scan
trace of the final layouts in the scan shift simulation of run
``restitch_adopted``, which shifted every chain of both levels without a
fault.

==============  ================  ==========  =========
Chains          Clock             Flops each  Polarity
==============  ================  ==========  =========
0               ``core_clk``      1,120       true
1               ``core_clk``      1,121       inverted
2               ``rast_clk``      1,052       true
3               ``ctl_clk``       61          inverted
4 + 3L, 5 + 3L  ``core_clk``      1,732       true
6 + 3L          ``tx_clk[L]``     155         inverted
==============  ================  ==========  =========

After the clock trees are built, the flow stitches every chain again by
clock leaf, so that the flops of one leaf follow each other and few hops
between leaves need hold buffers. Each chain keeps its ports, and the leaf
groups of its old first and last flops stay next to its input and its
output. The order of the flops in a chain therefore differs from the
synthesized netlist, so take it from the final netlist of the handoff.

In the shift mode you hold ``scan_en`` at 1 and run every clock port at
10 ns or slower. Every chain then shifts and every clock gate is open through
its test enable. In the functional mode ``scan_en`` must be 0 and
``scan_in`` is ignored. ``scan_en`` is static and is timed against
``core_clk`` with the budget above.

Power
-----

The block carries its own grid. Standard-cell rows have M1 and M2
followpins, M7 straps land on the lanes' M6 supply pins, and an M8 and M9
mesh spans the whole outline. Its supply pins are the M9 straps, 1.6 um
wide over the whole height. The ``VDD`` straps stand at x = 10.24 + 15\ *k*
um and the ``VSS`` straps at 2.74 + 15\ *k* um, 30 of each (top abstract
from the handoff of the leaf stitch build).

Feed the block from a micro-bump array at a 30 um pitch in three rows,
centered at y = 15.63, 45.63 and 75.63 um, the lowest over the bank strip.
The pads alternate ``VDD`` and ``VSS`` in a checkerboard, each 12 um pad
centered between a ``VSS`` and a ``VDD`` strap. The first row starts with a
``VDD`` pad at x = 7.29 um, and each row holds 15 pads. The sign-off's
static drop check fed the grid at five points on each pad's own strap, 225
in all.

The static drop budget is 3% of the supply for each rail, shared as 2.5%
for the top and 0.5% inside a lane. You keep the chip's grid from your bumps
to these pads within what is left of your own budget.

============  ===========  ===========================  =====================
Rail          Share        Measured                     Run
============  ===========  ===========================  =====================
Top VDD       2.5%         2.08% (14.6 mV), estimate    ``restitch_adopted``
Top VSS       2.5%         2.22% (15.5 mV), estimate    ``restitch_adopted``
Lane VDD      0.5%         0.44% (3.05 mV)              ``restitch_adopted``
Lane VSS      0.5%         0.44% (3.11 mV)              ``restitch_adopted``
============  ===========  ===========================  =====================

The worst drop of the top lies at a bank. The two levels add to 2.51% on VDD
and 2.66% on VSS, against the 3% of each rail. The banks have a typical timing view only and no
power view, so their power is what that view states plus the 4 mW for every
bank that the limits add. The top's figures are therefore estimates.

The same run gives 73.5 mW for the block at TT on the workload (estimate).
Of this, 54.7 mW is in the banks (22.7 mW from their view and 32 mW from the
limits), 12.9 mW in the four lanes at the 3.21 mW of the lane's own run, and
6.0 mW in the top's own cells. The bank current is counted twice, so the
top's drop is pessimistic (run ``ir_levels``).

Routing layers and keep-outs
----------------------------

Inside the block, signals use M1 to M7 at the top and M1 to M5 in the
lanes, and M8 and M9 carry the supply. The abstract blocks every layer from
M1 to M9 over the whole outline, so you route nothing over the block. Reach
the signal pins on M5 from outside the north and south edges, and the
supply straps from the bumps above. The east and west edges have no pins.

Views and corners
-----------------

``make handoff`` builds the views from the final layouts into
``build/handoff/stb_top/`` and ``build/handoff/stb_lane/``, and
``make handoff-check`` opens each of them and holds its pins and arcs to the
netlist. Each folder has a README with its files, where they came from and
their clock tree paths. On the leaf stitch build the check passed every
view of both levels.

==========================  ===============================================
File                        Content
==========================  ===============================================
``stb_top.gds``             layout merged with the lanes and the banks
``stb_top.lef``             abstract, pins on M5, supplies on M9
``stb_top_SS.lib``,         timing model at each corner, each written in a
``_TT.lib``, ``_FF.lib``    router run that loaded that corner alone
``stb_top.v``               final netlist
``stb_top.spef``            extracted wires of the final layout
``stb_top.func.sdc``,       the constraints of each mode as the block was
``stb_top.shift.sdc``       closed, budgets resolved
==========================  ===============================================

The timing models were written from the functional constraints without
their driving cells, and without derates, so that you apply your own
driver and on-chip variation. The banks keep the part of their 10% derate
beyond the chip's 5%. The models leave out path exceptions with
``-through`` or ``-to``, so they can be tighter than the block. The kit's
extraction rules have one process corner, so the one SPEF serves SS, TT and
FF, as it does at sign-off.

Known misses
------------

The block is not signed off. The whole sign-off run of the lane passes, and
that of the top is open on one item only, the first below (run
``restitch_adopted``). Both items stand in the sign-off's list of open items.

=================================  ===================================================
Item                               Figure and run
=================================  ===================================================
M4 spacing at the banks' pin       332 markers of the 40 nm rule in 90 of 450
edges                              windows of the whole run, and 164 to 374 in
                                   each of 40 draws, the whole run and 39 seeds,
                                   which check all 450 windows (run
                                   ``restitch_adopted``). Every marker lies
                                   between an M4 supply bar and a pin of one bank's
                                   own abstract, which the sign-off draws as metal,
                                   since the bank has no layout. Apart from each
                                   pin's own access wire, no routed metal of the
                                   top lies within 40 nm of a marker. The row is
                                   listed as a fault of the tool.
Top utilization at the start       31.0% against the planned 52%, since the banks
                                   stand in their drawn orientation (run
                                   ``restitch_adopted``). The floorplan check
                                   prints it as open.
=================================  ===================================================

Note that neither item changes what you receive. Gate simulation passes on
the synthesized and the final netlist, and equivalence ties the final
netlist to the synthesized netlist and the RTL (run ``restitch_adopted``).
