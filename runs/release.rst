==================================================
Run record: stitched scan and whole sign-off runs
==================================================

1. Purpose
==========

Runs R8 to R10 carry the design from a clean checkout through ``make
signoff``: synthesis, floorplan, placement with the scan chains stitched in
global placement, clock tree, routing, GDS, the ECO stage, the whole
``signoff run`` and the project's own checks. Each fixed what the run before
it showed. All three were run at ``NUM_CORES=8``, in a clone of the
repository under ``/var/cache`` with an empty ``HOME``.

===  ==========================================  ====================================================
Run  Source                                      Role
===  ==========================================  ====================================================
R8   clean clone of 8979b65, tree stage from     trial of the stitch hook, the denser grid and the
     f2c3ed6                                     clock leaf move; stopped before the whole sign-off,
                                                 checks structure, crossings, slack, clocks, ir run
R9   clean clone of bf3ea58                      RTL with the datapath gate fix, scan ports timed at
                                                 the shift period in the flow; whole ``make signoff``
R10  R9's build folder up to placement,          clock leaf move with the builder's dummy loads, hold
     checkout moved to 8659110, then 43074f4     swaps; the stages from the clock tree on were redone
     and 7c031bd before the ECO                  because their input sums changed
===  ==========================================  ====================================================

R10 reused R9's synthesis, floorplan and placement. Their input sums (the MD5
of every committed file that a stage reads) were equal in both checkouts, so
``make`` redid only the clock tree and what follows it, as it would from a
clean checkout of the later commit.

2. Trial run R8
===============

R8 showed three faults, each fixed before R9 or R10:

* With scan_en free in the flow, the scan data ports were timed at the
  functional period. Chain ends lie anywhere in the core, and the tree stage
  began at -1,336.7 ps and ended at -207.6 ps on ``scan_out[12]``. The flow
  now gives these ports the cycles that fit the 10 ns shift period.
* Leaf buffers that carry one of the tree builder's dummy loads were not
  moved, so the clk_hist branch still had 99.87 ps of clock-pin slew at TT
  on 29 pins, and ``u_history.word_data[35]`` was 46.6 ps later than the
  port-register mean (44.5 ps allowed).
* The denser grid cured the drop: 1.24% on VDD (8.68 mV) against 3.03% in R7.

The partial sign-off of R8 passed slack (func setup +10.2 ps at SS, hold
+0.4 ps at FF), crossings and ir.

3. Run R9
=========

The flow's own figures by stage are given below (setup at SS and hold at
either corner, with the flow's extraction at the final stage).

==============  =========  =========  ========  ==========  =======
Stage           Setup WNS  Hold WNS   Overflow  Router DRC  Time
==============  =========  =========  ========  ==========  =======
clock tree      -7.4 ps    -7.0 ps    n/a       n/a         13 min
global route    -6.3 ps    +14.2 ps   0         n/a         21 min
detailed route  n/a        n/a        n/a       0           51 min
final           -16.2 ps   -15.1 ps   n/a       n/a         9 min
==============  =========  =========  ========  ==========  =======

The ECO swapped 20 cells for setup (``round 0: worst setup slack -16.2 ps``,
``final worst setup slack 15.8 ps``). The verdict was::

    SIGNOFF FAIL allerion_rdc (not signed off): 21 passed; failed: structure,
    ir, slack, clocks, electrical, sdc

The misses and what was done:

=============================  ===========================  ==============================================
Item                           Figure                       Cause and action
=============================  ===========================  ==============================================
structure, ir pending rows     nothing fails under them     scan ports stitched, drop 1.24%; rows removed
slack hold/func/FF             -7.7 ps, 120 endpoints       short flop-to-flop paths after routing; hold
                                                            swaps added to the ECO stage
slack hold/func/SS, shift/SS   -18.3 ps, 1 endpoint         ``scan_in[10]`` meets the SI pin of its first
                                                            flop with no cell between; the stitch now puts
                                                            a buffer at every scan port
clocks ``slew/*/TT``           84.0 ps, 22 pins             clk_hist leaves with a dummy load not moved;
                                                            fixed in the tree stage for R10
electrical port_buffers        18 ports                     scan ports without a buffer; stitch fixed
electrical ``slew/*``          359 ps at SS (320), 26 pins  repair buffers of the scan_en tree and two
                                                            clones, seen only after detailed routing
sdc input_delay/func           scan ports                   no port entry for the scan ports in func; added
=============================  ===========================  ==============================================

Other figures of R9: synthesized cells 81,511, placed cells 85,114, cell
area 11,531 um2, utilization 53.5%, wire length 535,552 um, power
150.2 mW, IR drop 1.24%, mutants 90% (27 of 30) and 95% in control, line
and branch coverage 99.5% and 99.0%, bench and gate-level runs all passed.
The scan shift, four-state and floorplan checks passed on the final
database. The clock check failed at the typical corner in both modes with
23 findings, the same clk_hist pins that sign-off found.

4. Run R10
==========

R10 took 10 min for the clock tree, 30 min for global routing and 41 min for
detailed routing (router violations by iteration ended at 1 and 0). The tree
stage moved seven leaf buffers, six of them with a dummy load, to their
registers. The flow's final report read +2.1 ps of setup at SS and +4.6 ps of
hold. The ECO then swapped 25 cells for setup (``round 0: worst setup slack
-3.6 ps``, ``final worst setup slack 11.7 ps``) and 753 cells for hold. The
verdict of the whole sign-off was::

    SIGNOFF FAIL allerion_rdc (not signed off): 24 passed; failed: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

``lock`` is not applicable in a clone outside the project's work area, where
the locked limits are not present; the included limits file was read. The
misses, now in ``signoff/pending``:

============================  ===========================  ==============================================
Item                          Figure                       Cause and next step
============================  ===========================  ==============================================
slack hold/func/FF,           -3.4 ps, 12 endpoints        flop-to-flop links into SI and D with no slower
hold/shift/FF                                              cell left within the setup margin; a hold
                                                           buffer ECO with incremental routing
clocks port_skew/func/SS/clk  52.2 ps (44.5), 27 of 191    the moved clk_hist leaves now clock the history
                                                           port registers late; balance that branch
electrical ``slew/*``         374.7 ps at FF (320),        repair buffers of the scan_en tree after
                              26 to 31 SE pins             detailed routing; repair with slew margin
electrical port_buffers       17 scan ports                fixed in the stitch (commit 171efb3), not yet
                                                           in a routed run
============================  ===========================  ==============================================

Against R9, the clock-pin slew at TT passed in sign-off (the clk_hist
register pins are now beside their leaf buffers), the scan-in hold into
``u_fir0.tag_line[2][12]`` passed, and func setup was +4.0 ps at SS. The
project's own checks in ``make signoff`` gave: scan shift pass (16 chains on
the final netlist), four-state pass on RTL and netlist, floorplan check pass
(outline, pins, SLVT share), clock check FAIL at the typical corner in both
modes on one pin, ``u_gate_datapath.u_icg/CLK`` at 98.5 ps, whose driver
stands 37 um away on the far side of the coefficient columns (also so in R9;
sign-off's clock slew item judges register clock pins and passed).

Main figures of R10 (``runs/signoff.csv`` was written by this run with
``--record``): synthesized cells 81,511, cell area 11,600 um2, die
44,836 um2, core 43,901 um2, wire length 541,700 um, power 150.3 mW, IR
drop 1.24%, utilization 53.7%, placed cells 86,048, clock-pin slew 28.2 ps
at TT, setup slack +4.0 ps, hold slack -3.4 ps, mutants 90% and 95% in
control, coverage 99.5% of lines and 99.0% of branches. The layout picture
``runs/layout.png`` is that of R10.

5. Not checked
==============

The macro timing rests on typical-only views and is an estimate. The scan
port buffers that the stitch script now inserts were checked by a placement
run and a scan shift simulation on a stitched copy, not yet by a routed run
and sign-off.
