================================================
Run record: release 1.2, new layout (R17 to R20)
================================================

1. Purpose
==========

Release 1.2 mends five defects of release 1.1 and reads ``ID`` 0x52444303.
Two of the mends change the architecture (the reliabilities and the offset
arithmetic), and one adds flops between the clock domains, so release 1.2 is
a new layout run from its RTL, not an ECO. The outline, the pin file and the
south-edge pin order are kept as frozen. This record gives each defect with
the test that shows it, the choices made in the model, the size of the new
RTL and the layout runs: R17, the first, and R18 and R19, which change the
clock tree and the ECO.

2. Defects and their tests
==========================

Each defect was reproduced on release 1.1's RTL by a test written for it, and
the same test passes on release 1.2. The release 1.1 figures come from the
testbench at release 1.1's RTL with its own model's vectors for the new cases
(the bench compared them bit-exact there, so only the new checks failed), and
the release 1.2 figures from the testbench at commit b2f557d.

===  ===========================  ==========================================  =========================================
No.  Defect and test              Release 1.1                                 Release 1.2
===  ===========================  ==========================================  =========================================
1    A read enabled again within  gaps 0 to 30 cycles and both sector cases   all 15 restarts start a read
     40 cycles of its end never   start no read (STATUS 0x11); gaps 38, 40
     starts (``handshake``)       and 44 do
2    ``hist_ready`` high after    38 words taken before the next read, 621    no word taken, sector 0 bit-exact,
     the end of a read            decisions of sector 0 wrong, STATUS 0x17    STATUS 0x03
     (``protocol``)
3    Reliabilities carry no       392 wrong bits at mean 15.000 (all at 15),  392 wrong bits at mean 0.878 (none at
     information (``workload``,   73,336 right bits at mean 14.999            15), right bits at mean 10.011
     case ``softrel``)
4    ``ADAPT_STEP`` 2 and 3 lose  18,419, 18,176 and 18,440 errors per        0, 0 and 0 at both steps
     lock on a clean channel      sector at step 3; 18,360, 18,378 and
     (``gain_adapt``, cases       18,447 at step 2
     ``clean3`` and ``clean2``)
5    The core reset reaches the   FAIL, 69 state elements reached by the      PASS, only ``u_regs.core_ready``
     register side's access       other domain's reset (``u_regs.state``,
     state (``reset-check``)      the responses, read data, saved words,
                                  request toggle and every register written
                                  by an access)
===  ===========================  ==========================================  =========================================

The causes were these. The core recorded ``CTRL.ENABLE`` low only while
``READ_ACTIVE`` was low, and ``READ_ACTIVE`` stays high for the 40-cycle drain
after a read ends (1). ``hist_ready`` was gated by ``READ_ACTIVE``, so the
drain took words for a read that had ended (2). The reliability was the least
path-metric gap to a current survivor that disagrees at the delivered bit,
and after eight radix-4 steps the survivors have nearly always merged there
(3). Every offset moved by 1, 2, 4 or 8 LSB of ``C`` at every pair, and with
the 13-pair loop delay the larger steps walked further than the error signs
could pull back (4). The register side decided its next state from the core
synchronizer's output, which ``rst_n`` clears asynchronously, as well as from
the exported flop (5).

The mends are the rules of the specification: sections 5.3 (read start and
end, ``hist_ready``), 2.6 (reliability), 2.8 (offsets with four fraction
bits) and 5.2 (resets). The design review of the release 1.2 plan (Design
Review, section 5) added two further mends before the layout run: a low
``CTRL.ENABLE`` now counts during the whole read, since a clear and set inside
a sector hung the channel in the same way, and the core registers a
coefficient request with its fields before comparing its toggle, since a
register reset inside a setup window could clear the toggle one edge before
the exported flop followed.

3. Choices in the model
=======================

The reliability differences are quantized as ``min(15, difference >> 2)``.
Over three channels of defect 3 (two sectors each, noise 4.3 to 5.9 LSB,
221,184 bits, 1,555 of them wrong) the shift was chosen by how well the bit
error rate falls across the reliability bins.

=====  ==================  ======================  ======================  =============================
Shift  Wrong bits at 15    Mean of wrong bits      Mean of right bits      Bins with a lower error rate
                                                                           than the bin below
=====  ==================  ======================  ======================  =============================
old    100%                15.00                   15.00                   n/a
2      0%                  1.30                    10.08                   12 of 15
3      0%                  0.46                    4.91                    6 of 15
4      0%                  0.11                    2.21                    4 of 8
=====  ==================  ======================  ======================  =============================

The offsets carry ``K`` fraction bits below the 10-bit offset. ``K`` was
chosen as the smallest width at which every ``ADAPT_STEP`` holds the clean,
exactly equalized channel of defect 4 at its error count without adaptation
(0 per sector), also with reader gains of 31 and 39, and at which
``ADAPT_STEP`` 0 still converges a main tap started at 0.625 of unity within
the first sector. The figures are bit errors per sector over four seeds and
three sectors.

====  ==========  ==========  ==============  ==============  ==================  ==================
K     Step 0      Step 1      Step 2          Step 3          Step 0, gains       Step 3, gains
                                                              31 and 39           31 and 39
====  ==========  ==========  ==============  ==============  ==================  ==================
0     0 to 1      137 to 188  17,997 to       18,014 to       21 to 58            18,158 to 18,604
                              18,608          18,626
3     0           0           0               0 to 1          0                   21 to 58
4     0           0           0               0               0                   0
5     0           0           0               0               0                   0
====  ==========  ==========  ==============  ==============  ==================  ==================

``K`` is 4. With it, ``ADAPT_STEP`` 0 brings the main tap from 0.625 of unity
to within 4 LSB by pair 1,686 to 1,912 (3 to 4 errors in the first sector, 0
after), against 636 to 730 errors per sector without adaptation.

4. Size
=======

The synthesized netlist grows from 80,907 cells (release 1.1's RTL, same
flow) to 96,052 (R17). Nearly all of it is the detector: 128 reliability
slices with a minimum of four 4-bit values each, 512 reliability flops, and
the chosen candidates, quantized differences and predecessor survivors that
the add-compare-select registers for them. The offsets grow from 10 to 14
bits (144 flops). At the frozen outline the starting utilization rises from
51.7% to 55.6% (floorplan script, standard cells 11,895.8 um2).

5. Run R17
==========

R17 built commit b2f557d from a clean clone under ``/var/cache``, beside the
locked limits, with ``build`` linked to an empty folder, by ``make signoff
NUM_CORES=11 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` (08:05 to 10:40 UTC).
No RTL, constraint, flow or vector file changed after that commit. The
stages ran as below, each figure from the stage's own report.

=====================  =========  ============================================
Stage                  Time       Result
=====================  =========  ============================================
synthesis              4 min      96,052 cells
floorplan              1 min      frozen outline, 55.6% at start
placement              13 min     56% (floorplan check 55.9%), worst slack
                                  +34.1 ps with ideal clocks
clock tree             6 min      setup +0.7 ps, hold +13.8 ps, 6,193 hold
                                  buffers, 58% utilization
global routing         77 min     overflow 0, 920,320 um; setup repaired to
                                  +0.2 ps, then hold repair stopped at
                                  -53.3 ps (RSZ-0064) after 57 minutes;
                                  setup -33.6 ps, hold -50.4 ps after it
detailed routing       30 min     0 violations
final report           7 min      setup -33.6 ps, hold -50.4 ps
ECO, setup swaps       4 min      -63.5 to +3.5 ps with 441 cells; 26 slew
                                  misses, worst 500.5 ps
ECO, hold swaps        5 min      1,477 cells, worst hold -66.8 ps at FF
ECO, buffer step       failed     26 slew misses mended; hold repair stopped
                                  at its cap of 1% of the instances (1,126
                                  buffers, RSZ-0060) with 953 endpoints under
                                  10 ps and the worst at -52.6 ps
=====================  =========  ============================================

Both the hold misses and the slew misses come from the clock tree's routed
nets. The worst slews were at the inputs of the ``clk_regs`` leaf buffers
east of the coefficient column (500 ps against the limit of 320 ps). Their
driver stands west of the column, and the net ``clknet_3_7_0_clk_regs``
(nine leaves over 41 x 46 um) was routed in 262 um of M4 and M5, with about
6.3 kOhm of resistance in its segments. Global routing had already given it
that length (its guides hold 149 um of M4 and 194 um of M5), so the detour is
visible at global route. With the routed parasitics the worst hold path at
FF runs from a coefficient read register on that branch, whose leaf buffer
alone took 182.6 ps, into a history write register on the gated
``clk_hist`` branch, where ``delaybuf_3_clk`` took 92.3 ps. Release 1.0's
ECO met 21 such slew misses (339 ps) with its buffer step. In release 1.2
the routed wire grows from 654,138 um (R13) to about 920,000 um at global
route, the detector's reliability update adding most of the wiring, and the
clock nets that cross the macro column take longer detours.

The hold repair of the buffer step may take 3% of the instances since
commit 991687d. With that change in R17's checkout (uncommitted there, the
same lines), ``make signoff`` ran the ECO again from the final stage's
database (10:52 to 11:51 UTC): the setup swaps ended at +5.2 ps (72 cells),
the hold swaps left -66.8 ps, and the buffer step mended the 26 slew misses,
added 1,178 hold buffers and rerouted with 0 violations, its own view reading
+0.85 ps setup and +10.0 ps hold at FF with no slew miss. The last round,
on sign-off's extraction, read -13.2 ps and ended at +5.9 ps setup (43 swaps)
and +2.1 ps hold (12 swaps). Every own check passed (scan shift, four-state
on RTL and netlist, clock check, floorplan and scan check at 59.2%, reset
check), ``make views VIEW_RUN=R17`` wrote the views and ``make
abstract-check`` passed, with an abstract byte-identical to release 1.1's.
Sign-off ended in SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   FAIL  clocks       13 of 16 items passed
   slew/func/SS: 1 pins over; worst eco_split_buffer29177/A 0.3897 ns (at most 0.32)
   port_skew/func/SS/clk: 0.098002 ns (at most 0.04445),
     u_history.word_data[2]$_SDFF_PN0_/CLK at 0.5751, mean 0.4771; 163 of 191 port registers over
   SIGNOFF FAIL allerion_rdc (not signed off): 26 passed; failed: clocks, electrical

The slew miss is the input of a buffer that the buffer step split off at the
far loads of a long net. The step places such a buffer at the centre of the
far loads, so the long wire across the coefficient column stays on its input
net (126 um, 390 ps at the buffer). The port skew comes from the gated
``clk_hist`` branch, whose history port registers are clocked 98 ps after
the mean of the ``clk`` port registers at SS, behind ``delaybuf_3_clk``
(92 ps) and the other long clock nets of the tree. Both misses stand in
``signoff/pending``. The other figures of this run are below, against
release 1.0 (R13) and release 1.1 (R15).

===============================  =================  ==================  ==================
Figure                           R17 (release 1.2)  R15 (release 1.1)   R13 (release 1.0)
===============================  =================  ==================  ==================
setup, func, SS                  +5.9 ps            +5.1 ps             +5.5 ps
hold, worst mode and corner      +1.8 ps (FF)       +6.6 ps             +7.0 ps
slew, worst pin                  389.7 ps, 1 over   319.3 ps            318.6 ps
port skew, clk, SS               98.0 ps            37.5 ps             37.3 ps
clock-pin slew, TT               33.4 ps            27.7 ps             27.7 ps
IR drop, VDD                     1.21%              1.24%               1.24%
power, TT, workload              150.8 mW           151.9 mW            151.9 mW
placed cells                     108,390            n/a                 92,847
utilization                      59.2%              55.5%               55.2%
routed wire length               749,788 um         657,690 um          654,138 um
DRC (drawn windows), LVS         pass               pass                pass
router violations                0                  0                   0
gate-level runs                  24 of 24           24 of 24            24 of 24
mutants, all / control           90% / 95%          90% / 95%           90% / 95%
coverage, lines / branches       99.6% / 99.3%      99.6% / 99.3%       99.5% / 99.0%
===============================  =================  ==================  ==================

A trial at global route compared clock routing on M4 to M7 (R17's setting)
with M5 to M7, on R17's clock-tree database before any repair
(``global_route``, then ``estimate_parasitics -global_routing``, four
threads each). It was not carried further.

====================================  ==================  ==================
Figure before repair                  Clock on M4 to M7   Clock on M5 to M7
====================================  ==================  ==================
wire length                           920,320 um          917,961 um
worst setup, SS                       -344.9 ps           -362.7 ps
worst hold, FF                        -153.7 ps           -85.5 ps
delay of ``clkbuf_leaf_22_clk_regs``  174.8 ps            116.4 ps
(worst hold path, FF)
====================================  ==================  ==================

The upper layers shorten the crossing but do not remove it, so the next run
needs the clock tree itself to keep its nets from spanning the column. In
R17's final database the tree crosses the coefficient column (x = 115 to
149 um) twice on the way to the history port registers. The root buffers
stand east of it (``clkbuf_0_clk`` at x = 151.4 um, ``delaybuf_2_clk`` at
151.4 um), the history fill gate and the delay buffer before it west of it
(``u_gate_hist.u_icg`` and ``delaybuf_3_clk`` at 114.6 and 114.7 um), and
the gate's leaf drivers east again (``clkbuf_4_14__f_clk_hist`` at
153.0 um). The placer puts each clock gate near its registers' centre, and
the tree builder does not see the macros between them.

6. Run R18
==========

R18 carries two changes against R17's causes. After the tree builder,
``flow/clock_sides.tcl`` (commit 880cc39) moves each chain of tree cells
whose sinks north of the coefficient column's foot lie on one side to that
side, takes a chain that serves both sides across where that cuts the
sink-weighted wire by a tenth, moves a one-side branch under a cell on the
other side to a cell of the same gate and depth on its own side, and hangs
the loads still across the column on a buffer below its foot. On this
release's placed design it moved seven chains (among them the history gate
with its four delay buffers and root buffer, and the ``clk_regs`` branch
buffers that R17 had on the west edge), moved three ``clk_adapt`` leaves and
added six buffers at the foot. The ECO buffer step places a split buffer
halfway between the driver and its far loads (commit 9e55134).

``make route-trial`` (commit 8b95257) judged the tree before the routing
stage: the flow's global routing of the clock-tree database, without repair,
with four threads.

===============================  =====================  =====================
Figure before repair             R17's tree (2007f18)   R18's tree (6aafada)
===============================  =====================  =====================
setup, SS                        -385.0 ps              -279.9 ps
setup TNS                        -68,662.6 ps           -28,843.0 ps
hold                             -100.8 ps              -11.0 ps
clk port registers about mean    -33.5 to +47.5 ps      -3.4 to +10.6 ps
history port registers           -31.4 to +47.5 ps      -3.4 to +10.6 ps
===============================  =====================  =====================

R18 started in a clean clone of 2007f18 under ``/var/cache`` with ``build``
linked to an empty folder, which built synthesis, floorplan and placement
(12:21 to 12:46 UTC). The clone was then fast-forwarded to 6aafada and
``make signoff NUM_CORES=11 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` redid
the stages from the clock tree, since no input of the earlier stages had
changed.

=====================  =========  ============================================
Stage                  Time       Result
=====================  =========  ============================================
clock tree             7 min      setup -0.7 ps, hold -1.7 ps, 7,385 hold
                                  buffers, 58% utilization
global routing         58 min     overflow 0, 910,251 um; setup repaired to
                                  -37.1 ps, hold repair 3,425 buffers; setup
                                  -38.5 ps, hold +14.4 ps after it
detailed routing       27 min     0 violations, 741,009 um
final report           7 min      setup -52.9 ps, hold -21.3 ps
ECO, setup swaps       stopped    -52.9 to -34.0 ps in five rounds, then no
                                  cell left to swap on the worst path
=====================  =========  ============================================

Global routing spent 58 minutes against R17's 77, and ended with hold met
(+14.4 ps against -50.4 ps). The worst setup path, from
``u_fir0.total_sum[3]`` to ``u_fir0.z[2]``, was SLVT from end to end after
the routing stage's repair, so the setup swaps of the ECO stopped. Commit
034f6f9 lets them pass over such a path and leave it to the buffer step.
With it the ECO ran from the final database (15:13 to 15:50 UTC): the swaps
ended at -34.6 ps with 373 cells, the hold swaps at -12.9 ps, and the buffer
step mended six slew misses, inserted 48 setup and 1,406 hold buffers and
rerouted 3,061 nets with 0 violations. Its setup repair stopped at -18.25 ps
on the FIR's saturated outputs (``u_fir0.z``), and the last round on
sign-off's extraction read -18.7 ps with no cell left to swap. Every own
check passed. Sign-off ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
   setup/func/SS: -0.018704 ns, u_fir0.total_sum[3]$_DFF_P_/QN to u_fir0.z[2]$_DFF_P_/D;
     9 of 21469 endpoints miss, by 0.133 ns in all
   OPEN  clocks       13 of 16 items passed
   port_skew/func/SS/clk: 0.054518 ns (at most 0.04445),
     u_sample_in.pair_data[2]$_SDFFE_PN0P_/CLK at 0.4548, mean 0.5093; 97 of 191 port registers over
   OPEN  electrical   11 of 13 items passed
   slew/func/SS: 2 pins over; worst _135437_/B 0.3222 ns (at most 0.32)
   SIGNOFF FAIL allerion_rdc (not signed off): 25 passed; failed: slack; open: clocks, electrical

The port skew fell from 98.0 ps to 54.5 ps, and the worst slew from
389.7 ps to 322.2 ps. The extraction shows why the skew stays over. Read
in an OpenSTA session (not committed) on R18's final database with
sign-off's SS parasitics, the samples port registers (on ``clk_regs``,
below no foot buffer) are clocked at 485.1 ps
and the history registers on ``clk_hist`` at 572.9 ps, 88 ps later, while
the tree step had balanced both groups to within 6 ps on placement
estimates. The gated branches run through the new buffers below the
column's foot, on nets of about 140 um whose routed delay the estimates do
not reach.

7. Run R19
==========

R19 carries R18's routed database through a new ECO. The database up to
detailed routing was copied from R18's build to a second clone, the final
stage's results were removed, and ``make signoff NUM_CORES=11
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` ran the final stage, the ECO and
sign-off at commit 1844980 (16:18 to 17:45 UTC). No input of the stages up
to routing differs between 6aafada and 1844980. Two changes were made to the
buffer step on R18's figures, both judged on sign-off's extraction:

* Port register groups. Each port group more than 10 ps ahead of the latest
  group of its clock gets BUFx12 stages ahead of its group buffer, one for
  each 22 ps. The step read the groups as below and added ten buffers.
* Useful skew. A register whose setup miss outlives the repair, with room on
  every path it launches, is clocked later through one or two BUFx12 at its
  clock pin. Eleven registers were delayed, the seven ``u_fir0.z`` bits among
  them, and the step's own setup rose from -18.25 ps to +5.07 ps.

==============================  ========  =========  ==========  =======
Port group (SS, sign-off RC)    Clock     Registers  Mean        Buffers
==============================  ========  =========  ==========  =======
``port_clock_samples_0``        clk       92         485.2 ps    4
``port_clock_history_1``        clk       3          491.8 ps    4
``port_clock_decisions_4``      clk       12         539.7 ps    2
``port_clock_history_2``        clk       3          566.9 ps    0
``port_clock_history_3``        clk       68         573.3 ps    0
``port_clock_register_5``       reg_clk   89         485.1 ps    0
==============================  ========  =========  ==========  =======

The setup swaps gave R18's figures again (-34.6 ps, 373 cells), and the
buffer step added 1,329 buffers, resized 141 cells and rerouted 2,960 nets
with 0 router violations. In its own view it ended at +5.10 ps setup and
+10.05 ps hold. The last round on sign-off's extraction read -30.8 ps setup
and ended at +5.1 ps with 54 swaps, but its hold swaps stopped at -9.2 ps,
finding no slower cell with setup room on the paths into the history port
registers (``u_history.word_data``) and into several scan inputs. Every own
check passed (scan shift, four-state on RTL and netlist, clock check on
sign-off's last extraction, floorplan and scan check at 59.1% and 10.1%
SLVT, reset check). Sign-off ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
   hold/func/FF: -0.011305 ns, scan_in[6] to u_detector.u_branch.error1[23]$_DFF_P_/SI;
     73 of 21467 endpoints miss, by 0.4513 ns in all
   OPEN  clocks       14 of 16 items passed
   port_skew/func/SS/clk: 0.051043 ns (at most 0.04445),
     u_align0.line[1][13]$_SDFFCE_PN0P_/CLK at 0.5613, mean 0.5103; 2 of 191 port registers over
   port_skew/func/TT/clk: 0.044939 ns, 1 of 191 port registers over
   OPEN  electrical   11 of 13 items passed
   slew/func/SS: 2 pins over; worst _135437_/B 0.3218 ns (at most 0.32)
   SIGNOFF FAIL allerion_rdc (not signed off): 25 passed; failed: slack; open: clocks, electrical

Setup now passes (+5.1 ps), and port skew is within the window for 189 of
the 191 port registers. The hold miss comes from the port group step
itself. Sign-off's port budgets count from a register at the clock's mean
register latency (``u_detector.u_branch.residual1[116]``, 302 ps at FF in
the worst path's report), while the step set every port group to the latest
one, the history group at 374 ps at FF. An input that reaches a history
register through five hold buffers then arrives 9.2 ps too early. The two
registers over the port-skew window are heads of scan chains, which sign-off
counts as port registers since the scan data inputs are budgeted, and which
the flow's groups leave out. The three misses stand in
``signoff/pending``.

===============================  ==============  ==============  ==============
Figure                           R17             R18             R19
===============================  ==============  ==============  ==============
setup, func, SS                  +5.9 ps         -18.7 ps        +5.1 ps
hold, worst mode and corner      +1.8 ps         +2.6 ps         -11.3 ps (FF)
port skew, clk, SS               98.0 ps         54.5 ps         51.0 ps
port registers over, SS          163 of 191      97 of 191       2 of 191
slew, worst pin                  389.7 ps        322.2 ps        321.8 ps
clock-pin slew, TT               33.4 ps         33.0 ps         33.0 ps
IR drop, VDD                     1.21%           1.21%           1.21%
power, TT                        150.8 mW        150.84 mW       150.99 mW
wire length                      749,788 um      742,240 um      741,780 um
utilization, routed              59.2%           59.1%           59.1%
global routing time              77 min          58 min          (R18's)
===============================  ==============  ==============  ==============

8. Runs R20a and R20
====================

R19's three misses had two causes in the ECO's port step, both found on
R19's final database and sign-off's extraction, read in an OpenSTA session
with the ECO's corners and constraints (not committed):

* The budgets' reference register moved. The functional SDC takes, when it
  is read, the register nearest the clock's mean arrival as the reference
  of every port budget. On R18's routed database that register was
  ``u_detector.u_reliability.dec_sos``, one of the decisions port
  registers. R19's port step then delayed the decisions group by two
  buffers, so the ECO's view launched every input about 30 ps later than
  sign-off, which picks the register again on the final layout
  (``u_detector.u_branch.residual1[116]``). The ECO's view read hold at
  +10.05 ps, and sign-off read -11.3 ps.
* The scan chain heads are port registers. Sign-off counts every register
  that a timed path joins to a port, and in mode ``func`` the scan data
  inputs are budgeted, so the 13 clk registers at the heads of the core's
  chains count too. They are clocked wherever their chains start, from
  38.6 ps before to 51.0 ps after the mean at SS in R19.

Commits f6f308c to aaff163 change the ECO only (``flow/eco_port_clocks.tcl``,
``flow/eco_buffers.tcl``, ``flow/eco_hold.tcl``):

* Each port group is set towards the clock's mean register arrival, taken
  midway between early and late as the budgets take it, by buffers ahead of
  an early group's group buffer (the count that brings it nearest the mean
  at both corners). A late group keeps its clock, and so does a group that
  holds the reference register.
* A port register outside the groups (a chain head) more than 30 ps from
  the mean gets buffers at its clock pin when early. When late, its clock
  pin moves to the input net of the leaf buffer that drives it, where its
  data pins keep the setup target, and its data pins keep 10 ps more hold
  margin.
* The useful-skew step leaves the reference registers alone, and a shift of
  a reference register would raise the hold margin by as much.
* The buffer step mends slew to 300 ps in its view.
* ``flow/eco_hold.tcl`` reads the SDC as sign-off does in mode ``func``.

R20a is this ECO at commit 155061f (without the extra hold margin of moved
registers) on R18's routed database, in a clone with R18's build copied in
and the final stage's results removed, by ``make signoff NUM_CORES=4
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` (18:39 to 20:58 UTC). The port step
read and moved the groups as below. Of the 15 port registers outside the
groups it moved 12: eight late chain heads to their leaf's input net (from
+37.8 to +52.2 ps to within 11.2 ps of the mean at SS) and four early ones
later by one or two buffers.

==============================  =========  ====================  =======  ====================
Port group (sign-off RC)        Registers  Offset, SS and FF     Buffers  After, SS and FF
==============================  =========  ====================  =======  ====================
``port_clock_samples_0``        92         -53.3 ps, -45.3 ps    3        +14.5 ps, -3.7 ps
``port_clock_history_1``        3          -45.9 ps, -40.4 ps    2        +6.6 ps, -6.6 ps
``port_clock_decisions_4``      12         -2.7 ps, -5.4 ps      0        (reference)
``port_clock_history_2``        3          +23.5 ps, +20.0 ps    0
``port_clock_history_3``        68         +28.9 ps, +24.7 ps    0
``port_clock_register_5``       89         -7.8 ps, -3.4 ps      0
==============================  =========  ====================  =======  ====================

The buffer step added 1,464 buffers (25 for slew), resized 79 cells and
rerouted 3,135 nets with 0 router violations, and ended at +5.03 ps setup
and +10.03 ps hold in its view. The last round on sign-off's extraction
ended at +2.5 ps setup (44 swaps) and +2.3 ps hold (6 swaps), with one
endpoint left at 1.2 ps, the scan input of the moved chain head
``u_detector.u_branch.error1[23]``. Sign-off passed every item of the three
checks that R19 missed and reported its three pending rows as "nothing fails
under the pending row", so it ended in SIGNOFF FAIL on those rows alone, with
25 checks passed. Every own check passed.

.. code-block:: text

   setup/func/SS pass 0.002529 ns, u_detector.u_branch.prediction1[57]$_DFF_P_/QN to
     u_detector.u_branch.residual1[110]$_DFF_P_/D
   hold/func/FF pass 0.002289 ns, u_regs.cfg_profile[190]$_SDFFE_PN0P_/QN to u_phase.profile[62]$_SDFFE_PN0P_/D
   port_skew/func/SS/clk pass 0.030359 ns (at most 0.04445), u_history.word_data[2]$_SDFF_PN0_/CLK
     at 0.5396, mean 0.5092; 0 of 191 port registers over
   slew/func/SS pass 0 pins over; worst u_fir0.coefficient[1][65]$_DFF_P_/D 0.301 ns (at most 0.32)
   slew/func/TT pass 50.46 ps (at most 60), u_align0.line[1][13]$_SDFFCE_PN0P_/CLK

R20 is release 1.2's layout. A clean clone of f6f308c under ``/var/cache``
with ``build`` linked to an empty folder ran ``make signoff NUM_CORES=11
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` (18:37 to 22:07 UTC). The clone was
fast-forwarded during the run as the commits above landed, the last time to
9a5b72b (which empties ``signoff/pending``) during detailed routing, so the
ECO and sign-off ran at 9a5b72b and every earlier stage ran on inputs equal
at both commits. Its placement, clock-tree and routed databases are
byte-identical to R18's (MD5 of ``3_place.odb``, ``4_cts.odb`` and
``5_route.odb``). Global routing shared the machine with R20a and took 69
minutes.

======================  ==============  ========================================
Stage                   UTC             Result
======================  ==============  ========================================
synthesis, placement    18:37 to 19:01  as R18
clock tree              19:01 to 19:10  as R18
global routing          19:10 to 20:19  overflow 0, 910,251 um, as R18
detailed routing        20:19 to 20:49  0 violations, as R18
final report            20:49 to 20:58  setup -52.9 ps, hold -21.3 ps
ECO                     20:58 to 21:38  see below
sign-off, own checks    21:38 to 22:07  SIGNOFF PASS, every own check passed
views                   21:46 to 21:59  ``make views VIEW_RUN=R20``
======================  ==============  ========================================

The ECO's port step read and moved the same groups and registers as in
R20a, and the moved registers' data pins took five delay cells for their
extra hold margin. The buffer step added 1,469 buffers (25 for slew), resized
79 cells and rerouted 3,140 nets with 0 router violations, and ended at
+5.03 ps setup and +10.03 ps hold in its view. The last round on sign-off's
extraction read -31.5 ps setup and -2.5 ps hold and ended at +2.8 ps and
+2.3 ps with 44 and 4 swaps. Sign-off ended in SIGNOFF PASS with 28 checks
passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   setup/func/SS: 0.00284 ns, u_detector.u_branch.prediction1[57]$_DFF_P_/QN to u_detector.u_branch.residual1[110]$_DFF_P_/D
   hold/func/FF: 0.002264 ns, u_regs.cfg_profile[190]$_SDFFE_PN0P_/QN to u_phase.profile[62]$_SDFFE_PN0P_/D
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/clk: 0.030342 ns (at most 0.04445), u_history.word_data[2]$_SDFF_PN0_/CLK
     at 0.5396, mean 0.5092; 0 of 191 port registers over
   slew/func/TT: 50.469 ps (at most 60), u_align0.line[1][13]$_SDFFCE_PN0P_/CLK
   PASS  electrical   13 of 13 items passed
   slew/func/SS: 0 pins over; worst u_fir0.coefficient[1][65]$_DFF_P_/D 0.3014 ns (at most 0.32)
   SIGNOFF PASS allerion_rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (scan shift, four-state on RTL and netlist, clock
check on sign-off's last extraction, floorplan and scan check at 59.1% and
10.0% SLVT, reset check), and ``make abstract-check`` passed on R20's views.
The history port group stays where the tree put it, 28.9 ps after the mean
at SS, and is now the latest port register (30.3 ps). The worst clock-pin
slew is that of a chain head moved to its leaf's input net (50.5 ps against
R19's 33.0 ps).

===============================  ==============  ==============  ==============
Figure                           R19             R20a            R20
===============================  ==============  ==============  ==============
setup, func, SS                  +5.1 ps         +2.5 ps         +2.8 ps
hold, worst mode and corner      -11.3 ps (FF)   +2.3 ps (FF)    +2.3 ps (FF)
port skew, clk, SS               51.0 ps         30.4 ps         30.3 ps
port registers over, SS          2 of 191        0 of 191        0 of 191
slew, worst pin                  321.8 ps        301.0 ps        301.4 ps
clock-pin slew, TT               33.0 ps         50.5 ps         50.5 ps
IR drop, VDD                     1.21%           1.21%           1.21%
power, TT                        150.99 mW       150.96 mW       150.96 mW
wire length                      741,780 um      740,762 um      740,760 um
utilization, routed              59.1%           59.1%           59.1%
===============================  ==============  ==============  ==============

``signoff run signoff/allerion_rdc.toml -D flow=build/flow -j 11 --release
--out build/signoff/release`` then ran in the same clone (22:07 to 22:36 UTC)
and ended in SIGNOFF PASS with 29 checks passed. Its ``record`` check found
all 19 figures equal to the ``runs/signoff.csv`` that R20's sign-off had
written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS allerion_rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off shift SDC of R20's first views named a reference register
18.5 ps before sign-off's mean at SS, because OpenSTA with the kit's Liberty
leaves the gated registers untimed in mode shift and the views session took
the mean of the ungated ones (466.0 ps against 509.2 ps). With those views
the path report read -0.9 ps hold at FF in mode shift (``smp_data[6]`` to
``u_sample_in.pair_data[6]/D``). Commit 659f19e takes the shift reference
against the means of mode func, and the SDC files, the read check and the
notes of R20's views were written again at that commit by the commands of
the views rule (the ECO stamps were left as they were, since the commits
after 9a5b72b change the ECO scripts' comments only). The func SDC came out
byte-identical, and the shift SDC names
``u_coef.u_copy0_reader2.read_data[2]``, 6.6 ps before the mean at SS and
6.8 ps at TT. ``make path-report`` on these views (``runs/r20-paths.txt``)
reads +2.8 ps setup at SS and +2.3 ps hold at FF in mode func, and +10.3 ps
hold at FF in mode shift.

9. Not done
===========

The margins of R20 are thin (setup +2.8 ps, hold +2.3 ps, slew 18.6 ps
under the limit). The ECO's view of hold was 7.8 ps better than the last
extraction, and its hold-swap step prints a worst setup slack of
-1,117.7 ps that sign-off's setup check does not show; that path was not
found. The DRC deck ran on sign-off's own draw of windows only. The trial of
clock routing layers of section 5 stopped at global routing.
