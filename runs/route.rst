=========================================
Run record: first full pass and sign-off
=========================================

1. Purpose
==========

The placed design of R5 was carried through clock tree, routing, GDS and the
hand-off views, and the whole sign-off was run once, so that every class of
violation is seen. The RTL is that of commit 37e4a25. The scan flops are
swapped in, but the chains are not stitched in this database (the stitch
script was not yet a flow hook), so ``scan_in`` is unread and ``scan_out``
is constant.

2. Flow (R6)
============

The stages were run by the Makefile targets ``cts``, ``grt``, ``route`` and
``final`` at 8 threads. The figures are the flow's own (setup at SS, hold at
FF, extracted with the flow's rules at the final stage).

==============  =========  =========  =========  ========  ==========  =========  ======  =======
Stage           Setup WNS  Setup TNS  Hold WNS   Overflow  Router DRC  Area um2   Util.   Time
==============  =========  =========  =========  ========  ==========  =========  ======  =======
place (R5)      +13.4 ps   0          n/a        n/a       n/a         22,915     52%     n/a
tree, repair    +2.1 ps    0          +7.9 ps    n/a       n/a         23,152     53%     6 min
global route    +0.2 ps    0          +14.4 ps   0         n/a         23,198     53%     19 min
detailed route  n/a        n/a        n/a        n/a       0           23,198     53%     40 min
final           -7.7 ps    -7.7 ps    -2.0 ps    n/a       n/a         23,198     53%     9 min
==============  =========  =========  =========  ========  ==========  =========  ======  =======

The tree took the 18 SRAM clock pins off the clock nets and hung each on a
register leaf of its own branch through a buffer, and 10 buffers at the
``reg_clk`` root brought the mean register latency of ``reg_clk`` to that of
``clk`` at SS; without them ``reg_clk`` was 250 ps early, and the crossings
missed setup and hold by about 240 ps in a trial. Hold repair added 4,018
buffers. The router's violations by iteration were 20,406, 2,238, 1,239, 13,
2, 2 and 0.

3. Sign-off of R6
=================

The whole ``signoff run`` was run on this database (``-D flow=build/flow-route``)
after ``flow/eco_names.tcl`` renamed 28 clock buffers whose instance names
equalled their nets' names; before that the final netlist could not be read
back. The verdict was::

    SIGNOFF FAIL allerion_rdc (not signed off): 22 passed; failed: structure,
    crossings, ir, slack, clocks, electrical, record

Passed: lock, placement, size, design, grid, equiv, bench, coverage, macros,
parasitics, corners, lvs, routing, power, gatesim, exceptions, constrained,
sdc, drc, mutants, rtl, goals. The misses and their causes:

=================================  =====================  =================================================
Item                               Figure                 Cause and action
=================================  =====================  =================================================
slack setup/func/SS                -3.8 ps, 1 endpoint    coefficient read-back to ``s_axi_rdata[13]``
                                                          across clk to reg_clk; fixed by ECO (section 4)
slack removal/shift/SS, TT, FF     -43.4 ps, 4 endpoints  raw resets against the synchronizer flops, whose
                                                          outputs shift mode does not select; the shift SDC
                                                          now leaves out these removal checks
electrical slew/func/SS            338 ps (320)           one net; its driver swapped by ECO
clocks slew/func/TT                87.4 ps (60), 10 pins  ``clk_hist`` branch got no leaf buffers; open
clocks port_skew/func/SS/clk       46.5 ps (44.5)         ``u_sample_in.pair_data[25]`` clocked 47 ps early;
                                                          open
ir drop/VDD                        3.03% (3%)             21.2 mV at ``u_align0``'s register file; open
structure                          18 outputs, 22 inputs  scan ports unstitched (open); AXI response bit 0
                                                          and the ignored PROT inputs now listed as allowed
crossings                          4 unlisted             the two reset synchronizers, now listed
record                             no row                 written by the ``--record`` run of R7
=================================  =====================  =================================================

Main figures of R6: synthesized cells 81,370, placed cells 82,311, cell area
11,242 um2, utilization 52.8%, wire length 514,293 um, power 149.9 mW (of
which the macros 112.1 mW), func hold at FF +0.07 ps, clock latency 436 ps,
clock skew 84 ps.

4. Timing ECO (R7)
==================

``flow/eco_timing.tcl`` reads sign-off's own slow-corner parasitics of the
routed database and swaps cells on the worst path for their SLVT twins until
the setup slack at SS is at least 5 ps, then swaps the driver of every slew
miss. Twins have the same footprint, so the wiring is kept and only the DEF
and GDS are written again. Its lines were::

    round 0: worst setup slack -3.8 ps
    round 1: worst setup slack -1.1 ps
    round 2: worst setup slack 6.0 ps
    final worst setup slack 6.0 ps, 15 cells swapped

The flow's own extraction read +68 ps on the same path, so the ECO uses
sign-off's. R7 is the whole sign-off run again on the changed database, with
``--record``.

The verdict of R7 was::

    SIGNOFF FAIL allerion_rdc (not signed off): 25 passed; failed: structure,
    ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============
Figure                         R6            R7
=============================  ============  ============
Setup WNS, func SS             -3.8 ps       +8.8 ps
Hold WNS, worst of all modes   -43.4 ps      +0.07 ps
Slew misses                    1             0
Checks failed                  7             3
=============================  ============  ============

The remaining misses (scan ports, TT clock-pin slew, one port register's
skew, IR drop) stand in ``signoff/pending``; with that list a whole run ends
in SIGNOFF OPEN. The run wrote ``runs/signoff.csv`` (``--record``).

5. Not checked
==============

The macro timing rests on typical-only views and is an estimate. The scan
shift simulation was run on a stitched copy of the placed database, not on
this one. The ``make eco`` and ``make signoff`` targets were written from the
commands run here by hand and have not yet run end to end.
