========================================
Allerion-RDC Read Detector Specification
========================================

1. Design
=========

Allerion-RDC is the equalizer and joint detector of a three-reader HAMR read
channel. Each core cycle it takes two 6-bit samples from each of three readers,
delays the two leading readers so that all three refer to the same down-track
position, applies a per-reader gain, equalizes with two shift-variant 2D FIR
filters, and detects two bits per cycle with an 8-state radix-4 Viterbi
detector whose noise-predictive branch metrics depend on the bits of both
neighbor tracks. Each decision leaves with a 4-bit reliability for the LDPC
decoder.

The block is built flat in ASAP7 as one level, ``allerion_rdc``, at 1.125 GHz
at the SS corner (0.63 V, 100 C). It holds 18 SRAM macros. The sustained
throughput is 2 bits per core cycle (2.25 Gb/s).

The port-level behaviour is specified in the interface document (Allerion-RDC
Interface, sections 2 to 6). This document defines the function bit-exactly,
the pipeline, the memories, the clocks and resets, and the floorplan.

1.1 Terms
---------

The following terms are used throughout.

=================  ============================================================
Term               Meaning
=================  ============================================================
pair               the two samples of one reader in one cycle (sample 0 first)
position           sample index along the track, ``p = 2c + k`` for pair ``c``
read               the interval from the edge at which a read starts to the
                   edge at which it ends (section 5.3)
sector             18,432 consecutive pairs (36,864 bits) starting at an
                   accepted ``smp_sos``
fill               the 1,152 history words of one sector, starting at a word
                   flagged by ``hist_first``
step               one radix-4 add-compare-select, two bits, one pair
trailing reader    reader 2, which is never delayed
=================  ============================================================

2. Data formats and arithmetic
==============================

All values are two's complement unless marked unsigned. ``sat_N(v)`` clamps
``v`` to the range of an N-bit signed number. ``v >>> s`` is an arithmetic
shift right, which rounds toward minus infinity. ``sgn(v)`` is +1 for
``v >= 0`` and -1 otherwise.

2.1 Samples
-----------

``smp_data[35:0]`` carries six signed 6-bit samples. Sample ``k`` of reader
``r`` is ``smp_data[12*r + 6*k +: 6]``. Sample 0 is the earlier one, so in pair
``c`` it has position ``2c`` and sample 1 has position ``2c + 1``.

2.2 Alignment
-------------

Readers 0 and 1 lead the trailing reader by ``DELAY0`` and ``DELAY1`` samples
(0 to 1,200). The aligned sample of reader ``r`` at position ``p`` is the raw
sample that reader ``r`` delivered at position ``p - DELAY_r``. Reader 2 is used
as received. Delays may be odd, so an aligned pair can take its two samples from
two different received pairs.

2.3 Gain
--------

Each aligned sample ``s`` of reader ``r`` is scaled by the unsigned 8-bit gain
``g_r`` (4 fractional bits, 16 is unity):

``x_r[p] = sat_8((s * g_r) >>> 4)``

2.4 Equalizer
-------------

Output ``o`` (0 or 1) of pair ``c`` is at position ``p = 2c + o``. With
``TAPS`` taps per reader (tap index ``j`` from 0 to ``TAPS - 1``) and the main
cursor at tap 3:

``y_o = sum over r = 0..2 and j of C[o][r][j] * x_r[p + 3 - j]``

``z_o = sat_8(y_o >>> 7)``

so each output uses three later and ``TAPS - 4`` earlier samples of every reader.
The coefficient is

``C[o][r][j] = 4 * B[o][r][j] + F[o][r][j]``

where ``B`` is the signed 8-bit base coefficient read from the coefficient
memory of copy ``o`` and ``F`` is the signed 10-bit adaptive offset. ``C`` fits
in 11 bits, the product in 19 and the sum ``y`` in 24.

The base coefficients of pair ``c`` come from word ``{ZONE, phase(c)}`` of the
three macros of copy ``o``. Macro ``r`` of a copy holds reader ``r``, with tap
``j`` in bits ``[8j+7:8j]``. Bits above ``8*TAPS`` are not used.

2.5 Phase model
---------------

Both outputs of pair ``c`` use the same phase index

``phase(c) = (P[seg(c)] + (J >>> 6)) mod 16``

where ``P`` is the 16-entry curvature profile of the current zone (4 bits an
entry), ``seg(c) = (n >> 10) mod 16`` for pair ``n`` of the sector in
progress, and ``J`` is the jitter estimate in section 2.8. For pairs outside a
sector ``seg`` is 0. ``J`` is the value after the updates of all pairs up to
and including pair ``c - 16`` (the phase loop delay, ``L_P = 16`` cycles).

2.6 Detector
------------

The detector is an 8-state radix-4 Viterbi detector. Only pairs inside a sector
are detected. The state before step ``n`` (which decides bits ``b[2n]`` and
``b[2n+1]`` of the sector) is ``s = {b[2n-1], b[2n-2], b[2n-3]}`` with
``b[2n-1]`` as the most significant bit. The step leads to state
``s' = {b[2n+1], b[2n], b[2n-1]}``, so each state has four predecessors,
``{s'[0], q[1], q[0]}`` for ``q`` from 0 to 3.

**Patterns.** Bit ``k`` of the sector has the pattern index

``pat(k) = 16*b[k] + 8*b[k-1] + 4*b[k-2] + 2*u[k] + l[k]``

where ``u[k]`` and ``l[k]`` are bit ``k`` of the upper and lower neighbor track
(section 3.3). ``MEAN[32]`` (signed 8 bits) and ``PRED[32]`` (signed 6 bits)
are the mean level and noise-prediction tap of each pattern.

**Bit metric.** For bit ``k`` with equalized sample ``z[k]`` (``z_0`` of pair
``k >> 1`` for even ``k``, ``z_1`` for odd ``k``):

``e[k] = sat_8(z[k] - MEAN[pat(k)])``

``d[k] = sat_8(e[k] - ((PRED[pat(k)] * e[k-1]) >>> 5))``

``m[k] = min(255, (d[k] * d[k]) >> 4)``

``e[k-1]`` belongs to the same path. For the first bit of a step it is a function
of the predecessor state and ``z[k-1]`` only, so no per-survivor noise history is
kept. For the first bit of a sector ``e[k-1]`` is 0.

**Add-compare-select.** The branch metric of a step is ``m[2n] + m[2n+1]``.
Path metrics are 12-bit unsigned values compared modulo 4,096, and ``a`` is
less than ``b`` when ``(a - b) mod 4096 >= 2048``. This order is total because
the spread of the path metrics stays below 1,021. Each new state takes the
predecessor with the least sum, and a tie goes to the lower ``q``. At the
start of each sector all path metrics and survivors are 0.

**Survivors.** Each state keeps an 18-bit survivor ``S[s]``. After step ``n``,
bit ``i`` of ``S[s]`` is the path's bit at sector position ``2n + 1 - i``. The
new survivor is the predecessor's shifted left by two, with ``b[2n]`` in bit 1
and ``b[2n+1]`` in bit 0.

**Best state.** After each step the best state is the one with the least path
metric. A tie goes to the lower state number.

**Decisions.** After step ``n`` the detector delivers the bits at positions
``2n - 16`` and ``2n - 15`` (pair ``n - 8``), which are bits 17 and 16 of the
best state's survivor. After the last step of a sector (``n = 18431``) the best
state's survivor and reliabilities are frozen in the drain register. During the
next eight cycles the drain delivers pairs 18,424 to 18,431 as if the trellis
had gone on shifting with no further add-compare-select. In drain cycle ``m``
(1 to 8) the bits are 17 - 2m and 16 - 2m of the frozen best survivor.

**Reliability.** Each state keeps a 4-bit reliability ``R[s][i]`` (0 to 15)
for every bit ``i`` of its survivor. In step ``n`` candidate ``q`` of the new
state ``s'`` comes from ``p_q = {s'[0], q[1], q[0]}``, and its sum ``T_q`` is
``PM[p_q]`` plus the branch metric of its path, modulo 4,096. With ``q*`` the
chosen candidate, each other candidate gives the quantized difference

``delta_q = min(15, ((T_q - T_q*) mod 4096) >> 2)``

and the new state takes

``R'[s'][i] = 15`` for ``i`` = 0 and 1

``R'[s'][i] = min(R[p_q*][i-2], delta_q over q != q* with S[p_q][i-2] != S[p_q*][i-2])``
for ``i`` from 2 to 17

A bit's reliability is therefore the least quantized metric difference of the
paths discarded since the bit was decided that disagree with the survivor at
that bit, or 15 where there is none. No add-compare-select follows the last
step of a sector, so its last three bits (36,861 to 36,863) always carry 15. All reliabilities are 15 at the start of
each sector. A delivered bit at survivor index ``i`` carries ``R[best][i]``
after the step that delivers it, and a drained bit carries the frozen value.

2.7 Tentative decisions and errors
----------------------------------

After step ``n`` the tentative bits are bits 3 to 0 of the best survivor
(positions ``2n - 2`` to ``2n + 1``). With them the errors of pair ``n`` are

``err_0 = z[2n] - MEAN[pat_t(2n)]`` and ``err_1 = z[2n+1] - MEAN[pat_t(2n+1)]``

where ``pat_t`` uses the tentative bits. Only their signs are used.

2.8 Adaptation and jitter estimate
----------------------------------

**Sign-sign LMS.** Each offset is held as a signed 14-bit value ``A`` with
``K = 4`` fraction bits. Its integer part ``F = A >>> 4`` is the offset that
enters ``C``. For every pair ``c`` of a sector in which adaptation is enabled
(``CTRL.ADAPT_EN`` as captured at the start of that sector), each offset of
output ``o`` is updated with

``A[o][r][j] = sat_14(A[o][r][j] - 2 ** ADAPT_STEP * sgn(err_o) * sgn(x_r[2c + o + 3 - j]))``

The step is therefore ``mu = 2 ** (ADAPT_STEP - 4)`` LSB of ``C``, as listed
below.

==============  =================
``ADAPT_STEP``  ``mu`` (LSB of C)
==============  =================
0               1/16
1               1/8
2               1/4
3               1/2
==============  =================

The updated offsets are used from pair ``c + 13`` on (the offset loop delay,
``L_A = 13`` cycles). Updates of successive pairs are applied in order. The
offsets, fraction bits included, are cleared only by a core reset. They are
kept from one sector and one read to the next.

**Late sectors.** In a sector whose fill is not complete at its ``smp_sos``
(section 3.3, the sector that sets ``STATUS.HIST_LATE``), no pair updates an
offset, whatever ``CTRL.ADAPT_EN`` says. The pairs of the previous sector that
are still in the loop when the late sector begins update as usual. The error
of a pair in a late sector is taken against ``MEAN`` entries whose neighbor
bits are wrong, and readers 0 and 1 see the neighbor tracks, so its sign
correlates with their samples and would move the offsets towards cancelling
neighbor-track interference that the later sectors do not have. The history
read pipeline decides at E2 whether a pair is served, and at E3 the adaptation
bit that each pair carries is cleared for a pair that is not. ``J`` keeps its
rule in every sector, since its error takes the neighbor-bit term with either
sign for rising and falling transitions.

**Jitter estimate.** For every pair ``c`` of a sector,

``te = sgn(err_0) * (b[2c-1] - b[2c+1])``

with the tentative bits, and ``J = sat_10(J + te * 2 ** JITTER_SHIFT)``. ``J``
is a signed 10-bit value, cleared at the start of each read.

3. Memories
===========

Each macro sits behind a wrapper that registers its read data. All 18 macros
are instantiated at any value of ``TAPS``. They are listed below by group.

=====================  ======================  =====  ==========================
Group                  Macro                   Count  Access
=====================  ======================  =====  ==========================
Delay buffers          ``fakeregfile_128x64``  2      one write and one read
                                                      every 5 cycles
Coefficients, copy 0   ``fakeram_256x64``      3      read every cycle of a read
Coefficients, copy 1   ``fakeram_256x64``      3      read every cycle of a read
History slot A         ``fakeram_256x64``      5      filled or read
History slot B         ``fakeram_256x64``      5      filled or read
=====================  ======================  =====  ==========================

3.1 Delay buffers
-----------------

Each leading reader has one 1R1W buffer. Five pairs of 12 bits are packed into
one 60-bit word, so 128 words hold 640 pairs, which covers 600 pairs of delay
plus the write and read latency. A 16-cycle flop delay line beside each buffer
serves delays of 0 to 31 samples and the buffer serves 32 to 1,200, so no delay
from 0 to 1,200 samples delays the trailing reader.

3.2 Coefficient memory
----------------------

Six macros hold the base coefficients, 16 zones by 16 phases, in two copies.
The word address is ``{zone[3:0], phase[3:0]}``. During a read each macro is
read every cycle. The macros are written and read over the register interface
only while the core is idle (section 5.3). Because the macros have no write mask,
the register interface collects a 64-bit word from two 32-bit writes.

3.3 History slots
-----------------

The history of a sector is one fill of 1,152 words: 576 words of the upper
neighbor track, then 576 of the lower one. Bit ``k`` of a neighbor track is bit
``k mod 64`` of word ``k >> 6`` of its half. A slot has 1,280 words in five
macros, and word ``a`` of a slot is row ``a mod 256`` of macro ``a >> 8``.

Fills and sectors are numbered from 0 in each read. Fill ``f`` goes to slot
``f mod 2`` and serves sector ``f``. A slot is free at the start of a read and
again no later than 32 cycles after the last pair of the sector it served has
been captured at the port. ``hist_ready`` is high only while a fill is in
progress or the next fill's slot is free.

A sector whose fill is not complete at its ``smp_sos`` is detected with all
neighbor bits 0 and sets ``STATUS.HIST_LATE``. Its fill keeps its slot, is
completed or not, and the slot is freed with the sector as usual, so the next
sector still uses its own fill.

A word flagged with ``hist_first`` while a fill is in progress restarts that
fill at word 0. A word without ``hist_first`` while no fill is in progress is
accepted and dropped. Both set ``STATUS.HIST_ERROR``.

4. Pipeline and latency
=======================

The datapath runs in each cycle of a read and carries a valid bit, a
sector-start bit and a sector-end bit with the data. The table below gives the
edge of each event for pair ``c``, where ``E0`` is the clock edge that captures
pair ``c`` of the trailing reader at the port. The edges are exact.

======  =====================================================================
Edge    Event for pair ``c``
======  =====================================================================
E0      port register (``rdc_sample_in``)
E1      aligned samples of all three readers (``rdc_align``)
E2      gain output (``rdc_gain``)
E3      FIR input register (station to the two FIR halves)
E5      pair ``c + 2`` in the FIR input register, window complete
E6-E9   multiply and adder tree, ``z_0`` and ``z_1`` registered at E9
E10     station to the detector
E11-12  branch metrics
E13     add-compare-select, step ``n = c`` complete
E15     best state, tentative bits, error signs
E16     station back to the FIR halves
E17     offsets updated
E18     coefficient register holds ``4B + F``; the multipliers of pair
        ``c + 13`` use it in the following cycle
E21     step ``c + 8`` complete, which decides pair ``c``, with the chosen
        candidates, quantized differences and predecessor survivors
E22     reliabilities after step ``c + 8``, best state and decision bits
E23     reliabilities of the decision bits selected
E24     station
E25     decision and reliability of pair ``c`` presented at the port
======  =====================================================================

The quantized differences are formed from the comparator differences beside
the compare, so the add-compare-select recursion gains only a 4-bit select by
the chosen candidate. The reliability update is a one-cycle recursion of its
own, one cycle behind the survivors. The drain captures the best survivor at
the edge after the last step of a sector and its reliabilities one edge later,
before the next sector's first step overwrites them. It then shifts both by two
bits a cycle.

4.1 Decision latency
--------------------

The decision latency is counted from the edge that captures a trailing-reader
sample at the port to the edge at which its decision is presented at the port.
It is 25 cycles for every pair, drained pairs included, against a limit of 27.
The stages add up as follows.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
port register, alignment and gain                     2
station to the FIR halves                             1
look-ahead for the cursor at tap 3                    2
multiply and adder tree                               4
station to the detector, branch metrics, ACS          4
survivor depth, 8 steps                               8
reliability update, best state and decision bits      1
reliability select, station, output register          3
Total                                                 25
====================================================  ======

4.2 Adaptation latency
----------------------

The adaptation latency is counted from the cycle in which a sample enters the
FIR input register to the first cycle in which a multiplier uses an offset
that its error changed. It is 15 cycles against a limit of 15, which leaves no
room for a further station on this loop. The stages add up as follows.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
look-ahead, multiply and adder tree                   6
station to the detector, branch metrics, ACS          4
best state and tentative bits, error sign             2
station back to the FIR, offset update                2
coefficient add into the multiplier input             1
Total                                                 15
====================================================  ======

The phase loop is not latency-critical and runs with ``L_P = 16``.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are synchronous. ``reg_clk`` is divided by two from the core clock
in the SoC clock controller, and its rising edges coincide with every second
rising edge of ``clk``. The periods in each mode are given below.

=========  ===========  ==================  ==================
Clock      Port         Mode ``func``       Mode ``shift``
=========  ===========  ==================  ==================
clk        ``clk``      889 ps              10 ns
reg_clk    ``reg_clk``  1,778 ps            10 ns, in phase
=========  ===========  ==================  ==================

Crossings between the clocks are timed as synchronous paths of one core period.
The skew between the two clock ports at the block boundary must not exceed
20 ps. The constraints add this skew to the setup and hold uncertainty of every
path between the clocks.

A request from the register domain to the core is a toggle, because a single
``reg_clk`` cycle lasts two core cycles. The core acts once on each change.

5.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer (``rdc_reset_sync``). All other flops are reset
synchronously by the synchronized reset, so every flop can be a scan flop.
While a domain's synchronized reset is asserted, every functional clock gate of
that domain is held open, so that gated flops see the clock edges they need.

Each domain exports its synchronized reset through a flop to the other domain,
which decides only from that flop. Both ends of each request and acknowledge
toggle are held in reset while either domain is in reset. The core holds its
acknowledge toggle and read data for two ``clk`` edges after its reset asserts
and clears them on the third, so the register side sees the exported reset
no later than the cleared acknowledge. The core registers the request toggle
once before it compares it, so the exported register reset stops the
comparison before a toggle cleared by that reset can be taken as a request. The minimum length and the effect of each reset
alone are given below.

==============  ========================  ==========================================
Reset           Minimum length            Effect of this reset alone
==============  ========================  ==========================================
``rst_n``       8 ``clk`` cycles          the read ends at once, with no further
                                          decisions; offsets, ``J``, slots, the
                                          delay lines, the detector and
                                          ``STATUS.HIST_LATE``, ``SOS_ERROR`` and
                                          ``HIST_ERROR`` are cleared;
                                          ``hist_ready`` and ``dec_valid`` are low;
                                          samples are dropped; a coefficient
                                          access ends with SLVERR unless its
                                          acknowledge was sampled before
                                          ``STATUS.CORE_READY`` fell; the core
                                          waits for a new read
``reg_rst_n``   4 ``reg_clk`` cycles      the AXI port accepts nothing; registers
                (8 ``clk`` cycles)        return to their reset values, which clears
                                          ``CTRL.ENABLE``; the core keeps its
                                          captured configuration and the STATUS
                                          bits that it holds, finishes the sector
                                          in progress and ends the read
==============  ========================  ==========================================

Eight core cycles cover the synchronizer (2 cycles), the exported reset flop
(1), the clock gates opening (1) and one clock edge at every gated flop, with
three cycles of margin.

5.3 Reads
---------

A read starts on a ``clk`` edge at which the core is idle, sees
``CTRL.ENABLE`` high and has recorded it low. The core records a low
``CTRL.ENABLE`` on every edge after the end of a core reset, during a read or
not, and forgets it when a read starts. A write of 0 and then 1 to
``CTRL.ENABLE`` during a read therefore ends that read and starts the next one
once the core is idle. ``CTRL`` takes a
written value on the ``reg_clk`` edge at which the write is accepted, and the
core acts on it from the next ``clk`` edge. At the start the core captures its
configuration (zone, gains, delays, the zone's curvature profile, ``MEAN``,
``PRED``, ``ADAPT_STEP`` and ``JITTER_SHIFT``), clears ``J``, marks both
history slots free and numbers fills and sectors from 0. Configuration
registers cannot change during a read (Allerion-RDC Interface, section 4).

Within a read ``smp_valid`` must be high from at least 1,204 samples (602
pairs) before the first ``smp_sos`` until at least 4 samples (2 pairs) after
the last pair of the last sector, with no gap. The delay lines then hold the
programmed delay and the full FIR window for every detected bit. An
``smp_sos`` is accepted as the first sector of a read only after 602 valid
pairs have been captured in that read. An earlier one is ignored and sets
``STATUS.SOS_ERROR``. A later sector starts at the first ``smp_sos`` after the
last pair of the previous sector. An ``smp_sos`` inside a sector is ignored and
sets ``STATUS.SOS_ERROR``. An ``smp_sos`` captured during the drain, or on the
edge at which a read ends after its first 602 pairs and outside a sector,
starts no sector and sets no status bit. ``CTRL.ADAPT_EN`` is captured at each
accepted ``smp_sos``.

A read ends when ``CTRL.ENABLE`` is cleared or the register domain is reset.
A sector in progress is completed first, and the read ends on the edge that
captures its last pair. With no sector in progress the read ends on the first
``clk`` edge at which the core acts on the clear or the reset, which for a
write of ``CTRL`` is the ``clk`` edge after the write is accepted.
``hist_ready`` is low from the cycle after the edge at which the read ends.

The datapath then drains for 40 cycles. Samples are still captured, which
gives the last pairs their FIR window, and ``READ_ACTIVE`` falls on the 40th
edge after the end of the read. The next read can start on the following edge
at the earliest. ``hist_ready`` rises on the edge after the start, so the first
word of a read can be transferred on the second edge after the start.
After a core reset the core is idle and starts no read until it has recorded
``CTRL.ENABLE`` low, so the buffer manager restarts its stream at the first
sector of the new read.

5.4 Clock gates
---------------

Clock gates are instances of ``rdc_clock_gate``, which holds the kit's ICG
cell with its test enable on ``scan_en``. Three groups are gated:

* the datapath, closed once ``READ_ACTIVE`` has fallen at the end of the
  drain,
* the adaptation registers, closed while adaptation is disabled,
* the history fill path, closed while no fill is in progress.

The coefficient memory, its request registers and the toggle detectors run on
the ungated clock, so that coefficients can be loaded while the channel is
disabled.

5.5 Modes
---------

In mode ``func`` both clocks run at their functional periods. In mode
``shift`` both run at 10 ns, ``scan_en`` is high, and ``test_mode`` bypasses
the reset synchronizers. Scan uses 16 chains, each inside one clock domain, on
``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 12 hold the flops of the
``clk`` domain, including its gated branches, and chains 13 to 15 those of the
``reg_clk`` domain, which holds about a sixth of the flops. The scan ports are
in the RTL from the start, with ``scan_out`` tied low until the flow stitches
the chains. In mode ``shift`` every port has a budget of 4 ns of the 10 ns
period against its clock. In mode ``func`` ``test_mode`` is held low, and
``scan_en`` is held low in sign-off but left free in the flow, so that the
shift paths get hold repair. The flow times the scan data ports over the whole
cycles of their clock that fit the 10 ns shift period (11 of ``clk``, 5 of
``reg_clk``), because they carry data only in mode ``shift``. Sign-off times
them in mode ``shift``.

6. Sizing parameter
===================

``TAPS`` is the number of taps per reader, from 6 to 8, with the main cursor at
tap 3 at every value. One copy of the coefficients is ``3 * TAPS * 8`` bits,
at most 192, so it fits three 64-bit words and the macro count stays at 18.
``TAPS`` was set at the first synthesis to bring the cell count nearest to
50,000. The first synthesis of the full RTL gave 98,241 cells at ``TAPS = 8``
and 87,913 at ``TAPS = 6``, so ``TAPS`` is 6 and the planned size is corrected
to about 88,000 cells at synthesis (Run record: first synthesis and TAPS,
section 3). The soft-output reliabilities of section 2.6 bring the
synthesized netlist to 96,052 cells (run R17), within the limit of 100,000.
The design was neither padded nor cut to reach a count.

7. Floorplan and clocking
=========================

The die is a rectangle with an aspect ratio of 1.6 and its long edge to the
south. The outline was set at the RTL freeze from the synthesized area at 52%
utilization (cells, taps and macros over the core), and the floorplan script
keeps it for every later netlist. The macros follow the data flow. The six
coefficient macros stand in two columns of three, back to back in the middle,
copy 0 facing west into FIR 0 and copy 1 facing east into FIR 1. Four history
macros of each slot stand along the north edge in mirrored pairs and the fifth
below its row. The two delay buffers sit near the sample pins. The detector,
adaptation and phase model spread under both FIRs towards the decision pins.

The south edge holds, from west to east, the sample, history and decision pins
on M5, in the order of the committed pin file. The west edge holds the register
port, clocks, resets and scan on M4. Signals use M1 to M7. M8 and M9 carry
power. The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M5 straps
every 1.35 um over the macros, M7 straps (0.544 um every 10.8 um, about 14% of
the M7 tracks) and M8 and M9 straps every 10.8 um. The M7 straps are needed
because M6 and M8 both run horizontally and cannot be joined by vias directly.
With M7 to M9 every 21.6 um and the macro straps every 2.7 um, the static drop
reached 3.03% at the register file of the first delay buffer (run R7), so both
pitches were halved.

The core is 264.8 x 165.8 um (die 267.0 x 167.9 um), from 10,269 um2 of standard
cells at synthesis, 487 um2 of hold buffers at the 1,336 macro inputs and
11,798 um2 of macros. The current netlist has 11,896 um2 of standard cells,
which start at 55.6% utilization in this outline (run R17). The north row of four history macros of each slot and
the tops of both coefficient columns need 224.7 um of that width,
including the pin and hold-buffer channels that the floorplan script derives
from each macro edge's pin count.

7.1 Freeze
----------

The outline and the south-edge pin order were frozen with the RTL of run R9
and are kept for every later RTL. The table gives the frozen outline, as
written by the floorplan script for runs R8 and R9.

==============  =====================================  ==============
Item            Value                                  Area
==============  =====================================  ==============
Die             266.976 x 167.940 um                   44,836 um2
Core            264.816 x 165.780 um, 1.08 um margin   43,901 um2
South pins      sample, history and decision pins on   n/a
                M5, west to east in the committed pin
                file's order
==============  =====================================  ==============

A later change of the RTL, the outline or the pin order needs a reason from a
report, a finding or a failing test. It is recorded with that reason in the
Allerion-RDC Design Review.

8. Derived sizes
================

The main sizes and margins are derived below from the figures of the plan
and the kit's macro views.

=====================================  ========================================
Quantity                               Derivation
=====================================  ========================================
Delay buffer depth                     (1,200 + 4) / 2 = 602 pairs, plus write
                                       and read latency, in 128 x 5 = 640
History slot                           2 x 36,864 / 64 = 1,152 words of 1,280
Coefficient width                      3 x 8 x 8 = 192 bits a copy, 3 macros
Coefficient                            4 x 127 + 511 < 1,024, 11 bits signed
Offset register                        10 + 4 fraction bits = 14 bits, 36 of
                                       them (504 flops)
Offset movement within ``L_A``         13 x 1/2 = 6.5 LSB of C at most, 5% of
                                       the main coefficient 128
FIR sum                                24 x 1,024 x 128 < 2^23, 24 bits
Path metric spread                     2 steps x 2 x 255 = 1,020 < 2,048
Candidate sum spread                   1,020 + 2 x 255 = 1,530 < 2,048
Reliability registers                  8 states x 16 bits x 4 = 512 bits
                                       (bits 0 and 1 are always 15)
Registers beside the ACS               8 states x (4 chosen + 4 x 4 gaps + 16
                                       predecessor survivor bits) = 288
Drain registers                        16 survivor bits + 14 x 4 reliability
                                       bits = 72
Macro area                             16 x 16.72 x 42.0 + 2 x 8.36 x 33.6
                                       = 11,800 um2
=====================================  ========================================

9. Release
==========

This specification describes release 1.2, whose ``ID`` register reads
0x52444303. The differences from releases 1.0 and 1.1 that can be seen at the
ports are listed in the Allerion-RDC Interface, section 7.
