===========================
Allerion-RDC Interface
===========================

1. Overview
===========

Allerion-RDC has four functional interfaces: the sample input from the analog
front end, the history input from the buffer manager, the decision output to
the LDPC decoder, and an AXI4-Lite register port. The first three are on the
core clock ``clk``, and the register port is on ``reg_clk``. The function behind
the ports is defined in the Allerion-RDC Read Detector Specification.

2. Ports
========

The ports are listed by interface. Budgets count from the mean clock arrival at
the registers.

==================  ===  ====  =========  =======  ===========================
Port                Dir  Bits  Edge       Clock    Description
==================  ===  ====  =========  =======  ===========================
``clk``             in   1     west                core clock, 889 ps
``reg_clk``         in   1     west                register clock, 1,778 ps
``rst_n``           in   1     west                core reset, active low
``reg_rst_n``       in   1     west                register reset, active low
``smp_valid``       in   1     south      clk      sample pair valid
``smp_sos``         in   1     south      clk      first pair of a sector
``smp_data``        in   36    south      clk      six 6-bit samples
``hist_valid``      in   1     south      clk      history word valid
``hist_first``      in   1     south      clk      first word of a fill
``hist_data``       in   64    south      clk      history word
``hist_ready``      out  1     south      clk      history word accepted
``dec_valid``       out  1     south      clk      decision pair valid
``dec_sos``         out  1     south      clk      first pair of a sector
``dec_bits``        out  2     south      clk      bit 0 is the earlier bit
``dec_rel``         out  8     south      clk      [3:0] bit 0, [7:4] bit 1
``s_axi_*``         -    120   west       reg_clk  AXI4-Lite slave
``scan_en``         in   1     west                scan shift enable
``test_mode``       in   1     west                bypasses reset synchronizers
``scan_in``         in   16    west                scan chain inputs
``scan_out``        out  16    west                scan chain outputs
==================  ===  ====  =========  =======  ===========================

The AXI4-Lite port has a 16-bit byte address and 32-bit data: ``awvalid``,
``awready``, ``awaddr[15:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``, ``rvalid``,
``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix
``s_axi_``.

The port budgets in mode ``func`` are given below.

=================================  ==============  =========================
Ports                              Clock           Budget
=================================  ==============  =========================
``smp_*``                          clk             input 355 ps
``hist_*``                         clk             input and output 445 ps
``dec_*``                          clk             output 400 ps
``s_axi_*``                        reg_clk         input and output 800 ps
=================================  ==============  =========================

In mode ``shift`` each input and output has a budget of 4 ns of the 10 ns
period against its clock. The scan ports are timed against ``clk``, except
those of the register domain's chains, which are timed against ``reg_clk``.

3. Transfers at the ports
=========================

3.1 Samples
-----------

A pair is captured on each rising edge of ``clk`` with ``smp_valid`` high.
There is no back-pressure. Pairs are dropped while the core is in reset or
outside a read. Within a read ``smp_valid`` must stay high from at least 602
pairs before the first ``smp_sos`` until at least 2 pairs after the last pair
of the last sector. The data outside that interval never reaches a detected
bit, whatever its value. ``smp_sos`` is read only with ``smp_valid``.

3.2 History
-----------

A word is transferred on each rising edge with ``hist_valid`` and
``hist_ready`` both high. ``hist_valid`` and the word must be held until the
transfer. ``hist_ready`` is low while the core is in reset, outside a read, and
while neither a fill is in progress nor the next fill's slot is free. Outside a
read means from the cycle after the edge at which a read ends until the edge
after the one at which the next read starts (Allerion-RDC Read Detector
Specification, section 5.3). The last word of a read can therefore be
transferred on the edge at which it ends, and the first word of the next read
on the second edge after its start. When a read ends, a word not yet
transferred may be withdrawn. A word of the ended read that is still held is
taken first by the next read. Without ``hist_first`` it is dropped, and with
``hist_first`` it starts fill 0 until fill 0's own first word restarts the
fill. Either way HIST_ERROR is set. Each fill
is 1,152 words and its first word carries ``hist_first``. A fill must be
complete before the ``smp_sos`` of its sector.

3.3 Decisions
-------------

Each pair of a detected sector is presented for exactly one cycle with
``dec_valid`` high, 25 cycles after its trailing-reader sample was captured.
``dec_sos`` marks pair 0 of each sector. There is no back-pressure. Within a
sector ``dec_valid`` is high in every cycle. Outside detected pairs
``dec_valid``, ``dec_sos``, ``dec_bits`` and ``dec_rel`` are 0.

3.4 Register port
-----------------

The slave handles one access at a time. A write needs both the address and the
data, and ``awready`` and ``wready`` rise together in the cycle after both
``awvalid`` and ``wvalid`` are high. ``arready`` rises in the cycle after
``arvalid``. When a write and a read arrive in the same cycle, the write is
served first. A write counts once ``awvalid`` and ``wvalid`` are both high. A
read beside a lone ``awvalid`` is served first. The slave samples the next
request on the edge that completes the previous response and raises its ready
in the following cycle. ``awprot`` and ``arprot`` are ignored. A write with
``wstrb`` other than ``4'hF``, a write to a read-only register, an address
that is not a multiple of 4 or is unmapped, and any access refused below
complete with SLVERR (``2'b10``) and change nothing. A read with SLVERR returns
0. While ``reg_rst_n`` is asserted no ready is raised.

A coefficient access is a request to the core, made by a write of
COEF_WDATA_HI or a read of COEF_RDATA_LO. The request is a toggle that the core
answers with an acknowledge toggle, read data and an error flag. The response
is given once the acknowledge arrives, a few core cycles later.

4. Registers
============

The register map is given below. Offsets are byte addresses. Registers marked
*idle* can be written only while ``CTRL.ENABLE`` is 0 and the core is not in a
read (``STATUS.READ_ACTIVE`` is 0). A write at another time completes with
SLVERR and changes nothing. All registers read back what was written, with
unused bits 0.

===========  ==================  ====  ======  ===============================
Offset       Name                Acc.  Reset   Fields
===========  ==================  ====  ======  ===============================
0x0000       CTRL                RW    0       [0] ENABLE, [1] ADAPT_EN
0x0004       CONFIG              idle  0       [3:0] ZONE, [5:4] ADAPT_STEP
                                               (offset step 2^(ADAPT_STEP-4)
                                               coefficient LSB),
                                               [9:8] JITTER_SHIFT
0x0008       STATUS              RO    0       [0] CORE_READY, [1] READ_ACTIVE,
                                               [2] HIST_LATE, [3] SOS_ERROR,
                                               [4] HIST_ERROR
0x000C       ID                  RO    const   0x52444303
0x0010       DELAY0              idle  0       [10:0] reader 0 delay, 0..1200
0x0014       DELAY1              idle  0       [10:0] reader 1 delay, 0..1200
0x0018       GAIN                idle  see     [7:0] reader 0, [15:8] reader 1,
                                       text    [23:16] reader 2
0x0100-11C   MEAN0..MEAN7        idle  0       MEAN[4i+k] in [8k+7:8k]
0x0120-13C   PRED0..PRED7        idle  0       PRED[4i+k] in [8k+5:8k]
0x0200-27C   PROFILE0..31        idle  0       zone z at 0x200 + 8z: entries
                                               0-7, at +4: entries 8-15, entry
                                               e in [4e'+3:4e'], e' = e mod 8
0x1000       COEF_ADDR           RW    0       [7:0] row, [9:8] reader,
                                               [12] copy
0x1004       COEF_WDATA_LO       RW    0       bits 31:0 of the word
0x1008       COEF_WDATA_HI       RW    0       bits 63:32; a write stores the
                                               64-bit word
0x1010       COEF_RDATA_LO       RO    0       a read fetches the word
0x1014       COEF_RDATA_HI       RO    0       bits 63:32 of the last fetch
===========  ==================  ====  ======  ===============================

The reset value of GAIN is 0x00404040 (4.0 for every reader). The status bits
HIST_LATE, SOS_ERROR and HIST_ERROR are sticky and are cleared at the start of
each read. CORE_READY is 1 while the core is out of reset, and READ_ACTIVE is 1
from the start of a read until the core is idle again, which includes the last
sector and the pipeline behind it.

5. Where requests meet
======================

The outcome of every case in which two requests meet on one address or
resource is listed below.

========================================  ====================================
Case                                      Outcome
========================================  ====================================
coefficient write or read while the       SLVERR, nothing changes, the read
channel runs (ENABLE or READ_ACTIVE)      returns 0
coefficient access while the core is      SLVERR, unless the acknowledge was
in reset, or pending when it is reset     sampled before ``STATUS.CORE_READY``
                                          fell, which completes it normally; a
                                          write ended with SLVERR may have been
                                          stored
COEF_ADDR reader field 3                  the write of COEF_WDATA_HI or read
                                          of COEF_RDATA_LO ends with SLVERR
reader delay above 1,200                  SLVERR, the register keeps its value;
                                          bits above [10:0] are ignored
idle register written during a read       SLVERR, the register keeps its value
CTRL.ENABLE cleared during a sector       the sector is completed, then the
                                          read ends
CTRL.ADAPT_EN changed during a sector     takes effect at the next accepted
                                          ``smp_sos``
history word while a slot is read         cannot happen: a fill goes only to a
                                          free slot
history word with ``hist_first`` during   the fill restarts at word 0,
a fill                                    HIST_ERROR
history word without ``hist_first``       accepted and dropped, HIST_ERROR
between fills
fill not complete at its ``smp_sos``      the sector uses neighbor bits 0,
                                          HIST_LATE, the next sector uses its
                                          own fill; a last word transferred on
                                          the edge that captures ``smp_sos``
                                          completes the fill in time
fill still running when its late          the fill is ended, and each
sector ends                               remaining word is dropped and sets
                                          HIST_ERROR
fill not started by the end of its        the fill is skipped; the next word
sector                                    with ``hist_first`` starts the next
                                          sector's fill
``smp_sos`` fewer than 602 pairs into     ignored, SOS_ERROR
a read, or inside a sector
``smp_sos`` on the edge at which a read   ignored, no status bit
ends (after its first 602 pairs and
outside a sector), or during the drain
simultaneous AXI write and read           write first, then read
========================================  ====================================

For its fill, a late sector ends one edge after the edge that captures its last
pair. A word transferred on that edge still counts for the late sector.

6. Resets at the ports
======================

The minimum length of each reset and its effect alone are given in the
Allerion-RDC Read Detector Specification (section 5.2). The table gives what
is seen at the ports.

==================  ===========================================================
Reset               Seen at the ports
==================  ===========================================================
``rst_n`` low       ``hist_ready`` and ``dec_valid`` low from the cycle after
                    ``rst_n`` falls; samples and history words are dropped;
                    a coefficient access pending or arriving completes with
                    SLVERR unless its acknowledge was sampled before
                    ``STATUS.CORE_READY`` fell; other register accesses
                    complete normally
``reg_rst_n`` low   no AXI ready; a pending response is lost; the core finishes
                    the sector in progress and delivers its decisions
both low            no transfer at any port
first cycle after   samples are captured and the AXI port takes accesses;
``rst_n`` ends      ``hist_ready`` stays low until a read starts, and the core
                    starts no read until it has seen ``CTRL.ENABLE`` low and
                    then high.
                    ``STATUS.CORE_READY`` rises within three ``reg_clk`` cycles
                    after ``rst_n`` rises, and a coefficient access ends with
                    SLVERR while it is 0. Set ``CTRL.ENABLE`` only once
                    ``STATUS.CORE_READY`` reads 1, because an earlier rise may
                    start no read.
first cycle after   the AXI port raises its first ready one ``reg_clk`` cycle
``reg_rst_n`` ends  after the synchronizer's second flop goes high (at the
                    earliest after the third ``reg_clk`` edge after
                    ``reg_rst_n`` rises), and it takes the access on the next
                    edge
==================  ===========================================================

7. Releases
===========

This document describes release 1.2. The table lists what differs at the ports
between the releases. Every port, the pin order, the other registers, the
throughput and both latencies are equal in all three.

==========================  ======================  ======================  ==============================
Item                        Release 1.0             Release 1.1             Release 1.2
==========================  ======================  ======================  ==============================
``ID`` (0x000C)             0x52444301              0x52444302              0x52444303
Offset updates of a sector  every pair, with        none                    none
with HIST_LATE              ``ADAPT_EN`` 1
Offset step ``mu`` for      2 ** ``ADAPT_STEP``     as release 1.0          2 ** (``ADAPT_STEP`` - 4),
``ADAPT_STEP``              LSB of ``C``                                    with 4 fraction bits kept
``dec_rel``                 least path-metric gap   as release 1.0          least metric difference of
                            to a current survivor                           the discarded paths that
                            that disagrees                                  disagree (specification,
                                                                            section 2.6)
``CTRL.ENABLE`` low during  not seen, so no read    as release 1.0          seen, so the next read starts
a read or the 40-cycle      starts until ENABLE is                          once the core is idle
drain after it              low again when idle
``hist_ready`` during the   high while a fill or    as release 1.0          low from the cycle after the
drain                       free slot allows, and                           edge that ends the read
                            the words are dropped
==========================  ======================  ======================  ==============================

From equal offsets, the decision bits of a read without adaptation are equal
in all three releases, and those of a read with adaptation can differ between
releases 1.1 and 1.2 from pair 13 of the first sector that adapts on.
``dec_rel`` differs in every read.
