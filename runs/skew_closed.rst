Clock skew closed
=================

Two runs of the whole flow in a build folder of their own, each judged by sign-off's clocks,
slack and electrical checks alone (``signoff run ... --only``), to close the 64.9 ps of skew left
open in final_24. Both pass the 40 ps design target. The second is the flow that was committed.

Run A took the gate move of skew_trial (only registers make a leaf, and a gate stays on its own
net unless another is strictly better) and made the input stage's region of the read-return pipe
twice as wide. In final_24 that region was 97% full: hold repair had put 852 buffers beside its
280 registers, about three a bit, because the input delay counts from the mean clock arrival.
Hold repair in skew_trial found no room there and stopped 17.5 ps short. In run A it reached its
10 ps margin after the tree and the region was 45% full. Skew came to 28.2 ps and hold to +7.4 ps,
but the electrical check failed on two pins::

  fail slew/func/SS: 2 pins over; worst load_slew60872/A 0.1145 ns (at most 0.08),
                     load_slew60871/Y 0.1104 ns (at most 0.08)

Both are on the ``test_mode`` net, a chain of buffers from the pin in the south-west corner to
the reset synchronizers near the centre, where a BUFx2 drove 69 um of wire. The flow held
``test_mode`` at 0 by case analysis, as the functional mode does, so no repair saw its slew, and
sizing for area had taken the buffers down. Sign-off judges the net in both modes. Run B leaves
``test_mode`` free in the flow's constraints, with no path starting from it, as ``scan_en``
already was. The ECO round then found 31 slew and load faults on that net and left 4, at the
fast corner, that sign-off does not count.

=============================  ==============  ==============  ==============
Figure (sign-off, routed)      final_24        run A           run B
=============================  ==============  ==============  ==============
Clock skew at SS               64.9 ps         28.2 ps         34.0 ps
Insertion at SS                171.9 ps        177.5 ps        181.4 ps
Port skew                      17.1 ps         16.5 ps         19.2 ps
Setup at SS, func              +92.7 ps        +66.6 ps        +26.7 ps
Hold at FF                     +10.2 ps        +7.4 ps         +10.2 ps
Slew over 80 ps                none            2 pins          none
Input stage region filled      97%             45%             45%
=============================  ==============  ==============  ==============

Setup in run B is worst in the collector (``u_collector.entry_count[463]`` to
``candidate_key[118]``), a path that the repairs size differently from run to run. The whole
sign-off and the own checks on the committed flow are in the next run's record. Not run here:
every check but clocks, slack, electrical, corners and parasitics (the last two in run A only).
