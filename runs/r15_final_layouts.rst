r15: setup repair at placement, both outlines and their sign-off
================================================================

Placement now repairs setup after legalization, ahead of the tree (commit
da96c32). Both outlines were laid out from the frozen netlist and signed off
with the configuration of commit e9b10e3.

==============================  =============  =============
figure                          r15 base       r15 reduced
==============================  =============  =============
setup WNS, SS, placed           +70.4 ps       +85.7 ps
setup WNS, SS, final            +58.8 ps       +43.5 ps
hold WNS, SS / FF, final        +20.2 / +7.1   +24.8 / +8.3
tightest global-routing area    100%           101%
edges over held-back capacity   56             126
router markers, final           429            425
markers away from the maps      32             28
shorts away from the maps       1              1
cells, placed / final           74,039 /       73,808 /
                                80,135         79,103
utilization, placed / final     45.4% / 47.9%  50.6% / 53.2%
middle band, placed             \-             53.5%
SLVT share, final               4.8%           2.4%
==============================  =============  =============

Both shorts are on M6 between two signal nets and come from the ECO's
incremental route after its hold cells: the routed stage before it had
none. The router's own mending (``finish_route``) did not remove them, and a
new route of the two nets in a later session kept them and added some 12,000
markers on nets that were not touched.

The repair at placement puts inverter pairs on some scan paths and on the
``scan_en`` tree. The floorplan check then found every chain broken, since it
followed buffers alone; it now follows inverters too, and a chain cut at its
100th stage still fails it. The scan shift passes on all eight chains of both
outlines (2,543 or 2,544 stages on ``clk`` and 89 on ``hclk``), the four-state
run from an unknown start finds every control output known after reset (the
readies rise 131 cycles after release), and the kept pins of the reduced
outline match the base (318 pins kept, 98 south pins moved up 8.10 um).
