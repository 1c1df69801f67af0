==================================================
Run record: stitched scan and whole sign-off runs
==================================================

1. Purpose
==========

Runs R8 to R14 carry the design from a clean checkout through ``make
signoff``: synthesis, floorplan, placement with the scan chains stitched in
global placement, clock tree, routing, GDS, the ECO stage, the whole
``signoff run`` and the project's own checks. Each fixed what the run before
it showed. All were run at ``NUM_CORES=8``, in a clone of the repository
under ``/var/cache``, R8 to R11 with an empty ``HOME``.

===  ==========================================  ====================================================
Run  Source                                      Role
===  ==========================================  ====================================================
R8   clean clone of 8979b65, tree stage from     trial of the stitch hook, the denser grid and the
     f2c3ed6                                     clock leaf move; stopped before the whole sign-off,
                                                 checks structure, crossings, slack, clocks, ir run
R9   clean clone of bf3ea58                      RTL with the datapath gate fix, scan ports timed at
                                                 the shift period in the flow; whole ``make signoff``
R10  R9's build folder up to placement,          clock leaf move with the builder's dummy loads, hold
     checkout moved to 8659110, then 43074f4     swaps; the stages from the clock tree on were redone
     and 7c031bd before the ECO                  because their input sums changed
R11  clone with the locked limits beside it,     port registers at their pins, scan_en tree, gates
     4106cf5 to placement, 4157573 to final,     beside their drivers, port-register leaves, hold
     e93520d for the ECO and sign-off            buffer ECO; whole ``make signoff``
R12  copy of R11's clone, final stage and ECO    ECO with slew buffers, setup repair, hold margin
     at 3981e4a, sign-off at da10461             10 ps and a last round on exact parasitics; first
                                                 SIGNOFF PASS
R13  clean clone of 39341e0 with the locked      build of release 1.0; whole ``make signoff``,
     limits beside it                            ``make views`` and ``--release``
R14  clean clone of ca60cc3 with the locked      rebuild of release 1.0 on R13's machine; whole
     limits beside it, ``build`` linked          ``make signoff``
===  ==========================================  ====================================================

R10 reused R9's synthesis, floorplan and placement. Their input sums (the MD5
of every committed file that a stage reads) were equal in both checkouts, so
``make`` redid only the clock tree and what follows it, as it would from a
clean checkout of the later commit.

2. Trial run R8
===============

R8 showed three faults, each fixed before R9 or R10:

* With scan_en free in the flow, the scan data ports were timed at the
  functional period. Chain ends lie anywhere in the core, and the tree stage
  began at -1,336.7 ps and ended at -207.6 ps on ``scan_out[12]``. The flow
  now gives these ports the cycles that fit the 10 ns shift period.
* Leaf buffers that carry one of the tree builder's dummy loads were not
  moved, so the clk_hist branch still had 99.87 ps of clock-pin slew at TT
  on 29 pins, and ``u_history.word_data[35]`` was 46.6 ps later than the
  port-register mean (44.5 ps allowed).
* The denser grid cured the drop: 1.24% on VDD (8.68 mV) against 3.03% in R7.

The partial sign-off of R8 passed slack (func setup +10.2 ps at SS, hold
+0.4 ps at FF), crossings and ir.

3. Run R9
=========

The flow's own figures by stage are given below (setup at SS and hold at
either corner, with the flow's extraction at the final stage).

==============  =========  =========  ========  ==========  =======
Stage           Setup WNS  Hold WNS   Overflow  Router DRC  Time
==============  =========  =========  ========  ==========  =======
clock tree      -7.4 ps    -7.0 ps    n/a       n/a         13 min
global route    -6.3 ps    +14.2 ps   0         n/a         21 min
detailed route  n/a        n/a        n/a       0           51 min
final           -16.2 ps   -15.1 ps   n/a       n/a         9 min
==============  =========  =========  ========  ==========  =======

The ECO swapped 20 cells for setup (``round 0: worst setup slack -16.2 ps``,
``final worst setup slack 15.8 ps``). The verdict was::

    SIGNOFF FAIL allerion_rdc (not signed off): 21 passed; failed: structure,
    ir, slack, clocks, electrical, sdc

The misses and what was done:

=============================  ===========================  ==============================================
Item                           Figure                       Cause and action
=============================  ===========================  ==============================================
structure, ir pending rows     nothing fails under them     scan ports stitched, drop 1.24%; rows removed
slack hold/func/FF             -7.7 ps, 120 endpoints       short flop-to-flop paths after routing; hold
                                                            swaps added to the ECO stage
slack hold/func/SS, shift/SS   -18.3 ps, 1 endpoint         ``scan_in[10]`` meets the SI pin of its first
                                                            flop with no cell between; the stitch now puts
                                                            a buffer at every scan port
clocks ``slew/*/TT``           84.0 ps, 22 pins             clk_hist leaves with a dummy load not moved;
                                                            fixed in the tree stage for R10
electrical port_buffers        18 ports                     scan ports without a buffer; stitch fixed
electrical ``slew/*``          359 ps at SS (320), 26 pins  repair buffers of the scan_en tree and two
                                                            clones, seen only after detailed routing
sdc input_delay/func           scan ports                   no port entry for the scan ports in func; added
=============================  ===========================  ==============================================

Other figures of R9: synthesized cells 81,511, placed cells 85,114, cell
area 11,531 um2, utilization 53.5%, wire length 535,552 um, power
150.2 mW, IR drop 1.24%, mutants 90% (27 of 30) and 95% in control, line
and branch coverage 99.5% and 99.0%, bench and gate-level runs all passed.
The scan shift, four-state and floorplan checks passed on the final
database. The clock check failed at the typical corner in both modes with
23 findings, the same clk_hist pins that sign-off found.

4. Run R10
==========

R10 took 10 min for the clock tree, 30 min for global routing and 41 min for
detailed routing (router violations by iteration ended at 1 and 0). The tree
stage moved seven leaf buffers, six of them with a dummy load, to their
registers. The flow's final report read +2.1 ps of setup at SS and +4.6 ps of
hold. The ECO then swapped 25 cells for setup (``round 0: worst setup slack
-3.6 ps``, ``final worst setup slack 11.7 ps``) and 753 cells for hold. The
verdict of the whole sign-off was::

    SIGNOFF FAIL allerion_rdc (not signed off): 24 passed; failed: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

``lock`` is not applicable in a clone outside the project's work area, where
the locked limits are not present; the included limits file was read. The
misses, now in ``signoff/pending``:

============================  ===========================  ==============================================
Item                          Figure                       Cause and next step
============================  ===========================  ==============================================
slack hold/func/FF,           -3.4 ps, 12 endpoints        flop-to-flop links into SI and D with no slower
hold/shift/FF                                              cell left within the setup margin; a hold
                                                           buffer ECO with incremental routing
clocks port_skew/func/SS/clk  52.2 ps (44.5), 27 of 191    the moved clk_hist leaves now clock the history
                                                           port registers late; balance that branch
electrical ``slew/*``         374.7 ps at FF (320),        repair buffers of the scan_en tree after
                              26 to 31 SE pins             detailed routing; repair with slew margin
electrical port_buffers       17 scan ports                fixed in the stitch (commit 171efb3), not yet
                                                           in a routed run
============================  ===========================  ==============================================

Against R9, the clock-pin slew at TT passed in sign-off (the clk_hist
register pins are now beside their leaf buffers), the scan-in hold into
``u_fir0.tag_line[2][12]`` passed, and func setup was +4.0 ps at SS. The
project's own checks in ``make signoff`` gave: scan shift pass (16 chains on
the final netlist), four-state pass on RTL and netlist, floorplan check pass
(outline, pins, SLVT share), clock check FAIL at the typical corner in both
modes on one pin, ``u_gate_datapath.u_icg/CLK`` at 98.5 ps, whose driver
stands 37 um away on the far side of the coefficient columns (also so in R9;
sign-off's clock slew item judges register clock pins and passed).

Main figures of R10 (``runs/signoff.csv`` was written by this run with
``--record``): synthesized cells 81,511, cell area 11,600 um2, die
44,836 um2, core 43,901 um2, wire length 541,700 um, power 150.3 mW, IR
drop 1.24%, utilization 53.7%, placed cells 86,048, clock-pin slew 28.2 ps
at TT, setup slack +4.0 ps, hold slack -3.4 ps, mutants 90% and 95% in
control, coverage 99.5% of lines and 99.0% of branches. The layout picture
``runs/layout.png`` is that of R10.

5. Run R11
==========

R11 was built in one clone of the repository whose parent folder holds the
locked limits, so that ``lock`` was judged. Synthesis to placement ran on
the inputs of 4106cf5, the clock tree to the final stage on 4157573 (no
stage input changed between them), and ``make signoff`` with the ECO at
e93520d, all at ``NUM_CORES=8``. A floorplan check started beside the tree
stage made the floorplan and placement run again (two makes rewrote the
same input sums at once, fixed in 4157573); the second placement gave the
same figures as the first (+18.7 ps).

Changes against R10, each at the stage that caused the miss:

* Placement. The port registers of each interface (samples, history,
  decisions and the register port, found by tracing from the ports) are set
  out in slots in front of their pins and held there through global
  placement, then released for legalization. Moving them only after global
  placement left their logic behind (-126.6 ps between two history
  registers at placement in a trial); holding them gave +18.7 ps with ideal
  clocks. scan_en gets a buffer tree from its west pin (1,024 leaf buffers
  of at most 12 loads, five levels above). Repair keeps a 20% slew margin.
* Clock tree. Each clock gate moves beside the buffer that drives it, with
  the root buffer below it. Each interface's port registers on one gated
  branch get leaves of their own behind one group buffer, fed from the
  branch through a tap buffer and a chain that sets the group's mean
  latency to the clock's mean register latency.
* ECO. Hold buffers with sign-off's parasitics, legalized and routed in
  place, after the threshold-voltage swaps.

The flow's own figures by stage (setup at SS, hold at either corner, with
the flow's extraction at the final stage):

==============  =========  =========  ==========  ==========  ========
Stage           Setup WNS  Hold WNS   Overflow    Router DRC  Time
==============  =========  =========  ==========  ==========  ========
placement       +18.7 ps   n/a        n/a         n/a         21 min
clock tree      -0.5 ps    +6.7 ps    n/a         n/a         12 min
global route    -9.6 ps    -18.2 ps   0           n/a         101 min
detailed route  n/a        n/a        n/a         0           58 min
final           -60.1 ps   -17.0 ps   n/a         n/a         12 min
==============  =========  =========  ==========  ==========  ========

At the tree stage the port-register groups of clk came to 443 to 473 ps of
mean latency at SS (target 447.9 ps, the clk_hist group could not be made
earlier than its gate) and the register port's group to 428 ps (target
439.2 ps). Global routing needed 14 extra iterations to clear overflow on
the horizontal layers over the coefficient column, where the history write
data now runs from the south edge to the history macros at both top
corners. The global-route wire length rose from 682,291 um (R10) to
807,174 um and the routed length from 541,700 um to 654,189 um. The
global-route stage took 101 minutes: repair_design with the slew margin
inserted 1,259 buffers in 560 nets (16 min), setup repair 17 min and hold
repair 45 min.

At the final stage the worst setup path ran from the coefficient readback
register ``u_coef.access_copy`` (clk) to ``u_regs.s_axi_rdata[28]``
(reg_clk), now at the west edge: -60.1 ps, TNS -1.71 ns. The setup ECO
swapped 195 cells to SLVT and ended at -6.6 ps in its own view. Its slew
report listed 24 pins over 320 ps at SS, among them the inputs of the
clk_adapt leaf buffers (up to 339 ps): the gate's root buffer moved with
the gate and now drives the whole branch's first wire.

The ECO's hold-buffer step found 308 endpoints under its 4 ps margin at
FF (15 under 0, worst -12.4 ps), inserted 394 buffers and rerouted their
nets with 0 router violations. The verdict of the whole sign-off was::

    SIGNOFF FAIL allerion_rdc (not signed off): 25 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``clocks`` failed only on its stale pending row: the port skew at SS is now
37.7 ps against 44.5 ps (52.2 ps in R10), 0 of 191 port registers over, and
the row was removed, as was the port-buffer row, under which nothing failed.
The remaining misses, now in ``signoff/pending``:

============================  ===========================  ==============================================
Item                          Figure                       Cause
============================  ===========================  ==============================================
slack setup/func/SS           -9.5 ps, 52 endpoints,       core reset and coefficient readback into the
                              177 ps in all                register-port registers at the west edge, and
                                                           short datapath stages; R10 had +4.0 ps
slack hold/func/FF,           -2.8 ps, 2 and 3 endpoints   the hold-buffer step judged a 4 ps margin on
hold/shift/FF                                              its estimate, which extraction moved by up to
                                                           6.8 ps; third attempt (Vt swaps in R9 and R10)
electrical ``slew/*``         up to 411 ps (320), 16 to    global-route repair buffers whose routed wires
                              21 pins                      came out longer, and the clk_adapt leaf inputs
                                                           below the gate's moved root buffer; the SE pins
                                                           of R10 are no longer among them
============================  ===========================  ==============================================

The ten failing setup paths, as sign-off printed them in
``timing/func/SS/setup.rpt`` (the worst in full is ``runs/r11-worst-setup.txt``)::

    Startpoint: u_core_reset_sync.stage_second$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.cfg_profile[999]$_SDFFE_PN0P_
    Path Group: reg_clk
    Path Type: max
                                           -0.0095   slack (VIOLATED)

    Startpoint: u_core_reset_sync.stage_second$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.cfg_profile[995]$_SDFFE_PN0P_
    Path Group: reg_clk
    Path Type: max
                                           -0.0074   slack (VIOLATED)

    Startpoint: u_coef.access_reader[1]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.coef_rdata_high[11]$_SDFFE_PN0P_
    Path Group: reg_clk
    Path Type: max
                                           -0.0068   slack (VIOLATED)

    Startpoint: u_regs.coef_request_high[18]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_coef.u_copy0_reader0.u_sram
    Path Group: clk
    Path Type: max
                                           -0.0066   slack (VIOLATED)

    Startpoint: u_core_reset_sync.stage_second$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.cfg_mean[73]$_SDFFE_PN0P_
    Path Group: reg_clk
    Path Type: max
                                           -0.0065   slack (VIOLATED)

    Startpoint: u_core_reset_sync.stage_second$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.cfg_mean[82]$_SDFFE_PN0P_
    Path Group: reg_clk
    Path Type: max
                                           -0.0063   slack (VIOLATED)

    Startpoint: u_detector.u_branch.branch_metric[136]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_detector.u_acs.survivor[62]$_DFF_P_
    Path Group: clk
    Path Type: max
                                           -0.0057   slack (VIOLATED)

    Startpoint: u_fir0.sample_line[0][45]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fir0.product_sum[0][13]$_DFF_P_
    Path Group: clk
    Path Type: max
                                           -0.0052   slack (VIOLATED)

    Startpoint: u_detector.u_branch.error0[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_detector.u_branch.residual0[15]$_DFF_P_
    Path Group: clk
    Path Type: max
                                           -0.0043   slack (VIOLATED)

    Startpoint: u_gain.gain[17]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_gain.gained[37]$_SDFF_PN1_
    Path Group: clk
    Path Type: max
                                           -0.0039   slack (VIOLATED)

The project's own checks in ``make signoff`` all passed: scan shift (16
chains on the final netlist), four-state on RTL and netlist, floorplan check,
and the clock check in both modes at every corner. The datapath gate's
clock pin, 98.5 ps at TT in R10, is 9.7 ps. The clock check's port-register
groups at SS: samples 456.6 to 460.0 ps, decisions 475.3 to 476.0 ps, the
register port 437.6 to 440.2 ps, and history 466.5 to 535.4 ps; its history
group holds 74 registers, which includes registers that sign-off's port set
does not.

Main figures of R11 (``runs/signoff.csv`` was written by this run with
``--record``): cell area 12,203 um2, placed cells 92,145, utilization 55.0%,
wire length 654,525 um, power 151.9 mW, IR drop 1.24%, clock-pin slew 27.6 ps
at TT, DRC 0 in sign-off's deck (92 of 459 windows), LVS pass, mutants 90%
and 95% in control, coverage 99.5% of lines and 99.0% of branches.

The layout picture ``runs/layout.png`` is that of R11 after the ECO. Its
colours mark the units: u_detector red, u_fir0 blue, u_fir1 light blue,
u_adapt orange, u_phase purple, u_coef teal, u_history green, u_align
yellow, u_gain brown, u_regs grey, u_sample_in pink; other cells are light
grey and macros dark grey. The port registers show as thin bands along the
south and west edges.

Next steps: keep the register port's read-data registers near the readback
logic (or give that path the clock offset it needs), keep the gate's root
buffer at its branch, and give the global-route repair the routed wire's
length.


6. Run R12
==========

R12 is R11's layout carried through a new ECO and the whole sign-off. It ran
in a clone of the repository whose parent folder holds the locked limits, so
that ``lock`` was judged. The stages to detailed routing are R11's: the clone
was copied from R11's, its final stage was run again at 3981e4a and wrote the
same netlist (equal checksum of ``6_final.v``), and the ECO's first two steps
gave the same reports as in R11 where their scripts had not changed. A
second clone made from a clean checkout at c159205 reached the same tree
stage figures (-0.5 / +6.7 ps) and the same global-route figures (-9.6 /
-18.2 ps); it was stopped during detailed routing to free the machine for
the sign-off runs, so it decides nothing here. ``make
eco`` ran at 3981e4a and ``make signoff`` (the sign-off and the own checks,
with the ECO up to date) at da10461, all at ``NUM_CORES=8``.

Changes against R11, all in the ECO on the routed database:

* The setup swaps run up to 60 rounds (20 before) and end at +5.6 ps in
  their own view with 421 cells on SLVT.
* One buffer step mends slew, setup and hold (``flow/eco_buffers.tcl``).
  The 21 slew misses were long routed wires around the central macro
  column, whose resistance sets the far-end slew (driver output 34 ps, far
  load 339 ps on the clk_adapt branch). The resizer's own repair left them
  as they were, since its estimate of a net does not see the detour. A weak
  driver now gets a strong buffer beside it, and behind a strong driver the
  far loads are split off onto a new buffer at their centre. Setup is then
  repaired to +5 ps and hold to a margin of 10 ps, above the 6.8 ps estimate
  error of R11's buffer step.
* Endpoints that only mode shift times are listed at FF with sign-off's
  parasitics (``flow/eco_shift_hold.tcl``) and padded where func setup
  allows. In R11 the reset port ``reg_rst_n`` missed hold into
  ``u_sample_in.reg_reset_seen_n`` by 0.8 ps in mode shift, a path that
  mode func does not time for hold.
* A last round renames, extracts the result again with sign-off and repeats
  both swap steps on those exact parasitics, since the buffer step's new nets
  are only estimated. In a trial on R11's database without this round, the
  buffer step's own view read +5.6 ps where sign-off found -5.0 ps on 18
  endpoints.
* The buffer step names its cells and nets apart. In that trial a buffer and
  a net of one name left five nets without parasitics in sign-off.

The ECO by step, each figure from the step's own report (setup at SS, hold
at FF, sign-off's parasitics where the step reads them):

=========================  ==============================================  =========
Step                       Result                                          Time
=========================  ==============================================  =========
final stage (again)        same netlist as R11, -60.1 / -17.0 ps           14 min
names, extraction, setup   0 instances renamed; -60.1 to +5.6 ps, 421      8 min
swaps                      cells to SLVT
hold swaps                 974 cells one step slower, worst -8.5 ps        5 min
mode shift list            18 endpoints under 10 ps at FF, worst -8.5 ps   2 min
buffer step                10 slew buffers, 16 cells and 2 buffers for     44 min
                           setup, 1,066 hold buffers, 18 shift pads;
                           2,217 nets rerouted, 0 router violations;
                           own view +5.6 / +10.0 ps, no slew miss
last round                 extraction again, setup +4.0 to +5.3 ps with    9 min
                           8 swaps, hold +7.0 ps with none
=========================  ==============================================  =========

The verdict of the whole sign-off (``make signoff`` with ``--record``) was::

    SIGNOFF PASS allerion_rdc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: scan shift (16 chains on the
final netlist), four-state on RTL and netlist, the clock check in both modes
at every corner, and the floorplan, pin and SLVT check. The pending list was
empty for this run. Sign-off's figures against R11:

============================  ======================  ======================
Figure                        R11                     R12
============================  ======================  ======================
setup, func, SS               -9.5 ps, 52 endpoints   +5.5 ps
hold, worst of modes/corners  -2.8 ps                 +7.0 ps (func and
                                                      shift, FF)
slew, worst pin               411 ps, 16 to 21 pins   318.6 ps, 0 pins over
port skew, clk, SS            37.7 ps (44.5)          37.3 ps
clock-pin slew, TT            27.6 ps                 27.7 ps
IR drop, VDD                  1.24%                   1.24%
power, TT, workload           151.9 mW                151.9 mW
placed cells                  92,145                  92,847
cell area                     12,203 um2              12,257 um2
utilization                   55.0%                   55.2%
routed wire length            654,525 um              654,138 um
DRC (92 of 459 windows), LVS  pass                    pass
mutants, all / control        90% / 95%               90% / 95%
coverage, lines / branches    99.5% / 99.0%           99.5% / 99.0%
============================  ======================  ======================

The worst setup paths now lie in the detector's branch unit and the gain
stage, with the register port's read data (``u_coef.access_copy`` to
``u_regs.s_axi_rdata``) at +8.7 ps. The ten worst paths as sign-off printed
them, and the worst in full, are those of R13 in
``runs/r13-worst-setup.txt`` (``scripts/worst_paths.py``), which R12's
report matched line for line. The worst slew pin, ``_092299_/B`` at
318.6 ps, was not among R11's misses and leaves 1.4 ps.

``make views VIEW_RUN=R12`` then wrote the hand-off views from this database
(26 min at four threads), and ``make abstract-check`` passed its 16 items on
the abstract. Each mode's SDC, read back with the hand-off netlist and
parasitics alone, gave at TT setup 177.0 ps and hold 16.6 ps (func), and
1,677.7 ps and 22.9 ps (shift).

``signoff run signoff/allerion_rdc.toml --release``, run in the same clone
at da10461 beside the sign-off, ended in::

    SIGNOFF PASS allerion_rdc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its ``record`` check compared all 19 recorded figures with
``runs/signoff.csv`` as the sign-off run had written it. That clone is not
a clean checkout of a release commit, so this is not yet release 1.0.

The layout picture ``runs/layout.png`` is that of R12 after the ECO, with
the colours of section 5.


7. Run R13, the build of release 1.0
====================================

R13 is the first build of the signed-off design from a clean checkout. A
fresh clone of 39341e0 was made beside the locked limits, so that ``lock``
was judged, and one command built and judged it, from synthesis to the
whole sign-off and the own checks, in 5 h 7 min::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

39341e0 differs from the commits that built R12 only in the ECO buffer
step's procedures (one ``pad_endpoint`` and one ``pin_centre`` in place of
copied blocks), in documents and run records, and in the worst-path script
``scripts/worst_paths.py``, which no stage reads.

R13 repeated R12 exactly. Every stage database up to detailed routing has
the checksum that R11 printed, except the global-route database, whose bytes
differ while its figures are equal. The final stage wrote the same netlist
(equal MD5 of ``6_final.v``), and each ECO step wrote the same report as in
R12 apart from run times. After the ECO the DEF, sign-off's exported netlist
and its parasitics at SS are equal to R12's, the SPEF but for its date line.
The flow's own figures by stage, with R13's times, are given below (setup at
SS, hold at either corner, the flow's extraction at the final stage and
sign-off's parasitics in the ECO).

==============  =========  =========  ==========  ==========  ========
Stage           Setup WNS  Hold WNS   Overflow    Router DRC  Time
==============  =========  =========  ==========  ==========  ========
synthesis       n/a        n/a        n/a         n/a         6 min
floorplan       n/a        n/a        n/a         n/a         2 min
placement       +18.7 ps   n/a        n/a         n/a         22 min
clock tree      -0.5 ps    +6.7 ps    n/a         n/a         13 min
global route    -9.6 ps    -18.2 ps   0           n/a         109 min
detailed route  n/a        n/a        n/a         0           53 min
final           -60.1 ps   -17.0 ps   n/a         n/a         13 min
ECO             +5.5 ps    +7.0 ps    n/a         0           48 min
sign-off        +5.5 ps    +7.0 ps    n/a         n/a         41 min
==============  =========  =========  ==========  ==========  ========

The ECO made the same changes as R12's: 421 SLVT swaps, 974 hold swaps,
10 slew buffers, 1,066 hold buffers and 18 shift pads, with 0 router
violations. The verdict of the whole sign-off was::

    SIGNOFF PASS allerion_rdc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check of ``make signoff`` passed (scan shift, four-state on RTL
and netlist, the clock check in both modes at every corner, and the
floorplan, pin and SLVT check), and the pending list was empty. Sign-off's
figures are R12's in every digit (section 6): setup +5.5 ps at SS, hold
+7.0 ps at FF, worst slew 318.6 ps, port skew 37.3 ps, IR drop 1.24%,
151.9 mW, DRC and LVS pass, mutants 90% and 95%, coverage 99.5% and 99.0%.
``--record`` wrote ``runs/signoff.csv`` with the same 17 figures as R12's.
The layout picture written from R13's database is byte-identical to
``runs/layout.png``, and the ten worst setup paths are in
``runs/r13-worst-setup.txt``.

``make views VIEW_RUN=R13`` ran once the ECO had ended, beside the sign-off
run, at four threads (30 min). Its LEF, Liberty at the three corners, SDCs
and netlist are byte-identical to R12's, and the GDS differs only in the
date fields of its library and cell records. ``make abstract-check``
passed its 16 items on the abstract. ``make bus-report`` on R13 printed the
report of the bus plan line for line, and ``scripts/pin_table.py`` wrote the
pin table with equal rows.

``signoff run signoff/allerion_rdc.toml --release`` was started at 09:03
UTC, after the sign-off run and the views had ended, in the same clone at
39341e0 with ``-j 14``, and ended after 34 min in::

    SIGNOFF PASS allerion_rdc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its ``record`` check found all 19 recorded figures equal to
``runs/signoff.csv`` as R13's sign-off run had written it. An earlier
release run, started at 08:39 beside the sign-off run, was stopped after 24
minutes so that the release run would follow the sign-off, and it decides
nothing. This completes release 1.0 at 39341e0.

8. Run R14, release 1.0 rebuilt at ca60cc3
==========================================

R14 ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
from a clean clone of ca60cc3 on R13's machine, beside the locked limits,
with ``build`` linked to an empty folder under ``/var/cache``. It took 5 h
7 min (12:50 to 17:57 UTC) while the release 1.1 work ran beside it, and
ended as R13 did:

.. code-block:: text

   SIGNOFF PASS allerion_rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: scan-shift passed
   signoff: four-state passed
   signoff: four-state-netlist passed
   signoff: clock-check passed
   signoff: place-check passed

R14's files were compared with R13's by SHA-256 (``sha256sum``). Every stage
database was equal except the global-route database, whose bytes differ
while its figures and the routed database after it are equal, as between R11
and R13. The final database ``6_final.odb`` after the ECO is byte-equal to
R13's, and so are ``6_final.v``, ``6_final.def``, the scan chain list,
sign-off's netlist and its parasitics apart from the date line. Every ECO
report is equal apart from run times and folder names. All figures of
sign-off's report are equal, and its 263 check items differ only in folder
names. ``--record`` wrote ``runs/signoff.csv`` byte-equal to the committed
file. The commits between 39341e0 and ca60cc3 change comments and blank
lines in the flow scripts (equal with those removed), documents and own
checks, so R14 shows that ``make signoff`` still builds release 1.0 exactly
on this machine.

9. Not checked
==============

The macro timing rests on typical-only views and is an estimate. Sign-off's
DRC deck ran on 92 of the die's 459 windows. No functional simulation was
run on the R13 netlist beyond sign-off's gate-level runs and the project's
scan shift and four-state checks. R13 was run at eight threads only. Its
equality with R12 rests on the equal DEF, netlists, parasitics, views and
reports named in section 7; the final ``.odb`` files were not compared. The
commits after 39341e0 were not carried through the flow (README, section 5).
