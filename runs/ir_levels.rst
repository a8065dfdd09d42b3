Power and IR drop of the two levels
===================================

The review of the drawn-bank floorplan read the top's 74.2 mW at TT, 68.1 mW
of it in banks and lanes, took 32 mW for the eight banks and concluded that
each lane draws about 9.0 mW, against the 3.34 mW of the lane's own run, so
that the lane's 0.48% drop would scale to about 1.3%.

The whole runs of the layouts of commit ``6994525`` (run ``make_signoff``)
were read item by item. The top's ``macro_power_mw`` of 68.06 mW holds the
banks twice: 22.69 mW from their Liberty view (about 2.83 mW each, in the
top's power report) and 32 mW from the 4 mW each that the limits add for an
active bank. The lanes count 13.37 mW, four times the 3.342 mW of the lane's
own run, as the top's report notes (``each stb_lane counts with the 3.342 mW
of its own run``). The lane's run already takes its activity from the top's
workload (the lane's bench is the top's bench with ``instance dut.u_lane0``).

==========================  =============  ==============
Figure at TT, workload      Top run        Lane run
==========================  =============  ==============
Power of one lane           3.342 mW       3.342 mW
Banks                       22.69 + 32 mW  none
Top's own cells             6.13 mW        none
Total                       74.19 mW       3.342 mW
Static IR drop              2.22% (2.5%)   0.48% (0.5%)
==========================  =============  ==============

Both levels therefore use the same lane current, and the drops add to 2.70%
of the 3% per rail. The bank current is counted twice at the top, which
makes its drop pessimistic. Only lane 0's activity is measured. The other
lanes carry the same workload pattern in this bench, which was not measured
apart.
