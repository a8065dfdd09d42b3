Runs
====

Each row is one run that decided something, at the slow corner with 5% OCV and
3% setup uncertainty. Timing before the clock tree is on ideal clocks and
estimated wires, so hold there is not yet meaningful. A dash means that the
stage does not give the figure. Records of the runs are the ``.rst`` files in
this folder.

=========================  =========  ========  ========  ========  =========  =====  ==========  =====================
Run                        Stage      WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)  Record
=========================  =========  ========  ========  ========  =========  =====  ==========  =====================
Lane, K = 4                synthesis  -         -         -         -          -      -           ``synth_first``
Lane, K = 6                synthesis  -154      -1,087    -         -          -      2,172       ``synth_first``
Top, K = 6                 synthesis  -10       -46       -         -          -      7,069       ``synth_first``
Lane, 78 x 56 um           placement  0         0         -57.8     -          -      2,589       ``stb_lane_floorplan``
Lane, 104 x 42 um          placement  +78.1     0         -57.5     29 cells   -      2,567       ``stb_lane_floorplan``
Lane, 104 x 42 um          trial GR   +4.6      0         -         29 cells   -      2,567       ``stb_lane_floorplan``
Top, banks turned R270     access     -         -         -         -          2,429  -           ``stb_top_sram_access``
Top, banks as drawn        access     -         -         -         -          0      -           ``stb_top_sram_access``
Top, 350 x 89.9 um         placement  +61       0         +10.5     0.0998     -      2,038       ``stb_top_place``
Top, 448 x 91.3 um         placement  +28.2     0         +5.3      0.0977     -      2,109       ``stb_top_place``
Top, with scan chains      placement  -11.6     -11.6     +31.2     -          -      -           ``stb_top_place``
Lane, clock tree           CTS        +40.6     0         +7.9      -          -      2,744       ``stb_lane_clock_tree``
Lane, routed               route      +56.2     0         -2.5      0 edges    0      -           ``stb_lane_route``
Lane, ECO stage            ECO        +48.4     0         +11.5     -          0      2,864       ``stb_lane_route``
Lane, whole sign-off       sign-off   +50.8     0         +9.8      -          0      2,864       ``stb_lane_signoff``
Top, clock tree            CTS        +23.0     0         +35.0     -          -      2,679       ``stb_top_cts``
Top, routed                route      +23.3     0         +26.7     0          0      -           ``stb_top_route``
Top, ECO stage             ECO        +15.9     0         +43.8     -          0      3,000       ``stb_top_route``
Top, whole sign-off        sign-off   +11.0     0         +6.7      -          350    3,000       ``stb_top_signoff``
Top with lanes, flat       flat       +27.7     0         +9.1      -          -      -           ``flat_timing``
Lane, hold at 3 ps (ECO)   ECO        0         0         +3.7      0 edges    0      2,827       ``hold_buffers``
Top, new clock trunks      ECO        0         0         +7.5      0          0      2,796       ``stb_top_clock_trunk``
Top, synthesized gatesim   sign-off   -         -         -         -          -      -           ``stb_top_gatesim``
Top, crossing proof        equiv      -         -         -         -          -      -           ``equivalence_crossings``
Top, bank pin edges        sign-off   -         -         -         -          350    -           ``stb_top_drc_banks``
Both levels, IR and power  sign-off   -         -         -         -          -      -           ``ir_levels``
Top with lanes, flat       flat       +25.2     0         +3.7      -          -      -           ``stb_top_clock_trunk``
Top, drc windows           sign-off   -         -         -         -          342    -           ``stb_top_drc_banks``
Top, routed crossing       equiv      -         -         -         -          -      -           ``equivalence_crossings``
Lane, release 1.0          sign-off   +24.5     0         +4.6      -          0      2,827       ``release_1_0``
Top, release 1.0           sign-off   +16.7     0         +4.9      -          334    2,796       ``release_1_0``
Lane, output bound -20 ps  trial      +23.8     0         +4.4      -          -      2,828       ``lane_output_hold``
Lane, stitched by leaf     trial      +5.2      0         +5.5      -          -      2,751       ``restitch_trial``
Top, stitched by leaf      trial      -2.5      -         +7.9      -          -      2,729       ``restitch_trial``
Top, drc windows, rebuilt  sign-off   -         -         -         -          398    -           ``stb_top_drc_banks``
Lane, tx reset at 200 ps   trial      +41.0     0         +7.7      -          0      2,764       ``restitch_trial``
Top on that lane           trial      +8.4      0         +6.6      -          322    2,719       ``restitch_trial``
Lane, ends kept, BUFx6f    trial      +6.0      0         +6.9      -          0      2,757       ``restitch_trial``
Top on that lane           trial      +8.0      0         +4.9      -          -      2,736       ``restitch_trial``
Lane, ready stitch build   sign-off   +6.2      0         +6.9      -          0      2,756       ``restitch_build``
Top on that lane           sign-off   +31.4     0         +5.0      -          332    2,720       ``restitch_build``
Top, its drc windows       sign-off   -         -         -         -          332    -           ``restitch_build``
Top, no lane pin padding   CTS        -         -         -         -          -      -           ``dr21_removal``
Lane, drc seed 14          sign-off   -         -         -         -          0      -           ``stb_top_drc_banks``
Top, drc row again         sign-off   -         -         -         -          334    -           ``stb_top_drc_banks``
Lane, leaf stitch in flow  sign-off   +6.2      0         +6.9      -          0      2,756       ``restitch_adopted``
Top, leaf stitch in flow   sign-off   +31.4     0         +5.0      -          332    2,720       ``restitch_adopted``
Top, its 450 drc windows   sign-off   -         -         -         -          374    -           ``restitch_adopted``
Lane, FIFO clear, tracker  route      -         -         -         1 edge     -      -           ``fifo_clear``
Lane, regions overlapping  sign-off   +40.8     0         +1.2      0 edges    0      2,732       ``fifo_clear``
Lane, enable buffers out   sign-off   -         -         -         0 edges    -      -           ``fifo_clear``
Lane, FIFO clear           sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``fifo_clear``
Top on that lane           sign-off   +32.6     0         +7.3      0          322    2,840       ``fifo_clear``
Top, 19 drc draws          sign-off   -         -         -         -          340    -           ``fifo_clear``
Lane, its 55 drc windows   sign-off   -         -         -         -          0      -           ``restitch_adopted``
Lane, sweep in the bench   sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``sweep_bench``
Top, sweep in the bench    sign-off   +32.6     0         +7.3      0          322    2,840       ``sweep_bench``
Lane, its 55 drc windows   sign-off   -         -         -         -          0      -           ``sweep_bench``
Top, its 450 drc windows   sign-off   -         -         -         -          364    -           ``sweep_bench``
Top, clean make signoff    sign-off   +32.6     0         +7.3      0          322    2,840       ``sweep_bench``
Lane, ECO stage faults     ECO        -319.5    -         -         -          -      -           ``eco_stops``
Top, ECO stage faults      ECO        -251.4    -         -         -          -      -           ``eco_stops``
Top, drc row again         sign-off   -         -         -         -          322    -           ``eco_stops``
Lane, ECO stops, clean     sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``eco_stops``
Top, ECO stops, clean      sign-off   +32.6     0         +7.3      0          322    2,840       ``eco_stops``
Top, drc row again         sign-off   -         -         -         -          322    -           ``top_clock_window``
Top, 319 of 450 windows    sign-off   -         -         -         -          322    -           ``top_clock_window``
Top, clock branches        ECO        +31.5     0         +9.5      -          0      2,840       ``top_clock_window``
Lane, leaves sized, trial  ECO        +23.0     0         +3.9      -          0      2,741       ``top_clock_window``
Top, ECO stage faults      ECO        -251.8    -         -         -          -      -           ``top_clock_window``
Lane, clock window, clean  sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``top_clock_window``
Top, clock window, clean   sign-off   +32.6     0         +6.8      0          322    2,840       ``top_clock_window``
Top, ECO stage faults      ECO        -248.2    -         -         -          -      -           ``core_reset_mend``
Lane, core reset, clean    sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``core_reset_mend``
Top, core reset, clean     sign-off   +33.1     0         +5.3      0          322    2,820       ``core_reset_mend``
Top, 33 drc draws          sign-off   -         -         -         -          352    -           ``core_reset_mend``
Lane, port mend, clean     sign-off   +41.5     0         +4.9      0 edges    0      2,742       ``register_reset_mend``
Top, port mend, clean      sign-off   +34.1     0         +3.4      0          332    2,833       ``register_reset_mend``
Top, 37 drc draws          sign-off   -         -         -         -          368    -           ``register_reset_mend``
Top, handshake edges       sign-off   -         -         -         -          -      -           ``handshake_edges``
Top, intake clear window   timing     -         -         -         -          -      -           ``intake_clear_window``
Top, 35 more drc draws     sign-off   -         -         -         -          394    -           ``drc_row_port``
=========================  =========  ========  ========  ========  =========  =====  ==========  =====================

Synthesis areas are cell areas without the banks. Placement areas are
standard-cell areas. The lane row lists routing cells over capacity from a
trial global route in place of an overflow figure. Hold after the clock tree
is the worst over the corners loaded; the sign-off rows give the fast corner.
The top's DRC markers (350 on an earlier layout, 190 to 398 a draw on the
release layout, 164 to 374 on the leaf stitch layout, 172 to 364 on the layout
of ``fifo_clear``, 180 to 352 on that of ``core_reset_mend``, 180 to 368 on
that of ``register_reset_mend``, 208 to 394 in its later draws of
``drc_row_port``, the most in the row) are M4 spacing at the banks' own pin
edges. The trial rows are builds that the flow does not use. The ECO fault rows give
the worst setup of the late output case, whose stage stopped as it must.
``runs/signoff.csv`` holds the figures that the sign-off command records.
