r13: placement aimed at 90% of routing capacity
===============================================

Routability-driven placement swells cells where the routes it estimates
exceed an aim, by default 100% of the capacity. In r12 the tightest
global-routing area still read 109% of what detailed routing can fill, in
the cutter's densest cells near (77, 65) um, and there the router left its
two shorts, which sign-off's LVS found. With the aim at 90% the placer
spreads those cells, and the tightest area reads 101%, in the pool's
channel at (250, 12) um.

==============================  =============  =============  =============
figure                          r12 base       r13 base       r13 reduced
==============================  =============  =============  =============
tightest global-routing area    109%           101%           103%
edges over held-back capacity   67             75             164
router markers, final           425            420            424
markers away from the maps      28             23             27
shorts away from the maps       2              0              0
setup WNS, SS, final            +65.7 ps       +41.8 ps       +88.8 ps
hold WNS, SS / FF, final        +18.0 / +8.2   +24.0 / +8.0   +22.0 / +7.5
cells                           80,300         80,251         79,513
utilization, final              47.8%          47.7%          53.3%
==============================  =============  =============  =============

The reduced outline's middle band holds 53.5% of its rows after placement
(limit about 60%), and no gcell edge in either outline exceeds its real
capacity. Setup at SS lost 24 ps in the base outline, where the placer
spread the cutter's cells, and stays positive.

Sign-off of these layouts was started and stopped after seven checks had
passed, when r12's sign-off showed that port paths needed a larger hold
margin (r14).
