Slew margin in the ECO round (not taken)
========================================

In final_24b the worst data pin at SS, the input of the repair buffer ``load_slew64628``, had a
slew of 79.94 ps against the 80 ps limit. It is a BUFx2 input at the end of about 22 um of wire
from the buffer before it. The ECO round's repair of slew and load aims at the limit itself, so we
gave it a margin of 10% (``-slew_margin 10`` for its design repair) and ran the ECO round alone on
the same routed database, then sign-off's parasitics, electrical, slack and clocks checks
(``--only``).

The repair added buffers that came out slower once routed, and the electrical check failed::

  fail slew/func/SS: 2 pins over; worst load_slew65806/A 0.0918 ns (at most 0.08),
                     load_slew65808/Y 0.08698 ns (at most 0.08)

=============================  ==============  ==============
Figure                         final_24b       with margin
=============================  ==============  ==============
Flow's ECO count, after        4 faults        8 faults
Worst data slew at SS          79.9 ps         91.8 ps
Setup at SS, func              +26.7 ps        +24.3 ps
Hold at FF                     +10.2 ps        +4.1 ps
Port skew at SS, core_clk      19.2 ps         21.6 ps
=============================  ==============  ==============

The margin was taken out again, and the ECO round then wrote the same layout as final_24b (the
same DEF, byte for byte). Not run here: every sign-off check but the four named above.
