Timing constraints
==================

Each level has one constraint file per mode, ``func`` and ``shift``, and one
file of clock crossings that both modes read. The files are in ps and fF, the
units of the ASAP7 libraries.

============  ======================  =======================  ===========================
Level         Functional mode         Scan shift mode          Crossings, read by both
============  ======================  =======================  ===========================
``stb_lane``  ``stb_lane.func.sdc``   ``stb_lane.shift.sdc``   ``stb_lane.crossings.sdc``
``stb_top``   ``stb_top.func.sdc``    ``stb_top.shift.sdc``    ``stb_top.crossings.sdc``
============  ======================  =======================  ===========================

All of them are in ``constraints/``. A mode file creates the clocks, sets
uncertainty and derates, holds ``scan_en`` by case analysis, drives and loads
the ports, sets the port budgets and finally reads the crossings file from its
own folder. Synthesis and the layout read the functional file, and sign-off
reads both modes.

Clocks
------

Every clock is created on its port, under the same name in both modes. In the
shift mode every clock port carries a 10 ns scan clock.

============  ==============  =========  =======  ================  ==========
Clock         Port            func (ps)  Level    Setup unc. (ps)   Hold (ps)
============  ==============  =========  =======  ================  ==========
``core_clk``  ``core_clk``    1,000      both     30                10
``tx_clk``    ``tx_clk``      1,000      lane     30                10
``tx_clkL``   ``tx_clk[L]``   1,000      top      30                10
``rast_clk``  ``rast_clk``    1,600      top      48                10
``ctl_clk``   ``ctl_clk``     20,000     top      600               10
============  ==============  =========  =======  ================  ==========

Setup uncertainty is 3% of the period, which makes it 300 ps for every clock
in the shift mode. On-chip variation is a derate of 0.95 early and 1.05 late
on cells and nets. The ``fakeram_256x64`` banks have only a typical timing
view, so the top derates their cells by 0.90 and 1.10 instead.

Modes
-----

In the functional mode ``scan_en`` is held at 0 by case analysis, which keeps
the scan muxes and the test enables of the clock gates out of the functional
paths. In the shift mode it is held at 1, so every chain shifts and every
clock gate is open. The crossings keep their functional bounds in both modes,
since the wires do not change with the clock.

Note that the flow times shift paths only when it reads the shift file. Hold
repair of the chains therefore needs that file beside the functional one.

Ports
-----

Port budgets count from the mean clock arrival at the port registers. Every
mode file sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) and calls ``at_mean_arrival`` once per clock before
it sets any delay. Before the clock tree exists, ``at_mean_arrival`` gives the
bare clock. Afterwards it adds the register nearest the mean as the reference
pin. Every input is driven by ``BUFx2_ASAP7_75t_R``, clock ports
included, and every output sees 10 fF.

Top ports
~~~~~~~~~

The top budgets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - func max, min (ps)
     - shift max, min (ps)
   * - ``dose_data``, ``dose_valid`` (in)
     - rast_clk
     - 750, 50
     - 4,000, 0
   * - ``dose_ready`` (out)
     - rast_clk
     - 750, 0
     - 4,000, 0
   * - ``flash_go`` (in), ``flash_rdy``, ``flash_last``, ``flash_alarm`` (out)
     - core_clk
     - 500, 0
     - 4,000, 0
   * - ``reg_*`` (in and out)
     - ctl_clk
     - 10,000, 0
     - 4,000, 0
   * - ``patL_*`` (out)
     - tx_clkL
     - 450, -50
     - 4,000, 0
   * - ``scan_en`` (in)
     - core_clk
     - 500, 0
     - 4,000, 0
   * - ``scan_in[c]``, ``scan_out[c]``
     - chain clock
     - 500, 0
     - 4,000, 0
   * - ``core_rst_n``, ``rast_rst_n``, ``ctl_rst_n``, ``tx_rst_n[L]`` (in)
     - none
     - bounded as crossings
     - bounded as crossings

The top's chains 0 and 1 run on ``core_clk``, chain 2 on ``rast_clk`` and
chain 3 on ``ctl_clk``. Chain *c* of lane *L* is on bit 4 + 3\ *L* + *c*. A
lane's chains 0 and 1 run on ``core_clk`` and its chain 2 on that lane's
``tx_clkL``.

Budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is timed alone with budgets that stand for the top around it. They
follow from the clock latency window of the specification (section Clock
trees and latency budget). Top sinks see ``core_clk`` at 290 to 340 ps, and
lane registers at 330 to 390 ps, so the lane's mean register arrival is about
360 ps. All figures below are at the slow corner.

**Lane inputs** (``pb_word``, ``pb_valid``, ``pb_first``, ``pb_ceiling``,
``cfg_orders``, ``core_rst_n``, ``scan_en``, ``scan_in[1:0]``). Registers in
the top's strip beside the banks launch them at edge 1. These are the capture
register beside each bank, the flash sequencer and the reset control. A top
sink switches about 10 ps before the lane's earliest register at SS, and no
credit is taken for that. Its clock-to-output is about 70 ps, and
``cfg_orders`` travels up to 220 um from the sequencer at the south center to
lanes 0 and 3, which takes up to 380 ps with repeaters. The top's share is
therefore 450 ps, and the lane keeps 1,000 - 30 - 450 = 520 ps from its pin
to the input register. The earliest top sink switches 70 ps before the lane
mean, and at least 25 ps of clock-to-output and wire follow, so the minimum
input delay is -50 ps. The lane repairs hold on its input ports against that
figure, and those buffers count in the lane's hold budget.

**Lane outputs to the top** (``prof_tick``, ``prof_valid``, ``lane_status``,
``scan_out[1:0]``). The column check adds the four profiles in the cycle after
``prof_valid``, and the register file takes ``lane_status`` directly. A top
sink can switch up to 70 ps before the lane mean, which the lane's outputs
lose. The wire from lanes 0 and 3 to the column check takes about 150 ps,
the four-operand sum about 390 ps and the setup about 35 ps. The output delay
is therefore 70 + 575 = 645 ps, kept at 650 ps, and the lane keeps 320 ps
from its register clock to the pin. The minimum output delay is -20 ps,
counted from the lane's mean register arrival, as every budget of the lane
is. The specification's window (top sinks 290 to 340 ps, lane flops 330 to
390 ps) lets the latest top sink switch up to 10 ps after the lane's earliest
register, and some 40 ps after it with the hold derates. The lane therefore
holds each of these outputs 20 ps past its mean arrival by its own repair
(review findings DR-24 and DR-32). With the bound, sign-off reads 31.9 ps of
hold slack at FF on the worst of them (``prof_tick[162]``, run
``restitch_adopted``). The
top's repair against the lane's fast view and the flat timing check cover the
same paths from the other side.

**Pattern outputs** (``pat_data``, ``pat_valid``, ``pat_first``,
``scan_out[2]``). The top's pins have 450 ps and -50 ps against ``tx_clkL``.
At the top the lane is a hardened block, so its registers are no sinks of the
top's tree and the top budget counts from the clock port. The path from that
port holds the top's ``tx_clk`` entry (up to 50 ps across the north strip),
the lane's own ``tx_clk`` tree (up to 150 ps for about 160 registers along its
north edge), the lane's register and output path, and the top's output buffer
(up to 50 ps). The lane's output delay is therefore 450 + 50 + 150 + 50 =
700 ps, which leaves 270 ps from its mean ``tx_clk`` register arrival to the
pin. The minimum is -50 ps with no credit for any of these, so at the fast
corner a pattern output must not change at the lane pin earlier than 60 ps
after the lane's mean ``tx_clk`` arrival.

**tx reset.** ``tx_rst_n`` is asynchronous and bounded at 800 ps from the top
port to the first synchronizer stage. The top takes 150 ps to the lane pin,
directly below the port, and the lane takes 650 ps to its two synchronizers.
At the top the lane is a hardened block, so the top's 150 ps check ends on
the setup arc of the lane's view, which is the lane's own path to the first
stage less the lane's clock latency there (review finding DR-27). The lane
therefore drives that path, some 80 um long, from a ``BUFx6f`` port buffer,
which keeps the arc at 55.3 ps. With a ``BUFx2`` it was 110.9 ps, and 128.1 ps
on a lane whose reset net took M3, where the top missed by 2.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Lane ports
     - Clock
     - func max (ps)
     - func min (ps)
     - shift max, min (ps)
   * - inputs from the top
     - core_clk
     - 450
     - -50
     - 4,000, -50
   * - ``scan_in[2]``
     - tx_clk
     - 450
     - -50
     - 4,000, -50
   * - outputs to the top
     - core_clk
     - 650
     - -20
     - 4,000, -20
   * - pattern outputs, ``scan_out[2]``
     - tx_clk
     - 700
     - -50
     - 4,000, -50
   * - ``tx_rst_n``
     - none
     - 650 to stage 1
     - no hold check
     - as func

The lane's shift budgets keep the functional minimum, since hold does not
depend on the period.

Exceptions
----------

Every pair of clocks is asynchronous. No clock groups, no full false paths
and no blanket exceptions are used. Instead every crossing and every
asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on the same paths, so each still has a timed bound.
The exceptions name the first stage of each ``stb_sync`` or ``stb_reset_sync``
instance, or the crossing registers, by their flat names in the netlist (such
as ``u_intake_fifo.u_write_sync.stage1[0]``). Patterns end in ``*`` so that
they cover every bit of a register and the suffix that synthesis adds.

.. list-table::
   :header-rows: 1
   :widths: 52 8 40

   * - Top crossing
     - Bound (ps)
     - Reason
   * - ``core_rst_n``, ``rast_rst_n``, ``ctl_rst_n`` to the first stage of ``u_reset_control.u_core_sync``, ``u_rast_sync`` and ``u_ctl_sync``
     - 800
     - Asynchronous resets into their synchronizers
   * - ``tx_rst_n[L]`` to the lane pin ``u_laneL/tx_rst_n``
     - 150
     - Asynchronous, the top's share of the 800 ps bound
   * - Reset notices ``u_reset_control.u_core_notice`` (core to rast) and ``u_ctl_notice`` (ctl to core), intake clear notice ``u_intake_fifo.u_clear_sync`` (rast to core)
     - 800
     - Levels through two-flop synchronizers. The clear notice stands two ``rast_clk`` cycles before and after the write pointer clears
   * - Intake write pointer ``u_intake_fifo.u_write_sync`` (rast to core) and read pointer ``u_read_sync`` (core to rast)
     - 150
     - The intake keeps up with the dose stream only with crossings this short (specification, section Throughput and latency), and the write pointer's 0 after a clear stands at the first stages for longer than a ``core_clk`` period (Design review, DR-63)
   * - Intake entries and first-of-flash bits, read on core_clk
     - 800
     - Written a whole pointer crossing before the core can select them
   * - Register request ``u_register_port.u_request_sync`` (ctl to core) and acknowledge ``u_acknowledge_sync`` (core to ctl)
     - 800
     - Levels through two-flop synchronizers
   * - Access fields read on core_clk, read data taken on ctl_clk
     - 800
     - Held stable around the handshake that selects them

.. list-table::
   :header-rows: 1
   :widths: 52 8 40

   * - Lane crossing
     - Bound (ps)
     - Reason
   * - ``tx_rst_n`` to the first stage of ``u_tx_reset_sync`` and ``u_tx_notice_sync``
     - 650
     - Asynchronous, the lane's share of the 800 ps bound
   * - Pattern FIFO clear notice ``u_pattern_fifo.u_clear_sync`` (core to tx)
     - 800
     - Level through a two-flop synchronizer. It stands two ``core_clk`` cycles before and after the write pointer clears
   * - Pattern FIFO write pointer ``u_pattern_fifo.u_write_sync`` (core to tx) and read pointer ``u_read_sync`` (tx to core)
     - 800
     - Gray pointers, one period less the launch skew
   * - Pattern FIFO words, read on tx_clk
     - 800
     - Written a whole pointer crossing before the read side can select them

The only case analysis is the one on ``scan_en``. The bounds hold in both
modes.

Timing views
------------

The lane's timing views must be written from constraints without the driving
cells, because the driving cell of the clock port would otherwise enter every
arc. Set the environment variable ``SDC_DRIVING_CELLS`` to 0 for the run
that writes the views, and every mode file leaves out its
``set_driving_cell`` line. Any other value, or no variable, keeps the drivers.

Known limits
------------

- A static timer other than the sign-off's lists the first synchronizer stage
  of each raw reset as an unconstrained endpoint, because its path starts at a
  port without an input delay. The path is timed in the ``path delay`` group
  by its ``set_max_delay``.
- With ``scan_en`` at 1 the clock gates' test enable holds them open, and the
  open-source timer then passes no clock edge through them. Their registers
  are untimed there in the shift mode and are timed only at sign-off.
- Synthesis of the top sees the lane as a black box and guesses its port
  timing, unless you name the lane's slow view in ``LANE_VIEW`` on the make
  command line. Under the guesses the column sum behind ``prof_tick`` comes
  out slower than the 575 ps that the top has for it.
