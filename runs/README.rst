=====================
Allerion-RDC Runs
=====================

1. Table of runs
================

Every run that decided something is listed below, failed ones too. Timing is
func setup at the SS corner and hold at the FF corner, from the flow's own
reports after the stage named. Placement figures use estimated wires and ideal
clocks, before any timing repair.

====  ==============  ========  ===========  ==========  =========  ==========  ========  ======  ==========================
Run   Stage reached   TAPS      Setup WNS    Setup TNS   Hold WNS   Overflow    DRC       Util.   Record
====  ==============  ========  ===========  ==========  =========  ==========  ========  ======  ==========================
R1    synthesis       8         not timed    not timed   not timed  n/a         n/a       n/a     ``synth-taps.rst``
R2    synthesis       6         not timed    not timed   not timed  n/a         n/a       n/a     ``synth-taps.rst``
R3    detailed place  8         -484.6 ps    -763.0 ns   not read   not read    n/a       n/a     ``place.rst``
R4    detailed place  6         -103.4 ps    -10.7 ns    not read   not read    n/a       n/a     ``place.rst``
R5    detailed place  6         +13.4 ps     0           -23.5 ps   not read    n/a       51.6%   ``place.rst``
R6    GDS, sign-off   6         -3.8 ps      -3.8 ps     +0.07 ps   0           0         52.8%   ``route.rst``
R7    ECO, sign-off   6         +8.8 ps      0           +0.07 ps   0           0         52.8%   ``route.rst``
R8    partial checks  6         +10.2 ps     0           +0.4 ps    0           0         53%     ``release.rst``
R9    make signoff    6         +17.2 ps     0           -18.3 ps   0           0         53.5%   ``release.rst``
R10   make signoff    6         +4.0 ps      0           -3.4 ps    0           0         53.7%   ``release.rst``
R11   make signoff    6         -9.5 ps      -177 ps     -2.8 ps    0           0         55%     ``release.rst``
R12   make signoff    6         +5.5 ps      0           +7.0 ps    0           0         55.2%   ``release.rst``
R13   make signoff    6         +5.5 ps      0           +7.0 ps    0           0         55.2%   ``release.rst``
R14   make signoff    6         +5.5 ps      0           +7.0 ps    0           0         55.2%   ``release.rst``
R15   ECO, sign-off   6         +5.1 ps      0           +6.6 ps    0           0         55.5%   ``eco1.rst``
R16   both releases   6         +5.1 ps      0           +6.6 ps    0           0         55.5%   ``eco1.rst``
R17   make signoff    6         +5.9 ps      0           +1.8 ps    0           0         59.2%   ``release12.rst``
R18   make signoff    6         -18.7 ps     -133 ps     +2.6 ps    0           0         59.1%   ``release12.rst``
R19   ECO, sign-off   6         +5.1 ps      0           -11.3 ps   0           0         59.1%   ``release12.rst``
R20a  ECO, sign-off   6         +2.5 ps      0           +2.3 ps    0           0         59.1%   ``release12.rst``
R20   make signoff    6         +2.8 ps      0           +2.3 ps    0           0         59.1%   ``release12.rst``
====  ==============  ========  ===========  ==========  =========  ==========  ========  ======  ==========================

Cell areas are given in the records. R5 is the placement of the RTL at commit
37e4a25 and later (no RTL change since), built by ``make place``. R6 is that
placement carried to GDS and judged by the whole ``signoff run``; its timing
columns are sign-off's (SS setup, FF hold in mode ``func``), as are R7's. The
DRC column is the router's count for R6 to R16; sign-off's own DRC deck
passed on R6, R7, R9, R10, R11, R12, R13, R14, R15, R16, R17, R18, R19, R20a and R20. R8 to R13 are
sign-off's figures (SS setup, worst hold of all modes and corners) after the ECO; R11's
utilization is the flow's final report, R12's and R13's sign-off's. R12 is
R11's layout with a new ECO, and the first run that ended in SIGNOFF PASS.
R13 is the build of release 1.0 from a clean checkout of 39341e0, and it
repeated R12 exactly. R14 rebuilt release 1.0 from a clean checkout of ca60cc3 on
R13's machine. R15 is release 1.1, the ECO on R13's final database, with
sign-off's figures after the ECO's last round. R16 built release 1.0 and
release 1.1 from one clean checkout of 6f9dff4; its row gives release 1.1's
figures, and its release 1.0 figures equal R13's, the mutants figure
aside (run record ``eco1.rst``, section 6). R17 is release 1.2's first
layout, a new run of its own RTL at the frozen outline and pin order, with
sign-off's figures. Its sign-off failed on the clock port skew (98.0 ps) and
on one slew pin (389.7 ps) (run record ``release12.rst``). R18 is the same
RTL with a clock-tree step that keeps tree cells on the side of the
coefficient column they serve. Its sign-off failed on setup (-18.7 ps), port
skew (54.5 ps) and two slew pins (322.2 ps). R19 is R18's routed database
with a new ECO (port groups balanced on sign-off's extraction, useful skew),
with sign-off's figures. Its sign-off failed on hold (-11.3 ps at FF), port
skew (51.0 ps, 2 of 191 registers) and two slew pins (321.8 ps).
R20a is R18's routed database with the ECO that sets the port registers
towards the clock's mean register arrival (commit 155061f). Its sign-off
passed every limit and failed only on the three pending rows that R19 had
left, which no longer matched a miss. R20 is release 1.2's signed-off
layout, built from an empty build folder in a clean clone with the ECO and
sign-off at commit 9a5b72b. It ended in SIGNOFF PASS with 28 checks passed.
