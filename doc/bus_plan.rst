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

All figures in sections 3 to 6 are routed figures of run R20, measured by
``scripts/bus_report.tcl``. They come from the final database after the ECO,
with the slow-corner parasitics that sign-off extracted from it, at the SS
corner with the OCV and SRAM derates of the functional constraints. The clocks
are propagated through the routed clock tree, so every slack includes the skew
between the two ends of its stage. The report's worst setup slack of the whole
design, 2.8 ps, equals sign-off's for R20 (0.00284 ns) to the report's 0.1 ps,
so the stage slacks are those that sign-off times. Every table and paragraph
that carries an R20 figure says so. A later run replaces them with the command
of section 1.1 on the folder of that run.

Run R20 is the layout of release 1.2 that passes sign-off. It is a new layout
of release 1.2's RTL at the frozen outline and pin order, built in a clean
clone from an empty build folder by ``make signoff NUM_CORES=11
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record``, which ended in SIGNOFF PASS. The
clone was made at commit f6f308c and brought forward to 9a5b72b while the flow
ran. The commits between them change only the ECO scripts and the pending
list, and the last change to the ECO scripts arrived before the final stage
started, so every stage ran the scripts of 9a5b72b. Against R17, the first
layout of release 1.2, the clock tree keeps each of its cells on the side of
the coefficient column that it serves and hangs the loads across the column on
buffers below its foot (``flow/clock_sides.tcl``). The ECO sets the port
register groups and the heads of the scan chains towards the clock's mean
arrival, places each split buffer halfway between its driver and the far
loads, applies useful skew and mends slew to 300 ps.

Four of the 40 measured stages keep less than 20 ps in R20, the least of them
5.6 ps (the FIR 0 window), and none fails. The worst path of each crosses the
coefficient column from west to east, and section 5 gives the cause of each.
Sign-off's setup and slew checks of R20 pass. Its worst slew at SS, 301.4 ps
against the 320 ps limit, lies at the data input of a FIR 0 coefficient
register (``u_fir0.coefficient[1][65]``).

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
  there until it ends, and are then legalized with the other cells. In R20
  their centroids lie 4 to 12 um from those of their pins.
* Every other station is placed by the timing-driven global placer with no
  region, fence or fixed location. Synthesis keeps one FIR input station and
  one sample line for both FIR halves, so these stations serve both windows.

No step of the flow adds, removes or retimes a register. Placement repair,
clock-tree repair and routing repair add buffers, inverters and hold buffers,
and resize cells or swap their threshold voltage, and the ECO steps do the
same on the routed database. A stage therefore keeps its one cycle
whatever its wire, and neither fixed latency can change. Sign-off's
equivalence check proved the R20 final netlist equal to the synthesized
netlist, register by register, and its gate-level simulation of the R20 final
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
in ps. Every figure in this section is from R20, as
``scripts/bus_report.tcl`` measures it.

3.1 Samples
-----------

The 36 sample bits enter at the south edge under the delay buffers. Readers 0
and 1 pass through ``rdc_align``, and the trailing reader's pair is held in
``rdc_sample_in``. The gain output feeds the FIR station, which feeds the
sample line and, with it, the windows of both FIR halves. The stages of R20
are:

=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage          Edges  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======
port           E0     36    pins (68, 0)                  ``pair_data`` (78, 3)         12.3   1.00   6.1      2.0    257.6
to alignment   E0-E1  36    ``pair_data`` (78, 3)         ``rdc_align`` (69, 23)        29.1   0.86   15.6     48.9   147.2
to gain        E1-E2  36    ``out_pair`` (84, 26)         ``gained`` (117, 49)          54.8   1.81   19.5     55.3   9.1
gain station   E2-E3  48    ``gained`` (117, 49)          FIR station (149, 77)         60.4   1.33   25.9     112.7  412.1
sample line    E3-E4  48    FIR station (149, 78)         sample line (171, 86)         28.7   1.81   10.2     76.5   441.1
FIR 0 window   E5-E6  177   station and line (166, 89)    FIR 0 products (146, 96)      28.0   2.74   7.5      72.9   5.6
FIR 1 window   E5-E6  177   station and line (166, 89)    FIR 1 products (214, 95)      53.5   2.74   14.3     83.1   11.2
=============  =====  ====  ============================  ============================  =====  =====  =======  =====  =======

The window stages include the partial-product logic of the multipliers, and
the gain stage includes the gain multiply. In R20 the source of the worst path
of each of these three stages is also clocked well after its sink, which
leaves them the least slack of the bus (section 5).

3.2 Delay-buffer words
----------------------

Each leading reader packs five pairs into a 60-bit word for its
``fakeregfile_128x64`` macro and reads 60 bits back into the wrapper
register. The write and read stages lie on the fixed delay in front of E1 and
not on a pipeline edge. The stages of R20 are:

======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
Reader  Stage             Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======
0       write (macro)     60    ``write_word`` (54, 25)       macro ``wdata_in`` (59, 26)   5.5    1.00   2.8      3.3    536.8
0       read (macro)      60    macro ``rdata_out`` (59, 16)  wrapper register (50, 15)     9.4    0.00   9.4      9.9    465.2
0       output, E0-E1     60    wrapper register (51, 15)     ``out_pair`` (49, 20)         5.7    1.00   2.9      36.8   497.2
1       write (macro)     60    ``write_word`` (81, 25)       macro ``wdata_in`` (76, 26)   6.2    1.00   3.1      9.1    484.7
1       read (macro)      60    macro ``rdata_out`` (76, 16)  wrapper register (85, 16)     9.1    0.00   9.1      14.2   498.6
1       output, E0-E1     60    wrapper register (85, 16)     ``out_pair`` (89, 18)         5.7    1.00   2.9      36.6   506.9
======  ================  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrapper registers of each reader were placed about 9 um from the read
pins of its macro, west of reader 0 and east of reader 1, so every read net
is shorter than 20 um and none is repeated. Every stage keeps more than
460 ps.

3.3 Coefficient read data
-------------------------

Each copy reads 192 bits from its three macros in every cycle of a read. The
address is registered at E2, the macros read at E3, the wrappers register the
words at E4 and the FIR coefficient register takes ``4B + F`` at E5. At
``TAPS = 6`` only 144 bits of a copy reach the coefficient register, and the
upper 16 bits of each word are read back over the register port only. The
stages of R20 are:

=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Copy     Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
0        macro read (macro)  E3-E4    192   macro pins (117, 92)          wrapper registers (119, 94)   3.9    0.00   3.9      37.5   337.2
0        to FIR 0            E4-E5    192   wrapper registers (119, 94)   FIR 0 coefficient (135, 96)   17.5   0.70   10.2     66.3   6.7
1        macro read (macro)  E3-E4    192   macro pins (150, 92)          wrapper registers (152, 96)   6.6    0.00   6.6      49.1   149.9
1        to FIR 1            E4-E5    192   wrapper registers (153, 96)   FIR 1 coefficient (194, 94)   43.3   0.99   21.8     36.1   201.0
=======  ==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer put the coefficient registers of FIR 1 east of copy 1
(x = 194 um), as the floorplan intends, but spread those of FIR 0 over both
sides of the coefficient column, so their centroid (x = 135 um) falls within
its width. The wrapper registers of copy 0 lie mostly at its west face, and
the read data bound for the FIR 0 registers east of the column crosses it, as
the worst path of the stage does (section 5).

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

The write word has three stages in R20: into ``request_data`` and from there
to each copy's macros. Every macro input carries hold buffers for the macro's
50 ps hold time, 12 on the worst path into either copy. The macros of copy 1
are clocked 66 ps after ``request_data``, behind a foot buffer of the
``clk_regs`` branch (``clock_foot_buffer_0``), which makes up for their longer
wire, so both macro stages keep more than 160 ps. The stages of R20 are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
to-core             64    ``rdc_regs`` (68, 68)         ``request_data`` (80, 69)     12.6   1.00   6.3      35.4   517.2
to-copy0            64    ``request_data`` (80, 69)     copy 0 macros (117, 111)      78.6   6.39   10.6     43.1   174.3
to-copy1            64    ``request_data`` (80, 69)     copy 1 macros (150, 111)      112.0  6.39   15.2     91.0   163.5
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The read-back stage of R20 is:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
read-back           384   wrapper registers (136, 95)   ``rdc_regs`` (36, 70)         124.2  0.85   67.3     80.0   28.0
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The read-back source counts all 384 wrapper bits, of which one access
selects 64.

3.5 Offsets
-----------

``rdc_adapt`` updates the 18 offsets of each output (252 bits) at E17, and
the FIR coefficient register adds their integer parts at E18. The stage lies
on the adaptation loop. The stages of R20 are:

=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
Output   Edges     Bits  Source (x, y)                Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======
0        E17-E18   252   offsets 0 (120, 93)          FIR 0 coefficient (132, 96)   14.3   0.30   11.0     66.3   67.1
1        E17-E18   252   offsets 1 (179, 94)          FIR 1 coefficient (195, 95)   16.6   0.29   12.9     18.6   278.5
=======  ========  ====  ===========================  ============================  =====  =====  =======  =====  =======

3.6 Equalizer output to the detector
------------------------------------

``z_0``, ``z_1`` and the 19-bit tag leave the FIR halves at E9 and reach the
detector station at E10. The stage of R20 is:

=======  ====  ============================  ============================  =====  =====  =======  =====  =======
Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=======  ====  ============================  ============================  =====  =====  =======  =====  =======
E9-E10   35    FIR outputs and tag (91, 45)  detector (84, 64)             25.8   0.63   15.8     44.7   175.3
=======  ====  ============================  ============================  =====  =====  =======  =====  =======

3.7 History write data
----------------------

History words enter at the south edge in the middle, are registered in
``word_data`` beside the pins and in ``write_data``, and are then written to
one of the two slot rows at the north edge. The fill path is not on a
pipeline edge. The stages of R20 are:

==================  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  ====  ============================  ============================  =====  =====  =======  =====  =======
port                64    pins, south (135, 0)          ``word_data`` (137, 2)        4.0    1.00   2.0      3.7    119.8
word station        64    ``word_data`` (137, 2)        ``write_data`` (140, 103)     103.9  0.00   103.9    113.1  496.9
to slot 0 (macro)   64    ``write_data`` (141, 103)     slot 0 ``wd_in`` (40, 145)    142.4  6.83   18.2     80.7   229.0
to slot 1 (macro)   64    ``write_data`` (141, 103)     slot 1 ``wd_in`` (227, 145)   128.1  6.83   16.4     73.2   186.4
==================  ====  ============================  ============================  =====  =====  =======  =====  =======

The port stage has the 445 ps input budget of the history port. Hold repair
placed 320 hold buffers on the 64 port nets, and the worst path carries six
of them, about 175 ps, so the stage keeps 119.8 ps. The word station stage
passes one gate and one buffer, which drives 113 um of wire to
``write_data`` near the middle of the block, and still keeps 497 ps. Both
slot stages share the write word and its repeaters. Their worst paths carry
six and five hold buffers and four repeaters each, and neither passes a split
buffer. No pin of either stage is over sign-off's slew limit in R20.

3.8 History read data
---------------------

Each row returns a 64-bit word from the upper and from the lower neighbor
track. The macros read at E4, the wrappers hold the words from E5, the current
words load at E8 and the four neighbor bits are selected at E9 for the
detector station at E10. The stages of R20 are:

==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
Stage               Edges    Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======
slot 0 (macro)      E4-E5    320   slot 0 pins (40, 125)         wrappers (60, 125)            19.9   0.00   19.9     47.2   420.8
slot 1 (macro)      E4-E5    320   slot 1 pins (227, 125)        wrappers (161, 126)           66.0   0.06   62.5     125.1  345.0
slot 0 word         E5-E8    320   wrappers (60, 125)            current words (96, 133)       43.7   0.59   27.4     44.3   324.3
slot 1 word         E5-E8    320   wrappers (161, 126)           current words (95, 133)       73.8   1.86   25.8     106.6  266.5
bit select          E8-E9    128   current words (96, 133)       ``hist_bits`` (73, 94)        61.0   0.74   35.0     49.6   320.8
to detector         E9-E10   4     ``hist_bits`` (74, 94)        detector (82, 65)             37.7   14.75  2.4      23.1   26.4
==================  =======  ====  ============================  ============================  =====  =====  =======  =====  =======

The wrappers of slot 0 were placed 20 um inboard of their macros and those
of slot 1 66 um, so the outputs of slot 1 run up to 170 um and carry 18
repeaters on their 320 bits. Both macro stages keep more than 340 ps. The
current words lie west of the middle (x = 96 um), so the words of slot 1
travel 74 um to them. The last stage carries only 4 bits but fans out to 292
detector registers through about 15 buffers a bit.

3.9 Register tables
-------------------

``rdc_regs`` holds the tables of every zone. At the start of a read the
detector captures ``MEAN`` and ``PRED``, the phase model captures the 64-bit
profile of the current zone out of 1,024 bits, and the gain unit captures the
three gains. The paths run from ``reg_clk`` to ``clk``. The stages of R20
are:

========  ====  ============================  ============================  =====  =====  =======  =====  =======
Table     Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
========  ====  ============================  ============================  =====  =====  =======  =====  =======
MEAN      256   ``cfg_mean`` (57, 83)         detector (60, 83)             2.9    0.74   1.7      1.1    392.3
PRED      192   ``cfg_pred`` (38, 81)         detector (39, 80)             1.7    0.81   0.9      1.5    391.4
profile   1024  ``cfg_profile`` (23, 50)      ``rdc_phase`` (27, 49)        5.5    0.65   3.3      3.7    216.2
gain      24    ``cfg_gain`` (62, 57)         ``rdc_gain`` (86, 32)         47.8   0.83   26.1     3.3    394.6
========  ====  ============================  ============================  =====  =====  =======  =====  =======

The placer pulled the ``MEAN``, ``PRED`` and profile tables to within 6 um
of the registers that capture them, and the gain table lies 48 um from
``rdc_gain``, so none of these buses crosses the floorplan. Their hold buffers
(1,385 to 1,795 on ``MEAN`` and ``PRED``) serve the 28 ps hold uncertainty of
the crossing.

3.10 AXI data
-------------

The register port sits on the west edge, with 800 ps of input and output
budget in the 1,778 ps period of ``reg_clk``. The stages of R20 are:

=========  ====  ============================  ============================  =====  =====  =======  =====  =======
Direction  Bits  Source (x, y)                 Sink (x, y)                   Dist   Rep/b  Spacing  PSeg   Slack
=========  ====  ============================  ============================  =====  =====  =======  =====  =======
write      32    pins, west (0, 38)            ``access_data`` (3, 31)       10.4   1.00   5.2      2.4    696.6
read       32    ``s_axi_rdata`` (3, 66)       pins, west (0, 69)            4.8    2.00   1.6      3.4    824.1
=========  ====  ============================  ============================  =====  =====  =======  =====  =======

4. Layers
=========

The layer split of each stage is the last column of the wire table in
section 6, read by ``scripts/bus_report.tcl`` from the routed wires of R20.
The register tables of ``MEAN`` and ``PRED`` stay on M2 to M4 apart from 1%
on M5, the profile table and the AXI data stay entirely on them, and the
delay-buffer write words almost entirely. The long stages climb to M5 and M6:
M6 carries 38% of the history write wires to the slots and 58% to 59% of the
history macro outputs, and M5 carries up to 25% of the coefficient read and
read-back wires. M7 carries at most 17% of any stage (the write word into the
coefficient macros).

5. Stages under 20 ps
=====================

The following causes are read from the full worst path of each stage that
``scripts/bus_report.tcl`` writes for R20, and the side of the coefficient
column on which a cell lies is read from R20's final database. In the three
samples stages the source hangs on the branch of the datapath clock that
passes a foot buffer of the column (``clock_foot_buffer_3``, 78 ps on these
paths), and the sink does not.

* **FIR 0 window (5.6 ps).** The sample-line bit
  (``u_fir0.sample_line[0][46]``, west of the column) reaches the
  partial-product gates east of it through two buffers, an inverter and two
  wire buffers, about 330 ps, of which the 73 um between the wire buffers take
  about 160 ps. The partial-product gate and the carry logic that follows take
  another 330 ps. The sample line is clocked 142 ps later than the FIR 0
  products, of which the reconvergence pessimism of the shared clock path
  returns 35 ps.
* **Coefficient read data into FIR 0 (6.7 ps).** The wrapper register
  (``u_coef.u_copy0_reader1.read_data[24]``), a regular-threshold flop west of
  the column, takes 105 ps to its output. Five hold buffers follow, about
  165 ps, and then the ``4B + F`` adder, whose OR gate and carry chain of seven
  majority gates take about 390 ps. Two wire buffers, 66 um apart, carry the
  sum across the column to a FIR 0 coefficient register east of it, about
  185 ps. The wrapper register is clocked from the ungated ``clk_regs`` branch
  4 ps before the coefficient register, and the two branches part at the
  clock's input buffer, so the reconvergence pessimism returns only 7 ps.
* **Samples to gain (9.1 ps).** The worst path starts at reader 1's
  ``out_pair`` (``u_align1.out_pair[3]``), west of the column, and ends at
  ``gained[22]``, east of it. A buffer and an inverter take about 85 ps and
  the gain multiply and saturation about 430 ps. The last gate of the
  saturation drives 55 um of wire to ``gained`` and reaches it with a 213 ps
  slew, about 110 ps. ``out_pair`` is clocked 147 ps later than ``gained``, of
  which the reconvergence pessimism returns 35 ps.
* **FIR 1 window (11.2 ps).** The sample-line bit of FIR 0
  (``u_fir0.sample_line[0][43]``, west of the column) drives the partial
  products of FIR 1 through two buffers, about 205 ps. The first drives 83 um
  of wire across the column, and the second drives 12 loads with a 144 ps
  slew. The partial-product gate and seven XOR and XNOR gates of the
  multiplier's tree then take about 460 ps. The sample line is clocked 137 ps
  later than the FIR 1 products, of which the reconvergence pessimism returns
  35 ps.

6. Measured table
=================

The report below is the output of the command of section 1.1 on the R20
clone, whose path is shown as ``R20_FOLDER``, with the output folder shown as
``BUS_FOLDER``::

    make bus-report BUS_RUN=R20_FOLDER BUS_BUILD=BUS_FOLDER BUS_THREADS=2

It covers all 40 stages, the write word's among them, in one run. Every
figure in sections 3 to 5 is taken from this report or from the full worst
paths that it writes, except the slew of section 1, which is sign-off's, and
the sides of the coefficient column in section 5, which are read from R20's
final database.

::

    run          R20_FOLDER
    database     R20_FOLDER/build/flow/results/asap7/allerion_rdc/base/6_final.odb
    parasitics   R20_FOLDER/build/signoff/allerion_rdc/parasitics/SS.spef
    constraints  R20_FOLDER/constraints/allerion_rdc_func.sdc (func, propagated clocks)
    libraries    17 SS files: /opt/orfs/flow/platforms/asap7/lib/NLDM
    design WNS   2.8 ps (setup, func, SS)

    Stages
    Bus         Stage         Edges   Source       Sink          Bits  Ends   Slack   Dist From      To
                                      station      station                       ps     um x,y um    x,y um
    -----------------------------------------------------------------------------------------------------------
    samples-in  port          E0      pins         pair_data       36    36   257.6   12.3 68,0      78,3
    samples-in  to-align      E0-E1   pair_data    align           36   186   147.2   29.1 78,3      69,23
    samples     to-gain       E1-E2   out_pair     gained          36    48     9.1   54.8 84,26     117,49
    samples     gain-station  E2-E3   gained       station         48    49   412.1   60.4 117,49    149,77
    samples     sample-line   E3-E4   station      line            48    43   441.1   28.7 149,78    171,86
    samples     fir0-window   E5-E6   line         products0      177   599     5.6   28.0 166,89    146,96
    samples     fir1-window   E5-E6   line         products1      177   606    11.2   53.5 166,89    214,95
    delay0      write         fill    write_word   sram            60    60   536.8    5.5 54,25     59,26
    delay0      macro-read    read    sram         wrapper         60    60   465.2    9.4 59,16     50,15
    delay0      to-output     E0-E1   wrapper      out_pair        60    84   497.2    5.7 51,15     49,20
    delay1      write         fill    write_word   sram            60    60   484.7    6.2 81,25     76,26
    delay1      macro-read    read    sram         wrapper         60    60   498.6    9.1 76,16     85,16
    delay1      to-output     E0-E1   wrapper      out_pair        60    89   506.9    5.7 85,16     89,18
    coef0-read  macro-read    E3-E4   sram         wrapper        192   192   337.2    3.9 117,92    119,94
    coef0-read  to-fir0       E4-E5   wrapper      coefficient0   192   173     6.7   17.5 119,94    135,96
    coef1-read  macro-read    E3-E4   sram         wrapper        192   192   149.9    6.6 150,92    152,96
    coef1-read  to-fir1       E4-E5   wrapper      coefficient1   192   162   201.0   43.3 153,96    194,94
    coef-write  to-core       idle    coef_request request_data    64    64   517.2   12.6 68,68     80,69
    coef-write  to-copy0      idle    request_data sram            64   192   174.3   78.6 80,69     117,111
    coef-write  to-copy1      idle    request_data sram            64   192   163.5  112.0 80,69     150,111
    coef-back   to-regs       idle    wrapper      rdata          384    64    28.0  124.2 136,95    36,70
    offsets     to-fir0       E17-E18 offset0      coefficient0   252   224    67.1   14.3 120,93    132,96
    offsets     to-fir1       E17-E18 offset1      coefficient1   252   216   278.5   16.6 179,94    195,95
    fir-out     to-detector   E9-E10  z            detector        35   219   175.3   25.8 91,45     84,64
    hist-write  port          fill    pins         word_data       64    64   119.8    4.0 135,0     137,2
    hist-write  word-station  fill    word_data    write_data      64    64   496.9  103.9 137,2     140,103
    hist-write  to-slot0      fill    write_data   sram            64   320   229.0  142.4 141,103   40,145
    hist-write  to-slot1      fill    write_data   sram            64   320   186.4  128.1 141,103   227,145
    hist-read   slot0-macro   E4-E5   sram         wrapper        320   320   420.8   19.9 40,125    60,125
    hist-read   slot1-macro   E4-E5   sram         wrapper        320   320   345.0   66.0 227,125   161,126
    hist-read   slot0-select  E5-E8   wrapper      current        320   159   324.3   43.7 60,125    96,133
    hist-read   slot1-select  E5-E8   wrapper      current        320   153   266.5   73.8 161,126   95,133
    hist-read   bit-select    E8-E9   current      hist_bits      128     4   320.8   61.0 96,133    73,94
    hist-read   to-detector   E9-E10  hist_bits    detector         4   292    26.4   37.7 74,94     82,65
    tables      mean          start   cfg_mean     mean           256   256   392.3    2.9 57,83     60,83
    tables      pred          start   cfg_pred     pred           192   192   391.4    1.7 38,81     39,80
    tables      profile       start   cfg_profile  profile       1024    64   216.2    5.5 23,50     27,49
    tables      gain          start   cfg_gain     gain            24    24   394.6   47.8 62,57     86,32
    axi-data    write         port    pins         access_data     32    32   696.6   10.4 0,38      3,31
    axi-data    read          port    s_axi_rdata  pins            32    32   824.1    4.8 3,66      0,69

    Wires
    Bus         Stage           Rep  Hold Rep/b Spacing Longest  PRep PHold  PWire   PSeg  Layers
                                                     um      um                 um     um  % of length
    -----------------------------------------------------------------------------------------------------------
    samples-in  port             36    87  1.00     6.1     4.7     1     4    7.4    2.0  M2:40 M3:28 M4:20 M5:12
    samples-in  to-align         31   158  0.86    15.6    59.4     2     9  103.4   48.9  M2:9 M3:39 M4:44 M5:6 M6:3
    samples     to-gain          65    73  1.81    19.5    30.5     2     0   79.8   55.3  M2:40 M3:42 M4:19
    samples     gain-station     64    29  1.33    25.9   117.8     3     0  264.5  112.7  M2:8 M3:24 M4:27 M5:26 M6:8 M7:7
    samples     sample-line      87    37  1.81    10.2   107.6     5     0  184.2   76.5  M2:24 M3:31 M4:24 M5:7 M6:10 M7:4
    samples     fir0-window     485   102  2.74     7.5   132.1     5     0  187.2   72.9  M2:21 M3:20 M4:27 M5:8 M6:21 M7:3
    samples     fir1-window     485   102  2.74    14.3   132.1     2     0  131.9   83.1  M2:21 M3:20 M4:27 M5:8 M6:21 M7:3
    delay0      write            60   360  1.00     2.8    22.3     1     6   10.2    3.3  M2:31 M3:42 M4:25 M6:2
    delay0      macro-read        0     0  0.00     9.4    19.2     0     0   10.6    9.9  M2:6 M3:11 M4:82
    delay0      to-output        60    31  1.00     2.9    17.7     1     0   46.3   36.8  M2:40 M3:43 M4:17
    delay1      write            60   369  1.00     3.1    15.8     1     7   47.1    9.1  M2:17 M3:39 M4:40 M5:4
    delay1      macro-read        0     0  0.00     9.1    19.6     0     0   15.0   14.2  M2:7 M3:7 M4:85 M6:1
    delay1      to-output        60    30  1.00     2.9    22.6     1     0   44.0   36.6  M2:49 M3:47 M4:4
    coef0-read  macro-read        0     0  0.00     3.9    70.1     4     0  179.2   37.5  M2:5 M3:27 M4:17 M5:19 M6:17 M7:15
    coef0-read  to-fir0         135   637  0.70    10.2    88.0     2     5  157.6   66.3  M2:11 M3:29 M4:27 M5:20 M6:5 M7:6
    coef1-read  macro-read        0     0  0.00     6.6    44.5     3     0  135.3   49.1  M2:7 M3:35 M4:23 M5:25 M6:8 M7:3
    coef1-read  to-fir1         190    82  0.99    21.8   101.8     0     0   79.9   36.1  M2:6 M3:21 M4:30 M5:23 M6:9 M7:10
    coef-write  to-core          64   113  1.00     6.3    44.8     1     1   36.9   35.4  M2:21 M3:18 M4:60 M5:1
    coef-write  to-copy0        409   586  6.39    10.6    95.5     3    12  128.9   43.1  M2:5 M3:16 M4:18 M5:25 M6:20 M7:17
    coef-write  to-copy1        409   586  6.39    15.2    95.5     4    12  227.1   91.0  M2:5 M3:16 M4:18 M5:25 M6:20 M7:17
    coef-back   to-regs         325   719  0.85    67.3   101.8     4     0  292.6   80.0  M2:8 M3:25 M4:29 M5:22 M6:8 M7:9
    offsets     to-fir0          76   332  0.30    11.0    80.0     2     0  154.4   66.3  M2:32 M3:35 M4:20 M5:5 M6:2 M7:7
    offsets     to-fir1          72   333  0.29    12.9    61.9     0     1   31.5   18.6  M2:34 M3:34 M4:28 M5:2 M6:2
    fir-out     to-detector      22    15  0.63    15.8    50.1     1     0   74.1   44.7  M2:26 M3:51 M4:18 M5:5
    hist-write  port             64   320  1.00     2.0     4.4     1     6   12.4    3.7  M2:46 M3:33 M4:7 M5:15
    hist-write  word-station      0    36  0.00   103.9    17.3     1     0  135.0  113.1  M2:38 M3:32 M4:30
    hist-write  to-slot0        437   342  6.83    18.2   146.7     4     6  248.9   80.7  M2:8 M3:10 M4:12 M5:24 M6:38 M7:8
    hist-write  to-slot1        437   342  6.83    16.4   146.7     4     5  289.5   73.2  M2:8 M3:10 M4:12 M5:24 M6:38 M7:8
    hist-read   slot0-macro       0     0  0.00    19.9    95.5     0     0   50.6   47.2  M2:3 M3:5 M4:20 M5:13 M6:58 M7:2
    hist-read   slot1-macro      18     0  0.06    62.5   169.6     2     0  265.2  125.1  M2:3 M3:7 M4:18 M5:11 M6:59 M7:2
    hist-read   slot0-select    190    57  0.59    27.4    87.5     0     0   75.5   44.3  M2:13 M3:15 M4:23 M5:8 M6:42
    hist-read   slot1-select    596   135  1.86    25.8   125.8     2     0  159.2  106.6  M2:5 M3:16 M4:24 M5:12 M6:38 M7:4
    hist-read   bit-select       95    46  0.74    35.0    24.9     1     0   71.4   49.6  M2:36 M3:30 M4:22 M5:10 M6:2
    hist-read   to-detector      59     1 14.75     2.4    59.6     2     0   76.9   23.1  M2:26 M3:47 M4:25 M5:1
    tables      mean            190  1795  0.74     1.7    13.1     0     9    7.7    1.1  M2:37 M3:43 M4:19 M5:1
    tables      pred            156  1385  0.81     0.9    15.7     0     9   10.4    1.5  M2:39 M3:49 M4:11 M5:1
    tables      profile         670   550  0.65     3.3    24.2     0     9   17.9    3.7  M2:46 M3:48 M4:6
    tables      gain             20   117  0.83    26.1    67.9     1    10   15.3    3.3  M2:10 M3:42 M4:30 M5:8 M6:7 M7:3
    axi-data    write            32    40  1.00     5.2     5.4     1     2    5.6    2.4  M2:25 M3:58 M4:17
    axi-data    read             64     7  2.00     1.6     6.8     2     0    9.4    3.4  M2:40 M3:48 M4:12

    Worst path of each stage
    samples-in  port            257.6  smp_data[28] -> u_sample_in.pair_data[28]$_SDFFE_PN0P_/D
    samples-in  to-align        147.2  u_sample_in.pair_data[9]$_SDFFE_PN0P_/QN -> u_align0.out_pair[9]$_SDFFE_PN0P_/D
    samples     to-gain           9.1  u_align1.out_pair[3]$_SDFFE_PN0P_/QN -> u_gain.gained[22]$_SDFF_PN1_/D
    samples     gain-station    412.1  u_gain.gained[0]$_SDFF_PN1_/QN -> u_fir1.station[0]$_DFF_P_/D
    samples     sample-line     441.1  u_fir1.station[2]$_DFF_P_/QN -> u_fir0.sample_line[0][34]$_DFF_P_/D
    samples     fir0-window       5.6  u_fir0.sample_line[0][46]$_DFF_P_/QN -> u_fir0.product_carry[0][15]$_DFF_P_/D
    samples     fir1-window      11.2  u_fir0.sample_line[0][43]$_DFF_P_/QN -> u_fir1.product_sum[1][9]$_DFF_P_/D
    delay0      write           536.8  u_align0.write_word[8]$_SDFFE_PN0P_/QN -> u_align0.u_buffer.u_sram/wdata_in[8]
    delay0      macro-read      465.2  u_align0.u_buffer.u_sram/rdata_out[45] -> u_align0.u_buffer.read_data[45]$_DFFE_PP_/D
    delay0      to-output       497.2  u_align0.u_buffer.read_data[7]$_DFFE_PP_/QN -> u_align0.out_pair[7]$_SDFFE_PN0P_/D
    delay1      write           484.7  u_align1.write_word[48]$_SDFFE_PN0P_/QN -> u_align1.u_buffer.u_sram/wdata_in[48]
    delay1      macro-read      498.6  u_align1.u_buffer.u_sram/rdata_out[2] -> u_align1.u_buffer.read_data[2]$_DFFE_PP_/D
    delay1      to-output       506.9  u_align1.u_buffer.read_data[11]$_DFFE_PP_/QN -> u_align1.out_pair[11]$_SDFFE_PN0P_/D
    coef0-read  macro-read      337.2  u_coef.u_copy0_reader2.u_sram/rd_out[32] -> u_coef.u_copy0_reader2.read_data[32]$_DFFE_PP_/D
    coef0-read  to-fir0           6.7  u_coef.u_copy0_reader1.read_data[24]$_DFFE_PP_/QN -> u_fir0.coefficient[1][32]$_DFF_P_/D
    coef1-read  macro-read      149.9  u_coef.u_copy1_reader1.u_sram/rd_out[59] -> u_coef.u_copy1_reader1.read_data[59]$_DFFE_PP_/D
    coef1-read  to-fir1         201.0  u_coef.u_copy1_reader2.read_data[16]$_DFFE_PP_/QN -> u_fir1.coefficient[2][42]$_DFF_P_/D
    coef-write  to-core         517.2  u_regs.coef_wdata_low[12]$_SDFFE_PN0P_/QN -> u_coef.request_data[12]$_DFF_P_/D
    coef-write  to-copy0        174.3  u_coef.request_data[53]$_DFF_P_/QN -> u_coef.u_copy0_reader0.u_sram/wd_in[53]
    coef-write  to-copy1        163.5  u_coef.request_data[47]$_DFF_P_/QN -> u_coef.u_copy1_reader1.u_sram/wd_in[47]
    coef-back   to-regs          28.0  u_coef.u_copy1_reader0.read_data[22]$_DFFE_PP_/QN -> u_regs.s_axi_rdata[22]$_SDFFE_PN0P_/D
    offsets     to-fir0          67.1  u_adapt.offset[0][118]$_SDFFCE_PN0P_/QN -> u_fir0.coefficient[1][32]$_DFF_P_/D
    offsets     to-fir1         278.5  u_adapt.offset[1][146]$_SDFF_PN0_/QN -> u_fir1.coefficient[1][53]$_DFF_P_/D
    fir-out     to-detector     175.3  u_fir0.z[0]$_DFF_P_/QN -> u_detector.u_branch.error0[26]$_DFF_P_/D
    hist-write  port            119.8  hist_data[47] -> u_history.word_data[47]$_SDFF_PN0_/D
    hist-write  word-station    496.9  u_history.word_data[48]$_SDFF_PN0_/QN -> u_history.write_data[48]$_SDFF_PN0_/D
    hist-write  to-slot0        229.0  u_history.write_data[50]$_SDFF_PN0_/QN -> u_history.u_slot0_macro4.u_sram/wd_in[50]
    hist-write  to-slot1        186.4  u_history.write_data[31]$_SDFF_PN0_/QN -> u_history.u_slot1_macro4.u_sram/wd_in[31]
    hist-read   slot0-macro     420.8  u_history.u_slot0_macro0.u_sram/rd_out[41] -> u_history.u_slot0_macro0.read_data[41]$_DFFE_PP_/D
    hist-read   slot1-macro     345.0  u_history.u_slot1_macro0.u_sram/rd_out[23] -> u_history.u_slot1_macro0.read_data[23]$_DFFE_PP_/D
    hist-read   slot0-select    324.3  u_history.u_slot0_macro0.read_data[43]$_DFFE_PP_/QN -> u_history.lower_current[43]$_SDFFE_PN0P_/D
    hist-read   slot1-select    266.5  u_history.u_slot1_macro2.read_data[25]$_DFFE_PP_/QN -> u_history.upper_current[25]$_SDFFE_PN0P_/D
    hist-read   bit-select      320.8  u_history.lower_current[38]$_SDFFE_PN0P_/QN -> u_history.hist_bits[2]$_SDFF_PN0_/D
    hist-read   to-detector      26.4  u_history.hist_bits[3]$_SDFF_PN0_/QN -> u_detector.u_branch.error1[36]$_DFF_P_/D
    tables      mean            392.3  u_regs.cfg_mean[32]$_SDFFE_PN0P_/QN -> u_detector.mean[32]$_SDFFE_PN0P_/D
    tables      pred            391.4  u_regs.cfg_pred[129]$_SDFFE_PN0P_/QN -> u_detector.pred[129]$_SDFFE_PN0P_/D
    tables      profile         216.2  u_regs.cfg_profile[66]$_SDFFE_PN0P_/QN -> u_phase.profile[2]$_SDFFE_PN0P_/D
    tables      gain            394.6  u_regs.cfg_gain[5]$_SDFFE_PN0P_/QN -> u_gain.gain[5]$_SDFFE_PN0P_/D
    axi-data    write           696.6  s_axi_wdata[26] -> u_regs.access_data[26]$_SDFFE_PN0P_/D
    axi-data    read            824.1  u_regs.s_axi_rdata[3]$_SDFFE_PN0P_/QN -> s_axi_rdata[3]
