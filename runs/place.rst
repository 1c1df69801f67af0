===================================
Run record: placement at the clock
===================================

1. Purpose
==========

The full RTL was placed on the designed floorplan at the real clock, with scan
flops swapped in, the three clock gates, 5% OCV derates, 10% on the
typical-only macros and 25 ps of setup uncertainty, and the long paths were
fixed in the RTL until the placed setup slack at SS came within 5% of the
889 ps period (no worse than -44 ps).

2. First placement (R3)
=======================

The first placement missed by 484.6 ps, with 5,336 failing endpoints. Almost
all of them started at ``test_mode``, which selects the reset-synchronizer
bypass and so reaches every synchronously reset flop. The func constraints
left it free. It is now held at 0 by case analysis in mode ``func``, as the
specification says (section 5.5). The tool's lines were::

    tns max -763007.94
    wns max -484.60
    setup violation count 5336

3. Second placement (R4)
========================

With ``test_mode`` constrained, the placement at ``TAPS = 6`` missed by
103.4 ps. The failing groups were read from the placed database (worst
endpoint per start and end register group, placement parasitics)::

     1   -103.4  hist_valid -> u_history.ready_state
    24    -97.3  u_fir0.sample_line -> u_fir0.product
     8    -77.3  u_fir1.reader_sum -> u_fir1.z
   158    -62.9  u_adapt.step -> u_adapt.offset
    42    -47.8  u_detector.u_acs.loop_metric -> u_detector.u_acs.path_metric

The causes and the RTL changes were:

* The history port processed an accepted word in the cycle it arrived, so
  ``hist_valid`` went through the slot logic to ``hist_ready``'s register.
  The accepted word is now registered first and ``hist_ready`` is chosen from
  registered candidates one word ahead. No port behaviour changed except that
  the sticky status bits rise one cycle later.
* The FIR multiply formed an 8 x 11 product in one cycle and the final stage
  added, shifted and saturated after a carry-propagate add. The equalizer now
  keeps products and reader sums in carry-save form and has one carry-propagate
  add at E9.
* The offset update fanned the step size out to every offset and added in the
  same cycle. The increment (+mu, -mu or 0) of every tap is now registered at
  E16, so E17 only adds and saturates.

Both loop delays (``L_A = 13``, ``L_P = 16``) and the 25-cycle decision latency
were kept, and the testbench passed bit-exact after each change.

4. Result (R5)
==============

The placement of the changed RTL met setup at SS before any timing repair.
The tool's lines (``3_detailed_place.rpt``) were::

    tns max 0.00
    worst slack max 13.38
    Design area 22656 um^2 52% utilization.

========================  ===========  ===========
Figure                    R4           R5
========================  ===========  ===========
Setup WNS, SS             -103.4 ps    +13.4 ps
Setup TNS, SS             -10.7 ns     0
Hold WNS, FF (no tree)    not read     -23.5 ps
Cells at synthesis        87,913       81,388
Standard-cell area        not read     10,859 um2
Utilization               not read     51.6%
========================  ===========  ===========

The outline is 264.8 x 165.8 um of core. The layout picture
(``layout.png``) colours the placed cells by unit where the flat netlist kept
the unit's name; the grey cells are logic whose names synthesis replaced.

5. Not checked
==============

Hold is repaired only after the clock tree, so the 244 hold misses at the
fast corner here are expected and were not worked on. Routing congestion was
not judged at this stage. The macro figures rest on typical-only views and
are estimates.
