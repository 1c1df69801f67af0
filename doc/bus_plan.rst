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

All figures in sections 3 to 6 are routed figures of run R17, measured by
``scripts/bus_report.tcl``. They come from the final database after the ECO,
with the slow-corner parasitics that sign-off extracted from it, at the SS
corner with the OCV and SRAM derates of the functional constraints. The clocks
are propagated through the routed clock tree, so every slack includes the skew
between the two ends of its stage. The report's worst setup slack of the whole
design equals sign-off's for R17 (5.9 ps), so the stage slacks are those that
sign-off times. Every table and paragraph that carries an R17 figure says so.
A later run replaces them with the command of section 1.1 on the folder of
that run.

Run R17 is the first layout of release 1.2. It is a new layout of release
1.2's RTL at the frozen outline and pin order, built from a clean checkout of
commit b2f557d with the ECO buffer step of commit 991687d, which lets the hold
repair take up to 3% of the instances as buffers.

Five of the 40 measured stages keep less than 20 ps in R17, the least of them
9.9 ps (the coefficient write word into copy 1), and none fails. Section 5
gives the cause of each. Sign-off's setup check of R17 passes. Its slew check fails at one pin, which lies on the
history write word (section 3.7).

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

The stations are registers of the RTL, the read registers of the
macro wrappers among them, and the macros themselves. The flow places them
as follows:

* The macros stand in their slots, fixed by the floorplan script.
* The port registers (``pair_data``, ``word_data``, ``access_data`` and
  ``s_axi_rdata``) are set beside their pins before global placement and held
  there until it ends, and are then legalized with the other cells. In R17
  their centroids lie 4 to 12 um from those of their pins.
* Every other station is placed by the timing-driven global placer with no
  region, fence or fixed location. Synthesis keeps one FIR input station and
  one sample line for both FIR halves, so these stations serve both windows.

No step of the flow adds, removes or retimes a register. Placement repair,
clock-tree repair and routing repair add buffers, inverters and hold buffers,
and resize cells or swap their threshold voltage, and the ECO steps do the
same on the routed database. A stage therefore keeps its one cycle
whatever its wire, and neither fixed latency can change. Sign-off's
equivalence check proved the R17 final netlist equal to the synthesized
netlist, register by register, and its gate-level simulation of the R17 final
netlist measured 25 cycles of decision latency and 15 cycles of adaptation
latency (limits 27 and 15) in every run of the workload test.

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
coef-write     64     ``rdc_regs``               coefficient macros         ``request_data``, macro
coef-back      384    coefficient wrappers       ``rdc_regs``               ``s_axi_rdata``,
                                                                            ``coef_rdata_high``
offsets        252    ``rdc_adapt``              FIR coefficient            offsets (E17), coefficient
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
are 35 bits on one station. The offsets are 18 of 14 bits for each output,
with 4 fraction bits that the coefficient register does not add.

The decision path stays inside ``rdc_detector`` up to the port, so it is not
listed. At E22 it holds the best state, the two decision bits of the best
survivor and the updated reliabilities of every state. At E23 the two
reliabilities of the decision bits are selected, E24 is the station and the
output register at E25 drives the 12-bit decision port (two decisions, two
4-bit reliabilities, ``dec_valid`` and ``dec_sos``).

3. Stages
=========

The core is 264.8 x 165.8 um. Coordinates are centroids in um from the die
origin at the south-west corner, distances and spacings are in um and slacks
in ps. Every figure in this section is from R17, as
``scripts/bus_report.tcl`` measures it.

3.1 Samples
-----------

The 36 sample bits enter at the south edge under the delay buffers. Readers 0
and 1 pass through ``rdc_align``, and the trailing reader's pair is held in
``rdc_sample_in``. The gain output feeds the FIR station, which feeds the
sample line and, with it, the windows of both FIR halves. The stages of R17
are:

=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage          Edges  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
port           E0     36    pins (68, 0)                  ``pair_data`` (78, 3)         12.3   1.00   6.1      3.4    203.3
to alignment   E0-E1  36    ``pair_data`` (78, 3)         ``rdc_align`` (69, 23)        29.1   0.86   15.6     49.3   279.1
to gain        E1-E2  36    ``out_pair`` (84, 26)         ``gained`` (117, 49)          54.8   1.42   22.7     81.1   15.9
gain station   E2-E3  48    ``gained`` (117, 49)          FIR station (149, 77)         60.4   1.31   26.1     39.4   509.1
sample line    E3-E4  48    FIR station (149, 78)         sample line (171, 86)         28.7   1.83   10.1     36.6   420.3
FIR 0 window   E5-E6  177   station and line (166, 89)    FIR 0 products (146, 96)      28.0   2.78   7.4      103.3  14.6
FIR 1 window   E5-E6  177   station and line (166, 89)    FIR 1 products (214, 95)      53.5   2.78   14.2     78.8   17.0
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======

The window stages include the partial-product logic of the multipliers, and
the gain stage includes the gain multiply, so logic sets their slack.

3.2 Delay-buffer words
----------------------

Each leading reader packs five pairs into a 60-bit word for its
``fakeregfile_128x64`` macro and reads 60 bits back into the wrapper
register. The write and read stages lie on the fixed delay in front of E1 and
not on a pipeline edge. The stages of R17 are:

======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
Reader  Stage             Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
0       write (macro)     60    ``write_word`` (54, 25)       macro ``wdata_in`` (59, 26)   5.5    1.00   2.8      4.4    555.5
0       read (macro)      60    macro ``rdata_out`` (59, 16)  wrapper register (50, 15)     9.4    0.00   9.4      2.6    496.3
0       output, E0-E1     60    wrapper register (51, 15)     ``out_pair`` (49, 20)         5.7    1.00   2.9      36.8   493.1
1       write (macro)     60    ``write_word`` (81, 25)       macro ``wdata_in`` (76, 26)   6.2    1.00   3.1      10.1   483.3
1       read (macro)      60    macro ``rdata_out`` (76, 16)  wrapper register (85, 16)     9.1    0.00   9.1      16.9   496.3
1       output, E0-E1     60    wrapper register (85, 16)     ``out_pair`` (89, 18)         5.7    1.00   2.9      36.6   503.6
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrapper registers of each reader were placed about 9 um from the read
pins of its macro, west of reader 0 and east of reader 1, so every read net
is shorter than 20 um and none is repeated. Every stage keeps more than
480 ps.

3.3 Coefficient read data
-------------------------

Each copy reads 192 bits from its three macros in every cycle of a read. The
address is registered at E2, the macros read at E3, the wrappers register the
words at E4 and the FIR coefficient register takes ``4B + F`` at E5. At
``TAPS = 6`` only 144 bits of a copy reach the coefficient register, and the
upper 16 bits of each word are read back over the register port only. The
stages of R17 are:

=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Copy     Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
0        macro read (macro)  E3-E4    192   macro pins (117, 92)          wrapper registers (119, 94)   3.9    0.00   3.9      38.4   257.1
0        to FIR 0            E4-E5    192   wrapper registers (119, 94)   FIR 0 coefficient (135, 96)   17.5   0.68   10.4     85.1   85.4
1        macro read (macro)  E3-E4    192   macro pins (150, 92)          wrapper registers (152, 96)   6.6    0.00   6.6      38.5   204.0
1        to FIR 1            E4-E5    192   wrapper registers (153, 96)   FIR 1 coefficient (194, 94)   43.3   1.21   19.6     16.8   113.2
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer put the coefficient registers of FIR 1 east of copy 1
(x = 194 um), as the floorplan intends, but those of FIR 0 between the two
columns (x = 135 um), east of the face that copy 0 turns toward FIR 0. The
wrapper registers of copy 0 stay at its west face, so its read data crosses
the column to reach FIR 0.

3.4 Coefficient write and read-back
-----------------------------------

The 64-bit write word is held in ``rdc_regs`` (``coef_wdata_low`` and
``coef_request_high``). ``rdc_coef`` registers it on ``clk`` in
``request_data``, together with the request toggle, and ``request_data``
drives the ``wd_in`` pins of all six macros. The read-back word returns from
the wrappers to ``rdc_regs``. Both paths are used only while the core is idle,
but they are timed as single-cycle paths. The write word crosses from
``reg_clk`` to ``clk`` at ``request_data``, and the read-back crosses from
``clk`` to ``reg_clk`` at ``s_axi_rdata``.

The write word has three stages in R17: into ``request_data`` and from there
to each copy's macros. Every macro input carries the hold buffers of the
macro's 50 ps hold time, so the long stage into copy 1 keeps the least slack
of all buses (section 5). The stages of R17 are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
to-core             64    ``rdc_regs`` (68, 68)         ``request_data`` (80, 69)     12.6   1.00   6.3      17.8   526.6
to-copy0            64    ``request_data`` (80, 69)     copy 0 macros (117, 111)      78.6   6.34   10.7     40.5   27.0
to-copy1            64    ``request_data`` (80, 69)     copy 1 macros (150, 111)      112.0  6.34   15.2     65.3   9.9
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The read-back stage of R17 is:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
read-back           384   wrapper registers (136, 95)   ``rdc_regs`` (36, 70)         124.2  0.95   63.8     142.0  44.9
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The read-back source counts all 384 wrapper bits, of which one access
selects 64.

3.5 Offsets
-----------

``rdc_adapt`` updates the 18 offsets of each output (252 bits) at E17, and
the FIR coefficient register adds their integer parts at E18. The stage lies
on the adaptation loop. The stages of R17 are:

=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
Output   Edges     Bits  Source (x, y)                Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
0        E17-E18   252   offsets 0 (120, 93)          FIR 0 coefficient (132, 96)   14.3   0.30   11.0     75.2   82.3
1        E17-E18   252   offsets 1 (179, 94)          FIR 1 coefficient (195, 95)   16.6   0.29   12.9     2.5    233.0
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======

3.6 Equalizer output to the detector
------------------------------------

``z_0``, ``z_1`` and the 19-bit tag leave the FIR halves at E9 and reach the
detector station at E10. The stage of R17 is:

=======  ====  ============================  ============================  =====  =====  =======  =====  =======
Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ====  ============================  ============================  =====  =====  =======  =====  =======
E9-E10   35    FIR outputs and tag (91, 45)  detector (84, 64)             25.8   0.63   15.8     23.1   193.1
=======  ====  ============================  ============================  =====  =====  =======  =====  =======

3.7 History write data
----------------------

History words enter at the south edge in the middle, are registered in
``word_data`` beside the pins and in ``write_data``, and are then written to
one of the two slot rows at the north edge. The fill path is not on a
pipeline edge. The stages of R17 are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
port                64    pins, south (135, 0)          ``word_data`` (137, 2)        4.0    1.00   2.0      4.2    22.5
word station        64    ``word_data`` (137, 2)        ``write_data`` (140, 103)     103.9  0.00   103.9    121.4  553.2
to slot 0 (macro)   64    ``write_data`` (141, 103)     slot 0 ``wd_in`` (40, 145)    142.4  6.91   18.0     133.8  55.4
to slot 1 (macro)   64    ``write_data`` (141, 103)     slot 1 ``wd_in`` (227, 145)   128.1  6.91   16.2     49.8   91.6
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The port stage has the 445 ps input budget of the history port. Hold repair
placed 536 hold buffers on the 64 port nets, and the worst path carries
twelve of them, about 350 ps, so the stage keeps 22.5 ps. The word station
stage passes one gate and one buffer, which drives 121 um of wire to
``write_data`` near the middle of the block, and still keeps 553 ps. Both
slot stages share the write word and its repeaters. The worst path to slot 0
passes ``eco_split_buffer29177``, whose input is the one pin over sign-off's
slew limit in R17 (389.7 ps at SS against 320 ps). That buffer and the wire
to it take 194 ps of the path.

3.8 History read data
---------------------

Each row returns a 64-bit word from the upper and from the lower neighbor
track. The macros read at E4, the wrappers hold the words from E5, the current
words load at E8 and the four neighbor bits are selected at E9 for the
detector station at E10. The stages of R17 are:

==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
slot 0 (macro)      E4-E5    320   slot 0 pins (40, 125)         wrappers (60, 125)            19.9   0.00   19.9     47.2   417.8
slot 1 (macro)      E4-E5    320   slot 1 pins (227, 125)        wrappers (161, 126)           66.0   0.06   62.5     144.9  294.6
slot 0 word         E5-E8    320   wrappers (60, 125)            current words (96, 133)       43.7   0.58   27.6     44.3   341.0
slot 1 word         E5-E8    320   wrappers (161, 126)           current words (95, 133)       73.8   1.95   25.0     93.8   86.8
bit select          E8-E9    128   current words (96, 133)       ``hist_bits`` (73, 94)        61.0   0.74   35.0     49.6   355.5
to detector         E9-E10   4     ``hist_bits`` (74, 94)        detector (82, 65)             37.7   14.75  2.4      41.8   18.4
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrappers of slot 0 were placed 20 um inboard of their macros and those
of slot 1 66 um, so the outputs of slot 1 run up to 170 um and carry 18
repeaters on their 320 bits. Both macro stages keep more than 290 ps. The
current words lie west of the middle (x = 96 um), so the words of slot 1
travel 74 um to them. The last stage carries only 4 bits but fans out to 292
detector registers through about 15 buffers a bit.

3.9 Register tables
-------------------

``rdc_regs`` holds the tables of every zone. At the start of a read the
detector captures ``MEAN`` and ``PRED``, the phase model captures the 64-bit
profile of the current zone out of 1,024 bits, and the gain unit captures the
three gains. The paths run from ``reg_clk`` to ``clk``. The stages of R17
are:

========  ====  ============================  ============================  =====  =====  =======  =====  =======
Table     Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
========  ====  ============================  ============================  =====  =====  =======  =====  =======
MEAN      256   ``cfg_mean`` (57, 83)         detector (60, 83)             2.9    0.74   1.7      8.4    436.4
PRED      192   ``cfg_pred`` (38, 81)         detector (39, 80)             1.7    0.81   0.9      2.1    430.9
profile   1024  ``cfg_profile`` (23, 50)      ``rdc_phase`` (27, 49)        5.5    0.65   3.3      8.2    227.6
gain      24    ``cfg_gain`` (62, 57)         ``rdc_gain`` (86, 32)         47.8   0.83   26.1     0.8    439.8
========  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer pulled the ``MEAN``, ``PRED`` and profile tables to within 6 um
of the registers that capture them, and the gain table lies 48 um from
``rdc_gain``, so none of these buses crosses the floorplan. Their hold buffers
(1,043 to 1,320 on ``MEAN`` and ``PRED``) serve the 28 ps hold uncertainty of
the crossing.

3.10 AXI data
-------------

The register port sits on the west edge, with 800 ps of input and output
budget in the 1,778 ps period of ``reg_clk``. The stages of R17 are:

=========  ====  ============================  ============================  =====  =====  =======  =====  =======
Direction  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=========  ====  ============================  ============================  =====  =====  =======  =====  =======
write      32    pins, west (0, 38)            ``access_data`` (3, 31)       10.4   1.00   5.2      4.1    715.2
read       32    ``s_axi_rdata`` (3, 66)       pins, west (0, 69)            4.8    2.00   1.6      2.7    828.2
=========  ====  ============================  ============================  =====  =====  =======  =====  =======

4. Layers
=========

The layer split of each stage is the last column of the wire table in
section 6, read by ``scripts/bus_report.tcl`` from the routed wires of R17.
The register tables of ``MEAN``, ``PRED`` and the profile stay entirely on M2
to M4, and the delay-buffer write words and the AXI data almost entirely. The
long stages climb to M5 and M6: M6 carries 37% of the history write wires to
the slots and 57% to 60% of the history macro outputs, and M5 carries up to
25% of the coefficient read and read-back wires. M7 carries at most 13% of
any stage (the macro outputs of coefficient copy 0).

5. Stages under 20 ps
=====================

The following causes are read from the full worst path of each stage that
``scripts/bus_report.tcl`` writes for R17.

* **Coefficient write word into copy 1 (9.9 ps).** ``request_data`` reaches
  the ``wd_in`` pins of copy 1 through 17 hold buffers, an inverter and a
  buffer, about 670 ps, which the macro's hold time at the fast corner needs,
  and then drives the wire across the coefficient column through two
  repeaters, about 130 ps.
  The path is used only while the core is idle, but it is timed as a
  single-cycle path.

* **Samples to gain (15.9 ps).** The trailing pair passes two hold buffers and
  two buffers, about 130 ps, before about 510 ps of gain multiply and
  saturation. The last buffer of the stage drives 81 um of wire to
  ``gained``, about 80 ps. The trailing pair is launched from the ungated
  ``clk_regs`` branch of the clock tree, 15 ps later than ``gained`` is
  clocked.
* **FIR 0 window (14.6 ps).** The sample-line bit reaches the partial-product
  gates through a buffer and an inverter, about 215 ps. The gate that forms
  the partial product drives 30 fF of wire with a 246 ps slew, so it and the
  first XNOR of the multiplier's tree take about 270 ps. The sample line is
  clocked 51 ps later than the FIR 0 products, of which the reconvergence
  pessimism of the shared clock path returns 44 ps.
* **FIR 1 window (17.0 ps).** The sample-line bit of FIR 0 drives the partial
  products of several taps through a chain of three buffers, about 285 ps,
  before the XOR tree of the multiplier, whose products lie 54 um east of the
  sample line. The sample line is clocked 82 ps later than the FIR 1
  products, of which the reconvergence pessimism returns 35 ps.
* **History bits to the detector (18.4 ps).** Each of the 4 bits fans out to
  about 73 detector registers. On the worst path two levels of buffers take
  about 150 ps, and the bit then selects the pattern's ``MEAN`` level, which
  is subtracted from ``z_0`` through a carry chain of six majority gates and
  saturated in the same cycle. ``hist_bits`` is clocked 67 ps later than the
  error register, of which the reconvergence pessimism returns 39 ps.

6. Measured table
=================

The report below is the output of the command of section 1.1 on the R17
folder, whose path is shown as ``R17_FOLDER``::

    make bus-report BUS_RUN=R17_FOLDER BUS_BUILD=build/bus BUS_THREADS=2

The write word's rows come from the same command with ``BUS_NAMES`` set to
``coef-write``, run once its stages start at ``request_data``, the register
that release 1.2 adds between ``rdc_regs`` and the macros. Every figure in sections 3 to 5
is taken from these two runs, except the slew of section 3.7, which is
sign-off's.

::

    run          R17_FOLDER
    database     R17_FOLDER/build/flow/results/asap7/allerion_rdc/base/6_final.odb
    parasitics   R17_FOLDER/build/signoff/allerion_rdc/parasitics/SS.spef
    constraints  R17_FOLDER/constraints/allerion_rdc_func.sdc (func, propagated clocks)
    libraries    17 SS files: /opt/orfs/flow/platforms/asap7/lib/NLDM
    design WNS   5.9 ps (setup, func, SS)

    Stages
    Bus         Stage         Edges   Source       Sink          Bits  Ends   Slack   Dist From      To
                                      station      station                       ps     um x,y um    x,y um
    -----------------------------------------------------------------------------------------------------------
    samples-in  port          E0      pins         pair_data       36    36   203.3   12.3 68,0      78,3
    samples-in  to-align      E0-E1   pair_data    align           36   186   279.1   29.1 78,3      69,23
    samples     to-gain       E1-E2   out_pair     gained          36    48    15.9   54.8 84,26     117,49
    samples     gain-station  E2-E3   gained       station         48    49   509.1   60.4 117,49    149,77
    samples     sample-line   E3-E4   station      line            48    43   420.3   28.7 149,78    171,86
    samples     fir0-window   E5-E6   line         products0      177   599    14.6   28.0 166,89    146,96
    samples     fir1-window   E5-E6   line         products1      177   606    17.0   53.5 166,89    214,95
    delay0      write         fill    write_word   sram            60    60   555.5    5.5 54,25     59,26
    delay0      macro-read    read    sram         wrapper         60    60   496.3    9.4 59,16     50,15
    delay0      to-output     E0-E1   wrapper      out_pair        60    84   493.1    5.7 51,15     49,20
    delay1      write         fill    write_word   sram            60    60   483.3    6.2 81,25     76,26
    delay1      macro-read    read    sram         wrapper         60    60   496.3    9.1 76,16     85,16
    delay1      to-output     E0-E1   wrapper      out_pair        60    89   503.6    5.7 85,16     89,18
    coef0-read  macro-read    E3-E4   sram         wrapper        192   192   257.1    3.9 117,92    119,94
    coef0-read  to-fir0       E4-E5   wrapper      coefficient0   192   173    85.4   17.5 119,94    135,96
    coef1-read  macro-read    E3-E4   sram         wrapper        192   192   204.0    6.6 150,92    152,96
    coef1-read  to-fir1       E4-E5   wrapper      coefficient1   192   162   113.2   43.3 153,96    194,94
    coef-back   to-regs       idle    wrapper      rdata          384    64    44.9  124.2 136,95    36,70
    offsets     to-fir0       E17-E18 offset0      coefficient0   252   224    82.3   14.3 120,93    132,96
    offsets     to-fir1       E17-E18 offset1      coefficient1   252   216   233.0   16.6 179,94    195,95
    fir-out     to-detector   E9-E10  z            detector        35   219   193.1   25.8 91,45     84,64
    hist-write  port          fill    pins         word_data       64    64    22.5    4.0 135,0     137,2
    hist-write  word-station  fill    word_data    write_data      64    64   553.2  103.9 137,2     140,103
    hist-write  to-slot0      fill    write_data   sram            64   320    55.4  142.4 141,103   40,145
    hist-write  to-slot1      fill    write_data   sram            64   320    91.6  128.1 141,103   227,145
    hist-read   slot0-macro   E4-E5   sram         wrapper        320   320   417.8   19.9 40,125    60,125
    hist-read   slot1-macro   E4-E5   sram         wrapper        320   320   294.6   66.0 227,125   161,126
    hist-read   slot0-select  E5-E8   wrapper      current        320   159   341.0   43.7 60,125    96,133
    hist-read   slot1-select  E5-E8   wrapper      current        320   153    86.8   73.8 161,126   95,133
    hist-read   bit-select    E8-E9   current      hist_bits      128     4   355.5   61.0 96,133    73,94
    hist-read   to-detector   E9-E10  hist_bits    detector         4   292    18.4   37.7 74,94     82,65
    tables      mean          start   cfg_mean     mean           256   256   436.4    2.9 57,83     60,83
    tables      pred          start   cfg_pred     pred           192   192   430.9    1.7 38,81     39,80
    tables      profile       start   cfg_profile  profile       1024    64   227.6    5.5 23,50     27,49
    tables      gain          start   cfg_gain     gain            24    24   439.8   47.8 62,57     86,32
    axi-data    write         port    pins         access_data     32    32   715.2   10.4 0,38      3,31
    axi-data    read          port    s_axi_rdata  pins            32    32   828.2    4.8 3,66      0,69

    Wires
    Bus         Stage           Rep  Hold Rep/b Spacing Longest  PRep PHold  PWire   PSeg  Layers
                                                     um      um                 um     um  % of length
    -----------------------------------------------------------------------------------------------------------
    samples-in  port             36    72  1.00     6.1     4.7     1     3   11.4    3.4  M2:42 M3:27 M4:17 M5:14
    samples-in  to-align         31   134  0.86    15.6    59.4     2     7  101.2   49.3  M2:10 M3:40 M4:42 M5:5 M6:3
    samples     to-gain          51    42  1.42    22.7    30.7     4     2  111.7   81.1  M2:39 M3:42 M4:19 M5:1
    samples     gain-station     63    53  1.31    26.1   115.3     1     0   61.6   39.4  M2:7 M3:25 M4:27 M5:25 M6:9 M7:6
    samples     sample-line      88    86  1.83    10.1   109.0     4     3  150.6   36.6  M2:25 M3:34 M4:23 M5:6 M6:10 M7:3
    samples     fir0-window     492   204  2.78     7.4   132.3     2     0  184.3  103.3  M2:21 M3:21 M4:26 M5:9 M6:20 M7:3
    samples     fir1-window     492   204  2.78    14.2   132.3     3     0  190.5   78.8  M2:21 M3:21 M4:26 M5:9 M6:20 M7:3
    delay0      write            60   360  1.00     2.8    22.3     1     6   22.9    4.4  M2:32 M3:42 M4:24 M6:2
    delay0      macro-read        0     0  0.00     9.4    19.2     0     0    4.5    2.6  M2:6 M3:11 M4:82 M5:1
    delay0      to-output        60    34  1.00     2.9    17.7     1     0   46.3   36.8  M2:41 M3:43 M4:16
    delay1      write            60   375  1.00     3.1    15.6     1     7   45.1   10.1  M2:17 M3:41 M4:36 M5:5
    delay1      macro-read        0     0  0.00     9.1    19.6     0     0   18.1   16.9  M2:8 M3:7 M4:83 M6:2
    delay1      to-output        60    36  1.00     2.9    22.6     1     0   45.0   36.6  M2:43 M3:46 M4:4 M6:7
    coef0-read  macro-read        0     0  0.00     3.9    70.1     4     0  204.2   38.4  M2:6 M3:29 M4:19 M5:20 M6:13 M7:13
    coef0-read  to-fir0         131   400  0.68    10.4    88.3     2     3  184.2   85.1  M2:10 M3:29 M4:28 M5:23 M6:6 M7:4
    coef1-read  macro-read        0     0  0.00     6.6    44.5     4     0  133.5   38.5  M2:7 M3:37 M4:24 M5:21 M6:7 M7:5
    coef1-read  to-fir1         233   405  1.21    19.6   103.5     0     7   40.7   16.8  M2:6 M3:20 M4:30 M5:25 M6:9 M7:10
    coef-back   to-regs         364   805  0.95    63.8   103.5     5     2  442.6  142.0  M2:8 M3:23 M4:29 M5:24 M6:8 M7:8
    offsets     to-fir0          76   256  0.30    11.0    80.8     2     0  189.9   75.2  M2:32 M3:34 M4:21 M5:7 M6:4 M7:3
    offsets     to-fir1          72   306  0.29    12.9    61.9     0     0   10.9    2.5  M2:33 M3:35 M4:30 M6:1
    fir-out     to-detector      22    22  0.63    15.8    50.1     1     0   62.5   23.1  M2:26 M3:54 M4:18 M5:2
    hist-write  port             64   536  1.00     2.0     5.1     1    12   23.0    4.2  M2:40 M3:39 M4:12 M5:9
    hist-write  word-station      0    32  0.00   103.9    17.3     1     0  123.8  121.4  M2:33 M3:32 M4:35
    hist-write  to-slot0        442   303  6.91    18.0   149.9     7     2  316.5  133.8  M2:8 M3:11 M4:12 M5:24 M6:37 M7:9
    hist-write  to-slot1        442   303  6.91    16.2   149.9     3     9  172.3   49.8  M2:8 M3:11 M4:12 M5:24 M6:37 M7:9
    hist-read   slot0-macro       0     0  0.00    19.9    95.5     0     0   50.6   47.2  M2:4 M3:5 M4:18 M5:11 M6:60 M7:2
    hist-read   slot1-macro      18     0  0.06    62.5   169.6     0     0  145.3  144.9  M2:3 M3:7 M4:21 M5:11 M6:57 M7:1
    hist-read   slot0-select    187    57  0.58    27.6    87.5     0     0   75.5   44.3  M2:13 M3:15 M4:24 M5:6 M6:42
    hist-read   slot1-select    624   247  1.95    25.0   125.8     3     0  227.5   93.8  M2:5 M3:16 M4:25 M5:13 M6:35 M7:6
    hist-read   bit-select       95    49  0.74    35.0    24.9     1     0   71.4   49.6  M2:40 M3:32 M4:19 M5:4 M6:5
    hist-read   to-detector      59     1 14.75     2.4    59.6     3     0   98.0   41.8  M2:27 M3:48 M4:25 M5:1
    tables      mean            190  1320  0.74     1.7    13.1     0     6   19.5    8.4  M2:41 M3:42 M4:17
    tables      pred            156  1043  0.81     0.9    15.7     1     8   11.7    2.1  M2:42 M3:48 M4:10
    tables      profile         670   437  0.65     3.3    24.2     1     7   26.6    8.2  M2:46 M3:48 M4:6
    tables      gain             20    96  0.83    26.1    78.3     0     7    4.2    0.8  M2:11 M3:45 M4:27 M5:5 M6:10 M7:3
    axi-data    write            32    33  1.00     5.2     5.2     1     2    9.8    4.1  M2:24 M3:56 M4:19 M5:1
    axi-data    read             64     7  2.00     1.6     6.8     2     0    5.9    2.7  M2:40 M3:48 M4:12

    Worst path of each stage
    samples-in  port            203.3  smp_data[19] -> u_sample_in.pair_data[19]$_SDFFE_PN0P_/D
    samples-in  to-align        279.1  u_sample_in.pair_data[9]$_SDFFE_PN0P_/QN -> u_align0.out_pair[9]$_SDFFE_PN0P_/D
    samples     to-gain          15.9  u_sample_in.trailing_pair[0]$_SDFF_PN0_/QN -> u_gain.gained[32]$_SDFF_PN1_/D
    samples     gain-station    509.1  u_gain.gained[30]$_SDFF_PN1_/QN -> u_fir1.station[30]$_DFF_P_/D
    samples     sample-line     420.3  u_fir1.station[24]$_DFF_P_/QN -> u_fir0.sample_line[1][40]$_DFF_P_/D
    samples     fir0-window      14.6  u_fir0.sample_line[0][41]$_DFF_P_/QN -> u_fir0.product_sum[0][12]$_DFF_P_/D
    samples     fir1-window      17.0  u_fir0.sample_line[0][27]$_DFF_P_/QN -> u_fir1.product_sum[3][8]$_DFF_P_/D
    delay0      write           555.5  u_align0.write_word[4]$_SDFFE_PN0P_/QN -> u_align0.u_buffer.u_sram/wdata_in[4]
    delay0      macro-read      496.3  u_align0.u_buffer.u_sram/rdata_out[22] -> u_align0.u_buffer.read_data[22]$_DFFE_PP_/D
    delay0      to-output       493.1  u_align0.u_buffer.read_data[7]$_DFFE_PP_/QN -> u_align0.out_pair[7]$_SDFFE_PN0P_/D
    delay1      write           483.3  u_align1.write_word[48]$_SDFFE_PN0P_/QN -> u_align1.u_buffer.u_sram/wdata_in[48]
    delay1      macro-read      496.3  u_align1.u_buffer.u_sram/rdata_out[16] -> u_align1.u_buffer.read_data[16]$_DFFE_PP_/D
    delay1      to-output       503.6  u_align1.u_buffer.read_data[11]$_DFFE_PP_/QN -> u_align1.out_pair[11]$_SDFFE_PN0P_/D
    coef0-read  macro-read      257.1  u_coef.u_copy0_reader2.u_sram/rd_out[32] -> u_coef.u_copy0_reader2.read_data[32]$_DFFE_PP_/D
    coef0-read  to-fir0          85.4  u_coef.u_copy0_reader1.read_data[24]$_DFFE_PP_/QN -> u_fir0.coefficient[1][31]$_DFF_P_/D
    coef1-read  macro-read      204.0  u_coef.u_copy1_reader1.u_sram/rd_out[61] -> u_coef.u_copy1_reader1.read_data[61]$_DFFE_PP_/D
    coef1-read  to-fir1         113.2  u_coef.u_copy1_reader0.read_data[8]$_DFFE_PP_/QN -> u_fir1.coefficient[0][53]$_DFF_P_/D
    coef-back   to-regs          44.9  u_coef.u_copy0_reader0.read_data[27]$_DFFE_PP_/QN -> u_regs.s_axi_rdata[27]$_SDFFE_PN0P_/D
    offsets     to-fir0          82.3  u_adapt.offset[0][146]$_SDFFCE_PN0P_/QN -> u_fir0.coefficient[1][53]$_DFF_P_/D
    offsets     to-fir1         233.0  u_adapt.offset[1][216]$_SDFF_PN0_/QN -> u_fir1.coefficient[0][42]$_DFF_P_/D
    fir-out     to-detector     193.1  u_fir1.z[0]$_DFF_P_/QN -> u_detector.u_branch.error1[36]$_DFF_P_/D
    hist-write  port             22.5  hist_data[3] -> u_history.word_data[3]$_SDFF_PN0_/D
    hist-write  word-station    553.2  u_history.word_data[19]$_SDFF_PN0_/QN -> u_history.write_data[19]$_SDFF_PN0_/D
    hist-write  to-slot0         55.4  u_history.write_data[22]$_SDFF_PN0_/QN -> u_history.u_slot0_macro4.u_sram/wd_in[22]
    hist-write  to-slot1         91.6  u_history.write_data[52]$_SDFF_PN0_/QN -> u_history.u_slot1_macro4.u_sram/wd_in[52]
    hist-read   slot0-macro     417.8  u_history.u_slot0_macro0.u_sram/rd_out[41] -> u_history.u_slot0_macro0.read_data[41]$_DFFE_PP_/D
    hist-read   slot1-macro     294.6  u_history.u_slot1_macro0.u_sram/rd_out[0] -> u_history.u_slot1_macro0.read_data[0]$_DFFE_PP_/D
    hist-read   slot0-select    341.0  u_history.u_slot0_macro0.read_data[43]$_DFFE_PP_/QN -> u_history.lower_current[43]$_SDFFE_PN0P_/D
    hist-read   slot1-select     86.8  u_history.u_slot1_macro2.read_data[25]$_DFFE_PP_/QN -> u_history.upper_current[25]$_SDFFE_PN0P_/D
    hist-read   bit-select      355.5  u_history.lower_current[38]$_SDFFE_PN0P_/QN -> u_history.hist_bits[2]$_SDFF_PN0_/D
    hist-read   to-detector      18.4  u_history.hist_bits[2]$_SDFF_PN0_/QN -> u_detector.u_branch.error0[11]$_DFF_P_/D
    tables      mean            436.4  u_regs.cfg_mean[129]$_SDFFE_PN0P_/QN -> u_detector.mean[129]$_SDFFE_PN0P_/D
    tables      pred            430.9  u_regs.cfg_pred[180]$_SDFFE_PN0P_/QN -> u_detector.pred[180]$_SDFFE_PN0P_/D
    tables      profile         227.6  u_regs.cfg_profile[223]$_SDFFE_PN0P_/QN -> u_phase.profile[31]$_SDFFE_PN0P_/D
    tables      gain            439.8  u_regs.cfg_gain[0]$_SDFFE_PN0P_/QN -> u_gain.gain[0]$_SDFFE_PN0P_/D
    axi-data    write           715.2  s_axi_wdata[17] -> u_regs.access_data[17]$_SDFFE_PN0P_/D
    axi-data    read            828.2  u_regs.s_axi_rdata[21]$_SDFFE_PN0P_/QN -> s_axi_rdata[21]

The write word's stages, from ``make bus-report`` with ``BUS_NAMES=coef-write``
on the same folder::

    Bus         Stage         Edges   Source       Sink          Bits  Ends   Slack   Dist From      To
                                      station      station                       ps     um x,y um    x,y um
    -----------------------------------------------------------------------------------------------------------
    coef-write  to-core       idle    coef_request request_data    64    64   526.6   12.6 68,68     80,69
    coef-write  to-copy0      idle    request_data sram            64   192    27.0   78.6 80,69     117,111
    coef-write  to-copy1      idle    request_data sram            64   192     9.9  112.0 80,69     150,111

    Wires
    Bus         Stage           Rep  Hold Rep/b Spacing Longest  PRep PHold  PWire   PSeg  Layers
                                                     um      um                 um     um  % of length
    -----------------------------------------------------------------------------------------------------------
    coef-write  to-core          64   235  1.00     6.3    22.7     1     3   35.9   17.8  M2:27 M3:22 M4:50
    coef-write  to-copy0        406  1106  6.34    10.7    94.3     3    15  109.1   40.5  M2:4 M3:17 M4:18 M5:28 M6:18 M7:14
    coef-write  to-copy1        406  1106  6.34    15.2    94.3     4    17  215.4   65.3  M2:4 M3:17 M4:18 M5:28 M6:18 M7:14

    Worst path of each stage
    coef-write  to-core         526.6  u_regs.coef_wdata_low[12]$_SDFFE_PN0P_/QN -> u_coef.request_data[12]$_DFF_P_/D
    coef-write  to-copy0         27.0  u_coef.request_data[27]$_DFF_P_/QN -> u_coef.u_copy0_reader0.u_sram/wd_in[27]
    coef-write  to-copy1          9.9  u_coef.request_data[57]$_DFF_P_/QN -> u_coef.u_copy1_reader2.u_sram/wd_in[57]
