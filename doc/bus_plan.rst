=======================
Allerion-RDC Bus Plan
=======================

1. Design
=========

Every bus wider than 16 bits that joins two units of the block is listed here
with its width, its endpoints, its pipeline stations, the layers of its routed
wires and the repeaters and setup slack of each stage. A stage runs from one
station (a register group, a macro or the block's pins) to the next. Every
stage is timed as a single-cycle path of ``clk`` or ``reg_clk``, and no bus
has a multicycle or false-path exception. The pipeline edges ``E0`` to
``E25`` are those of the Allerion-RDC Read Detector Specification, section 4.
The macro slots are those of section 7 of that document: the two coefficient
columns in the middle, copy 0 facing west and copy 1 facing east, the history
macros along the north edge with the fifth of each slot below its row at the
west or east end, and the two delay buffers over the sample pins.

Signals are routed on M2 to M7. The macro pins lie on M4, the south pins on M5
and the west pins on M4. The router chooses the other layers, and they are
read from the routed wires of each net.

All figures in sections 3 to 6 are routed figures of run R12, measured by
``scripts/bus_report.tcl``. They come from the final database after the ECO,
with the slow-corner parasitics that sign-off extracted from it, at the SS
corner with the OCV and SRAM derates of the functional constraints. The clocks
are propagated through the routed clock tree, so every slack includes the skew
between the two ends of its stage. The report's worst setup slack of the whole
design equals sign-off's for R12 (5.5 ps), so the stage slacks are those that
sign-off times. Every table and paragraph that carries an R12 figure says so.
A later run replaces them with the command of section 1.1 on the folder of
that run.

Run R13, the clean-checkout build of release 1.0, repeated R12's final
database exactly, and ``make bus-report`` on its folder printed the report
of section 6 line for line, so every R12 figure here is also R13's.

Seven stages keep less than 20 ps in R12, the least of them 9.4 ps, and none
fails. Section 5 gives the cause of each. Sign-off's setup check of R12
passes.

Stages that start or end at a macro rest on the kit's typical-only SRAM
views with a 10% derate, so their slacks are estimates. They are marked
"macro" in the tables.

1.1 Measurement
---------------

The figures are measured by ``scripts/bus_report.tcl``, run by
``make bus-report`` on the folder of a finished run::

    make bus-report BUS_RUN=RUN_FOLDER

The script reads the run's ``6_final.odb``, sign-off's ``SS.spef`` of that
database and the run's functional SDC. The SS libraries are the platform's
slow-corner libraries of the three threshold voltages and both SRAM
libraries, as the flow loads them. The parasitics are read before the
constraints, because the port budgets count from the mean clock arrival that
the SDC measures on the layout. The SDC is read with ``clock_tree_built`` set
and in sign-off's functional mode, so the clocks are propagated and
``scan_en`` is held low. ``BUS_NAMES`` limits the report to some buses, and
``BUS_BUILD`` sets the output folder (``build/bus`` by default), which
receives the report and the full worst path of each stage.

The script fails, with a non-zero exit, on a missing file, a bus name that it
does not know, a group of a stage that matches nothing, a stage whose groups
no timed path joins, a slack that is not a finite number, an annotation
report that it cannot read, a bus net without parasitics and a bus whose
nets have no routed wire. It reports these columns:

==========  ===================================================================
Column      Meaning
==========  ===================================================================
Source      station at which the stage starts
Sink        station at which the stage ends
Bits        registers, connected macro pins or ports of the source station
Ends        endpoints that a path from the source station reaches
Slack       worst setup slack of those paths at SS, in ps
Dist        Manhattan distance between the source and endpoint centroids
From, To    centroids in um from the die origin
Rep         buffers and inverters on the source nets, up to the first logic
Hold        hold buffers among the same cells
Rep/b       repeaters (without hold buffers) per source bit
Spacing     Dist divided by (Rep/b + 1), the mean repeated segment
Longest     the largest driver to load distance on any of those nets
PRep        buffers and inverters anywhere on the worst path
PHold       hold buffers on the worst path
PWire       driver to load distances added up along the worst path
PSeg        the longest driver to load distance on the worst path
Layers      routed length per layer in percent
==========  ===================================================================

The repeater count includes the inverter that synthesis places after a scan
flop, because the kit's scan flop has only a ``QN`` output, and the buffer
that the flow places at each port. Hold buffers are counted apart, because
they add delay and not reach.

1.2 Stations and latency
------------------------

The stations are registers of the frozen RTL, the read registers of the
macro wrappers among them, and the macros themselves. The flow places them
as follows:

* The macros stand in their slots, fixed by the floorplan script.
* The port registers (``pair_data``, ``word_data``, ``access_data`` and
  ``s_axi_rdata``) are set beside their pins before global placement and held
  there until it ends, and are then legalized with the other cells. In R12
  their centroids lie 4 to 12 um from those of their pins.
* Every other station is placed by the timing-driven global placer with no
  region, fence or fixed location. Synthesis keeps one FIR input station and
  one sample line for both FIR halves, so these stations serve both windows.

No step of the flow adds, removes or retimes a register. Placement repair,
clock-tree repair and routing repair add buffers, inverters and hold buffers,
and resize cells or swap their threshold voltage, and the ECO steps do the
same on the routed database. A stage therefore keeps its one cycle
whatever its wire, and neither fixed latency can change. Sign-off's
equivalence check of R12 proved the next state of each of the 9,369
registers of the final netlist equal to that of the synthesized netlist, and
its gate-level simulation of the R12 final netlist measured 25 cycles of
decision latency and 15 cycles of adaptation latency (limits 27 and 15) in
the workload test.

The adaptation loop has no spare cycle, so a stage on it (the sample line,
the FIR windows, the equalizer output, the history bits to the detector and
the offsets) is repaired by placement or sizing and never by a station. The
decision latency has two spare cycles, and this plan uses none of them.

2. Buses
========

The following table lists the buses, their endpoints and their stations.
Each name is the bus name of the report.

=============  =====  =========================  =========================  ==================================
Bus            Bits   From                       To                         Stations (edges)
=============  =====  =========================  =========================  ==================================
samples-in     36     south pins                 ``rdc_align``,             ``pair_data`` (E0), ``out_pair``
                                                 trailing pair              (E1)
samples        36,    ``rdc_align``,             FIR products               ``gained`` (E2), FIR station
               48     trailing pair                                         (E3), sample line (E4), products
                                                                            (E6)
delay0,        60     ``write_word``             ``out_pair``               macro, wrapper register,
delay1                                                                      ``out_pair`` (E1)
coef0-read,    192    coefficient macros         FIR coefficient            macro (E3), wrapper register (E4),
coef1-read                                       register                   coefficient register (E5)
coef-write     64     ``rdc_regs``               coefficient macros         macro
coef-back      384    coefficient wrappers       ``rdc_regs``               ``s_axi_rdata``,
                                                                            ``coef_rdata_high``
offsets        180    ``rdc_adapt``              FIR coefficient            offsets (E17), coefficient
               each                              register                   register (E18)
fir-out        35     ``z_0``, ``z_1``, tag      ``rdc_detector``           detector station (E10)
hist-write     64     south pins                 history macros             ``word_data``, ``write_data``,
                                                                            macro
hist-read      320,   history macros             ``rdc_detector``           wrapper (E5), current words (E8),
               128,                                                         ``hist_bits`` (E9), detector
               4                                                            station (E10)
tables         24 to  ``rdc_regs``               detector, phase model,     captured at the start of a read
               1024                              gain
axi-data       32     west pins                  ``rdc_regs`` and back      ``access_data``, ``s_axi_rdata``
=============  =====  =========================  =========================  ==================================

The history read bus narrows at each station: 320 bits of one slot reach the
current words, which select 128 bits, and 4 neighbor bits reach the detector.
The 16 bits of ``z`` alone are not a wide bus, but with the 19-bit tag they
are 35 bits on one station. The decision port carries 12 bits and is not
listed.

3. Stages
=========

The core is 264.8 x 165.8 um. Coordinates are centroids in um from the die
origin at the south-west corner, distances and spacings are in um and slacks
in ps. Every figure in this section is from R12, as
``scripts/bus_report.tcl`` measures it.

3.1 Samples
-----------

The 36 sample bits enter at the south edge under the delay buffers. Readers 0
and 1 pass through ``rdc_align``, and the trailing reader's pair is held in
``rdc_sample_in``. The gain output feeds the FIR station, which feeds the
sample line and, with it, the windows of both FIR halves. The stages of R12
are:

=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage          Edges  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
port           E0     36    pins (68, 0)                  ``pair_data`` (78, 3)         12.3   1.00   6.1      4.4    230.5
to alignment   E0-E1  36    ``pair_data`` (78, 3)         ``rdc_align`` (62, 27)        39.9   1.33   17.1     82.6   290.3
to gain        E1-E2  36    ``out_pair`` (68, 38)         ``gained`` (124, 59)          77.4   1.78   27.9     97.4   12.1
gain station   E2-E3  48    ``gained`` (125, 59)          FIR station (149, 70)         36.0   1.65   13.6     85.7   434.0
sample line    E3-E4  48    FIR station (152, 70)         sample line (165, 78)         21.5   1.90   7.4      102.5  414.1
FIR 0 window   E5-E6  177   station and line (168, 82)    FIR 0 products (153, 90)      22.0   2.56   6.2      110.7  17.6
FIR 1 window   E5-E6  177   station and line (168, 82)    FIR 1 products (210, 87)      46.7   2.56   13.1     102.0  9.4
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======

The window stages include the partial-product logic of the multipliers, and
the gain stage includes the gain multiply, so logic sets their slack.

3.2 Delay-buffer words
----------------------

Each leading reader packs five pairs into a 60-bit word for its
``fakeregfile_128x64`` macro and reads 60 bits back into the wrapper
register. The write and read stages lie on the fixed delay in front of E1 and
not on a pipeline edge. The stages of R12 are:

======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
Reader  Stage             Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
0       write (macro)     60    ``write_word`` (54, 26)       macro ``wdata_in`` (59, 26)   5.1    1.00   2.5      5.0    537.9
0       read (macro)      60    macro ``rdata_out`` (59, 16)  wrapper register (44, 23)     22.4   0.00   22.4     18.2   490.8
0       output, E0-E1     60    wrapper register (44, 23)     ``out_pair`` (45, 28)         5.6    1.00   2.8      84.7   452.0
1       write (macro)     60    ``write_word`` (80, 25)       macro ``wdata_in`` (76, 26)   5.2    1.00   2.6      9.2    535.3
1       read (macro)      60    macro ``rdata_out`` (76, 16)  wrapper register (48, 16)     27.6   0.00   27.6     34.8   487.9
1       output, E0-E1     60    wrapper register (48, 16)     ``out_pair`` (46, 20)         6.2    1.00   3.1      25.5   514.8
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrapper registers of both readers were placed west of the reader 0 macro,
so the read data of reader 1 crosses 28 um of unrepeated wire. Every stage
keeps more than 450 ps.

3.3 Coefficient read data
-------------------------

Each copy reads 192 bits from its three macros in every cycle of a read. The
address is registered at E2, the macros read at E3, the wrappers register the
words at E4 and the FIR coefficient register takes ``4B + F`` at E5. At
``TAPS = 6`` only 144 bits of a copy reach the coefficient register, and the
upper 16 bits of each word are read back over the register port only. The
stages of R12 are:

=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Copy     Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
0        macro read (macro)  E3-E4    192   macro pins (117, 92)          wrapper registers (114, 91)   3.4    0.00   3.4      33.2   404.6
0        to FIR 0            E4-E5    192   wrapper registers (114, 91)   FIR 0 coefficient (135, 90)   21.1   0.62   13.0     1.9    145.6
1        macro read (macro)  E3-E4    192   macro pins (150, 92)          wrapper registers (152, 87)   7.3    0.00   7.3      58.6   136.7
1        to FIR 1            E4-E5    192   wrapper registers (153, 87)   FIR 1 coefficient (190, 87)   37.6   0.99   18.9     41.0   172.3
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer put the coefficient registers of FIR 1 east of copy 1
(x = 190 um), as the floorplan intends, but those of FIR 0 between the two
columns (x = 135 um), east of the face that copy 0 turns toward FIR 0. The
wrapper registers of copy 0 stay at its west face, so its read data crosses
the column to reach FIR 0.

3.4 Coefficient write and read-back
-----------------------------------

The 64-bit write word is held in ``rdc_regs`` (``coef_wdata_low`` and
``coef_request_high``) and drives the ``wd_in`` pins of all six macros
directly. The read-back word returns from the wrappers to ``rdc_regs``. Both
paths are used only while the core is idle, but they are timed as
single-cycle paths from ``reg_clk`` to ``clk`` and back. The stages of R12
are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
to copy 0 (macro)   64    ``rdc_regs`` (103, 74)        copy 0 ``wd_in`` (117, 111)   50.7   6.42   6.8      103.2  16.6
to copy 1 (macro)   64    ``rdc_regs`` (103, 74)        copy 1 ``wd_in`` (150, 111)   84.1   6.42   11.3     103.2  67.6
read-back           384   wrapper registers (134, 89)   ``rdc_regs`` (52, 73)         97.5   0.81   54.0     96.1   14.1
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The read-back source counts all 384 wrapper bits, of which one access
selects 64. The write word is shared by both copies, so its repeaters are
counted once for both stages.

3.5 Offsets
-----------

``rdc_adapt`` updates the 180 offsets of each output at E17, and the FIR
coefficient register adds them at E18. The stage lies on the adaptation loop.
The stages of R12 are:

=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
Output   Edges     Bits  Source (x, y)                Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
0        E17-E18   180   offsets 0 (123, 89)          FIR 0 coefficient (135, 90)   12.0   0.53   7.8      78.5   110.8
1        E17-E18   180   offsets 1 (171, 86)          FIR 1 coefficient (190, 88)   20.7   0.55   13.4     39.4   9.5
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======

3.6 Equalizer output to the detector
------------------------------------

``z_0``, ``z_1`` and the 19-bit tag leave the FIR halves at E9 and reach the
detector station at E10. The stage of R12 is:

=======  ====  ============================  ============================  =====  =====  =======  =====  =======
Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ====  ============================  ============================  =====  =====  =======  =====  =======
E9-E10   35    FIR outputs and tag (79, 46)  detector (100, 37)            29.8   0.83   16.3     49.1   165.8
=======  ====  ============================  ============================  =====  =====  =======  =====  =======

3.7 History write data
----------------------

History words enter at the south edge in the middle, are registered in
``word_data`` beside the pins and in ``write_data``, and are then written to
one of the two slot rows at the north edge. The fill path is not on a
pipeline edge. The stages of R12 are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
port                64    pins, south (135, 0)          ``word_data`` (137, 2)        4.0    1.00   2.0      4.7    140.7
word station        64    ``word_data`` (137, 2)        ``write_data`` (139, 98)      97.3   0.00   97.3     117.7  589.6
to slot 0 (macro)   64    ``write_data`` (139, 98)      slot 0 ``wd_in`` (40, 145)    146.1  7.14   17.9     63.1   243.2
to slot 1 (macro)   64    ``write_data`` (139, 98)      slot 1 ``wd_in`` (227, 145)   134.8  7.14   16.6     83.9   113.1
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The port stage has the 445 ps input budget of the history port. The word
station stage passes one gate and one buffer, which drives 118 um of wire to
``write_data`` near the middle of the block, and still keeps 590 ps. Both slot
stages share the write word and its repeaters.

3.8 History read data
---------------------

Each row returns a 64-bit word from the upper and from the lower neighbor
track. The macros read at E4, the wrappers hold the words from E5, the current
words load at E8 and the four neighbor bits are selected at E9 for the
detector station at E10. The stages of R12 are:

==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
slot 0 (macro)      E4-E5    320   slot 0 pins (40, 125)         wrappers (83, 125)            43.2   0.00   43.2     135.7  283.0
slot 1 (macro)      E4-E5    320   slot 1 pins (227, 125)        wrappers (181, 125)           46.1   0.00   46.1     91.2   445.5
slot 0 word         E5-E8    320   wrappers (83, 125)            current words (130, 133)      54.7   0.98   27.6     65.3   194.2
slot 1 word         E5-E8    320   wrappers (181, 125)           current words (137, 133)      52.2   1.66   19.6     100.0  306.4
bit select          E8-E9    128   current words (132, 133)      ``hist_bits`` (111, 64)       90.6   0.75   51.8     65.1   196.6
to detector         E9-E10   4     ``hist_bits`` (111, 64)       detector (100, 37)            38.4   13.75  2.6      68.2   16.5
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrappers of both slots were placed about 45 um inboard of their macros,
so the macro outputs run unrepeated for up to 136 um (slot 0). Both macro
stages keep more than 280 ps. The last stage carries only 4 bits but fans out
to 290 detector registers through about 14 buffers a bit.

3.9 Register tables
-------------------

``rdc_regs`` holds the tables of every zone. At the start of a read the
detector captures ``MEAN`` and ``PRED``, the phase model captures the 64-bit
profile of the current zone out of 1,024 bits, and the gain unit captures the
three gains. The paths run from ``reg_clk`` to ``clk``. The stages of R12
are:

========  ====  ============================  ============================  =====  =====  =======  =====  =======
Table     Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
========  ====  ============================  ============================  =====  =====  =======  =====  =======
MEAN      256   ``cfg_mean`` (84, 62)         detector (86, 61)             3.4    0.73   2.0      1.8    427.2
PRED      192   ``cfg_pred`` (47, 50)         detector (50, 48)             4.7    0.48   3.2      6.2    434.5
profile   1024  ``cfg_profile`` (39, 77)      ``rdc_phase`` (43, 77)        3.4    0.70   2.0      9.6    253.3
gain      24    ``cfg_gain`` (73, 67)         ``rdc_gain`` (75, 54)         14.9   0.46   10.2     4.6    433.1
========  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer pulled each table next to the register that captures it, so none
of these buses crosses the floorplan. Their hold buffers (948 to 1,411 on
``MEAN`` and ``PRED``) serve the 28 ps hold uncertainty of the crossing.

3.10 AXI data
-------------

The register port sits on the west edge, with 800 ps of input and output
budget in the 1,778 ps period of ``reg_clk``. The stages of R12 are:

=========  ====  ============================  ============================  =====  =====  =======  =====  =======
Direction  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=========  ====  ============================  ============================  =====  =====  =======  =====  =======
write      32    pins, west (0, 38)            ``access_data`` (3, 31)       10.4   1.00   5.2      1.5    695.6
read       32    ``s_axi_rdata`` (3, 67)       pins, west (0, 69)            4.9    2.00   1.6      8.6    813.6
=========  ====  ============================  ============================  =====  =====  =======  =====  =======

4. Layers
=========

The layer split of each stage is the last column of the wire table in
section 6, read by ``scripts/bus_report.tcl`` from the routed wires of R12.
The register tables of ``MEAN``, ``PRED`` and the profile stay almost
entirely on M2 to M4, and so do the delay-buffer write words and the AXI
data. The long stages climb to M5 and M6: M6 carries 40% of the history
write wires to the slots and 52% to 60% of the history macro outputs, and M5
carries 31% of the coefficient write wires. M7 carries at most 15% of any
stage (the coefficient write word).

5. Stages under 20 ps
=====================

The following causes are read from the full worst path of each stage that
``scripts/bus_report.tcl`` writes for R12.

* **Samples to gain (12.1 ps).** The stage holds about 600 ps of gain
  multiply and saturation, whose last gate drives 97 um of unrepeated wire to
  ``gained``, and the trailing pair is launched from another branch of the
  clock tree, 59 ps later than the gain output is clocked.
* **FIR 0 window (17.6 ps).** The sample-line bit reaches the partial-product
  gate through two buffers and an inverter, about 220 ps, and the gate drives
  two more wire buffers, about 125 ps, before the XOR tree of the multiplier,
  whose products lie west of the sample line.
* **FIR 1 window (9.4 ps).** The station bit drives the partial products of
  several taps through a chain of three buffers, about 280 ps, before the XOR
  tree of the multiplier, whose products lie 47 um east of the sample line.
* **Coefficient write to copy 0 (16.6 ps).** The path crosses from
  ``reg_clk`` to ``clk`` with 45 ps of setup uncertainty and carries eleven
  hold buffers, about 355 ps, which hold repair added for the 28 ps hold
  uncertainty of the crossing, ahead of six repeaters of about 345 ps to the
  macro.
* **Coefficient read-back (14.1 ps).** The path crosses from ``clk`` to
  ``reg_clk`` with 45 ps of setup uncertainty, the wrapper registers of copy 1
  are clocked 150 ps later than ``s_axi_rdata``, and the path runs 300 um of
  wire to the port registers at the west edge.
* **Offsets 1 (9.5 ps).** The gated adaptation clock reaches the offset
  registers 182 ps later than the datapath clock reaches the coefficient
  registers, because their leaf buffer hangs on a long net (128 ps up to its
  output), and the path itself is three wire buffers and the carry chain of
  ``4B + F``, six majority gates.
* **History bits to the detector (16.5 ps).** Each of the 4 bits fans out to
  about 70 detector registers through four levels of buffers, about 280 ps,
  and the pattern's prediction tap is then selected from ``PRED`` and
  Booth-recoded in the same cycle, through five gates and a buffer.

6. Measured table
=================

The report below is the output of ``make bus-report`` on the R12 folder, whose
path is shown as ``R12_FOLDER``. Every figure in sections 3 to 5 is taken from
it.

::

    run          R12_FOLDER
    database     R12_FOLDER/build/flow/results/asap7/allerion_rdc/base/6_final.odb
    parasitics   R12_FOLDER/build/signoff/allerion_rdc/parasitics/SS.spef
    constraints  R12_FOLDER/constraints/allerion_rdc_func.sdc (func, propagated clocks)
    libraries    17 SS files: /opt/orfs/flow/platforms/asap7/lib/NLDM
    design WNS   5.5 ps (setup, func, SS)

    Stages
    Bus         Stage         Edges   Source       Sink          Bits  Ends   Slack   Dist From      To
                                      station      station                       ps     um x,y um    x,y um
    -----------------------------------------------------------------------------------------------------------
    samples-in  port          E0      pins         pair_data       36    36   230.5   12.3 68,0      78,3
    samples-in  to-align      E0-E1   pair_data    align           36   182   290.3   39.9 78,3      62,27
    samples     to-gain       E1-E2   out_pair     gained          36    48    12.1   77.4 68,38     124,59
    samples     gain-station  E2-E3   gained       station         48    50   434.0   36.0 125,59    149,70
    samples     sample-line   E3-E4   station      line            48    45   414.1   21.5 152,70    165,78
    samples     fir0-window   E5-E6   line         products0      177   615    17.6   22.0 168,82    153,90
    samples     fir1-window   E5-E6   line         products1      177   604     9.4   46.7 168,82    210,87
    delay0      write         fill    write_word   sram            60    60   537.9    5.1 54,26     59,26
    delay0      macro-read    read    sram         wrapper         60    60   490.8   22.4 59,16     44,23
    delay0      to-output     E0-E1   wrapper      out_pair        60    92   452.0    5.6 44,23     45,28
    delay1      write         fill    write_word   sram            60    60   535.3    5.2 80,25     76,26
    delay1      macro-read    read    sram         wrapper         60    60   487.9   27.6 76,16     48,16
    delay1      to-output     E0-E1   wrapper      out_pair        60    85   514.8    6.2 48,16     46,20
    coef0-read  macro-read    E3-E4   sram         wrapper        192   192   404.6    3.4 117,92    114,91
    coef0-read  to-fir0       E4-E5   wrapper      coefficient0   192   174   145.6   21.1 114,91    135,90
    coef1-read  macro-read    E3-E4   sram         wrapper        192   192   136.7    7.3 150,92    152,87
    coef1-read  to-fir1       E4-E5   wrapper      coefficient1   192   163   172.3   37.6 153,87    190,87
    coef-write  to-copy0      idle    coef_request sram            64   192    16.6   50.7 103,74    117,111
    coef-write  to-copy1      idle    coef_request sram            64   192    67.6   84.1 103,74    150,111
    coef-back   to-regs       idle    wrapper      rdata          384    64    14.1   97.5 134,89    52,73
    offsets     to-fir0       E17-E18 offset0      coefficient0   180   217   110.8   12.0 123,89    135,90
    offsets     to-fir1       E17-E18 offset1      coefficient1   180   210     9.5   20.7 171,86    190,88
    fir-out     to-detector   E9-E10  z            detector        35   221   165.8   29.8 79,46     100,37
    hist-write  port          fill    pins         word_data       64    64   140.7    4.0 135,0     137,2
    hist-write  word-station  fill    word_data    write_data      64    64   589.6   97.3 137,2     139,98
    hist-write  to-slot0      fill    write_data   sram            64   320   243.2  146.1 139,98    40,145
    hist-write  to-slot1      fill    write_data   sram            64   320   113.1  134.8 139,98    227,145
    hist-read   slot0-macro   E4-E5   sram         wrapper        320   320   283.0   43.2 40,125    83,125
    hist-read   slot1-macro   E4-E5   sram         wrapper        320   320   445.5   46.1 227,125   181,125
    hist-read   slot0-select  E5-E8   wrapper      current        320   142   194.2   54.7 83,125    130,133
    hist-read   slot1-select  E5-E8   wrapper      current        320   168   306.4   52.2 181,125   137,133
    hist-read   bit-select    E8-E9   current      hist_bits      128     4   196.6   90.6 132,133   111,64
    hist-read   to-detector   E9-E10  hist_bits    detector         4   290    16.5   38.4 111,64    100,37
    tables      mean          start   cfg_mean     mean           256   256   427.2    3.4 84,62     86,61
    tables      pred          start   cfg_pred     pred           192   192   434.5    4.7 47,50     50,48
    tables      profile       start   cfg_profile  profile       1024    64   253.3    3.4 39,77     43,77
    tables      gain          start   cfg_gain     gain            24    24   433.1   14.9 73,67     75,54
    axi-data    write         port    pins         access_data     32    32   695.6   10.4 0,38      3,31
    axi-data    read          port    s_axi_rdata  pins            32    32   813.6    4.9 3,67      0,69

    Wires
    Bus         Stage           Rep  Hold Rep/b Spacing Longest  PRep PHold  PWire   PSeg  Layers
                                                     um      um                 um     um  % of length
    -----------------------------------------------------------------------------------------------------------
    samples-in  port             36    60  1.00     6.1     6.7     1     2   12.2    4.4  M2:44 M3:19 M4:18 M5:18
    samples-in  to-align         48    77  1.33    17.1    77.9     3     2  182.3   82.6  M2:7 M3:33 M4:42 M5:8 M6:9
    samples     to-gain          64    60  1.78    27.9    80.9     2     0  118.3   97.4  M2:24 M3:50 M4:20 M5:7
    samples     gain-station     79    24  1.65    13.6   110.0     4     0  229.8   85.7  M2:6 M3:37 M4:27 M5:16 M6:12 M7:2
    samples     sample-line      91    30  1.90     7.4   102.6     3     0  171.3  102.5  M2:16 M3:32 M4:19 M5:13 M6:11 M7:8
    samples     fir0-window     454   142  2.56     6.2   134.6     5     0  354.4  110.7  M2:23 M3:24 M4:22 M5:12 M6:15 M7:4
    samples     fir1-window     454   142  2.56    13.1   134.6     3     0  191.3  102.0  M2:23 M3:24 M4:22 M5:12 M6:15 M7:4
    delay0      write            60   360  1.00     2.5    21.4     1     6   22.5    5.0  M2:29 M3:42 M4:27 M6:2
    delay0      macro-read        0     0  0.00    22.4    36.3     0     0   19.0   18.2  M2:3 M3:26 M4:64 M5:5 M6:2
    delay0      to-output        60    31  1.00     2.8    16.2     2     0   96.4   84.7  M2:39 M3:39 M4:22
    delay1      write            60   362  1.00     2.6    25.6     1     6   35.7    9.2  M2:25 M3:47 M4:25 M5:1 M6:3
    delay1      macro-read        0     0  0.00    27.6    41.5     0     0   35.2   34.8  M2:1 M3:3 M4:17 M5:7 M6:71
    delay1      to-output        60    31  1.00     3.1    20.8     1     0   35.1   25.5  M2:38 M3:38 M4:18 M5:2 M6:5
    coef0-read  macro-read        0     0  0.00     3.4    55.2     3     0  145.6   33.2  M2:12 M3:38 M4:26 M5:13 M6:5 M7:5
    coef0-read  to-fir0         119   421  0.62    13.0    75.5     0     8   14.4    1.9  M2:9 M3:33 M4:16 M5:25 M6:11 M7:7
    coef1-read  macro-read        0     0  0.00     7.3    44.2     3     0  157.9   58.6  M2:10 M3:48 M4:26 M5:14 M7:2
    coef1-read  to-fir1         191    93  0.99    18.9    95.0     0     0   68.6   41.0  M2:6 M3:24 M4:28 M5:24 M6:9 M7:9
    coef-write  to-copy0        411   733  6.42     6.8   103.2     7    11  375.8  103.2  M2:4 M3:17 M4:14 M5:31 M6:20 M7:15
    coef-write  to-copy1        411   733  6.42    11.3   103.2     7    11  409.3  103.2  M2:4 M3:17 M4:14 M5:31 M6:20 M7:15
    coef-back   to-regs         310   514  0.81    54.0    95.0     5     0  300.4   96.1  M2:7 M3:27 M4:24 M5:24 M6:9 M7:8
    offsets     to-fir0          96    64  0.53     7.8    85.3     2     0  192.6   78.5  M2:23 M3:27 M4:22 M5:17 M6:6 M7:5
    offsets     to-fir1          99    15  0.55    13.4    64.6     3     0  142.3   39.4  M2:22 M3:28 M4:30 M5:12 M6:7 M7:2
    fir-out     to-detector      29    19  0.83    16.3    61.0     1     0   68.3   49.1  M2:26 M3:38 M4:24 M5:5 M6:4 M7:2
    hist-write  port             64   256  1.00     2.0     4.8     1     5   15.0    4.7  M2:46 M3:29 M4:14 M5:12
    hist-write  word-station      0    29  0.00    97.3    12.4     1     0  122.2  117.7  M2:41 M3:29 M4:30
    hist-write  to-slot0        457   254  7.14    17.9   153.3     6     3  357.2   63.1  M2:6 M3:11 M4:11 M5:24 M6:40 M7:9
    hist-write  to-slot1        457   254  7.14    16.6   153.3     6     3  392.3   83.9  M2:6 M3:11 M4:11 M5:24 M6:40 M7:9
    hist-read   slot0-macro       0     0  0.00    43.2   135.8     0     0  137.1  135.7  M2:7 M3:4 M4:28 M5:7 M6:52 M7:1
    hist-read   slot1-macro       0     0  0.00    46.1   129.9     0     0   91.9   91.2  M2:6 M3:4 M4:20 M5:9 M6:60 M7:1
    hist-read   slot0-select    314    93  0.98    27.6   106.5     6     0  309.7   65.3  M2:6 M3:15 M4:12 M5:18 M6:43 M7:6
    hist-read   slot1-select    532   132  1.66    19.6   112.9     4     0  299.2  100.0  M2:6 M3:15 M4:33 M5:12 M6:28 M7:6
    hist-read   bit-select       96    89  0.75    51.8    89.4     2     0  163.6   65.1  M2:26 M3:26 M4:6 M5:14 M6:22 M7:5
    hist-read   to-detector      55     1 13.75     2.6    61.8     6     0  232.2   68.2  M2:27 M3:42 M4:29 M5:1 M6:1
    tables      mean            188  1411  0.73     2.0    20.2     0     8   12.2    1.8  M2:37 M3:38 M4:23 M5:1 M6:1
    tables      pred             92   948  0.48     3.2    30.5     0     7   26.9    6.2  M2:37 M3:42 M4:17 M5:1 M6:4
    tables      profile         719   443  0.70     2.0    18.9     1     7   23.6    9.6  M2:47 M3:48 M4:5
    tables      gain             11   105  0.46    10.2    59.5     0     5   20.1    4.6  M2:11 M3:36 M4:22 M5:20 M6:11
    axi-data    write            32    64  1.00     5.2     4.4     1     3    4.8    1.5  M2:39 M3:47 M4:14
    axi-data    read             64     5  2.00     1.6     8.6     2     0   10.5    8.6  M2:43 M3:47 M4:10

    Worst path of each stage
    samples-in  port            230.5  smp_data[17] -> u_sample_in.pair_data[17]$_SDFFE_PN0P_/D
    samples-in  to-align        290.3  u_sample_in.pair_data[6]$_SDFFE_PN0P_/QN -> u_align0.out_pair[6]$_SDFFE_PN0P_/D
    samples     to-gain          12.1  u_sample_in.trailing_pair[5]$_SDFF_PN0_/QN -> u_gain.gained[33]$_SDFF_PN1_/D
    samples     gain-station    434.0  u_gain.gained[16]$_SDFF_PN1_/QN -> u_fir1.station[16]$_DFF_P_/D
    samples     sample-line     414.1  u_fir1.station[2]$_DFF_P_/QN -> u_fir0.sample_line[0][34]$_DFF_P_/D
    samples     fir0-window      17.6  u_fir0.sample_line[0][41]$_DFF_P_/QN -> u_fir0.product_sum[0][12]$_DFF_P_/D
    samples     fir1-window       9.4  u_fir1.station[2]$_DFF_P_/QN -> u_fir1.product_sum[0][10]$_DFF_P_/D
    delay0      write           537.9  u_align0.write_word[21]$_SDFFE_PN0P_/QN -> u_align0.u_buffer.u_sram/wdata_in[21]
    delay0      macro-read      490.8  u_align0.u_buffer.u_sram/rdata_out[30] -> u_align0.u_buffer.read_data[30]$_DFFE_PP_/D
    delay0      to-output       452.0  u_align0.u_buffer.read_data[8]$_DFFE_PP_/QN -> u_align0.out_pair[8]$_SDFFE_PN0P_/D
    delay1      write           535.3  u_align1.write_word[30]$_SDFFE_PN0P_/QN -> u_align1.u_buffer.u_sram/wdata_in[30]
    delay1      macro-read      487.9  u_align1.u_buffer.u_sram/rdata_out[7] -> u_align1.u_buffer.read_data[7]$_DFFE_PP_/D
    delay1      to-output       514.8  u_align1.u_buffer.read_data[8]$_DFFE_PP_/QN -> u_align1.out_pair[8]$_SDFFE_PN0P_/D
    coef0-read  macro-read      404.6  u_coef.u_copy0_reader2.u_sram/rd_out[24] -> u_coef.u_copy0_reader2.read_data[24]$_DFFE_PP_/D
    coef0-read  to-fir0         145.6  u_coef.u_copy0_reader1.read_data[40]$_DFFE_PP_/QN -> u_fir0.coefficient[1][10]$_DFF_P_/D
    coef1-read  macro-read      136.7  u_coef.u_copy1_reader0.u_sram/rd_out[61] -> u_coef.u_copy1_reader0.read_data[61]$_DFFE_PP_/D
    coef1-read  to-fir1         172.3  u_coef.u_copy1_reader1.read_data[16]$_DFFE_PP_/QN -> u_fir1.coefficient[1][42]$_DFF_P_/D
    coef-write  to-copy0         16.6  u_regs.coef_request_high[13]$_SDFFE_PN0P_/QN -> u_coef.u_copy0_reader0.u_sram/wd_in[45]
    coef-write  to-copy1         67.6  u_regs.coef_request_high[13]$_SDFFE_PN0P_/QN -> u_coef.u_copy1_reader0.u_sram/wd_in[45]
    coef-back   to-regs          14.1  u_coef.u_copy1_reader0.read_data[23]$_DFFE_PP_/QN -> u_regs.s_axi_rdata[23]$_SDFFE_PN0P_/D
    offsets     to-fir0         110.8  u_adapt.offset[0][92]$_SDFFCE_PN0P_/QN -> u_fir0.coefficient[1][42]$_DFF_P_/D
    offsets     to-fir1           9.5  u_adapt.offset[1][174]$_SDFFCE_PN0P_/QN -> u_fir1.coefficient[0][65]$_DFF_P_/D
    fir-out     to-detector     165.8  u_fir1.z[0]$_DFF_P_/QN -> u_detector.u_branch.error1[4]$_DFF_P_/D
    hist-write  port            140.7  hist_data[28] -> u_history.word_data[28]$_SDFF_PN0_/D
    hist-write  word-station    589.6  u_history.word_data[14]$_SDFF_PN0_/QN -> u_history.write_data[14]$_SDFF_PN0_/D
    hist-write  to-slot0        243.2  u_history.write_data[23]$_SDFF_PN0_/QN -> u_history.u_slot0_macro4.u_sram/wd_in[23]
    hist-write  to-slot1        113.1  u_history.write_data[23]$_SDFF_PN0_/QN -> u_history.u_slot1_macro4.u_sram/wd_in[23]
    hist-read   slot0-macro     283.0  u_history.u_slot0_macro0.u_sram/rd_out[19] -> u_history.u_slot0_macro0.read_data[19]$_DFFE_PP_/D
    hist-read   slot1-macro     445.5  u_history.u_slot1_macro0.u_sram/rd_out[30] -> u_history.u_slot1_macro0.read_data[30]$_DFFE_PP_/D
    hist-read   slot0-select    194.2  u_history.u_slot0_macro0.read_data[26]$_DFFE_PP_/QN -> u_history.lower_current[26]$_SDFFE_PN0P_/D
    hist-read   slot1-select    306.4  u_history.u_slot1_macro4.read_data[46]$_DFFE_PP_/QN -> u_history.lower_current[46]$_SDFFE_PN0P_/D
    hist-read   bit-select      196.6  u_history.lower_current[46]$_SDFFE_PN0P_/QN -> u_history.hist_bits[2]$_SDFF_PN0_/D
    hist-read   to-detector      16.5  u_history.hist_bits[2]$_SDFF_PN0_/QN -> u_detector.u_branch.prediction0[15]$_DFF_P_/D
    tables      mean            427.2  u_regs.cfg_mean[135]$_SDFFE_PN0P_/QN -> u_detector.mean[135]$_SDFFE_PN0P_/D
    tables      pred            434.5  u_regs.cfg_pred[15]$_SDFFE_PN0P_/QN -> u_detector.pred[15]$_SDFFE_PN0P_/D
    tables      profile         253.3  u_regs.cfg_profile[710]$_SDFFE_PN0P_/QN -> u_phase.profile[6]$_SDFFE_PN0P_/D
    tables      gain            433.1  u_regs.cfg_gain[14]$_SDFFE_PN1P_/QN -> u_gain.gain[14]$_SDFFE_PN0P_/D
    axi-data    write           695.6  s_axi_wdata[31] -> u_regs.access_data[31]$_SDFFE_PN0P_/D
    axi-data    read            813.6  u_regs.s_axi_rdata[0]$_SDFFE_PN0P_/QN -> s_axi_rdata[0]
