r04: first routed layout and the first full sign-off
====================================================

The base outline was taken from placement to GDS with the clock tree, global
and detailed routing, the ECO stage and the final stage, and then through the
whole sign-off command. The netlist is that of commit 4cef575 (CHANNELS = 6,
the cutter's dequeue fix in), the flow scripts those of commit 4256fca.

===================================  ===========  ===========
figure                               slow (SS)    fast (FF)
===================================  ===========  ===========
setup WNS after placement            -49.9 ps
setup WNS, final, extracted          +57.3 ps     +268.7 ps
hold WNS, final, extracted           +16.1 ps     +2.6 ps
clk port registers from the mean     +15.6 ps     +9.8 ps
===================================  ===========  ===========

Other figures of the final layout: 78,555 cells (13,133 um2 of standard
cells, 47.6% of the core outside the macros), no slew, capacitance or fanout
miss, 57 gcell edges over capacity after global routing and 585 markers left
by the detailed router. The stages took about 8 minutes in all at 8 threads.

Clock tree report (the flow's own, before sign-off)::

    clk  slow  17808 registers  arrival  310.6 to  334.7 ps, mean  318.8 ps    817 port registers, farthest  +15.6 ps from the mean
    clk  slow     20 SRAMs      arrival  330.7 to  380.3 ps
    hclk slow     95 registers  arrival  143.5 to  145.5 ps, mean  144.5 ps     54 port registers, farthest   -1.0 ps from the mean

A trial of the same stages on an earlier netlist of 90,000 cells (CHANNELS = 8)
gave 24.3 ps of setup and 17.4 ps of hold slack at SS, 1.2 ps of hold at FF and
547 router markers. Its sign-off timing checks (slack and electrical only)
failed on three items::

    fail port_buffers: 30 ports meet logic with no buffer or pad between: cap_data[0], cap_data[10], ...
    fail removal/scan_shift/SS: -0.087892 ns (at least 0), hresetn to u_fabric_reset_sync.stage1$_DFF_PN0_/RESETN

Placement now buffers every port, and the scan-shift constraints no longer
time the release of the synchronizers' own clear pins, which test_mode takes
out of every path that shift reads.
