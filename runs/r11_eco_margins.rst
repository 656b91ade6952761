r11: hold margins in the ECO
============================

Sign-off times each mode and corner in a session of its own, and the port
delays count from the mean clock arrival at that corner alone. The flow times
both corners in one session, where one reference register serves both. On
r07's layout the flow read +2.8 ps at FF where sign-off read -5.2 ps, all on
port paths (r08), and a session with only FF loaded read -4.1 ps.

The ECO stage now gives every end fed from an input port a hold margin of
12 ps, with a delay cell in front of each pin that repair leaves inside it,
and repairs the other ends to 3 ps, since its fallback (routing every net
again) moves hold by a few ps.

==============================  =============  =============
figure                          r10            r11
==============================  =============  =============
port ends within 12 ps (FF)     59             59
delay cells added by hand       69             1
setup WNS, SS, final            +76.4 ps       +75.7 ps
hold WNS, SS / FF, final        +14.8 / -1.6   +21.7 / +8.2
router markers, final           444            435
cells                           77,873         80,223
utilization, final              47.4%          47.9%
==============================  =============  =============

Repair to 3 ps already lifted all but one port end past 12 ps, and this time
the incremental detailed route held, so no net was routed again. The 3 ps
margin costs about 2,350 hold buffers. Sign-off has not yet timed this
layout.
