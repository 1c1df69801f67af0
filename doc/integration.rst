====================================
Allerion-RDC Integration Notes
====================================

1. Design
=========

Allerion-RDC is delivered as one hard block, ``allerion_rdc``, built flat in
ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C). The die is 266.976 x
167.940 um (44,836 um2) and is frozen with the RTL (Allerion-RDC Read Detector
Specification, section 7.1). It holds 16 SRAM macros ``fakeram_256x64`` and
two register files ``fakeregfile_128x64``. The sample, history and decision
ports lie on the south edge on M5, and the register port, clocks, resets and
scan ports on the west edge on M4. The supplies enter on M9.

Every measured figure below names the run that made it. The current figures
are those of run R20, release 1.2's signed-off layout, built in a clean clone
with the ECO and sign-off at commit 9a5b72b. Its clock tree keeps each clock-tree cell on the side of the
central coefficient column that it serves, and the loads across the column
hang on buffers below its foot (``flow/clock_sides.tcl``). Its ECO places
each split buffer between the driver and its far loads, passes over
all-SLVT paths in the setup swaps, sets the port register groups and the scan
chain heads towards the clock's mean register arrival on sign-off's
extraction, clocks later the registers whose setup miss survives the repair,
and mends slew to 300 ps. Its ``make signoff`` ended in SIGNOFF PASS (28
checks passed, and frozen, antenna, rebuilt, levels, faults and record not
applicable), and the release run that followed (``signoff run --release``)
in SIGNOFF PASS with 29 checks passed. The project's own checks in that run (scan shift, four-state
simulation of the RTL and the netlist, clock check on sign-off's extraction
after the ECO's buffer step, floorplan check and reset check) passed. The
worst setup slack of R20 is +2.8 ps (mode ``func``, SS) and its worst hold
slack +2.3 ps (FF, both modes). Figures taken from the constraints or the
specification carry no run.

2. Clocks
=========

The block has two clock ports, both on the west edge. ``reg_clk`` is divided
by two from ``clk`` in the SoC clock controller, and its rising edges must
coincide with every second rising edge of ``clk``. No clock is asynchronous to
the other.

=============  ==========  ===============  ===============  ==================
Port           Pin y, R20  Mode ``func``    Mode ``shift``   Domain
=============  ==========  ===============  ===============  ==================
``clk``        18.348 um   889 ps           10 ns            core, history,
                                                             samples, decisions
``reg_clk``    18.828 um   1,778 ps         10 ns, in phase  AXI4-Lite
                                                             registers
=============  ==========  ===============  ===============  ==================

The skew between the rising edges of ``clk`` and ``reg_clk`` at the block's
pins must not exceed 20 ps in either direction (Allerion-RDC Read Detector
Specification, section 5.1). The constraints add these 20 ps to the
uncertainty of every path between the two clocks (45 ps for setup and 28 ps
for hold, against 25 ps and 8 ps within one clock). The parent must hold this
skew at every corner. Inside the block the crossings are signed off with both
clocks propagated from their pins, so the skew at the pins is the only clock
condition on the parent.

Each clock is distributed by the block's own tree. The table gives the mean
arrival of each clock at the block's registers, counted from the edge at its
pin, as sign-off's clocks check measured it (R20, mode ``func``). The port
budgets of section 4 count from this arrival.

=============  ==========  ==========  ==========  ==================================
Clock          SS          TT          FF          Port registers at SS (R20)
=============  ==========  ==========  ==========  ==================================
``clk``        509.2 ps    393.2 ps    327.0 ps    191, within 30.3 ps of the mean
``reg_clk``    465.2 ps    346.2 ps    279.1 ps    91, within 9.3 ps of the mean
=============  ==========  ==========  ==========  ==================================

Sign-off allows the port registers of each clock 5% of its period from the
mean (44.45 ps for ``clk``). In R20 every port register of both clocks lies
within it at every corner. The latest of ``clk``, at 539.6 ps at SS, is
``u_history.word_data[2]``. The report of ``scripts/clock_report.tcl``, run
by the clock check on R20's final database with sign-off's extraction after
the ECO's buffer step, places the 75 port registers of the history port at a
mean late arrival of 570.8 ps at SS, against 557.0 ps for the samples and
537.9 ps for the decisions. Sign-off times the port paths with these
arrivals, so the slacks of section 1 include them.

The Liberty views of section 10 carry these arrivals in their arcs, so a
parent timed with them needs no latency of its own for the block.

3. Resets
=========

Each clock domain has an active-low reset: ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a two-flop synchronizer (``u_core_reset_sync`` and
``u_reg_reset_sync``). All other flops are reset synchronously by the
synchronized reset, so the clocks must run while a reset is asserted. The
minimum lengths count cycles of running clocks (Allerion-RDC Read Detector
Specification, section 5.2).

==============  ===========================  ================  ================
Reset           Minimum length               In mode ``func``  Release
==============  ===========================  ================  ================
``rst_n``       8 ``clk`` cycles             7.11 ns           asynchronous
``reg_rst_n``   4 ``reg_clk`` cycles         7.11 ns           asynchronous
                (8 ``clk`` cycles)
==============  ===========================  ================  ================

The release needs no timing against either clock. In mode ``func`` each reset
wire inside the block is bounded to one period of its own clock (889 ps and
1,778 ps from the pin to the synchronizer) and has no hold check. The parent
must keep both reset lines free of glitches, since any low pulse resets the
synchronizer at once.

The reset sequence at power-up is:

#. Start both clocks, with ``rst_n`` and ``reg_rst_n`` low, ``test_mode`` low
   and ``scan_en`` low.
#. Hold both resets low for at least 8 ``clk`` cycles with the clocks running.
#. Release both resets, in either order.
#. Program the registers over the AXI4-Lite port. The port accepts an access
   in the cycle after its synchronizer has seen ``reg_rst_n`` high.
   Coefficient accesses need the core out of reset as well and otherwise end
   with SLVERR.
#. Set ``CTRL.ENABLE`` only once ``STATUS.CORE_READY`` reads 1. After a core
   reset the core starts a read only once it has seen ``CTRL.ENABLE`` low and
   then high, so an earlier rise may start no read.

A reset of one domain alone, and what it does at the ports, is given in
Allerion-RDC Read Detector Specification, section 5.2, and Allerion-RDC
Interface, section 6. In mode ``shift``, ``test_mode`` bypasses both
synchronizers, and the tester drives each reset as data on the clock of its
domain (section 4).

4. Port budgets
===============

Every port budget counts from the mean arrival of its clock at the block's
registers (section 2), not from the edge at the clock pin. A neighbor whose
clock is balanced to that arrival sees the budgets as given. An input delay is
the share of the cycle that the neighbor uses up to the block's pin, and an
output delay is the share that the neighbor needs after it. The block keeps the
rest of the period, including the clock uncertainty. Every minimum delay is 0,
so an input must hold until the edge, and an output does not change before it.
A neighbor clocked without that arrival sees it as a hold requirement at the
block's inputs. The typical Liberty view written from the R20 database, for
example, asks ``hist_first`` to hold for 282.4 ps after the edge at the
``clk`` pin.

The budgets of mode ``func`` are listed below by interface (Allerion-RDC
Interface, section 2). They are the same at every corner.

====================  =========================  ========  ===========  =============
Interface             Ports                      Clock     Neighbor     Block keeps
====================  =========================  ========  ===========  =============
samples in            ``smp_valid``,             clk       355 ps in    534 ps
                      ``smp_sos``,
                      ``smp_data[35:0]``
history in            ``hist_valid``,            clk       445 ps in    444 ps
                      ``hist_first``,
                      ``hist_data[63:0]``
history ready out     ``hist_ready``             clk       445 ps out   444 ps
decisions out         ``dec_valid``,             clk       400 ps out   489 ps
                      ``dec_sos``,
                      ``dec_bits[1:0]``,
                      ``dec_rel[7:0]``
register port in      ``s_axi_*`` inputs         reg_clk   800 ps in    978 ps
register port out     ``s_axi_*`` outputs        reg_clk   800 ps out   978 ps
scan data, core       ``scan_in[12:0]``,         clk       356 ps       533 ps
                      ``scan_out[12:0]``
scan data, registers  ``scan_in[15:13]``,        reg_clk   711 ps       1,067 ps
                      ``scan_out[15:13]``
test controls         ``scan_en``,               clk       0 ps in      static
                      ``test_mode``
resets                ``rst_n``, ``reg_rst_n``   own       0 ps in      one period
====================  =========================  ========  ===========  =============

The scan data ports carry no data in mode ``func``. Their budget there is 40%
of their clock's period, the share they have in mode ``shift``.

In mode ``shift`` both clocks run at 10 ns, and every input and output has a
budget of 4,000 ps of the period against its own clock, with a minimum of 0.
The ports of the core domain (``rst_n``, ``smp_*``, ``hist_*``, ``dec_*``,
``scan_en``, ``test_mode``, ``scan_in[12:0]`` and ``scan_out[12:0]``) are
timed against ``clk``, and those of the register domain (``reg_rst_n``,
``s_axi_*``, ``scan_in[15:13]`` and ``scan_out[15:13]``) against ``reg_clk``.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 5 fF. A neighbor that drives more weakly or loads more heavily
must be timed with the block's Liberty views, not with this table.

5. Pins
=======

5.1 South edge
--------------

The south edge holds, from west to east, the samples, the history port and
the decisions. The order of every bit is frozen with the outline and is the
order of the committed pin file. Its placed coordinates are listed bit by bit
in the Allerion-RDC South-Edge Pin Table, section 2, which is generated from
a run's database. The table below summarizes it (R20).

===========  ====  ================  ================  =========
Group        Pins  First x (west)    Last x (east)     Pitch
===========  ====  ================  ================  =========
samples      38    49.500 um         85.020 um         0.960 um
history      67    101.772 um        165.132 um        0.960 um
decisions    12    194.412 um        204.972 um        0.960 um
===========  ====  ================  ================  =========

Each south pin is a 0.024 x 0.084 um rectangle on M5 whose lower edge lies on
the die's south edge. Every pin is centered on an M5 track, at 0.012 + n x
0.048 um from the die's lower-left corner (R20). The parent must place the
block in orientation R0, at an offset that puts the block's M4 and M5 tracks
on its own, so that the channel wires meet the pins on track.

The pin table is written by ``scripts/pin_table.py`` from a run's clone of the
repository: the pin file of that clone and the pin shapes of its final DEF,
which the flow writes from the database after the ECO. The script stops with
an error if the placed order differs from the pin file, if a pin is missing or
off the edge, or if the DEF is older than the database. For a new run the
table is made again from the clone in which that run was built
(``RUN_FOLDER``, run ``RUN``) with::

    scripts/pin_table.py --run RUN --output doc/pin_table.rst RUN_FOLDER

The script writes the file only once the table is complete, and without
``--output`` it prints the table. The current table came from::

    scripts/pin_table.py --run R20 --output doc/pin_table.rst R20_FOLDER

5.2 West edge
-------------

The west edge holds 158 pins on M4 at a pitch of 0.480 um, from ``scan_en`` at
y = 1.548 um to ``s_axi_rresp[1]`` at y = 76.908 um (R20). They stay below the
fifth history macro of slot 0. The groups are given below from south to
north.

============  ====  =================================================  =============
Group         Pins  Order                                              First y (R20)
============  ====  =================================================  =============
scan          34    ``scan_en``, ``test_mode``, then ``scan_in[k]``,    1.548 um
                    ``scan_out[k]`` for k from 0 to 15
clocks        4     ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``     17.868 um
registers     120   ``s_axi_*`` in the order of the pin file            19.788 um
============  ====  =================================================  =============

6. Power
========

6.1 Supply pins and grid
------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps, which run north to south over the whole core height. The parent must
connect every M9 strap of both nets, since the IR analysis of section 6.2
feeds the block over all of them. The table gives the top two levels of the
grid (``flow/pdn.tcl``, R20 placed shapes).

=====  ========  ========  ========  =======  ====================================
Layer  Net       Straps    Width     Pitch    Centers (um from the die origin)
=====  ========  ========  ========  =======  ====================================
M9     ``VDD``   25, pins  1.6 um    10.8 um  x = 6.28 to 265.48, y 1.071 to 166.869
M9     ``VSS``   25, pins  1.6 um    10.8 um  x = 3.08 to 262.28, y 1.071 to 166.869
M8     ``VDD``   15        1.6 um    10.8 um  y = 6.28 to 157.48
M8     ``VSS``   16        1.6 um    10.8 um  y = 3.08 to 165.08
=====  ========  ========  ========  =======  ====================================

Below them, M7 straps (0.544 um every 10.8 um) join the horizontal M6 and M8
straps, M5 and M6 straps run every 5.4 um, and M1 and M2 rails follow the
rows. Over each macro M5 straps every 1.35 um reach the macro's M4 supply
pins, so the macros need no ring. M8 and M9 carry no signal. Signals use M2
to M7 and clock wires M4 to M7.

6.2 Static IR drop
------------------

The specification allows a static drop of 3% on each rail, and the drops of
the hierarchy levels add. The block uses the share below (R20, sign-off's
static analysis at TT, 0.70 V, with the power of section 6.3 and ideal supplies
on the 25 M9 pin straps of each net). The parent's grid may drop the rest,
measured from its supply to the block's M9 pins.

=====  ===============  ==============================  ====================
Rail   Block (R20)      Worst point                     Left for the parent
=====  ===============  ==============================  ====================
VDD    1.21%, 8.45 mV   ``u_align0`` register file,     1.79%, 12.5 mV
                        (63.104, 28.848) um
VSS    1.11%, 7.74 mV   ``u_align0`` register file,     1.89%, 13.3 mV
                        (63.104, 28.464) um
=====  ===============  ==============================  ====================

6.3 Macro power
---------------

Sign-off adds the specification's figures, 3 mW for each 256x64 macro and
4 mW for each 1R1W register file at full rate, to the internal power that each
instance's Liberty view gives at the activity of the testbench workload. The
power and the IR drop of section 6.2 use both, so they err on the high side.
The table gives the power of each instance (R20, TT).

===========================  =========  ========  ==========  ==========
Macro                        Instances  Liberty   Added       Used
===========================  =========  ========  ==========  ==========
``fakeram_256x64``,          6          3.16 mW   3.0 mW      6.16 mW
coefficients
``fakeram_256x64``,          10         2.56 mW   3.0 mW      5.56 mW
history
``fakeregfile_128x64``,      2          5.00 mW   4.0 mW      9.00 mW
delay buffers
===========================  =========  ========  ==========  ==========

The macros take 110.5 mW of the block's 151.0 mW (R20, TT, mode ``func``,
workload activity).

7. Keep-outs and halos
======================

The block needs no halo in the parent. A neighbor can abut the outline, and
the pins reach its edge. Inside, the core is inset from the die so that no
cell or row comes near the edge. Around each macro the floorplan keeps the
space listed below (R20 floorplan).

============================  ============================================
Keep-out                      Size
============================  ============================================
core inset from the die       1.080 um on every side
rows around each macro        1.080 um east and west, 0.540 um north and
                              south
macro grid halo               0.270 um on every side
channel between mirrored      11.016 um
history macros
channel beside each           26.776 um
coefficient column
============================  ============================================

The abstract written from the R20 database blocks M1 to M7 over the whole
outline, so the parent routes no signal across the block below M8. On M4 and
M5 the blockage stops 0.024 um short of each signal pin, the layer's
spacing, within a strip of 0.108 um along the west and south edges, so every
pin can be reached from outside. M8 and M9 are not blocked. They hold the
block's supply straps, which the abstract gives as pins of ``VDD`` and
``VSS`` (40 and 41 straps), so a parent wire on those layers must keep clear
of them.

8. Scan and test controls
=========================

Scan shift is the only test mode that is constrained. Both clocks then run at
10 ns in phase, ``scan_en`` is high so that every scan flop takes its scan
input and the clock gates are held open, and ``test_mode`` is high so that the
reset synchronizers are bypassed. In mode ``func`` both controls must be held
low. No capture mode has constraints of its own. A capture with ``scan_en``
low uses the functional paths.

=============  ====  ======================================================
Port           Dir   Use
=============  ====  ======================================================
``scan_en``    in    shift enable, high in mode ``shift``, low otherwise
``test_mode``  in    bypasses the reset synchronizers, high in mode
                     ``shift``, low otherwise
``scan_in``    in    16 chain inputs
``scan_out``   out   16 chain outputs, held low while ``scan_en`` is low
=============  ====  ======================================================

The chains are stitched after global placement by ``flow/scan_stitch.tcl``,
each within one clock domain, and the stitch writes the chain file
``scan_chains.txt`` beside the database. The chain lengths of R20 are given
below.

==========  =========  =============  =================
Chains      Clock      Flops each     Output
==========  =========  =============  =================
0 to 8      clk        639            inverted
9 to 12     clk        638            true
13, 14      reg_clk    587            inverted
15          reg_clk    586            true
==========  =========  =============  =================

The 16 chains hold 10,063 flops (8,303 on ``clk`` and 1,760 on ``reg_clk``),
so 639 shift cycles load every chain. The two synchronizer flops of each
reset are not scan flops. Each link runs from the inverted output of one flop
to the scan input of the next, so a chain inverts its data once per flop.
A chain of odd length delivers the complement of what was shifted in, as the
last column shows. The scan shift check of ``make signoff`` shifted a pattern
through all 16 chains of R20's final database and found each intact.

9. Estimates
============

The kit's views of both macros are typical only (TT, 0.70 V, 25 C). The SS
and FF analyses use them with a derate of 10%, twice that of the cells. The
following figures rest on them and are therefore estimates:

* every setup and hold slack of a path that starts or ends at a macro, at
  worst +77.7 ps for setup at SS and +11.0 ps for hold at FF in R20,
* the stage slacks of the Allerion-RDC Bus Plan that start or end at a macro,
* the power of section 6.3 and with it the block's 151.0 mW (R20),
* the static IR drop of section 6.2,
* the area that the floorplan reserves for hold buffers at the macro inputs
  (five buffers per input, for 50 ps of macro hold at FF).

The worst macro paths of R20 end at an address input of
``u_history.u_slot1_macro1`` (setup) and a write data input of
``u_coef.u_copy1_reader2`` (hold).
The block's worst paths, given in section 1, touch no macro.

The kit also has no layout for either macro. Sign-off's DRC and LVS of R20
ran with both macro cells empty, so neither checked the inside of a macro.

10. Hand-off views
==================

10.1 Building the views
-----------------------

The views are built from the database after the last ECO step by::

    make views VIEW_RUN=R20

The target runs the flow and the ECO first where they are not up to date,
then sign-off's own export of the final database (its netlist and its
parasitics at each corner), one timing-model session for each corner, the
abstract, one SDC for each mode, and a read-back of each SDC with the
hand-off netlist and parasitics alone. It writes the views and a short
``README.rst`` with the file list into ``build/flow/views``. ``make
signoff`` does not build them. ``make abstract-check`` compares the abstract
with the frozen pin table (section 5).

10.2 View set
-------------

The views of release 1.2 were built with ``make views VIEW_RUN=R20`` from
the final database of run R20. The view set is given below with the sizes of
the R20 files.

==============================  ==============  ==============================================
File                            Size (R20)      Content
==============================  ==============  ==============================================
``allerion_rdc.gds``            143.0 MB        layout after the ECO, with the macro cells
                                                ``fakeram_256x64`` and ``fakeregfile_128x64``
                                                empty
``allerion_rdc.v``              12.7 MB         final netlist, the one that sign-off's
                                                equivalence and gate-level checks judge
``allerion_rdc.lef``            55.1 kB         abstract with the signal pins in the frozen
                                                order on M4 and M5, the VDD and VSS pins on M8
                                                and M9, and obstructions on M1 to M7
``allerion_rdc_SS.lib``         175.5 kB        timing model at SS (0.63 V, 100 C)
``allerion_rdc_TT.lib``         175.4 kB        timing model at TT (0.70 V, 25 C)
``allerion_rdc_FF.lib``         175.3 kB        timing model at FF (0.77 V, 0 C)
``allerion_rdc_SS.spef``,       170.5 MB each   sign-off's parasitics of the final layout, one
``allerion_rdc_TT.spef``,                       file per corner
``allerion_rdc_FF.spef``
``allerion_rdc_func.sdc``       7.5 kB          constraints of mode ``func``
``allerion_rdc_shift.sdc``      4.7 kB          constraints of mode ``shift``
==============================  ==============  ==============================================

The GDS holds the 18 macro instances as references to empty cells, because
the kit has no layout for either macro. The integrator must merge the layouts
of ``fakeram_256x64`` (16.72 x 42.00 um) and ``fakeregfile_128x64`` (8.36 x
33.60 um) under these cell names before running DRC or LVS on the parent.

Each timing model is written in a session with only its own corner loaded,
since with several corners loaded the fast model takes the slow corner's
clock-to-output. The models are written from the functional constraints
without their driving cell, which would otherwise enter every arc. The kit
has one set of extraction rules, so the three SPEF files are
byte-identical.

The committed constraints place the port budgets at the mean clock arrival of
each clock's registers, which the sign-off command's SDC procedures find on
the layout they are read with. The hand-off SDC files need no file outside the
view set: each names, as a fixed reference pin, the register whose arrival is
nearest to that mean on the final layout, chosen over the three corners
together. Sign-off picks the register at each corner instead. In mode shift
the register is chosen among those that OpenSTA times in that mode (see
below) against the means of mode func, since both modes share the clock
tree. On R20's layout the hand-off reference registers lie up to 4.0 ps
(func) and 6.8 ps (shift) from the mean arrival, as ``make views`` reports
them. Both files still hold
the ``SIGNOFF_MODE`` and ``clock_tree_built`` switches of the committed
constraints, which the parent must set as the flow does.

Read with the kit's Liberty in OpenSTA, the shift SDC leaves untimed the
registers behind the clock gates. The SDC holds ``test_mode`` high, which
holds each gate's SE pin at 1, and OpenSTA passes no rising edge through an
ICG cell whose SE or ENA is held at 1. In a session on R13's views at FF, mode
``shift`` timed 4,950 hold endpoints (2,156 scan inputs), against 20,121
(9,364 scan inputs) in mode ``func``. Sign-off reads its own copies of the
kit's sequential Liberty, without those conditions on the gate cells. A parent
that times the shift mode with OpenSTA must give the gate cells a Liberty view
without the condition on SE, or time the gated registers from the gate
outputs.

11. Releases
============

Release 1.2 is a new layout of its own RTL, built as run R20 at the frozen
outline, pins and pin order. It contains no spare cells. Its abstract keeps
every pin shape of the earlier releases. In R20's final database each of the
275 signal pins lies on the layer and in the order of the pin file, the 117
south pins have the coordinates of the South-Edge Pin Table of release 1.0
(run R13), and the 158 west pins lie at release 1.0's positions, from y =
1.548 um to 76.908 um at a pitch of 0.480 um. The abstract check of section
10.1 passes on R20's abstract, which is byte-identical to the abstract of
releases 1.0 and 1.1 (SHA-256 f564783f...). The timing models and SDC files are written
from the new layout, so parent timing must be read again with the release 1.2
views. The ``ID`` register reads 0x52444303.

Release 1.1 is an ECO with spare cells on release 1.0's final database. Its
ECO, spare cells and views are built at commit ba271af and are described in
the integration notes of that commit.
