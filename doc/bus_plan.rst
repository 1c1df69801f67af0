=======================
Allerion-RDC Bus Plan
=======================

1. Design
=========

Every bus wider than 16 bits is listed here with its width, its end units, the
floorplan regions it joins, its pipeline stations and the repeaters and slack
of each stage. A stage runs from one register group (or macro or port) to the
next, and every stage is timed as a single-cycle path of ``clk`` or
``reg_clk``. No bus has a multicycle or false-path exception. The stations are
those of the Allerion-RDC Read Detector Specification, section 4. The
macro slots are those of section 7 of that document: the two coefficient
columns in the middle, copy 0 facing west and copy 1 facing east, the history
macros along the north edge with the fifth of each slot below its row at the
west or east end, and the two delay buffers over the sample pins.

Signals are routed on M2 to M7. The macro pins lie on M4, the south pins on M5
and the west pins on M4. The router chooses the other layers, and they are
read from the routed wires of each net.

All figures below are placement estimates from run R5 (detailed placement,
ideal clocks, wires estimated from the placement with the kit's average RC
for signal wires, SS corner with the OCV and SRAM derates of the constraints).
The
routed slacks have not been measured yet, because no routed database with
extracted parasitics existed when this plan was written.

1.1 Measurement
---------------

The figures are measured by ``scripts/bus_report.tcl``. The script reads the
SS libraries of the three threshold voltages and both SRAM libraries, the
database and the flow's constraints. It uses SPEF parasitics if given, and
otherwise estimates them from the placement. For each stage it reports:

==========  ===================================================================
Column      Meaning
==========  ===================================================================
From bits   registers, connected macro pins or ports of the source group
To ends     endpoints that a path from the source group reaches
Slack       worst setup slack of those paths at SS, in ps
Dist        Manhattan distance between the source and endpoint centroids
Rep         buffers and inverters on the source nets, up to the first logic
Rep/b       repeaters per source bit
Spacing     Dist divided by (Rep/b + 1), the mean repeated segment
Longest     the largest driver to load distance on any of those nets
From, To    centroids in um from the die origin
Layers      routed length per layer in percent (``unrouted`` on R5)
==========  ===================================================================

The script exits with an error when a group matches nothing or when no timed
path joins the two groups of a stage. The R5 table was made with::

    BUS_DATABASE=build/flow-lead/results/asap7/allerion_rdc/base/3_place.odb \
    BUS_SDC=build/flow-lead/results/asap7/allerion_rdc/base/3_place.sdc \
    openroad -exit -threads 4 scripts/bus_report.tcl

For a routed database, ``BUS_SPEF`` names the extracted parasitics. The
repeater count includes the inverter that synthesis places after a scan flop,
because the kit's scan flop has only a ``QN`` output, and the buffer that the
flow places at each port. One repeater per bit on a short stage is mostly
those cells.

2. Bus groups
=============

The core is 264.8 x 165.8 um. Coordinates below are centroids in um from the
die origin at the south-west corner.

2.1 Samples
-----------

The 36 sample bits enter at the south edge under the delay buffers. Readers 0
and 1 pass through ``rdc_align``, and the 48 gained bits go from ``rdc_gain``
to the FIR input station (E3). Synthesis keeps one input station and one sample
line for both FIR halves, held in ``u_fir1.station`` and ``u_fir0.sample_line``.
Both windows are read from that copy, so the window stage of FIR 1 is the
longer one. The following table gives each stage.

=============  =======  ======  ======================  ======================  =====  =====  =======  =======
Stage          Edges    Bits    Source (x, y)           Destination (x, y)      Dist   Rep/b  Spacing  Slack
=============  =======  ======  ======================  ======================  =====  =====  =======  =======
port           E0       36      pins, south (68, 0)     ``rdc_sample_in``       23.2   1.00   11.6     338.1
                                                        (64, 19)
to alignment   E0-E1    36      ``rdc_sample_in``       ``rdc_align`` and       23.2   0.86   12.5     331.9
                                (64, 19)                trailing pair (71, 35)
gain station   E2-E3    48      ``rdc_gain``            FIR station             18.9   1.06   9.2      664.5
                                (125, 75)               (144, 75)
sample line    E3-E4    48      FIR station (144, 75)   sample line (166, 78)   24.2   1.54   9.5      611.0
FIR 0 window   E5-E6    177     station and line        FIR 0 products          25.5   2.09   8.3      174.6
                                (176, 84)               (191, 94)
FIR 1 window   E5-E6    177     station and line        FIR 1 products          38.9   2.09   12.6     177.8
                                (176, 84)               (213, 82)
=============  =======  ======  ======================  ======================  =====  =====  =======  =======

Distances are in um and slacks in ps (R5). The window stages include the
partial-product logic of the multipliers, which sets their slack.

2.2 Delay-buffer words
----------------------

Each leading reader packs five pairs into a 60-bit word for its
``fakeregfile_128x64`` macro and reads 60 bits back. The macros stand back to
back over the sample pins. The stages are not on the pipeline edges of the
specification, because the buffer path is a fixed delay in front of E1.

======  ======  ====  ============================  ============================  =====  =====  =======  =======
Reader  Stage   Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
======  ======  ====  ============================  ============================  =====  =====  =======  =======
0       write   60    ``write_word`` (53, 26)       macro ``wdata_in`` (59, 26)   6.3    1.00   3.1      679.2
0       read    60    macro ``rdata_out`` (59, 16)  wrapper register (48, 19)     14.3   0.00   14.3     564.3
0       output  60    wrapper register (48, 19)     line and output (53, 31)      16.8   1.00   8.4      460.0
1       write   60    ``write_word`` (81, 26)       macro ``wdata_in`` (76, 26)   5.5    1.00   2.7      684.2
1       read    60    macro ``rdata_out`` (76, 16)  wrapper register (40, 17)     36.4   0.00   36.4     558.1
1       output  60    wrapper register (40, 17)     line and output (48, 29)      19.9   1.00   10.0     445.7
======  ======  ====  ============================  ============================  =====  =====  =======  =======

The wrapper registers of reader 1 were placed west of the reader 0 macro, so
the read data of reader 1 crosses 36 um of unrepeated wire. The slack is large
and no change is planned.

2.3 Coefficient read data
-------------------------

Each copy reads 192 bits from its three macros every cycle of a read. The
address is registered at E2, the macros read at E3, the wrappers register the
words at E4 and the FIR coefficient register takes ``4B + F`` at E5. At
``TAPS = 6`` only 144 bits of a copy reach the coefficient register, and the
upper 16 bits of each word are read back over the register port only.

=======  ===========  =======  ====  ===========================  ============================  =====  =====  =======  =======
Copy     Stage        Edges    Bits  Source (x, y)                Destination (x, y)            Dist   Rep/b  Spacing  Slack
=======  ===========  =======  ====  ===========================  ============================  =====  =====  =======  =======
0        macro read   E3-E4    192   macro pins (117, 92)         wrapper registers (127, 94)   12.7   0.00   12.7     479.9
0        to FIR 0     E4-E5    192   wrapper registers (128, 94)  FIR 0 coefficient (173, 93)   46.0   0.44   31.9     264.1
1        macro read   E3-E4    192   macro pins (150, 92)         wrapper registers (147, 90)   5.3    0.00   5.3      476.8
1        to FIR 1     E4-E5    192   wrapper registers (147, 90)  FIR 1 coefficient (189, 84)   47.1   0.33   35.3     296.1
=======  ===========  =======  ====  ===========================  ============================  =====  =====  =======  =======

The floorplan faces copy 0 west into FIR 0, but the placer put both FIR
halves east of the columns (the coefficient registers of FIR 0 at x = 173 um,
those of FIR 1 at x = 189 um). The read data of copy 0 therefore leaves the
west face of its column and reaches FIR 0 across both columns. It keeps
264 ps, 32 ps less than copy 1.

2.4 Coefficient write and read-back
-----------------------------------

The 64-bit write word is held in ``rdc_regs`` (``coef_wdata_low`` and
``coef_request_high``) and drives the ``wd_in`` pins of all six macros
directly. The read-back word returns from the wrappers to ``rdc_regs``. Both
paths are used only while the core is idle and are timed from ``reg_clk`` to
``clk`` and back.

===========  ====  ============================  ============================  =====  =====  =======  =======
Stage        Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
===========  ====  ============================  ============================  =====  =====  =======  =======
to copy 0    64    ``rdc_regs`` (100, 74)        copy 0 ``wd_in`` (117, 111)   53.7   3.58   11.7     471.1
to copy 1    64    ``rdc_regs`` (100, 74)        copy 1 ``wd_in`` (150, 111)   87.2   3.58   19.0     463.8
read-back    384   wrapper registers (137, 92)   ``rdc_regs`` (87, 80)         61.4   0.39   44.3     325.4
===========  ====  ============================  ============================  =====  =====  =======  =======

The read-back source counts all 384 wrapper bits, of which one access
selects 64.

2.5 Offsets
-----------

``rdc_adapt`` updates the 180 offsets of each output at E17, and the FIR
coefficient register adds them at E18. The stage lies on the adaptation loop,
which has no spare cycle, so it can never take a station.

=======  ========  ====  ===========================  ============================  =====  =====  =======  =======
Output   Edges     Bits  Source (x, y)                Destination (x, y)            Dist   Rep/b  Spacing  Slack
=======  ========  ====  ===========================  ============================  =====  =====  =======  =======
0        E17-E18   180   offsets 0 (162, 94)          FIR 0 coefficient (173, 93)   11.4   0.43   8.0      320.6
1        E17-E18   180   offsets 1 (166, 84)          FIR 1 coefficient (191, 84)   24.7   0.42   17.4     334.3
=======  ========  ====  ===========================  ============================  =====  =====  =======  =======

2.6 Equalizer output to the detector
------------------------------------

``z_0``, ``z_1`` and the 19-bit tag leave the FIR halves at E9 and reach the
detector station at E10. The 16 bits of ``z`` alone are not a wide bus, but
with the tag they are 35 bits on one station.

=======  ====  ============================  ============================  =====  =====  =======  =======
Edges    Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=======  ====  ============================  ============================  =====  =====  =======  =======
E9-E10   35    FIR outputs and tag (97, 92)  detector (98, 45)             49.2   0.60   30.7     220.6
=======  ====  ============================  ============================  =====  =====  =======  =======

2.7 History write data
----------------------

History words enter at the south edge in the middle, are registered in
``rdc_history`` and then written to one of the two slot rows at the north
edge. The fill path is not on the pipeline edges.

=============  ====  ============================  ============================  =====  =====  =======  =======
Stage          Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=============  ====  ============================  ============================  =====  =====  =======  =======
port           64    pins, south (135, 0)          ``word_data`` (134, 72)       72.6   1.00   36.3     243.2
word station   64    ``word_data`` (135, 72)       ``write_data`` (135, 79)      7.1    0.00   7.1      687.7
to slot 0      64    ``write_data`` (135, 79)      slot 0 ``wd_in`` (40, 145)    160.4  6.95   20.2     404.4
to slot 1      64    ``write_data`` (135, 79)      slot 1 ``wd_in`` (227, 145)   157.5  6.95   19.8     356.2
=============  ====  ============================  ============================  =====  =====  =======  =======

The port stage has the 445 ps input budget of the history port and keeps
243 ps. ``word_data`` was placed 72 um north of the pins, so most of the
port's wire lies inside the budget of the first stage.

2.8 History read data
---------------------

Each row returns a 64-bit word from the upper and from the lower neighbor
track. The macros read at E4, the wrappers hold the words from E5, the current
words load at E8 and the four neighbor bits are selected at E9 for the
detector station at E10.

=============  =======  ====  ============================  ============================  =====  =====  =======  =======
Stage          Edges    Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=============  =======  ====  ============================  ============================  =====  =====  =======  =======
slot 0 macro   E4-E5    320   slot 0 pins (40, 125)         wrappers (45, 125)            5.9    0.00   5.9      493.5
slot 1 macro   E4-E5    320   slot 1 pins (227, 125)        wrappers (134, 125)           93.9   0.00   93.9     472.8
slot 0 word    E5-E8    320   wrappers (46, 125)            current words (90, 130)       49.5   0.56   31.7     397.6
slot 1 word    E5-E8    320   wrappers (134, 125)           current words (90, 130)       48.4   1.24   21.6     311.8
bit select     E8-E9    128   current words (90, 130)       ``hist_bits`` (89, 69)        62.4   0.73   36.0     394.7
to detector    E9-E10   4     ``hist_bits`` (88, 69)        detector (100, 42)            38.3   16.00  2.3      55.0
=============  =======  ====  ============================  ============================  =====  =====  =======  =======

The wrappers of slot 1 were placed in the middle of the north half and not at
their macros, so the macro outputs of slot 1 run 94 um unrepeated between
centroids, and the longest of these nets reaches 171 um. The stage still keeps
473 ps. The last stage carries only 4 bits but fans out to 288 detector
registers through 16 buffers a bit, and at 55 ps it has the least slack of
every stage in this plan.

2.9 Register tables
-------------------

``rdc_regs`` holds the tables of every zone. At the start of a read the
detector captures ``MEAN`` and ``PRED``, the phase model captures the 64-bit
profile of the current zone out of 1,024 bits, and the gain unit captures the
three gains. The paths run from ``reg_clk`` to ``clk``.

========  ====  ============================  ============================  =====  =====  =======  =======
Table     Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
========  ====  ============================  ============================  =====  =====  =======  =======
MEAN      256   ``rdc_regs`` (73, 64)         detector (75, 63)             2.3    0.62   1.4      640.0
PRED      192   ``rdc_regs`` (56, 51)         detector (59, 49)             5.2    0.48   3.5      593.6
profile   1024  ``rdc_regs`` (46, 85)         ``rdc_phase`` (49, 87)        5.5    0.64   3.3      387.7
gain      24    ``rdc_regs`` (94, 73)         ``rdc_gain`` (106, 73)        13.1   0.42   9.2      541.4
========  ====  ============================  ============================  =====  =====  =======  =======

The placer pulled each table next to the register that captures it, so none
of these buses crosses the floorplan.

2.10 AXI data
-------------

The register port sits on the west edge, with 800 ps of input and output
budget in the 1,778 ps period of ``reg_clk``.

=========  ====  ============================  ============================  =====  =====  =======  =======
Direction  Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=========  ====  ============================  ============================  =====  =====  =======  =======
write      32    pins, west (0, 38)            ``access_data`` (27, 60)      48.8   1.00   24.4     762.9
read       32    ``s_axi_rdata`` (71, 73)      pins, west (0, 69)            75.7   3.00   18.9     741.3
=========  ====  ============================  ============================  =====  =====  =======  =======

3. Layers
=========

R5 is a placed database, so no bus has routed wires yet and the layer column
of the table reads ``unrouted``. The placement estimate uses the kit's average
RC for signal wires, with no layer assignment. The layers of each stage will
be read from the routed wires of the first routed run, R6, together with its
extracted slacks.

4. Measured table
=================

The table below is the output of the command in section 1.1 on the R5
database. Every figure in section 2 is taken from it.

::

    Bus         Stage         Edges    From    To   Slack   Dist   Rep Rep/b Spacing Longest From      To        Layers
                                       bits  ends      ps     um                  um      um x,y um    x,y um    % of length
    --------------------------------------------------------------------------------------------------------------------------------
    samples-in  port          E0         36    36   338.1   23.2    36  1.00    11.6    39.5 68,0      64,19     unrouted
    samples-in  to-align      E0-E1      36   180   331.9   23.2    31  0.86    12.5    54.8 64,19     71,35     unrouted
    delay0      write         fill       60    60   679.2    6.3    60  1.00     3.1     9.5 53,26     59,26     unrouted
    delay0      macro-read    read       60    60   564.3   14.3     0  0.00    14.3    29.4 59,16     48,19     unrouted
    delay0      to-output     E0-E1      60    66   460.0   16.8    60  1.00     8.4    15.0 48,19     53,31     unrouted
    delay1      write         fill       60    60   684.2    5.5    60  1.00     2.7     8.2 81,26     76,26     unrouted
    delay1      macro-read    read       60    60   558.1   36.4     0  0.00    36.4    49.4 76,16     40,17     unrouted
    delay1      to-output     E0-E1      60    66   445.7   19.9    60  1.00    10.0    11.6 40,17     48,29     unrouted
    samples     gain-station  E2-E3      48    48   664.5   18.9    51  1.06     9.2    68.9 125,75    144,75    unrouted
    samples     sample-line   E3-E4      48    43   611.0   24.2    74  1.54     9.5    78.4 144,75    166,78    unrouted
    samples     fir0-window   E5-E6     177   576   174.6   25.5   370  2.09     8.3    87.4 176,84    191,94    unrouted
    samples     fir1-window   E5-E6     177   576   177.8   38.9   370  2.09    12.6    87.4 176,84    213,82    unrouted
    coef0-read  macro-read    E3-E4     192   192   479.9   12.7     0  0.00    12.7    54.6 117,92    127,94    unrouted
    coef0-read  to-fir0       E4-E5     192   162   264.1   46.0    85  0.44    31.9    89.5 128,94    173,93    unrouted
    coef1-read  macro-read    E3-E4     192   192   476.8    5.3     0  0.00     5.3    54.0 150,92    147,90    unrouted
    coef1-read  to-fir1       E4-E5     192   162   296.1   47.1    64  0.33    35.3    81.9 147,90    189,84    unrouted
    coef-write  to-copy0      idle       64   192   471.1   53.7   229  3.58    11.7   104.4 100,74    117,111   unrouted
    coef-write  to-copy1      idle       64   192   463.8   87.2   229  3.58    19.0   104.4 100,74    150,111   unrouted
    coef-back   to-regs       idle      384    64   325.4   61.4   149  0.39    44.3    89.5 137,92    87,80     unrouted
    offsets     to-fir0       E17-E18   180   198   320.6   11.4    78  0.43     8.0    32.1 162,94    173,93    unrouted
    offsets     to-fir1       E17-E18   180   198   334.3   24.7    76  0.42    17.4    62.7 166,84    191,84    unrouted
    fir-out     to-detector   E9-E10     35   214   220.6   49.2    21  0.60    30.7    51.6 97,92     98,45     unrouted
    hist-write  port          fill       64    64   243.2   72.6    64  1.00    36.3    94.8 135,0     134,72    unrouted
    hist-write  word-station  fill       64    64   687.7    7.1     0  0.00     7.1    25.2 135,72    135,79    unrouted
    hist-write  to-slot0      fill       64   320   404.4  160.4   445  6.95    20.2   156.0 135,79    40,145    unrouted
    hist-write  to-slot1      fill       64   320   356.2  157.5   445  6.95    19.8   156.0 135,79    227,145   unrouted
    hist-read   slot0-macro   E4-E5     320   320   493.5    5.9     0  0.00     5.9    40.6 40,125    45,125    unrouted
    hist-read   slot1-macro   E4-E5     320   320   472.8   93.9     0  0.00    93.9   170.6 227,125   134,125   unrouted
    hist-read   slot0-select  E5-E8     320   128   397.6   49.5   179  0.56    31.7    85.6 46,125    90,130    unrouted
    hist-read   slot1-select  E5-E8     320   128   311.8   48.4   398  1.24    21.6   125.6 134,125   90,130    unrouted
    hist-read   bit-select    E8-E9     128     4   394.7   62.4    94  0.73    36.0    25.7 90,130    89,69     unrouted
    hist-read   to-detector   E9-E10      4   288    55.0   38.3    64 16.00     2.3    54.2 88,69     100,42    unrouted
    tables      mean          start     256   256   640.0    2.3   158  0.62     1.4    14.0 73,64     75,63     unrouted
    tables      pred          start     192   192   593.6    5.2    93  0.48     3.5    35.3 56,51     59,49     unrouted
    tables      profile       start    1024    64   387.7    5.5   659  0.64     3.3     8.4 46,85     49,87     unrouted
    tables      gain          start      24    24   541.4   13.1    10  0.42     9.2    23.3 94,73     106,73    unrouted
    axi-data    write         port       32    32   762.9   48.8    32  1.00    24.4    30.9 0,38      27,60     unrouted
    axi-data    read          port       32    32   741.3   75.7    96  3.00    18.9    79.0 71,73     0,69      unrouted
