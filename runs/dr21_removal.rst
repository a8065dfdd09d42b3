Lane pin padding removed
========================

Design review finding DR-21 found that the top's clock tree stage padded
each lane's ``core_clk`` pin towards a target that the pins never came under
(141 ps against 89.2 ps), so the step never added a buffer. The specification
says that no lane pin is padded. This run, ``dr21_removal``, takes the step
out and shows that the layout does not change.

Change: ``flow/stb_top/cts.tcl`` no longer reads the lane's clock report or
calls the padding on the lane pins. It prints each pin's arrival instead.
``flow/top.mk`` no longer passes that report to the stage or counts it among
the stage's inputs. The padding of the top's own branches is unchanged.

The run copied the release build (``synth``, ``stb_lane``, ``stb_top``) of
commit ``8db0ff4`` into a build folder of its own, applied the change and ran
``make gds-top`` (4 threads, routing at 8). The clock tree stage ran again,
since its inputs changed, and printed::

    clocks: u_lane0/core_clk at 141.6 ps, not padded
    clocks: u_lane1/core_clk at 141.2 ps, not padded
    clocks: u_lane2/core_clk at 140.7 ps, not padded
    clocks: u_lane3/core_clk at 140.2 ps, not padded

Its database was the same as before, so the later stages kept their results,
and ``final.def`` has sha256 ``36dc98c52622`` as in the release. The lane pin
arrivals are those that the release's stage printed before it declined to
pad them.
