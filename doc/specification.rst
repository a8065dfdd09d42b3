Hexastyle-STB specification
===========================

Hexastyle-STB is the shot-time balancer of a multi-beam mask writer's beam data
processor. One chip balances 8,192 beams in four lanes of 2,048 beams. Each
beam's 4-bit dose is played as four bitplanes of 1, 2, 4 and 8 ticks inside a
16-tick flash, and each lane picks, for every group of eight beams, the order in
which the four planes are placed. The pick keeps the running per-tick load of
the lane under a ceiling, so the column current stays flat.

The block is built in ASAP7 at 1.0 GHz. The top level ``stb_top`` holds the
intake, the plane buffer of eight ``fakeram_256x64`` banks, the totalizer, the
flash sequencer, the column check and the register file. Four copies of the
hardened lane partition ``stb_lane`` (``u_lane0`` to ``u_lane3``) do the
picking and expansion. Ports and registers are given in *Hexastyle-STB
interface*.

Function
--------

Dose stream
~~~~~~~~~~~

A flash is 8,192 beams and arrives as 128 transfers of 256 bits on
``dose_data``. Transfer *t* (0 to 127) carries beams 16\ *t* to 16\ *t*\ +15 of
every lane. Lane *L* takes bits [64\ *L*\ +63 : 64\ *L*], and beam *j* (0 to 15)
of that slice is in bits [4\ *j*\ +3 : 4\ *j*]. Beam number *n* inside a lane is
therefore 16\ *t* + *j*. A transfer is accepted in a ``rast_clk`` cycle in
which ``dose_valid`` and ``dose_ready`` are both 1.

The rasterizer-side transfer counter counts accepted transfers modulo 128 and
is cleared only by the ``rast_clk`` reset. A transfer accepted while the
counter is 0 is the first of a flash.

Intake FIFO
~~~~~~~~~~~

The intake FIFO holds four entries of 257 bits (the transfer and its
first-of-flash bit) and crosses from ``rast_clk`` to ``core_clk`` with 3-bit
Gray pointers and two-flop synchronizers. ``dose_ready`` is 1 when the FIFO is
not full by the synchronized read pointer, the ``rast_clk`` domain is out of
reset, and the synchronized notice of a ``core_clk`` reset is clear. The core
reads an entry in the cycle in which the synchronized write pointer shows it,
provided that the plane writer can take it.

Plane words and banks
~~~~~~~~~~~~~~~~~~~~~

Each lane slice becomes one plane word of 64 bits. Bit 16\ *p* + *j* of the
word is dose bit *p* of beam *j*, so bits [15:0] hold plane 0 (1 tick) and bits
[63:48] plane 3 (8 ticks). Word *w* of a flash is transfer *w* and holds groups
2\ *w* (beams *j* = 0 to 7) and 2\ *w*\ +1 (beams *j* = 8 to 15).

Each lane owns two banks. Word *w* of the flash in slot *s* is stored in bank
*w* mod 2 of its lane at address {*s*\ [1:0], *w*\ [6:1]}. Four slots hold four
flashes per lane.

Slots
~~~~~

The four slots are used in turn, 0 to 3, for filling and for playing. A core
reset starts both turns again at slot 0. Each slot is free, filling, ready or
playing.

- A free slot becomes filling when the first entry of a flash is taken for it.
- A filling slot becomes ready when its 128th word is written and its totals
  are stored.
- A ready slot becomes playing when its flash starts.
- A playing slot becomes free after the read of its last word.

An intake entry is handled as follows.

==============  ============  ================================================
First-of-flash  Slot filling  Handling of the entry
==============  ============  ================================================
set             no            It starts the next slot in turn, which must be
                              free. If that slot is not free, the entry waits.
set             yes           The partial flash is discarded, and the entry
                              restarts the same slot at word 0.
clear           yes           It is the next word of the filling slot.
clear           no            It is discarded.
==============  ============  ================================================

The last rule makes the core discard entries after its own reset until the
next first-of-flash entry, so flash framing survives a core reset.

Totalizer
~~~~~~~~~

Each lane has a carry-save accumulator, as described in the reference
document "Carry-save adder", section "Technical details". For every word of a
filling flash it adds the sixteen doses of the slice into a pair of 15-bit sum
and carry vectors. After the 128th word the pair is resolved once by a
carry-propagate adder into the lane total *S* (0 to 30,720). The sum of the
four lane totals and each lane's ceil(*S*/15) (0 to 2,048) are stored with the
slot. The division takes one quotient bit a cycle, so a slot becomes ready
21 cycles after its last word is taken. A discarded partial flash
clears the accumulator.

When its flash starts, each lane takes the ceiling

    *C* = min(ceil(*S*/15) + ``MARGIN``, 4,095)

Flash sequencer and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flash_rdy`` is 1 when a slot is ready, no start is pending, and the core is
out of reset. A flash is accepted in each ``core_clk`` cycle in which
``flash_go`` and ``flash_rdy`` are both 1. ``flash_go`` while ``flash_rdy`` is
0 has no effect. When nothing plays, a flash starts at the ``core_clk`` edge
that accepts it. Otherwise it is pending and starts at the edge after the last
read of the flash that plays, so that flashes play back to back, 256 cycles
apart. A pending flash holds ``flash_rdy`` at 0 at every edge up to and
including that of the last read, so ``flash_rdy`` can be 1 at the edge at which
the pending flash starts, and a flash accepted there is pending behind it. A
flash that starts at edge *r* reads word *w* of all four lanes at edge
*r* + 1 + 2\ *w*, from bank *w* mod 2. It takes the order table, the margin
and the lane ceilings at its start and holds them for the whole flash. A write
that meets the start is described in *Hexastyle-STB interface*, section
Requests that meet. Reads have priority over writes. A write that meets a read
on its bank waits in a one-word holding register of that bank and is written
in the next free cycle.

``flash_last`` is a one-cycle pulse 8 cycles after the read of word 127, which
is one cycle after the last group of the flash has been written into every
lane's pattern FIFO (edge 8 in the pipeline table). When the last pattern word
leaves is given in *Hexastyle-STB interface*, section Flash handshake.

Population counts and candidate loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a group of eight beams, *c*\ :sub:`p` is the number of beams whose dose bit
*p* is 1 (0 to 8).

An order is a sequence of the four planes. The plane in position *j* occupies
2\ :sup:`plane` ticks starting right after the planes before it, so the four
planes fill ticks 0 to 14. Tick 15 is always off. An order's code holds the
plane of position *j* in bits [2\ *j*\ +1 : 2\ *j*]. For candidate *k* of the
order table, plane(*k*, *t*) is the plane on tick *t*, and the candidate's load
is

    lambda\ :sub:`k`\ [*t*] = *c*\ :sub:`plane(k,t)` for *t* = 0 to 14, and 0 for
    tick 15.

The table has *K* entries, where *K* is the sizing parameter
``ORDER_COUNT``. It was planned at 4, and any value from 3 to 6 is accepted.
The table resets to the codes given in *Hexastyle-STB interface*, section
Registers.

Load tracker
~~~~~~~~~~~~

The tracker keeps the headroom *H*\ [*t*] = *C* - *P*\ [*t*] of the flash, where
*P*\ [*t*] is the load already placed on tick *t*. *H* is a 13-bit signed value.
At group 0 of a flash *H*\ [*t*] = *C* for every tick.

Tick 7 is covered by plane 3 in every order, so its load is *c*\ :sub:`3` for
every candidate and cannot tell them apart. It is left out of the fit tests.
A tick on which a candidate places no load always fits. Candidate *k* fits at
offset *m* when, for every tick *t* other than 7,

    lambda\ :sub:`k`\ [*t*] = 0, or lambda\ :sub:`k`\ [*t*] <= *H*\ [*t*] + *m*.

The pick for group *g* (0 to 255) of the flash is

1. the first candidate in table order that fits at offset 0, else
2. the first candidate that fits at offset 8, else
3. candidate *g* mod *K*.

The headroom then becomes *H*\ [*t*] - lambda\ :sub:`pick`\ [*t*] on all 16
ticks. Each lane decides one group per cycle. The loop is held in registers
with a thermometer code of *H*, so the fit test, the pick and the update fit in
one cycle.

Expander
~~~~~~~~

The pattern of a group is 128 bits, 8 beams by 16 ticks. Bit 16\ *b* + *t* is 1
when beam *b* of the group (beam 16\ *w* + 8\ *h* + *b* of the lane for group
2\ *w* + *h*) has dose bit plane(pick, *t*) set. Bits for tick 15 are 0.

Pattern FIFO
~~~~~~~~~~~~

Each lane has a pattern FIFO of 16 entries of 129 bits (the pattern and a
first-of-flash bit, set on group 0). It crosses from ``core_clk`` to the lane's
``tx_clk`` with 5-bit Gray pointers.

On the write side (``core_clk``), one word is written each cycle while a
flash plays. When the FIFO is full by the synchronized read pointer, the word
is dropped, and the lane keeps dropping until the next first-of-flash word,
which is written if there is room. Every dropped word sets the lane's
pattern-drop status bit.

On the read side (``tx_clk``), a head word that is not first-of-flash is
discarded while no flash is being sent, and a first-of-flash head word starts
the flash once four words are present. While a flash is being sent, one word
leaves per cycle with ``patL_valid`` = 1, and ``patL_first`` marks the first
word. A first-of-flash word at the head ends the flash being sent, and the
next flash starts under the same four-word rule. A flash cut by a core reset
after fewer than four groups sends them when the next flash's words arrive,
ahead of that flash. A cycle with no word has ``patL_valid`` = 0.

A stop of up to 6 ``tx_clk`` cycles inside a flash drops nothing. While
``tx_clk`` is stopped, a lane holds 17 words, 16 in its FIFO and one on its
port.

Profile and column check
~~~~~~~~~~~~~~~~~~~~~~~~

After group 255 each lane gives its final profile *P*\ [*t*] = *C* - *H*\ [*t*]
(12 bits, 0 to 2,048) for the 16 ticks with a one-cycle ``prof_valid``, at edge
6 of word 127, two cycles before ``flash_last``. Tick 15 carries no load, so
its profile is always 0, and tick 7 can end above the ceiling because it is
left out of the fit tests.

The column check adds the four lanes' profiles per tick into *Q*\ [*t*] (14
bits), takes the peak max\ :sub:`t` *Q*\ [*t*], and sums *Q* over the ticks.
The flash raises an alarm when the peak is above ``COLUMN_LIMIT`` (status bit
``COLUMN_ALARM``) or when the sum differs from the sum of the four totals *S*
stored with the slot that played (status bit ``SUM_ERROR``). ``PEAK``,
``FLASH_COUNT`` and ``ALARM_COUNT`` are updated, and an alarm gives a one-cycle
``flash_alarm`` pulse no later than 24 cycles after ``flash_last``. The check
steps through the ticks one a cycle. The peak is compared once, after the last
tick, with ``COLUMN_LIMIT`` as it stands in that cycle.

Register file
~~~~~~~~~~~~~

The register port runs on ``ctl_clk`` with a four-phase request and
acknowledge. The registers live in the ``core_clk`` domain and are reached
through two-flop synchronizers on the request and on the acknowledge. A write
of an order code that is not a permutation of the four planes is refused,
keeps the old entry and sets ``ORDER_REFUSED``.

Throughput and latency
----------------------

Each lane decides one group per cycle, a flash every 256 cycles, which is 0.5
transfers per ns against the stream's 0.625. The intake sustains that only
with fast pointer crossings. A cycle model of the four-entry FIFO gives 0.625
transfers per ns at 0.10 ns a crossing, 0.56 at 0.15 ns, and 0.5 from 0.2 to
0.9 ns. Each Gray pointer register is therefore placed beside the first stage
of its synchronizer, and the constraints bound the intake pointer crossings at
0.15 ns.

Pipeline
~~~~~~~~

Edges count from the ``core_clk`` edge at which a bank samples a read address.

========  ==================================================
Edge      Stage
========  ==================================================
0         Bank samples the read address
1         Top capture register beside the lane's west bank
2         Lane input register (word, first, ceiling)
3         Population counts and candidate loads, even group
4         Tracker pick, even group (odd group counts)
5         Expander output register, even group (odd pick)
6         Pattern FIFO write, even group (odd expander)
7         Pattern FIFO write, odd group
8         ``flash_last`` for word 127
========  ==================================================

The bound from a bank read to the pattern FIFO write of the later group of the
word is 9 cycles. The design uses 7, which leaves two stages for repeaters on
the long top paths. The latency probe test measures it and an assertion in the
lane checks it.

Clocks
------

=============  ========  ================================  ===============================
Clock          Period    Source                            Reaches
=============  ========  ================================  ===============================
``core_clk``   1.0 ns    chip clock generator              top and all lanes
``rast_clk``   1.6 ns    rasterizer, asynchronous          intake write side
``tx_clk[i]``  1.0 ns    lane serializer, mesochronous     read side of lane *i*'s FIFO
``ctl_clk``    20 ns     machine controller, asynchronous  register port
=============  ========  ================================  ===============================

The SDC names the serializer clocks ``tx_clk0`` to ``tx_clk3``. Every pair of
clocks is treated as asynchronous. Gray pointer crossings and asynchronous
inputs are bounded by a maximum delay of 0.8 ns, which is the 1.0 ns period
less the launch skew, and the intake pointers by 0.15 ns.

The modes are ``func`` and ``shift``. In ``shift`` every clock port carries a
10 ns scan clock under its functional SDC name and ``scan_en`` is 1. Each scan
chain stays inside one clock domain, so no lockup latch is needed. Setup
uncertainty is 3% of each period, hold uncertainty 10 ps, and OCV 5%.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``stb_clock_gate``, test enable on
``scan_en``) sit on the intake FIFO entries, the bank holding registers and
the lane pipeline. Every gate enable in front of registers that have a reset
includes the domain's synchronized reset, so a synchronous reset always reaches
gated registers. The pattern FIFO entries have no reset and their gates open
only on a write, because a core reset alone must keep the words that are still
to be sent. Valid bits and FIFO pointers stay on free-running clocks. The
lane pipeline gate opens while a flash plays and stays open until the last
group is in the pattern FIFO and the profile is captured.

Resets
------

Every domain has an active-low reset port, asynchronous to its clock. The
scan flip-flops of ASAP7 have no asynchronous reset, so every register is
reset synchronously from a reset synchronizer (``stb_reset_sync``, two
flops). The
clock must run while its reset is held. The ``core_clk`` reset is synchronized
at the top and reaches the top's registers and the lanes through registers.
The sequencer's intake take, ``flash_rdy`` and the register port act on the
synchronizer's output, one edge earlier, so an input that crosses through a
two-flop synchronizer after ``core_rst_n`` falls is not taken before the reset
acts. A domain in reset tells the partner domains that act on it through
two-flop synchronizers. A partner acts on the notice only once the crossed
request or pointer that it must clear has fallen.

FIFO pointers are cleared only when both sides of the FIFO are in reset, and
the write side decides. It requests a clear while it sees its own reset
together with the synchronized notice of the read side's reset, and clears its
pointer two of its cycles later if it is still in its reset. A clear notice
stands from the request until two cycles after the last possible clear. The read
side takes the notice through a two-flop synchronizer. While the notice
stands, the read side presents no entry, and it clears its own pointer when the
synchronized write pointer reads zero. The read side never clears its pointer
on its own, so the two pointers agree in whatever order the resets start and
end, even when one reset ends a few cycles before the other starts, and an
entry written after the clear is kept. A reset of one side alone keeps the
write pointer and steps the read pointer only as reading does, so no Gray
pointer jumps while its reader runs.

===============  ===================================================  =========================
Reset            Effect of this reset alone                           Minimum length
===============  ===================================================  =========================
``rast_rst_n``   ``dose_ready`` is 0. The transfer counter clears,    8 ``rast_clk`` cycles
                 so the rasterizer restarts with the first transfer
                 of a flash. Entries already accepted are kept and
                 drained by the core. The next first-of-flash entry
                 discards the partial flash. Complete flashes stay.
``core_rst_n``   Every slot is free, the sequencer, totalizer,         32 ``core_clk`` cycles
                 column check, registers and lane pipelines reset.
                 ``dose_ready`` and ``flash_rdy`` are 0. The core
                 drains the intake FIFO and discards entries until
                 the next first-of-flash entry. Pattern words
                 already in the pattern FIFOs are still sent. A
                 pending register access completes after the reset
                 ends.
``tx_rst_n[i]``  Lane *i*'s read side discards every word in its      32 ``tx_clk`` cycles with
                 FIFO. The core side sees a synchronized copy of the  ``tx_clk[i]`` running
                 raw reset, so a stopped ``tx_clk`` cannot hide it,
                 and drops lane *i*'s words as for a full FIFO. The
                 other lanes go on.
``ctl_rst_n``    ``reg_ack`` is 0 and a pending access is abandoned   8 ``ctl_clk`` cycles
                 after the core side has finished it.
===============  ===================================================  =========================

At power-up, and whenever the resets are applied together, all of them must be
held low together for at least 8 ``ctl_clk`` cycles (160 ns), with every clock
running. That covers the longest single minimum and the notices between the
domains, so every FIFO pointer is cleared. No register has an asynchronous
reset, so outputs are unknown at power-up until the reset synchronizer of
their domain has acted.

Size
----

The number of candidate orders *K* moves the size most. The first synthesis
of the lane gave 15,533 cells with *K* = 4 and 16,267 with *K* = 6, so *K* is
set to 6, the nearest to the planned 24,000 cells per lane. The planned size is
corrected to the measured figures (run record ``synth_first``).

=========  ==============  =================
Level      Planned first   Corrected plan
=========  ==============  =================
Lane       24,000 cells    16,500 cells
Top        16,000 cells    11,000 cells
Chip       112,000 cells   77,000 cells
=========  ==============  =================

The lane is register-heavy (3,619 registers, most of them the pattern FIFO),
and the tracker's parallel candidate updates grow by only about 370 cells for
each candidate, which is why no *K* in the accepted range reaches 24,000.

Floorplan
---------

The outline is long and narrow, between the serializer bank to the north and
the rasterizer to the south. Lane footprints are sized at 58% utilization from
the synthesized cell area. Top utilization counts standard cells, taps and
SRAMs over the die less the four lane footprints. The outline becomes a limit at
RTL freeze.

The banks keep their drawn orientation. Turned so that their M4 pins face
north, the pins can only be reached through a via whose M4 landing is wider
than the 24 nm pin, and M4 runs only along the pin row. A detailed route of the
bank nets on that floorplan gave 2,429 violations, and the same nets in the
drawn orientation gave none (run record ``stb_top_sram_access``). A bank is
then 42 um tall, so the south strip is 42 um and the lanes are made wide and
short to keep the outline near 5:1. The sizes follow from four equations: lane
width times height equal to the lane footprint, die width from four lanes,
three channels and two margins, die height from the strip, a 3 um band, the
lane and the 3 um north strip, and a width five times the height. With 7 um
side margins they give lanes of about 105 x 41.5 um. The lane keeps 104 x 42 um,
which fits the row grid, and the die is built around it.

=========================  ===========================================================
Item                       Size
=========================  ===========================================================
Die                        448.0 x 91.3 um (4.9:1), 7 um margins east and west
Lane footprint             about 104 x 42 um (58% of the 16,458 cells that the
                           final lane synthesis gives, run ``closing_signoff``),
                           four in a row
                           along the north edge
Channels between lanes     6 um (limit 12 um)
North strip                3 um: pattern output buffers and ``tx_clk`` entries
SRAM strip                 42 um, flush with the south core edge. Each lane's two
                           banks stand back to back under its center, the west one
                           as drawn (pins west) and the east one mirrored (pins
                           east).
Strip beside the banks     about 76 um between pairs: bank address, write and
                           capture registers, intake FIFO slices and dose pins,
                           totalizer, sequencer, column check
Band above the strip       3 um, a routing channel below the lanes
=========================  ===========================================================

The strip holds far more area than the top logic needs, so the top starts at
31.0% utilization, below the planned 52%. The planned figure assumed rotated
banks and 24,000-cell lanes. Closing the gap would mean a taller die and
narrower lanes, which gives up the 5:1 outline.

A lane follows its data flow from south to north: input registers and
population counts at the south edge, the tracker as one compact region in the
middle, the expander and pattern FIFO along the north edge under the pattern
pins. Lanes route signals on M1 to M5 and carry supply up to M6. The top routes
signals on M1 to M7, and M8 and M9 carry power.

Clock trees and latency budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south center. The top builds its own trunk from
SLVT buffers at the top row of the bank strip: a root beside the port, a
center buffer, a branch buffer between each pair of lanes, and for each lane
a column tap beside its bank pair, on the side that faces the branch, with a
driver of its own for the lane pin next to it. Mirrored distances keep the
wire from the root to every tap equal. The central logic between bank pairs 1
and 2 (sequencer, register file, column check and the writers of the two
banks whose pins face it) has its own tap on the center buffer, so that no
column tree crosses a bank pair. A bank hangs on the tap of the column that
its clock pin faces. Below the taps the trees are built by the tree builder,
and every branch (a clock gate with its registers, a bank, or the free
registers of a column) is padded to the latest branch of its clock. The
padding comes in whole buffers and is judged on estimated wires, so on the
routed layout the ECO stage brings each padded or gated branch of
``core_clk`` and ``rast_clk`` into its clock's window below: a branch past
the high end has its padding buffers, from the tap down, and then its clock
gate moved to a faster threshold flavour, and a branch before the low end
has its padding buffers moved to a slower flavour and then sized down.

Every ``core_clk`` sink at both levels must arrive inside one 100 ps window at
SS with the late derate, so that the skew across the hierarchy stays within
its 100 ps target without scheduled offsets. All figures of this section are
latest arrivals at SS with the late derate on extracted wires, as the clock
targets script measures them. The window is 290 to 390 ps. Top sinks arrive
at 290 to 340 ps, under the 350 ps cap that holds for every sink outside
the lanes, and lane flops at 330 to 390 ps, far under their 595 ps cap. A
lane pin is reached about 130 ps after the port, and the lane's own tree adds
205 to 255 ps behind its pin, with a skew under 50 ps, inside its 80 ps
target. The lane's own run reads about 20 ps more, since it counts the
driving cell of its constraints, which the top's pin driver replaces. The
lane's ``tx_clk`` tree is held to at most 150 ps from its pin.

No lane pin's driver is padded. The lane registers land about 55 ps after
the mean of the top's sinks, and the window rests on the trunk's own delay to
the pins (review finding DR-21).

``rast_clk`` enters beside ``core_clk`` and has a trunk of the same kind
along the south edge: a root beside the port, a branch under each pair of
lanes and a tap at each intake slice that drives the slice's four entry clock
gates. The pointers, synchronizers and the transfer counter hang on a middle
tap beside the root. Its sinks arrive at 210 to 250 ps. ``ctl_clk`` has one
tree of about 60 registers at the west end.

Lane registers capture top data up to 100 ps late, and hold repair on the
roughly 100 top-to-lane bits per lane counts in the hold-buffer budget.

Power
~~~~~

Each lane has M1 and M2 followpins, M5 and M6 straps and supply pins on M6.
The top has the same lower grid in its rows, M7 straps that land on the lane
pins and an M8 and M9 mesh, fed from a micro-bump array at a 30 um pitch in
three rows, one over the SRAM strip. The 3% static drop is shared as 2.5% for
the top and 0.5% inside a lane, with 4 mW for every SRAM.

Scan
~~~~

Every functional register becomes a scan flip-flop after the floorplan. Chains
are stitched by location after the first global placement, one clock domain
each. A synchronizer's second stage follows its first stage in the chain, so
the first stage feeds no other flop's scan input, and no chain ends on a first
stage. A lane has two ``core_clk`` chains and one ``tx_clk`` chain
(``scan_in[2:0]``, chain 2 on ``tx_clk``). The top has two ``core_clk``
chains, one ``rast_clk`` chain and one ``ctl_clk`` chain on ``scan_in[3:0]``,
and brings chain *c* of lane *L* out on ``scan_in[4 + 3L + c]``.

RTL freeze
----------

The RTL was frozen at commit ``059efbc``. Since then an RTL change needs a
reason from a report, a review finding or a failing test. The lane's layout is
made on ``9b3524b`` and the top's on ``eefe742``, the last commit that changed
``rtl/``.

The outline at the freeze is the following.

==========  =====================  ============  ===================================
Level       Die (um)               Area (um2)    Utilization
==========  =====================  ============  ===================================
Top         448.000 x 91.260       40,884.5      31.0% at the start, 64.9% routed
                                                 (lanes and banks counted, as the
                                                 sign-off figure does)
Lane        104.000 x 42.000       4,368.0       58.1% at the start, 68.7% routed
==========  =====================  ============  ===================================
