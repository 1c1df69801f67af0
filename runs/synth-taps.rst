==========================================
Run record: first synthesis and TAPS
==========================================

1. Purpose
==========

The cells were counted at the first synthesis of the full RTL with
``TAPS = 8``, and ``TAPS`` was then set within 6 to 8 to bring the count
nearest to the planned 50,000 cells (specification section 6).

2. Runs
=======

Both runs used the project's ORFS synthesis settings (``flow/config.mk``:
ASAP7 SS libraries, LVT, RVT and SLVT, empty adder map, ``-noabc``) on the same
RTL, changing only the top parameter. The counts below are Yosys's own
``synth_stat.txt`` lines; the cell area is the chip area less the 18 macros
(11,786 um2).

=========  ========  ==========  =====  ==========  =============
TAPS       Cells     Cell area   Flops  SLVT cells  Macros
=========  ========  ==========  =====  ==========  =============
8          98,241    11,670 um2  9,180  16,553      16 + 2
6          87,913    10,442 um2  8,646  12,895      16 + 2
=========  ========  ==========  =====  ==========  =============

The tool lines were::

    TAPS 8:     98241 2.35E+04 cells
    TAPS 6:     87913 2.22E+04 cells

3. Decision
===========

``TAPS`` is set to 6, the value nearest to 50,000 cells. The count is still
76% above the plan, so the planned size is corrected to about 88,000 cells
at synthesis. The design was neither padded nor cut to reach a count. The
main contributors at ``TAPS = 8``, from a plain Yosys mapping of each unit,
were the detector (24,200 cells), each FIR (14,200), the register file (8,300,
of which 1,760 flops hold the zone, noise-prediction and profile tables) and
the history unit (5,000).

The reference model and every test vector were regenerated at ``TAPS = 6``
(``python3 model/gen_cases.py``). The bit error rate of the workload case
moved from 5.5e-3 to 6.0e-3.

4. Not checked
==============

Timing was not part of this decision. The area figures rest on the typical
macro views for the macros and are estimates there.
