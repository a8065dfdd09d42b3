Pattern pin order
=================

Each lane sends one 128-bit pattern word per ``tx_clk`` cycle to its
serializer, which sits north of the lane. Bit 16\ *b* + *t* of ``pat_data``
is beam *b* of the group on tick *t*. The serializer plays each beam's 16
ticks in turn into that beam's blanker, so it takes the word one beam at a
time. The pins along the north edge therefore follow the beams, and within a
beam the ticks.

North edge of the lane
----------------------

The pins are listed from west to east. They stand on M5 at an even pitch of
whole tracks, with ``tx_clk`` on the track nearest the center of the edge.

==========  ==================================  ==========================
Position    Pins                                Content
==========  ==================================  ==========================
0 to 15     ``pat_data[0]`` to ``[15]``         beam 0, ticks 0 to 15
16 to 31    ``pat_data[16]`` to ``[31]``        beam 1, ticks 0 to 15
32 to 47    ``pat_data[32]`` to ``[47]``        beam 2, ticks 0 to 15
48 to 63    ``pat_data[48]`` to ``[63]``        beam 3, ticks 0 to 15
64          ``pat_first``                       first word of a flash
65          ``pat_valid``                       a word is sent
66          ``tx_clk``                          serializer clock
67          ``tx_rst_n``                        serializer reset
68 to 83    ``pat_data[64]`` to ``[79]``        beam 4, ticks 0 to 15
84 to 99    ``pat_data[80]`` to ``[95]``        beam 5, ticks 0 to 15
100 to 115  ``pat_data[96]`` to ``[111]``       beam 6, ticks 0 to 15
116 to 131  ``pat_data[112]`` to ``[127]``      beam 7, ticks 0 to 15
==========  ==================================  ==========================

The pitch is the largest whole number of M5 tracks (0.048 um) at which the 132
pins fit the lane width less 1 um at each corner. At the 104 um width of the
present netlist that is 16 tracks (0.768 um). A pin that would stand on an M5
supply strap moves to the nearest free track, which at this width moves 11
pins by a few tracks without changing the order. The output registers of each
beam, and the inverters that drive its pins, are held in a strip four rows
high directly under that beam's pins, so every pattern output leaves the lane
within a few microns of its register.

Why this order
--------------

A beam's 16 bits are adjacent and in tick order, so the serializer's shift
register for a beam sits over its own pins, and the lane's expander, which
builds each beam's 16 bits from that beam's four dose bits, sits under them.
Neither side then routes a bit across the edge. Beams run west to east in
beam order, so the groups of neighboring lanes also follow each other along
the top's north edge.

``pat_valid`` and ``pat_first`` qualify all 128 bits. They stand at the center
of the edge, where every beam's shift register is equally far. ``tx_clk``
enters at the center for the same reason, and the lane's own ``tx_clk`` tree
grows from there to both halves of the pattern registers. ``tx_rst_n`` stands
next to the clock, since it goes to the reset synchronizer of the read side.

The tick 15 bits (``pat_data[16b+15]``) are always 0 and still have pins, so
every beam takes the same stretch of the edge.

Top level
---------

Above lane *L*, the top's ports ``patL_data``, ``patL_first``, ``patL_valid``,
``tx_clk[L]`` and ``tx_rst_n[L]`` follow the same order, each over the lane pin
of the same name. A lane that the top placed mirrored would reverse its order,
so every lane is placed in its own orientation (R0).

South edge of the lane
----------------------

The south edge is in three stretches, given as shares of the lane width from
west to east. The pins of a stretch are placed by the pin placer for the
shortest wires, and ``core_clk`` is fixed at the center of the edge.

============  ==========================================================
Stretch       Pins
============  ==========================================================
0.02 to 0.22  ``scan_en``, ``scan_in``, ``scan_out``, ``core_rst_n``,
              ``cfg_orders``, ``pb_ceiling``
0.22 to 0.64  ``pb_word``, ``pb_valid``, ``pb_first``, with ``core_clk``
              at 0.5
0.64 to 0.98  ``prof_tick``, ``prof_valid``, ``lane_status``
============  ==========================================================

The plane word enters over the lane's two banks, which the top places under
the lane center. The profile leaves at the east end, toward the column check
at the top's center for lanes 0 and 1. For lanes 2 and 3 it runs west to the
column check, which the router takes on M6 over the banks.
