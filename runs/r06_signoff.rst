r06: the first whole sign-off run, base outline
===============================================

``signoff run signoff/dps_slice.toml`` on the layout of r04 (netlist of
commit 4cef575, flow of 4256fca), all checks, both modes, every corner. It
took 66 minutes. The RTL that the run read was already that of commit 81edb38,
a later fix of the classifier's write-back and of array sizes, so its ``rtl``
check compares an older netlist with newer RTL.

Verdict lines::

    PASS  lock, size, design, placement, bench, coverage, grid, crossings,
          equiv, parasitics, corners, macros, gatesim, power
    FAIL  structure    4 of 6 items passed
            fail constant_output: 23 constant outputs not listed ... ncp_data[29], ...
            fail unread_input: 32 unread inputs not listed ... cap_data[23], ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 32 ports meet logic with no buffer or pad between
    FAIL  slack        39 of 42 items passed
            fail hold/scan_shift/FF: -0.05332 ns, hresetn to u_ahb_slave.reset_held$_DFF_P_/D
    FAIL  lvs          6 of 7 items passed
            fail shorts: 5 shorts: VDD to net11368 to net5915 to net9452, ...
    FAIL  rtl          4 of 6 items passed
            fail registers: 518 of 17902 registers' next states differ from the RTL
    FAIL  drc          3 of 5 items passed
            fail rule/V0.M1.AUX.3: 2 ...; rule/V6.S.1-2-3: 1 in the grid's via arrays
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  routing      3 of 18 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4005 % (at most 3), 21.4 mV at u_queue_mgr.u_tail_table.u_mem

Worst slack by mode and corner, from the run's timing reports (ns):

==========  ======  =======  =======
mode        corner  setup    hold
==========  ======  =======  =======
func        SS      +0.0649  +0.0154
func        TT      +0.2089  +0.0083
func        FF      +0.2762  +0.0019
scan_shift  SS      +6.0566  -0.0348
scan_shift  TT      +6.3318  -0.0441
scan_shift  FF      +6.4737  -0.0533
==========  ======  =======  =======

Setup passed in both modes at every corner, and hold in the functional mode.

Diagnosis and what followed:

* Structure: the constant outputs and unread inputs are the reserved fields
  of the interface specification. They are now listed with that reason
  (commit 16ff5a9).
* Port buffers: placement buffered no port. It now buffers every input and
  output (16ff5a9).
* Hold in scan shift: ``hresetn`` was timed as a clocked input in shift. The
  tester holds both resets through a shift and every scan flop then takes its
  scan input, so the resets are now bounded as asynchronous inputs in that
  mode (e833add).
* rtl: the netlist predates the RTL it was compared with. A layout of the
  current RTL is being rebuilt.
* Routing, LVS and DRC: the router leaves 585 markers. Most are M4 spacing and
  end-of-line rules between the VDD stripes and signal wires at the map
  macros' pin row (y = 110.9 um) and at the tail table's pins, and the five
  LVS shorts sit on the same spots. Global routing had left 57 gcell edges
  over capacity, so detailed routing started before it should have. Not yet
  fixed.
* IR drop: 3.40% on each rail at the tail table, fed over 8 and 9 M9 pin
  shapes at the block's edge. The grid over the two tables needs more straps
  or more feed points. Not yet fixed.
* Mutants: 23 of 30 caught. The bench now sweeps every queue, which catches
  three more on a rebuilt mutant build; the sign-off count has not been
  rerun.

Checks not judged in this run: none was left out; ``frozen``, ``rebuilt`` and
``antenna`` are N/A (nothing frozen at this level, no committed views, no
antenna rules in the kit). The reduced outline has not been through sign-off.
