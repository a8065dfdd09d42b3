Lane output hold
================

The lane's core outputs (``prof_tick``, ``prof_valid``, ``lane_status``,
``scan_out[1:0]``) carry a minimum output delay of 0 ps. With the hold
derates the latest top sink can switch about 20 ps after the lane's earliest
register, so design review finding DR-24 asks for about -20 ps, which makes
the lane hold each of these outputs for 20 ps more than it has to now. This
run measures how far the release lane already meets that bound and tries the
change on a rebuilt lane.

Margin of the release lane
--------------------------

The release lane (``final.def`` sha256 ``d530c8d9d099``) was timed alone in
OpenROAD's ``sta`` at FF, with the lane's functional constraints, the
extracted wires of the lane and the outputs' hold checks reported::

    read_liberty ...FF...       ;# the 15 cell libraries of RVT, LVT and SLVT
    read_verilog build/stb_lane/final.v
    link_design stb_lane
    set ::clock_tree_built 1
    read_sdc constraints/stb_lane.func.sdc
    read_spef build/stb_lane/final.spef
    set_propagated_clock [all_clocks]
    report_checks -path_delay min -to [get_ports {prof_tick* prof_valid lane_status scan_out* pat_data* pat_valid pat_first}] \
        -group_path_count 3 -format end

The constraints include the 5% derates and the 10 ps hold uncertainty. The
worst core output keeps 63.9 ps of hold slack against a 0 ps minimum output
delay::

    prof_tick[162] (output)               132.1  196.0   63.9 (MET)
    pat_data[10] (output)                 106.5  137.0   30.5 (MET)

Against -20 ps the same output keeps 43.9 ps, so the release layout already
meets the bound that DR-24 asks for. Hold across the boundary therefore does
not rest on the top's repair in this build. The constraint is what is
missing, because without it a later build of the lane could lose that margin
unseen.

Trial with -20 ps
-----------------

A clean copy of the release commit was built with ``set_output_delay -min
-20`` on the core outputs in both modes, and nothing else changed (run
``lane_output_hold``, lane stages only, same pinned threads). The placement
is identical. Global routing repair then took a different path, so the routed
lane differs in a few cells:

==========================  ===============  ===============
Figure                      Release lane     Trial lane
==========================  ===============  ===============
Cells                       20,741           20,754
Standard-cell area (um2)    2,827.0          2,828.4
Worst hold in the flow      +3.7 ps          +4.3 ps
Sign-off ``slack``          +24.5 / +4.6 ps  +23.8 / +4.4 ps
Worst core output hold, FF  63.9 ps (0)      40.4 ps (-20)
``final.def``               ``d530c8d9d099``  ``9ab0e22ce05a``
==========================  ===============  ===============

The sign-off figures of the trial are from ``signoff run
signoff/stb_lane.toml --only slack`` (30 of 30 items passed, setup and hold
in ns as it records them: 0.023848 and 0.004434).

The change costs 13 cells and no timing. It was not taken into the release
layouts. A new lane layout moves the top's layout too, and the top's drc
window cover (run ``stb_top_drc_banks``) would start again from one draw.
DR-24 stays open until the next layout build, which will carry the -20 ps
bound.

What was not checked
--------------------

The trial lane was not run through the whole sign-off, the top was not
rebuilt on it, and flat timing was not run on the trial. Only the lane's
``slack`` item and the output report above were run on it.
