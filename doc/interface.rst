Hexastyle-STB interface
=======================

You drive Hexastyle-STB through the ports and registers of ``stb_top``. Its
hardened lane ``stb_lane`` has ports of its own, which matter when the two
levels are timed apart. The function behind them is given in *Hexastyle-STB
specification*. Budgets count from the mean clock arrival at the port
registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see
10 fF.

Top ports
---------

=====================  =====  ============  ==============  ===================================
Port                   Dir    Clock         Edge            Budget (max, min)
=====================  =====  ============  ==============  ===================================
``core_clk``           in                   south center
``core_rst_n``         in     async         south           bounded as an asynchronous input
``rast_clk``           in                   south center
``rast_rst_n``         in     async         south           bounded as an asynchronous input
``ctl_clk``            in                   south
``ctl_rst_n``          in     async         south           bounded as an asynchronous input
``tx_clk[3:0]``        in                   north, bit *L*
                                            above lane *L*
``tx_rst_n[3:0]``      in     async         north, above    bounded as an asynchronous input
                                            lane *L*
``dose_data[255:0]``   in     rast_clk      south, slice    0.75 ns, 0.05 ns
                                            *L* under lane
                                            *L*
``dose_valid``         in     rast_clk      south center    0.75 ns, 0.05 ns
``dose_ready``         out    rast_clk      south center    0.75 ns, 0 ns
``flash_go``           in     core_clk      south center    0.5 ns, 0 ns
``flash_rdy``          out    core_clk      south center    0.5 ns, 0 ns
``flash_last``         out    core_clk      south center    0.5 ns, 0 ns
``flash_alarm``        out    core_clk      south center    0.5 ns, 0 ns
``reg_req``            in     ctl_clk       south           10 ns, 0 ns
``reg_we``             in     ctl_clk       south           10 ns, 0 ns
``reg_addr[7:0]``      in     ctl_clk       south           10 ns, 0 ns
``reg_wdata[31:0]``    in     ctl_clk       south           10 ns, 0 ns
``reg_ack``            out    ctl_clk       south           10 ns, 0 ns
``reg_rdata[31:0]``    out    ctl_clk       south           10 ns, 0 ns
``patL_data[127:0]``   out    tx_clk[L]     north above     0.45 ns, -0.05 ns
                                            lane *L*
``patL_valid``         out    tx_clk[L]     north above     0.45 ns, -0.05 ns
                                            lane *L*
``patL_first``         out    tx_clk[L]     north above     0.45 ns, -0.05 ns
                                            lane *L*
``scan_en``            in     static        south           4 ns each way in shift
``scan_in[15:0]``      in     each chain's  south           4 ns each way in shift
                              clock
``scan_out[15:0]``     out    each chain's  south           4 ns each way in shift
                              clock
=====================  =====  ============  ==============  ===================================

*L* runs from 0 to 3, so the pattern ports are ``pat0_data`` to ``pat3_first``.
The order of the pattern pins along the north edge is given in *Pattern pin
order*. Scan chain numbers are given in the specification, section Scan. In the
functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Dose stream
~~~~~~~~~~~

A transfer moves in a ``rast_clk`` cycle in which ``dose_valid`` and
``dose_ready`` are both 1. ``dose_valid`` may rise whether ``dose_ready`` is 1
or not, and ``dose_data`` must hold while ``dose_valid`` is 1 and
``dose_ready`` is 0. The 128 transfers of a flash follow each other in order,
and a new flash starts after the 128th. After a ``rast_clk`` reset the next
transfer is the first of a flash.

Flash handshake
~~~~~~~~~~~~~~~

==================================================  ===============================================
Case                                                Outcome
==================================================  ===============================================
``flash_go`` = 1 and ``flash_rdy`` = 1              one flash accepted in that cycle
``flash_go`` = 1 and ``flash_rdy`` = 0              no effect
``flash_go`` accepted while nothing plays           starts at once, see *Hexastyle-STB
                                                    specification*, section Flash sequencer
                                                    and handshake
``flash_go`` accepted while a flash plays           pending, played back to back after it
``flash_go`` held high for several cycles           one flash accepted each cycle that
                                                    ``flash_rdy`` is 1
``core_rst_n`` falls                                ``flash_rdy`` is 0 from the fourth
                                                    ``core_clk`` edge after the fall,
                                                    ``flash_last`` and ``flash_alarm`` from the
                                                    fifth, the first edge after the fall
                                                    counting as the first. A flash accepted
                                                    from the edge before the fall to the
                                                    third edge after it is lost without a
                                                    word. An earlier one is cut as the
                                                    pattern word row of Resets that meet a
                                                    transfer describes.
==================================================  ===============================================

``flash_last`` is a one-cycle pulse 8 cycles after the read of the flash's last
word. The serializer samples the last pattern word of that flash by the 12th
``tx_clk`` rising edge after the ``core_clk`` edge at which ``flash_last``
rises. A stop of ``tx_clk[L]`` that drops nothing delays every later word of
lane *L* by the length of the stop, until lane *L*'s pattern FIFO runs empty
between two flashes. ``flash_alarm`` is a one-cycle pulse, no later than
24 cycles after ``flash_last``, when that flash's column peak was above
``COLUMN_LIMIT`` or its profile sum differed from its totals.

Pattern ports
~~~~~~~~~~~~~

A word is sent in each ``tx_clk`` cycle with ``patL_valid`` = 1. Bit 16\ *b* +
*t* of ``patL_data`` is beam *b* of the group on tick *t*. ``patL_first`` is 1
on the first word (group 0) of a flash. The words of a flash follow in group
order. Within a flash a cycle with ``patL_valid`` = 0 can only come from a
stopped or reset ``tx_clk``. ``patL_data`` and ``patL_first`` are 0 while
``patL_valid`` is 0.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``ctl_clk``. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block performs the
access in the core domain and raises ``reg_ack`` with ``reg_rdata`` valid, you
lower ``reg_req``, and the block lowers ``reg_ack``. Hold the inputs until
``reg_ack`` is 1, and raise ``reg_req`` again only after ``reg_ack`` has
fallen. ``reg_rdata`` is 0 while ``reg_ack`` is 0 and after a write.

The port takes a request at the first ``ctl_clk`` edge that samples
``reg_req`` at 1, but at none before the third ``ctl_clk`` edge after the edge
at which ``reg_ack`` falls, or before the third edge after ``ctl_rst_n`` rises
(the first edge after the rise counts as the first). With the core out of
reset, ``reg_ack`` rises at the third ``ctl_clk`` edge after the one that takes
the request. That is 4 cycles after ``reg_req``, or 5 when ``reg_req`` rises in
the cycle after ``reg_ack`` falls or in the first cycle after ``ctl_rst_n``
rises, and 6 when ``reg_req`` is already 1 at the first edge after the rise.

Registers
---------

Addresses are register numbers. Reads of addresses not listed return 0, and
writes to them are ignored. Bits outside the listed fields read 0, and writes
to them are ignored. *K* is the number of candidate orders
(``ORDER_COUNT``, 6 in this build).

=========  ================  ======  ===========  =====================================================
Address    Name              Access  Reset        Fields
=========  ================  ======  ===========  =====================================================
0x00       ``ID``            R       0x53544264   [31:8] 0x535442, [7:4] *K*, [3:0] revision 4
0x01       ``MARGIN``        RW      0            [11:0] ceiling margin
0x02       ``COLUMN_LIMIT``  RW      0x2000       [13:0] column peak limit
0x03       ``STATUS``        R/W1C   0            [0] ``ORDER_REFUSED``, [1] ``COLUMN_ALARM``,
                                                  [2] ``SUM_ERROR``, [7:4] ``PATTERN_DROP`` of
                                                  lanes 0 to 3
0x04       ``PEAK``          R       0            [13:0] column peak of the last checked flash
0x05       ``FLASH_COUNT``   R       0            [31:0] flashes checked, wrapping
0x06       ``ALARM_COUNT``   R       0            [15:0] flashes with an alarm, wrapping
0x07       ``SLOTS``         R       0            [2s+1:2s] state of slot *s*: 0 free, 1 filling,
                                                  2 ready, 3 playing
0x08+k     ``ORDER``\ *k*    RW      see below    [7:0] order code of candidate *k*, for *k* < *K*
=========  ================  ======  ===========  =====================================================

An order code holds the plane of position *j* in bits [2\ *j*\ +1 : 2\ *j*].
The reset codes are 0xE4 (planes 0, 1, 2, 3), 0x1B (3, 2, 1, 0), 0x8D
(1, 3, 0, 2), 0x72 (2, 0, 3, 1), 0x63 (3, 0, 2, 1) and 0x78 (0, 2, 3, 1) for
*k* = 0 to 5.

Requests that meet
~~~~~~~~~~~~~~~~~~

=======================================================  ========================================================
Case                                                     Outcome
=======================================================  ========================================================
Write to ``ORDER``\ *k* or ``MARGIN`` performed at the   That flash uses the old value, and the next flash the
``core_clk`` edge at which a flash starts, the edge      new one. A write performed one edge earlier is used by
before it reads its word 0 (the edge that accepts it     the flash.
when nothing plays)
Write to ``ORDER``\ *k* or ``MARGIN`` while a flash      The register changes at once, the playing flash keeps
plays                                                    the values it took at its start.
Write of an order code that is not a permutation of      Refused. The entry keeps its value and
planes 0 to 3                                            ``ORDER_REFUSED`` is set.
A status bit set by the hardware in the cycle in         The bit is 1 afterwards. Setting wins.
which a write of 1 clears it
Two status events of one bit in one cycle                The bit is set once.
``PEAK``, ``FLASH_COUNT``, ``ALARM_COUNT`` read in the   The read returns the value before the update.
cycle of their update
A bank read and an intake write on one bank in one       The read goes first, the write waits in the bank's
cycle                                                    holding register. Nothing is visible at the ports.
Intake FIFO full                                         ``dose_ready`` = 0 until an entry is read.
Intake FIFO empty                                        Nothing is written. A playing flash is unaffected,
                                                         since its words are already in the banks.
Pattern FIFO full (by the synchronized read pointer)     The word is dropped, and so is every later word up to
                                                         the next first-of-flash word. ``PATTERN_DROP`` of the
                                                         lane is set.
Pattern FIFO empty during a flash                        ``patL_valid`` = 0 in that cycle.
Register access while the core is in reset               ``reg_ack`` rises only after the core reset has ended
                                                         and the access has been performed.
Write to ``ORDER``\ *k* while the lanes' trackers read   The trackers read the copy of the table taken at the
the table                                                flash start, so the order of the two does not
                                                         matter. A write never reaches the flash that plays.
=======================================================  ========================================================

An access is performed at the third ``core_clk`` edge after the ``ctl_clk``
edge that first samples ``reg_req`` at 1, when the crossing adds no delay, so
a testbench can place a flash start or a column check exactly on it. A read in
the cycle of a column check update returns the value before it, and a clear of
``COLUMN_ALARM`` in that cycle leaves the bit set.

Resets that meet a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset can meet a transfer between two clocks in any cycle. The outcome does
not depend on the cycle except where the table names the cycle that decides.
Each row is swept over every cycle of one transfer by the reset sweep test.
Edges are counted at the pins, as a simulation without delays sees them. On
the laid-out block the core's reset synchronizer samples 0.15 to 0.26 ns after
each ``core_clk`` edge at the pin (FF and SS, run ``register_reset_mend``), so
a fall in that time after an edge is taken by it, one edge earlier than counted, and an access near the boundary
of the register row can land on either side of it, performed once.

=======================================================  ========================================================
Case                                                     Outcome
=======================================================  ========================================================
``ctl_rst_n`` in any ``ctl_clk`` cycle of an access,     The reset reaches the port at the third ``ctl_clk``
from the first edge that sees ``reg_req``                edge after ``ctl_rst_n`` falls, the first edge after
                                                         the fall counting as the first, and lowers ``reg_ack``
                                                         there. ``reg_ack`` can still rise at the first or
                                                         second edge, and the fourth edge and every later one
                                                         of the reset sample it at 0. The core side finishes
                                                         the access, so a write lands, unless a core reset
                                                         has held it back until the third edge. Such an
                                                         access is abandoned. The next access is served as
                                                         section Register port gives.
``core_rst_n`` in any ``core_clk`` cycle of an access    The access is performed once. When ``core_rst_n``
                                                         falls after the first ``core_clk`` edge that follows
                                                         the ``ctl_clk`` edge sampling ``reg_req`` at 1, it is
                                                         performed and the reset then clears the register.
                                                         Otherwise it is performed after the reset ends and
                                                         the written value stays.
``rast_rst_n`` in any ``rast_clk`` cycle around          The flash stays and plays if transfer 127 was accepted
transfer 127 of a flash                                  before ``dose_ready`` fell, and is lost otherwise. The
                                                         next flash plays whole.
``core_rst_n`` in any ``core_clk`` cycle around          The flash is lost, even when its last transfer was
transfer 127 of a flash                                  taken. The next flash plays whole when its first
                                                         transfer is accepted after ``core_rst_n`` falls. On
                                                         silicon this needs a lead of up to 0.68 ns. The
                                                         reset may take 0.8 ns from its pin to its first
                                                         synchronizer stage, the next flash's first write
                                                         pointer step reaches its own stage from 147 ps after
                                                         the ``rast_clk`` edge at the pin, and ``core_clk``
                                                         reaches the two stages up to 24 ps apart (FF, run
                                                         ``register_reset_mend``). As laid out the reset takes
                                                         at most 35 ps, and any lead above 0 keeps the flash.
``core_rst_n`` in any ``core_clk`` cycle of a pattern    Every group written to the pattern FIFO before the
word's crossing                                          reset is sent, and no group written from the sixth
                                                         ``core_clk`` edge after ``core_rst_n`` falls on, the
                                                         first edge after the fall counting as the first. The
                                                         next flash is sent whole.
``tx_rst_n[i]`` in any ``tx_clk`` cycle around the       Lane *i* sends a first part of the flash, possibly
first word of a flash                                    none of it, and the next flash whole. The other lanes
                                                         send both whole. ``PATTERN_DROP`` of lane *i* is set.
All resets together                                      Every FIFO is empty after the release, whatever the
                                                         intake pointers held before it. The core domain leaves
                                                         the reset at the third ``core_clk`` edge after
                                                         ``core_rst_n`` rises. ``dose_ready`` is 1 after the
                                                         second ``rast_clk`` edge that follows and after the
                                                         third ``rast_clk`` edge after ``rast_rst_n`` rises,
                                                         whichever is later.
One reset starting a few cycles after another ends       The FIFO between the two domains keeps its two
                                                         pointers in agreement. No old word or entry is sent
                                                         after the second reset, and the next flash is sent
                                                         whole.
=======================================================  ========================================================

Lane ports
----------

All lane inputs except ``tx_clk`` and ``tx_rst_n`` are in the ``core_clk``
domain, and ``pat_*`` are in the ``tx_clk`` domain. The budgets between the
levels follow from the specification, section Clock trees and latency budget,
and are derived in *Timing constraints*, section Budgets between the levels. A
lane port register captures top data up to 100 ps after the top's sinks.

========================  =====  =========  ================================================================
Port                      Dir    Clock      Meaning
========================  =====  =========  ================================================================
``core_clk``              in                lane core clock, south edge center
``core_rst_n``            in     core_clk   reset, already synchronized at the top, registered again here
``tx_clk``                in                serializer clock, north edge
``tx_rst_n``              in     async      raw serializer reset, synchronized in the lane
``pb_word[63:0]``         in     core_clk   plane word, valid with ``pb_valid``
``pb_valid``              in     core_clk   one-cycle pulse for each word, every second cycle while a
                                            flash plays
``pb_first``              in     core_clk   word 0 of a flash, with ``pb_valid``
``pb_ceiling[11:0]``      in     core_clk   ceiling *C* of the flash, valid with ``pb_first``
``cfg_orders[8K-1:0]``    in     core_clk   order codes, entry *k* in bits [8k+7:8k], valid with
                                            ``pb_first`` and held for the whole flash
``prof_tick[191:0]``      out    core_clk   final profile, tick *t* in bits [12t+11:12t], held until the
                                            next ``prof_valid``
``prof_valid``            out    core_clk   one-cycle pulse when ``prof_tick`` has a new profile
``lane_status``           out    core_clk   one-cycle pulse for each dropped pattern word
``pat_data[127:0]``       out    tx_clk     pattern word
``pat_valid``             out    tx_clk     a word is sent this cycle
``pat_first``             out    tx_clk     first word of a flash
``scan_en``               in     static     scan shift enable, also the clock gates' test enable
``scan_in[2:0]``          in     per chain  chains 0 and 1 on ``core_clk``, chain 2 on ``tx_clk``
``scan_out[2:0]``         out    per chain  as ``scan_in``
========================  =====  =========  ================================================================

The top presents word *w* of a flash on ``pb_word`` at edge 1 of its pipeline
(the capture register) and the lane registers it at edge 2. ``prof_valid`` of
all four lanes rises in the same cycle.
