Tap-update bus paths
====================

The 513 bus bits enter on M7 at the north edge and leave at the same x on the south edge, with one register in the
strip at mid-height and no enable or gate (finding R11). Their timing comes from the hand-off timing of the final layout
of commit ba48c1a (``make handoff check-models``), which times every port against the clock edge at the macro's clock
pin at each corner, with the constraints' derates and without uncertainty.

==========================  ========================  ====================  ====================
Arc, worst bit              SS                        TT                    FF
==========================  ========================  ====================  ====================
input setup                 -112.8 ps (bit 509)       -90.6 ps              -75.1 ps
input hold                  234.6 ps (bit 168)        175.5 ps              140.8 ps
output, latest              483.3 ps (bit 24)         349.7 ps              274.8 ps
output, earliest            328.8 ps (bit 271)        245.9 ps              198.1 ps
==========================  ========================  ====================  ====================

The budgets count from the mean clock arrival at the registers, 278.9 ps at SS. An input that arrives 407 ps after that
mean comes 686 ps after the edge at the pin, and the register needs it by 741 - 22 + 112.8 = 832 ps, so the worst input
keeps about 146 ps. An output is due 741 - 407 = 334 ps after the mean, 613 ps after the edge at the pin less 22 ps of
uncertainty, and the latest bit comes at 483.3 ps, so it keeps about 108 ps. Sign-off's own port budgets and the skew of
the port registers pass (``runs/07_signoff.rst``).

Between two abutted copies, a bit from one copy's register to the next copy's register has 741 - 22 - (483.3 - 112.8)
= 348 ps of setup margin at SS and 198.1 - 140.8 - 8 = 49 ps of hold margin at FF, before the spine's skew between
neighbours. The bus therefore needed buffering only, as the specification expected. The hold margin is the one to watch at the
top, since a spine skew of more than 49 ps between neighbours at FF would break it.
