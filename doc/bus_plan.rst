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

All figures below are routed figures of run R10. They come from the final
database after detailed routing and the threshold-voltage ECO, with the
slow-corner parasitics that sign-off extracts from it, at the SS corner with
the OCV and SRAM derates of the constraints. The clocks are propagated
through the routed clock tree, so every slack includes the skew between the
two ends of its stage. The worst stage is the history bit select to the
detector (E9-E10), which keeps 20 ps, and every other stage keeps more than
100 ps.

1.1 Measurement
---------------

The figures are measured by ``scripts/bus_report.tcl``. The script reads the
SS libraries of the three threshold voltages and both SRAM libraries, the
database and the flow's constraints. It uses SPEF parasitics if given, and
otherwise estimates them from the placement. With SPEF it sets
``clock_tree_built`` before it reads the constraints, which then propagate the
clocks as they do once the clock tree is built. For each stage it reports:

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
Layers      routed length per layer in percent (``unrouted`` if not routed)
==========  ===================================================================

The script exits with an error when a group matches nothing or when no timed
path joins the two groups of a stage. The R10 table was made with::

    BUS_DATABASE=build/flow/results/asap7/allerion_rdc/base/6_final.odb \
    BUS_SDC=constraints/allerion_rdc_func.sdc \
    BUS_SPEF=build/signoff/eco-parasitics/parasitics/SS.spef \
    openroad -exit -threads 2 scripts/bus_report.tcl

The repeater count includes the inverter that synthesis places after a scan
flop, because the kit's scan flop has only a ``QN`` output, the buffer that
the flow places at each port and the hold buffers of the routed database.
On a short stage the hold buffers are most of the count (362 of the 422
repeaters of the reader 0 write word, 657 of the 845 of the ``MEAN`` table),
so a high Rep/b there does not mean a long wire.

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
port           E0       36      pins, south (68, 0)     ``rdc_sample_in``       22.7   2.81   6.0      205.5
                                                        (64, 19)
to alignment   E0-E1    36      ``rdc_sample_in``       ``rdc_align`` and       17.4   3.03   4.3      247.0
                                (64, 19)                trailing pair (66, 35)
gain station   E2-E3    48      ``rdc_gain``            FIR station             29.8   1.52   11.8     547.8
                                (108, 78)               (138, 78)
sample line    E3-E4    48      FIR station (142, 78)   sample line (170, 78)   27.5   2.06   9.0      596.9
FIR 0 window   E5-E6    177     station and line        FIR 0 products          25.7   2.47   7.4      140.8
                                (175, 84)               (191, 94)
FIR 1 window   E5-E6    177     station and line        FIR 1 products          37.6   2.47   10.8     148.2
                                (175, 84)               (210, 81)
=============  =======  ======  ======================  ======================  =====  =====  =======  =======

Distances are in um and slacks in ps (R10). The window stages include the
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
0       write   60    ``write_word`` (53, 26)       macro ``wdata_in`` (59, 26)   5.7    7.03   0.7      543.8
0       read    60    macro ``rdata_out`` (59, 16)  wrapper register (41, 22)     24.2   0.00   24.2     498.9
0       output  60    wrapper register (41, 22)     line and output (47, 32)      16.5   1.53   6.5      434.8
1       write   60    ``write_word`` (81, 25)       macro ``wdata_in`` (76, 26)   6.0    7.17   0.7      527.4
1       read    60    macro ``rdata_out`` (76, 16)  wrapper register (50, 16)     25.5   0.00   25.5     487.1
1       output  60    wrapper register (51, 16)     line and output (53, 25)      11.7   1.47   4.7      436.7
======  ======  ====  ============================  ============================  =====  =====  =======  =======

The wrapper registers of both readers were placed west of the reader 0 macro
(x = 41 um and 50 um), so the read data of each reader crosses about 25 um of
unrepeated wire. The slack is large and no change is planned.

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
0        macro read   E3-E4    192   macro pins (117, 92)         wrapper registers (127, 91)   10.6   0.00   10.6     367.1
0        to FIR 0     E4-E5    192   wrapper registers (127, 91)  FIR 0 coefficient (173, 93)   47.3   1.10   22.6     207.3
1        macro read   E3-E4    192   macro pins (150, 92)         wrapper registers (153, 88)   5.7    0.00   5.7      332.3
1        to FIR 1     E4-E5    192   wrapper registers (153, 88)  FIR 1 coefficient (190, 83)   42.3   0.84   23.0     238.1
=======  ===========  =======  ====  ===========================  ============================  =====  =====  =======  =======

The floorplan faces copy 0 west into FIR 0, but the placer put both FIR
halves east of the columns (the coefficient registers of FIR 0 at x = 173 um,
those of FIR 1 at x = 190 um). The read data of copy 0 therefore leaves the
west face of its column and reaches FIR 0 across both columns. It keeps
207 ps, 31 ps less than copy 1.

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
to copy 0    64    ``rdc_regs`` (104, 74)        copy 0 ``wd_in`` (117, 111)   49.4   13.22  3.5      114.3
to copy 1    64    ``rdc_regs`` (104, 74)        copy 1 ``wd_in`` (150, 111)   82.8   13.22  5.8      123.5
read-back    384   wrapper registers (140, 90)   ``rdc_regs`` (87, 80)         63.0   0.97   32.0     177.4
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
0        E17-E18   180   offsets 0 (162, 93)          FIR 0 coefficient (172, 95)   11.3   2.04   3.7      282.9
1        E17-E18   180   offsets 1 (165, 83)          FIR 1 coefficient (190, 82)   25.0   1.82   8.9      275.3
=======  ========  ====  ===========================  ============================  =====  =====  =======  =======

2.6 Equalizer output to the detector
------------------------------------

``z_0``, ``z_1`` and the 19-bit tag leave the FIR halves at E9 and reach the
detector station at E10. The 16 bits of ``z`` alone are not a wide bus, but
with the tag they are 35 bits on one station.

=======  ====  ============================  ============================  =====  =====  =======  =======
Edges    Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=======  ====  ============================  ============================  =====  =====  =======  =======
E9-E10   35    FIR outputs and tag (98, 90)  detector (100, 42)            49.8   1.60   19.2     170.4
=======  ====  ============================  ============================  =====  =====  =======  =======

2.7 History write data
----------------------

History words enter at the south edge in the middle, are registered in
``rdc_history`` and then written to one of the two slot rows at the north
edge. The fill path is not on the pipeline edges.

=============  ====  ============================  ============================  =====  =====  =======  =======
Stage          Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
=============  ====  ============================  ============================  =====  =====  =======  =======
port           64    pins, south (135, 0)          ``word_data`` (133, 71)       72.5   3.38   16.6     131.2
word station   64    ``word_data`` (133, 71)       ``write_data`` (133, 79)      8.3    1.30   3.6      607.0
to slot 0      64    ``write_data`` (134, 79)      slot 0 ``wd_in`` (40, 145)    159.6  10.92  13.4     229.0
to slot 1      64    ``write_data`` (134, 79)      slot 1 ``wd_in`` (227, 145)   158.7  10.92  13.3     241.9
=============  ====  ============================  ============================  =====  =====  =======  =======

The port stage has the 445 ps input budget of the history port and keeps
131 ps. ``word_data`` was placed 71 um north of the pins, so most of the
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
slot 0 macro   E4-E5    320   slot 0 pins (40, 125)         wrappers (45, 125)            5.6    0.00   5.6      405.2
slot 1 macro   E4-E5    320   slot 1 pins (227, 125)        wrappers (138, 124)           90.3   0.00   90.3     316.6
slot 0 word    E5-E8    320   wrappers (45, 125)            current words (90, 131)       51.9   0.81   28.7     351.2
slot 1 word    E5-E8    320   wrappers (138, 125)           current words (94, 131)       50.8   1.63   19.3     302.0
bit select     E8-E9    128   current words (92, 131)       ``hist_bits`` (92, 68)        63.3   0.99   31.8     340.7
to detector    E9-E10   4     ``hist_bits`` (92, 68)        detector (100, 40)            36.5   14.75  2.3      20.2
=============  =======  ====  ============================  ============================  =====  =====  =======  =======

The wrappers of slot 1 were placed in the middle of the north half and not at
their macros, so the macro outputs of slot 1 run 90 um unrepeated between
centroids, and the longest of these nets reaches 163 um. The stage still keeps
317 ps. The last stage carries only 4 bits but fans out to 291 detector
registers through about 15 buffers a bit, and at 20 ps it has the least slack
of every stage in this plan.

2.9 Register tables
-------------------

``rdc_regs`` holds the tables of every zone. At the start of a read the
detector captures ``MEAN`` and ``PRED``, the phase model captures the 64-bit
profile of the current zone out of 1,024 bits, and the gain unit captures the
three gains. The paths run from ``reg_clk`` to ``clk``.

========  ====  ============================  ============================  =====  =====  =======  =======
Table     Bits  Source (x, y)                 Destination (x, y)            Dist   Rep/b  Spacing  Slack
========  ====  ============================  ============================  =====  =====  =======  =======
MEAN      256   ``rdc_regs`` (73, 64)         detector (75, 63)             2.5    3.30   0.6      504.3
PRED      192   ``rdc_regs`` (52, 50)         detector (53, 49)             2.7    2.80   0.7      509.7
profile   1024  ``rdc_regs`` (49, 86)         ``rdc_phase`` (49, 89)        3.3    0.98   1.7      368.2
gain      24    ``rdc_regs`` (87, 73)         ``rdc_gain`` (94, 78)         10.9   2.58   3.0      513.8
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
write      32    pins, west (0, 38)            ``access_data`` (26, 59)      46.5   1.84   16.4     702.0
read       32    ``s_axi_rdata`` (70, 74)      pins, west (0, 69)            75.4   3.06   18.6     710.5
=========  ====  ============================  ============================  =====  =====  =======  =======

3. Layers
=========

The layer split of each stage is the last column of the table in section 4,
read from the routed wires of R10. The register tables, the offsets and the
delay-buffer write words stay almost entirely on M2 to M4. The long stages
climb to M5 and M6, which carry 68 % of the history write wires to the slots
and 59 % of the coefficient write wires, and M6 alone carries 65 % of the
slot 1 macro outputs. M7 carries at most 7 % of any stage.

4. Measured table
=================

The table below is the output of the command in section 1.1 on the R10
database. Every figure in section 2 is taken from it.

::

    Bus         Stage         Edges    From    To   Slack   Dist   Rep Rep/b Spacing Longest From      To        Layers
                                       bits  ends      ps     um                  um      um x,y um    x,y um    % of length
    --------------------------------------------------------------------------------------------------------------------------------
    samples-in  port          E0         36    36   205.5   22.7   101  2.81     6.0    24.8 68,0      64,19     M2:30 M3:56 M4:9 M5:5
    samples-in  to-align      E0-E1      36   198   247.0   17.4   109  3.03     4.3    63.4 64,19     66,35     M2:11 M3:24 M4:41 M5:3 M6:21
    delay0      write         fill       60    60   543.8    5.7   422  7.03     0.7    21.1 53,26     59,26     M2:33 M3:39 M4:25 M5:1 M6:2
    delay0      macro-read    read       60    60   498.9   24.2     0  0.00    24.2    38.9 59,16     41,22     M2:4 M3:21 M4:71 M5:3 M6:1
    delay0      to-output     E0-E1      60    85   434.8   16.5    92  1.53     6.5    15.3 41,22     47,32     M2:39 M3:48 M4:14
    delay1      write         fill       60    60   527.4    6.0   430  7.17     0.7    22.7 81,25     76,26     M2:25 M3:46 M4:24 M5:3 M6:2
    delay1      macro-read    read       60    60   487.1   25.5     0  0.00    25.5    34.8 76,16     50,16     M2:4 M3:5 M4:22 M5:7 M6:62
    delay1      to-output     E0-E1      60    84   436.7   11.7    88  1.47     4.7    22.4 51,16     53,25     M2:38 M3:37 M4:20 M5:2 M6:3
    samples     gain-station  E2-E3      48    55   547.8   29.8    73  1.52    11.8    90.4 108,78    138,78    M2:6 M3:14 M4:15 M5:15 M6:49
    samples     sample-line   E3-E4      48    45   596.9   27.5    99  2.06     9.0    69.2 142,78    170,78    M2:23 M3:20 M4:13 M5:4 M6:40
    samples     fir0-window   E5-E6     177   609   140.8   25.7   437  2.47     7.4    78.5 175,84    191,94    M2:35 M3:32 M4:21 M5:1 M6:10
    samples     fir1-window   E5-E6     177   590   148.2   37.6   437  2.47    10.8    78.5 175,84    210,81    M2:35 M3:32 M4:21 M5:1 M6:10
    coef0-read  macro-read    E3-E4     192   192   367.1   10.6     0  0.00    10.6    55.0 117,92    127,91    M2:8 M3:28 M4:12 M5:20 M6:27 M7:5
    coef0-read  to-fir0       E4-E5     192   162   207.3   47.3   211  1.10    22.6    84.8 127,91    173,93    M2:7 M3:25 M4:12 M5:19 M6:36 M7:2
    coef1-read  macro-read    E3-E4     192   192   332.3    5.7     0  0.00     5.7    28.6 150,92    153,88    M2:16 M3:47 M4:31 M5:6
    coef1-read  to-fir1       E4-E5     192   162   238.1   42.3   161  0.84    23.0    51.9 153,88    190,83    M2:11 M3:34 M4:21 M5:25 M6:10
    coef-write  to-copy0      idle       64   192   114.3   49.4   846 13.22     3.5    87.0 104,74    117,111   M2:5 M3:19 M4:10 M5:24 M6:35 M7:7
    coef-write  to-copy1      idle       64   192   123.5   82.8   846 13.22     5.8    87.0 104,74    150,111   M2:5 M3:19 M4:10 M5:24 M6:35 M7:7
    coef-back   to-regs       idle      384    64   177.4   63.0   372  0.97    32.0    84.8 140,90    87,80     M2:9 M3:29 M4:16 M5:21 M6:25 M7:1
    offsets     to-fir0       E17-E18   180   218   282.9   11.3   368  2.04     3.7    43.8 162,93    172,95    M2:43 M3:42 M4:14
    offsets     to-fir1       E17-E18   180   209   275.3   25.0   327  1.82     8.9    68.4 165,83    190,82    M2:27 M3:26 M4:47
    fir-out     to-detector   E9-E10     35   216   170.4   49.8    56  1.60    19.2    68.1 98,90     100,42    M2:37 M3:41 M4:21 M5:1
    hist-write  port          fill       64    64   131.2   72.5   216  3.38    16.6    81.6 135,0     133,71    M2:11 M3:62 M4:4 M5:16 M6:2 M7:4
    hist-write  word-station  fill       64    70   607.0    8.3    83  1.30     3.6    38.0 133,71    133,79    M2:25 M3:51 M4:9 M5:10 M6:6
    hist-write  to-slot0      fill       64   320   229.0  159.6   699 10.92    13.4   138.1 134,79    40,145    M2:5 M3:11 M4:9 M5:26 M6:42 M7:7
    hist-write  to-slot1      fill       64   320   241.9  158.7   699 10.92    13.3   138.1 134,79    227,145   M2:5 M3:11 M4:9 M5:26 M6:42 M7:7
    hist-read   slot0-macro   E4-E5     320   320   405.2    5.6     0  0.00     5.6    38.9 40,125    45,125    M2:14 M3:15 M4:35 M5:8 M6:26 M7:2
    hist-read   slot1-macro   E4-E5     320   320   316.6   90.3     0  0.00    90.3   162.9 227,125   138,124   M2:4 M3:6 M4:16 M5:8 M6:65 M7:1
    hist-read   slot0-select  E5-E8     320   146   351.2   51.9   258  0.81    28.7    87.4 45,125    90,131    M2:9 M3:9 M4:20 M5:8 M6:54
    hist-read   slot1-select  E5-E8     320   167   302.0   50.8   522  1.63    19.3   131.2 138,125   94,131    M2:8 M3:7 M4:22 M5:6 M6:57
    hist-read   bit-select    E8-E9     128     4   340.7   63.3   127  0.99    31.8    25.0 92,131    92,68     M2:24 M3:27 M4:20 M5:12 M6:17
    hist-read   to-detector   E9-E10      4   291    20.2   36.5    59 14.75     2.3    46.7 92,68     100,40    M2:30 M3:43 M4:26 M5:1
    tables      mean          start     256   256   504.3    2.5   845  3.30     0.6    15.6 73,64     75,63     M2:46 M3:42 M4:12
    tables      pred          start     192   192   509.7    2.7   537  2.80     0.7    22.2 52,50     53,49     M2:48 M3:41 M4:11
    tables      profile       start    1024    64   368.2    3.3  1008  0.98     1.7    15.0 49,86     49,89     M2:49 M3:47 M4:3
    tables      gain          start      24    24   513.8   10.9    62  2.58     3.0    41.9 87,73     94,78     M2:15 M3:50 M4:30 M5:1 M6:5
    axi-data    write         port       32    32   702.0   46.5    59  1.84    16.4    36.1 0,38      26,59     M2:9 M3:70 M4:4 M5:16
    axi-data    read          port       32    32   710.5   75.4    98  3.06    18.6    82.9 70,74     0,69      M2:6 M3:8 M4:66 M5:1 M6:18
