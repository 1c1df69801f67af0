================================================
Run record: release 1.1 ECO (runs R15 and R16)
================================================

1. Purpose
==========

Release 1.1 holds the offsets through a late sector and reads ``ID``
0x52444302 (specification, section 9). It is made as an ECO on release 1.0's
final database, so that the ports, pins, pin order, outline and every
placed release 1.0 cell stay as signed off. This record gives the change,
the trials that shaped the ECO stage, run R15 that built release 1.1, run
R16 that built release 1.0 and release 1.1 again from one clean checkout,
and the figures against R13.

2. The change
=============

The RTL change is two lines. ``rdc_history`` exports the per-pair flag
``stage_emit[1]``, which is low for every pair of a late sector, and the top
clears the adaptation bit of the tag entering the FIRs with it. Both meet at
E3, where the flag is already a register, so no register is added and both
latencies stay as they were. ``ID_VALUE`` becomes 0x52444302. The model,
the case ``latehold`` and the bench change are in the same patch
(``eco/release_1_1.patch``), which ``make`` applies to ``build/eco1/src``.

The patched copy was synthesized with release 1.0's settings and compared
with release 1.0's final database by ``eco/cone_copy.py``:

.. code-block:: text

   cone_copy: 1 registers, 2 cells copied, 63703 start gates indexed

The change alters the next state of one register of the synthesized
netlist, ``u_fir0.tag_line[0][18]`` (the second FIR's tag line has no load
and is removed by synthesis), which the stage is given by name. Sign-off's
equivalence check of R15 found every other register equal. Its cone is an ``OR3`` of the tag register, the history flag and the
core reset, and an ``INV``. The reset term is release 1.0's own net, found by
its function, and the cone takes the nearest buffered copy of it.

The ``ID`` change is made by hand at the data pins of ``s_axi_rdata[0]`` and
``s_axi_rdata[1]``: a decode of address 0x000C from the address register's
outputs, ANDed with the internal ``s_axi_arready`` (state READ_READY), is
removed from bit 0 and added to bit 1. The read mux and the swaps that closed
it are untouched. The old driver of the tag register's data pin, a NOR2, lost
its only load and stays in place with its inputs tied low.

3. Trials of the ECO stage
==========================

The ECO stage was tried twice on a copy of R13's final database at four
threads before run R15.

The first trial, run with 25 and then with 33 cells a cluster, placed each
spare cluster at the bin of 10 um that covered the most uncovered logic
cells within 30 um (28 clusters), packed its cells at one point and tied 20
input pins to each tie cell. Detailed routing stopped both times on the same
pin, the first time in its second iteration with 231 violations left:

.. code-block:: text

   [ERROR DRT-1231] Pin u_align0.u_buffer.read_data\[58\]$_DFFE_PP_/SI does not have access point

The flop lies 1.8 um from a spare cluster in the densest logic of
``u_align0``, and its scan-input net, which the ECO had not touched, was
ripped up around the cluster's new wires. In the second run a retry that
removed that net's wires and routed again in the same session reached 4,966
violations within its first iteration and was stopped. The retry was taken out of the stage again.

The second trial chose clusters within 25 um and moved each to the bin of
its neighbourhood with the most free row area (43 clusters of 23 cells),
started the cells of a cluster on a grid around its centre and tied 8 pins
to each tie cell. Detailed routing then ended clean in its fifth iteration
(27 minutes at four threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 867.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 321.
   [INFO DRT-0199]   Number of violations = 324.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 0.
   router violations after detailed routing: 0
   [INFO ANT-0001] Found 0 pin violations.

It also showed that ``global_connect`` skips dont_touch cells
(``ODB-0383``), which left the supply pins of the 1,292 spare, tie and
released cells open. The stage now marks them dont_touch after
``global_connect``.

A third ECO run, the first R15 attempt at eight threads, was killed by the
kernel's out-of-memory handler during detailed routing (16.6 GB resident),
while a sign-off trial of the second trial's database and the final-stage
report of run R14 ran beside it. R15 was started again with nothing else
beside it but R14.

The second trial's database, after release 1.0's last round (18 cells
swapped to SLVT for setup, none for hold), passed sign-off's frozen, equiv,
structure, crossings, placement, grid, macros, parasitics, slack and
electrical checks, with setup +5.1 ps and hold +6.6 ps. The ECO's sign-off
targets were set from its counts (section 5).

4. Tests of the change
======================

The model states the rule first (model documentation of the patched copy,
section 8) and the new case ``latehold`` runs four back-to-back sectors with
``ADAPT_EN`` 1 at ``ADAPT_STEP`` 3 and fill 2 late. Its 73,728 decisions are
compared bit-exact and 1,838 offset updates are checked at 15 cycles inside
the ``histlate`` run, since the bench already has the twelve runs that
sign-off allows. The model's figures from that case, printed by ``python3
model/gen_cases.py latehold`` in the patched copy, are given below (drift:
offset change from pair 12 of sector 2 to pair 12 of sector 3, summed over
the 36 offsets and largest; distance: the same sum against the read with
fill 2 on time; ``J``: difference from the on-time ``J`` over sector 2).

=====  =============  =====  =====  ========  ========  ========  ===  ===
Step   Sector 2       Drift  Drift  Distance  Errors    Errors    J    J
                      sum    max              sector 2  sector 3  max  end
=====  =============  =====  =====  ========  ========  ========  ===  ===
3      fill on time   3,561  480    0         18,446    18,671    0    0
3      late, no hold  4,774  488    4,989     18,322    18,141    34   2
3      late, hold     0      0      3,561     16,828    18,390    30   2
1      fill on time   924    60     0         74        221       0    0
1      late, no hold  1,396  108    1,216     1,464     173       32   2
1      late, hold     0      0      924       1,020     209       36   2
=====  =============  =====  =====  ========  ========  ========  ===  ===

At step 3 the loop does not converge and about half of the bits are wrong in
every form, so the bit errors show nothing of the hold. At step 1 the hold
lowers the errors of the late sector from 1,464 to 1,020, while the sector
after it has 209 errors with the hold against 173 without it, so this read
shows no gain in the following sector. ``J`` stays within 36 of its on-time
value.

The release 1.1 bench was run on release 1.0's RTL once, and the ``histlate``
run failed on the new case as it must:

.. code-block:: text

   ERROR cycle 238387: latehold decision 36879 (sector 2 pair 15): expected sos 0 bits 2 rel ff, got sos 0 bits 3 rel ff
   NOTE latehold: 73728 decisions, 24477 mismatches, latency 25 to 25 cycles
   NOTE latehold: 1838 of 55296 offset updates checked at the decision port, 1293 at 15 cycles, largest latency 16
   BENCH FAIL

The runs ``regs``, ``core_reset``, ``both_resets`` and ``test_mode`` failed
there too, on the ``ID`` read alone. The 24,477 mismatches equal the model's
count for release 1.0's rule. On the patched copy, ``signoff run
signoff/allerion_rdc_eco1.toml --only lock,design,bench,coverage,mutants``
passed: bench 16 of 16, coverage 99.6% of lines and 99.3% of branches,
mutants 28 of 30 and 19 of 20 (27 of 30 by the main testbench alone).

5. Run R15
==========

R15 ran in R13's clean checkout of release 1.0 (``/var/cache``, locked
limits beside it), fast-forwarded to 6487c25, at eight threads. Release
1.0's stages were taken as R13 built them (``make eco1 -o`` on release 1.0's
last ECO stamp), so the ECO started from the database that release 1.0
signed off. The patched synthesis gave 80,889 cells (release 1.0: 81,511).
The ECO stage then printed:

.. code-block:: text

   cone_copy: 1 registers, 2 cells copied, 63703 start gates indexed
   register u_fir0.tag_line[0][18]: D moved from _015792_ to eco1_cone_0_Y
   register u_regs.s_axi_rdata\[0\]$_SDFFE_PN0P_: D now AND2x2_ASAP7_75t_R of _051833_ and the ID term
   register u_regs.s_axi_rdata\[1\]$_SDFFE_PN0P_: D now OR2x2_ASAP7_75t_R of _051741_ and the ID term
   released cells: 1 (_148516_)
   spare cells: 43 clusters of 23 cells for 92713 logic cells (1.07%)
   nets rerouted: 334
   [INFO DRT-0199]   Number of violations = 867.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 321.
   [INFO DRT-0199]   Number of violations = 324.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:58:28, elapsed time = 00:17:24, memory = 15777.91 (MB), peak = 17019.27 (MB)
   router violations after detailed routing: 0
   [INFO ANT-0001] Found 0 pin violations.
   cells added: 1301 (10 for the change, 1291 spare and tie cells)

Release 1.0's last round followed on sign-off's extraction of the routed
result. The setup swaps found the incremental route had reopened paths, as
finding R4 expected, and closed them; the hold swaps found nothing under the
3 ps target:

.. code-block:: text

   round 0: worst setup slack -9.5 ps
   round 3: worst setup slack 5.1 ps
   final worst setup slack 5.1 ps, 18 cells swapped
   round 0: 0 hold endpoints under 3.0 ps, worst 0.0 ps
   final worst hold slack 6.6 ps, worst setup slack 5.1 ps, 0 cells swapped

``make signoff-eco1`` then ended in SIGNOFF PASS, and every own check passed
on the release 1.1 database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 694 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS allerion_rdc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco1: scan-shift passed
   signoff-eco1: four-state-netlist passed
   signoff-eco1: clock-check-eco1 passed
   signoff-eco1: place-check-eco1 passed

The floorplan check named the 86 spare flops as unstitched (``eco/unstitched_flops.txt``)
and counted SLVT at 7.2% (6,770 of 93,702 cells). With an empty list of
unstitched flops, ``make place-check-eco1-selftest`` saw the check fail on
the spare flops. ``make views-eco1 VIEW_RUN=R15`` wrote the views and ``make
abstract-check`` passed its 16 items on them. ``signoff run
signoff/allerion_rdc_eco1.toml --release`` ended in SIGNOFF PASS with 30
checks passed and its record check finding all 19 figures equal to R15's
rows of ``runs/signoff.csv``.

A first ``make views-eco1`` beside the sign-off run found release 1.0's
synthesis rule naming the ECO's synthesis netlist, since that make run points
its flow folder at the ECO's. It rebuilt the patched synthesis and the cones
(equal to the first ones apart from the source-path attributes) and had
started the ECO stage again when it was stopped, before it wrote a database.
The rebuilt files were given back their earlier dates, the make rules were
mended (0ee74e1) and the views were written by a second run.

6. Run R16, one clean checkout
==============================

R16 ran the whole sequence from one clean clone of 6f9dff4 under
``/var/cache``, beside the locked limits, with ``build`` linked to an empty
folder under ``/var/cache``, at eight threads, with nothing from an earlier
build:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
   make eco1 NUM_CORES=8 SIGNOFF_JOBS=10
   make signoff-eco1 NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
   make views-eco1 VIEW_RUN=R16 NUM_CORES=4
   make abstract-check FLOW_DIR=$PWD/build/eco1/flow
   make place-check-eco1-selftest
   signoff run signoff/allerion_rdc_eco1.toml -j 8 --release --out build/signoff/release-eco1

The patched copy's synthesis (``make`` on its netlist, one thread) ran
beside release 1.0's stages. ``make eco1`` started once release 1.0's last
ECO stamp was written, while release 1.0's sign-off run still read that
database, so it was given the stamp as built (``-o``), as were
``signoff-eco1`` and ``views-eco1``, which ran side by side once the ECO
stage had ended; the release run started when release 1.0's sign-off had
ended. The times were (UTC, 25 December):

===============================================  ===============  ========
Step                                             From             To
===============================================  ===============  ========
``make signoff`` (release 1.0)                   19:01            23:22
  release 1.0's stages to the last ECO stamp     19:01            22:45
``make eco1`` (patched synthesis beside)         22:46            23:20
``make signoff-eco1``                            23:20            00:00
``make views-eco1``, abstract-check, self-test   23:20            23:45
``signoff run ... --release``                    23:23            00:03
===============================================  ===============  ========

Release 1.0 ended as R13 and R14 did:

.. code-block:: text

   SIGNOFF PASS allerion_rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: scan-shift passed
   signoff: four-state passed
   signoff: four-state-netlist passed
   signoff: clock-check passed
   signoff: place-check passed

Release 1.1 ended as R15 did:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 461 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS allerion_rdc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco1: scan-shift passed
   signoff-eco1: four-state-netlist passed
   signoff-eco1: clock-check-eco1 passed
   signoff-eco1: place-check-eco1 passed
   PASS  abstract                 macro allerion_rdc, 266.976 x 167.94 um, 277 pins
   place-check-eco1-selftest: the unnamed spare flops were rejected
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS allerion_rdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last two lines are the release run's. R16 took 5 h 1 min in all.

The ECO stage printed the same lines as in R15, apart from run times and
folder names (``6_final.eco1_change`` and ``6_final.eco1_last`` compared
with those removed): 2 cells copied, the ``ID`` change at the same two
flops, 1 cell released, 43 spare clusters of 23 cells, 334 nets rerouted,
router violations 867, 321, 324, 54 and 0, 1,301 cells added, and in the
last round setup from -9.5 to +5.1 ps with 18 cells swapped and hold +6.6 ps
with none.

R16's files were compared with R13's (release 1.0) and R15's (release 1.1)
by SHA-256 (``sha256sum``):

* Release 1.0: the synthesized, floorplan, placed and clock tree databases,
  the scan chain list, the final DEF and the final netlist are byte-equal to
  R13's. The global-route, routed and final ``.odb`` files are not: the
  final one differs in 568 of its 173,343,837 bytes. Detailed routing
  printed the same violation counts in every iteration as R14's, the final
  DEF is byte-equal, and a dump of every net's route guides, every property and
  every pin access point of the two final databases (OpenROAD's Python)
  found no difference. The GDS equals R13's shape for shape (KLayout's
  layout comparison); its bytes differ in the dates it carries. R14's final
  ``.odb`` had been byte-equal to R13's.
* Release 1.1: the patched synthesis netlist is equal to R15's apart from
  its source-path attributes, the cone script apart from its header line,
  and the final DEF and ``6_final.sdc`` are byte-equal. The final ``.odb``
  differs in 538 bytes, as release 1.0's does.
* Release 1.1's views: the abstract, the netlist, the three Liberty models
  and both SDC files are byte-equal to R15's, so their SHA-256 sums are
  those in the README. The GDS equals R15's shape for shape and differs in
  its dates. The three SPEF files differ from R15's only in their
  ``*DATE`` line.
* Sign-off's netlists and parasitics (without the date line) of both
  releases are byte-equal to R13's and R15's. In release 1.1's sign-off
  and release runs, every figure is equal to R15's and the check items
  differ only in folder names. In release 1.0's sign-off run the same holds
  but for one item and its figure: the mutants check reads 28 of 30
  (93.3%) against R13's 27 of 30, since R16's checkout has the internal
  testbench (added after R13), which catches mutant 12. Both ``--record``
  runs left ``runs/signoff.csv`` byte-equal to the committed file.
* ``scripts/layout_picture.py`` at a width of 640 on R16's release 1.1
  database wrote a PNG byte-equal to ``runs/layout.png`` (from R15), so
  that picture is also R16's layout.

7. Further DRC draws on release 1.1
===================================

Sign-off's ``drc`` check runs the deck on a draw of 92 of the die's 459
windows of 10 um. To see more of release 1.1's layout, the check was run
alone twelve more times on R15's database, with ``--seed`` 1 to 9 and 11 to
13 (``signoff run signoff/allerion_rdc_eco1.toml --only drc --seed N -j 4``),
beside R16. Every draw passed its three items with 0 violations of the
judged rules. The markers of the rules that stock blocks break too (not
judged) were 63,439 to 67,462 a draw, in 16 to 18 such rules.

``scripts/drc_windows.py`` read the position of each clipped window file
that these runs and R15's own sign-off run left. The draws repeat windows,
and the number of distinct windows grew more and more slowly:

=============================  =========================
Draws                          Distinct windows checked
=============================  =========================
R15's sign-off (no seed)       92
and seeds 1 to 3               222
and seeds 4 to 9               280
and seeds 11 to 13             295
=============================  =========================

So 295 of the 459 windows have been checked, and 164 were in no draw. Of
those 164, 103 lie more than 30% over an SRAM macro (the overlap of each
10 um window with the macro boxes of R16's release 1.1 database, worked out
once by a script that is not in the repository), which has no layout in
the kit and which the deck sees only as its LEF pins; 61 lie mostly over
standard cells. The deck was not run on the whole die, and release 1.0's
layout was not drawn again.

8. Figures against release 1.0
==============================

The table compares sign-off's figures of R15 with R13's.

==============================  ==================  ==================
Figure                          R13 (release 1.0)   R15 (release 1.1)
==============================  ==================  ==================
Setup, func, SS                 +5.5 ps             +5.1 ps
Hold, worst mode and corner     +7.0 ps             +6.6 ps
Worst slew, SS                  318.6 ps            319.3 ps
Port skew, func, SS, clk        37.3 ps             37.5 ps
Static IR drop, VDD             1.24%               1.24%
Power                           151.90 mW           151.91 mW
Placed cells                    92,847              94,148
Cell area                       12,257 um2          12,392 um2
Utilization                     55.2%               55.5%
Wire length                     654,138 um          657,690 um
Vias                            930,817             937,378
Cells added                     n/a                 1,301
Cells removed                   n/a                 0
Cells resized                   n/a                 17
Cells moved                     n/a                 0
Nets rerouted                   n/a                 535
==============================  ==================  ==================

The 17 resized cells are the setup swaps of the last round, which swapped 18
cells, one of them a new cell. The 535 rerouted nets are the stage's 334 and
the nets whose wires the router moved beside them. The three worst setup
paths at SS and the worst hold paths at FF are given in full, from each
release's views, in ``runs/r13-paths.txt`` and ``runs/r15-paths.txt``
(``make path-report``). The layout picture ``runs/layout-eco1.png`` shows
the spare and tie cells as black squares and the changed cells as red ones,
and ``runs/layout.png`` is now R15's layout without the marks (both written
by ``scripts/layout_picture.py`` at a width of 640).

9. Not checked
==============

The ECO stage was not run at another thread count than eight (R15, R16)
and four (the trials), which gave equal violation counts in every routing
iteration. R16 ran on the machine of R13 to R15 only. The cause of the few
hundred bytes by which R16's ``.odb`` files differ from R13's and R15's
was not found. No metal-only change was tried with the spare cells.
