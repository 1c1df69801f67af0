==============================
Allerion-RDC Design Review
==============================

1. Scope
========

The findings of sections 2 and 3 are faults of the architecture plan against
the requirements. They were found from the plan alone, before design work
started, by working concrete cases through it and recomputing its budgets. A
fault is listed only where a failing case shows it. The cases of section 3
were added in a second pass over the plan and the requirements. Each row names
the fix now in the specification and the testbench run or flow run that covers
it. Runs are named as in the Allerion-RDC Testbench (section 4), in the form
``+test=NAME``. Sections 4 and 5 hold the reviews of the plans of releases
1.1 and 1.2.

2. Findings on the plan
=======================

The findings on the plan are listed below.

===  ==========================================  ========  ==========================================  =============================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  =============================
1    A leading reader 10 samples ahead. The      high      A 16-cycle flop delay line beside each      ``delays``: leads 0, 1, 31,
     buffer path cannot delay by less than its             1R1W buffer serves 0 to 31 samples, the     32, 33, 600, 1,199 and 1,200
     own latency, and delaying the trailing                buffer 32 to 1,200. Delay registers         bit-exact against the model,
     reader instead costs up to 16 cycles of               accept 0 to 1,200 and answer other          and a write of 1,201 that
     the 27-cycle budget.                                  values with SLVERR.                         returns SLVERR
2    No port marks bit 0 of a sector, so the     high      ``smp_sos``, ``dec_sos`` and                ``workload``: three
     neighbor-bit pairing and the codeword                 ``hist_first``, in the pin file.            back-to-back sectors
     start are arbitrary.                                                                              bit-exact, ``dec_sos`` on
                                                                                                       pair 0, neighbor bits from
                                                                                                       each sector's own fill
3    The last 18 bits of a read wait for         high      Free-running datapath with valid and        ``workload`` and ``limits``:
     samples that never come, and a valid gap              sector bits, continuous ``smp_valid``       every pair of the last
     of 3 cycles pushes the latency over 27.               within a read, the drain register, fresh    sector within 25 cycles, no
                                                           path metrics each sector, clock gate        gap between sectors
                                                           closing on an empty pipeline.
4    A core reset alone in mid-sector and        high      After a core reset the core waits for a     ``core_reset``: reset in
     mid-fill restarts the fill and position               new read (specification section 5.3), so    mid-sector and mid-fill,
     counters at the wrong word and reads                  fills and sectors restart together.         then a new read bit-exact;
     unwritten delay-buffer words.                                                                     four-state reset check
5    A register-domain reset after an odd        high      Both ends of every toggle are held in       ``handshake``: each domain
     number of coefficient requests gives a                reset while either domain is; a pending     reset in every cycle of a
     false edge; a core reset alone replays the            access completes with SLVERR when the       coefficient write and read,
     last request.                                         core resets.                                then all words read back
6    The north row would hold twelve macros      high      Four history macros a slot in the north     Floorplan and placement run
     (251 um of a 240 um core), and the hold               row and the fifth below it, macro supplies  with legal macros, the
     buffers at the macro inputs were not in               from M5 straps, hold-buffer area in the     floorplan check and the run
     the area estimate.                                    estimate, channel widths summed against     record with the layout
                                                           the core width in the floorplan script.     picture
7    Coefficients loaded with the channel        medium    The coefficient memory, its request         ``regs``: coefficient words
     disabled never reach the macros, because              registers and the toggle detectors run      written and read back while
     the datapath gate also stops                          on the ungated clock.                       disabled; every case loads
     ``rdc_coef``.                                                                                     its coefficients that way
8    The strip south of the coefficient          medium    Detector, adaptation and phase model        Placement run record with
     columns holds 730 um2 of the detector's               spread under both FIRs towards the          unit regions; bus plan stage
     1,500.                                                decision pins.                              slacks
===  ==========================================  ========  ==========================================  =============================

3. Cases from the second pass
=============================

The cases below were found in the second pass over the plan. Each is settled
in the specification and covered as listed.

===  ==========================================  ========  ==========================================  =============================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  =============================
9    After a core reset the waiting first word   high      The core starts no read after a core        ``core_reset``: the buffer
     of a later fill is taken as the next                  reset until ``CTRL.ENABLE`` has been low,   manager holds a later fill's
     sector's history, so every later sector               so the buffer manager restarts at fill 0.   first word during the reset;
     is detected with the wrong neighbor                   Fill ``f`` serves sector ``f`` only; a      every sector of the new read
     bits.                                                 fill that is late for its ``smp_sos``       bit-exact; ``histlate``
                                                           gives that sector neighbor bits 0 and
                                                           HIST_LATE, and the next sector still uses
                                                           its own fill.
10   Synchronous resets never reach flops        high      Every functional clock gate is held open    ``both_resets``, ``gain_adapt``:
     behind a closed clock gate, so the                    while its domain's synchronized reset is    random start with adaptation
     offsets keep random values after                      asserted, and the minimum reset length      frozen, a read bit-exact
     power-up with adaptation frozen.                      covers the gate opening and a clock edge.   with offsets 0
11   A core reset ending shortly before          high      After a core reset the first sector is      ``core_reset`` and
     ``smp_sos`` yields a sector whose first               the first ``smp_sos`` at least 602 valid    ``protocol``: an early
     590 pairs are invalid, and the decoder                pairs into a new read; earlier ones are     ``smp_sos`` is ignored with
     gets a sector without its start.                      ignored with SOS_ERROR.                     SOS_ERROR
12   Skew between the ``clk`` and ``reg_clk``    medium    At most 20 ps of skew between the clock     Constraints: extra
     ports is neither limited nor timed, so a              ports, stated for integration and added     uncertainty on every path
     crossing that signs off fails in silicon.             to the uncertainty of every path between    between the clocks, checked
                                                           the clocks.                                 by the timing runs
13   The FIR needs three samples after the       medium    ``smp_valid`` and real samples are          ``limits``: junk before and
     last sector and four before the first                 required from 602 pairs before the first    after the interval, which
     one beyond what ``smp_valid`` guaranteed.             ``smp_sos`` until 2 pairs after the last    changes no decision
                                                           sector.
===  ==========================================  ========  ==========================================  =============================

4. Review of release 1.1
========================

The plan of release 1.1 (the late-sector rule of specification, section 2.8)
was reviewed in the same way against the requirements, the plan and the
released block. The findings below are settled as listed.

===  ==========================================  ========  ==========================================  =============================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  =============================
R1   The history-late cases cannot show the      high      A case of four back-to-back sectors with    ``histlate``: case
     hold. ``histlate`` runs with adaptation               ``ADAPT_EN`` 1, ``ADAPT_STEP`` 3 and fill   ``latehold`` on the release
     off, and the workload's late sector is                2 late, every sector compared, the late     1.1 RTL and ECO netlist
     the last of its read, whose decisions                 one included. The model's figures come      (bench and gate-level runs),
     are counted but not compared, so a                    from it.                                    and the release 1.1 bench
     design that keeps adapting passes.                                                                failing on release 1.0's RTL
R2   Holding ``J`` in a late sector is not       medium    Only the offsets hold. ``J`` keeps its      Model figure of ``J``'s error
     justified. Its error term takes the                   rule, and its error across the late         across the late sector in
     neighbor bits with either sign, so it                 sector is recorded as a model figure.       case ``latehold``
     averages to zero, while masking it needs
     a per-pair bit carried from E2 to E15.
R3   Flops copied from the patched synthesis     medium    The change adds no flop, since the late     Scan shift, floorplan and
     are plain flops and spare scan flops have             decision is already registered where it     scan check, clock check and
     a tied scan enable, so the floorplan and              meets the tag. A new flop would be a scan   four-state netlist run on the
     scan check fails on the release 1.1                   flop on the nearest ``scan_en`` leaf,       release 1.1 database
     database.                                             stitched into a chain. Spare flops are
                                                           named in the floorplan check with their
                                                           reason. The own checks run on the release
                                                           1.1 database.
R4   At +5.5 ps setup and +7.0 ps hold, a        medium    The ``ID`` change is made by hand at the    Sign-off of release 1.1:
     resynthesized read-data mux loses the                 two data flops. ECO cells and nets carry    slack, parasitics and
     swaps that closed it, copied cells reuse              the prefix ``eco1_``. The ECO ends with     ``frozen``, with the
     Yosys names of the start database, and                release 1.0's last round of swaps on        before-and-after table of
     an incremental route moves neighbouring               sign-off's parasitics.                      its run record
     wires enough to reopen paths.
===  ==========================================  ========  ==========================================  =============================

5. Review of release 1.2
========================

The plan of release 1.2 (specification, sections 2.6, 2.8 and 5.2 to 5.4,
with the interface) was reviewed from the requirements and the plan alone,
before the layout run. The findings below are settled as listed. The case of
R6 that needs a reset edge inside a setup window cannot be shown by a
zero-delay simulation, so its fix rests on the reasoning given and on the
bench runs that reset each domain in every cycle of a transfer.

===  ==========================================  ========  ==========================================  =============================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  =============================
R5   ``CTRL.ENABLE`` cleared and set again       high      The core records ``CTRL.ENABLE`` low on     ``handshake`` and
     inside a sector, or ``reg_rst_n`` in                  every edge after a core reset, during a     ``protocol``: ENABLE cleared
     mid-sector followed by ENABLE 1: the low              read or not, and forgets it when a read     and set inside a sector, and
     was seen before the read ended, so no                 starts (specification, section 5.3).        a register reset in
     read ever starts again.                                                                           mid-sector
R6   ``reg_rst_n`` falls in the setup window     high      The core registers the request toggle and   ``handshake``: each reset in
     of a ``reg_clk`` edge: the request                    its fields together before comparing, so    every cycle of a coefficient
     toggle and fields clear one edge before               ``reg_reset_seen_n`` stops the comparison   write and read, then every
     ``reg_reset_seen_n`` follows, and the                 first, and a real request keeps its         word read back; ``reset-check``
     core takes a cleared toggle as a request              fields. The core holds its acknowledge      for the core reset into the
     with reset address and data.                          two edges after its own reset, so the       register side
                                                           register side sees ``CORE_READY`` fall no
                                                           later than the cleared acknowledge.
R7   A coefficient access acknowledged just      medium    The outcome is stated as the register       ``handshake``: core reset in
     before ``rst_n`` falls completes OKAY,                side sees it: SLVERR unless the             every cycle of a coefficient
     while three statements promised SLVERR.               acknowledge was sampled before              read and write
                                                           ``CORE_READY`` fell (specification 5.2,
                                                           interface 5 and 6).
R8   The last three bits of a sector always      medium    Not changed. No add-compare-select follows  Specification, section 2.6;
     carry reliability 15, since no                        the last step, and a margin network for     model and RTL bit-exact on
     add-compare-select follows the last                   three bits of 36,864 would cost about the   every drain
     step.                                                 stage that the new rule removed. The
                                                           specification states it.
R9   ``smp_sos`` on the edge at which a read     medium    It starts no sector and sets no status      ``protocol``: ``smp_sos`` on
     ends, or during the drain, has no stated              bit (specification 5.3, interface 5).       the ending edge and in the
     outcome.                                                                                          drain
R10  The area figures were those of release      medium    The specification gives release 1.2's       Run R17: synthesis, floorplan
     1.0, and the new storage (reliabilities,              cell count, the new storage and the         and scan check, placement
     gaps, survivor copy, offset fractions,                starting utilization at the frozen
     about 950 flops) was not counted.                     outline.
R11  The register table gave ``ID``              low       0x52444303 in the register table.           ``regs``
     0x52444301, section 7 another value.
R12  Three definitions contradicted the          low       Specification 1.1 and interface 3.2 and 6   ``core_reset``, ``protocol``
     start rule: a read "from ENABLE rising",              rewritten to the rules of section 5.3.
     "every port accepts transfers" after
     ``rst_n``, and a held word said to set
     HIST_ERROR when it is the next read's
     own first word.
===  ==========================================  ========  ==========================================  =============================
