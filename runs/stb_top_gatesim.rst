Gate simulation of the synthesized top
======================================

The sign-off command's gatesim check failed 10 of the 12 bench runs on the
synthesized top netlist, every one on the register port (``ERROR ID (00)
reads 00000000, expected 53544264``, stale reads, order writes that did not
take effect), while all 12 passed on the final netlist.

Cause
-----

One seed (``+test=random +seed=1``) was run on the RTL and on the synthesized
netlist, as the sign-off command runs them (zero delay, cells from Liberty),
with a passive monitor on the register port at every ``ctl_clk`` edge. The
first divergent signals are ``u_register_port.reg_ack`` and
``u_register_port.request_level`` at 305.242 ns: at the edge where the
testbench drops ``reg_req``, the RTL registers take the new value and the
netlist registers the old one. At 4,025.242 ns the testbench raises
``reg_req`` and sets ``reg_we`` to 0 and ``reg_addr`` to ``00`` at the same
edge. In the netlist ``request_level`` takes the new request while
``access_write`` and ``access_address`` keep the old values (a write to
``3d``), so the ``ID`` read returns 0.

The testbench drove the port with nonblocking assignments inside a task
called from an initial block, straight after ``@(posedge ctl_clk)``. The
simulator turns those into blocking assignments, so the inputs changed in the
same zero-delay step as the edge that samples them. In the RTL every
``ctl_clk`` process reads the ports directly and sees the new values. In the
synthesized netlist the D pins come through the hold multiplexers of the
enable registers, and some registers sample before those gates settle and
some after. In the final netlist the clock tree buffers delay the registers
past the gates, which is why it passed. Clocks, clock gates, the bank model
and the RTL were read and ruled out: no gate lies on ``ctl_clk`` or
``core_clk`` before these registers.

Fix
---

The testbench drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
a quarter ``ctl_clk`` period after the edge. The interface requires the
fields to be stable when ``reg_req`` rises, so this hides no design fault.
Neither the RTL nor synthesis changed.

=================================  =================  =================
Runs passing                       Before the fix     After the fix
=================================  =================  =================
Synthesized netlist, 4 starts      2 of 12            12 of 12
Final netlist, 4 starts            12 of 12           12 of 12
RTL bench                          12 of 12           12 of 12
=================================  =================  =================

``signoff run signoff/stb_top.toml --only gatesim`` after the fix::

    FAIL  gatesim      24 of 25 items passed, 127 s
            fail pending/synth/*: nothing fails under the pending row stb_top:gatesim:synth/*: remove the row

The row was removed. The other drives of the bench (dose stream, flash
handshake) were not changed, and the same kind of race is not excluded there
beyond the fact that every run passes on both netlists.
