.. ----------------------------------------------------------------------------
.. index.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

================
Run table
================

Each row is one run of the flow from committed files. The stage is the last
one reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
10% on the SRAM macros and 30 ps of setup uncertainty, and rests on the
SRAMs' typical-only timing views, so it is an estimate. Hold is the worst
hold slack, against ideal clocks before the clock tree and at FF after it.
DRC is the count of the sign-off deck and the router together. Area is the
standard-cell and macro area over the core. From r06 on, the figures come
from the sign-off report with extracted parasitics, and ``runs/signoff.csv``
holds the main figures of the last run with ``--record``, as the command
wrote them. The figures of r08 are the repair stage's own, taken before its
detailed routing, with extracted parasitics for the routed nets and
placement estimates for the nets that it changed. Those of r10 are the
global route stage's estimates, and its DRC count is the detailed router's
after its third iteration, where the run was lost. Those of r13 come from
the sign-off timing reports, read before the run had ended. The slacks of r12 and r14
are the ECO patch step's worst slacks through the new cells only, with
placement parasitics on the r11 final database, and the DRC count of r14 is
the detailed router's after its fifth pass, where the run was stopped.
Those of r15 are the global route stage's estimates of its run r15b,
which stopped there. Run r17 took the r13 databases through the timing ECO
stage, so it has no global route of its own, and its DRC count is the
sign-off command's 5 router and 2 deck markers. Run r18 routed the r13
global route database again with other layer shares and no repair. The
figures of r19 are the global route stage's estimates. Run r21 ran to
the repair stage at commit c39c104, the timing ECO and final stages at
4e4257c and the sign-off command at d049afc, whose flow files are those
of 4e4257c; its figures are the command's. Run r22a is the scrub
revision's ECO stage on the r21 final database, with the figures of its
sign-off command, whose DRC count is 8 routing and 2 deck markers. Run
r24 is the scrub revision's ECO stage on the r21 final database again,
with the figures of its timing ECO stage after its routing check (0
checker markers between two nets); its sign-off command was cut off.
Run r25 is commit a55afb0 with cell padding that was not committed; its
DRC count is the detailed router's after its first pass, where the run
was stopped.
Run r26 is ``make signoff`` from a clean checkout of e2d7de9; its
figures are the base revision's sign-off command's. Run r26e is its
scrub revision's line, started again by hand on the same build folder,
with the figures of its sign-off command. Run r29 started at 32588c2 and
was started again at 0fe4106 from its clock tree stage, with the SRAM
checks at 55 ps; its figures are the base revision's sign-off command's,
and its DRC count is the detailed router's. Run r30 is ``make signoff``
at c59d6d1 on r29's build folder, which redid the final stage and all
after it; its rows give the two revisions' sign-off commands' figures.
Run r31 is ``make signoff`` from a clean checkout of fcb52a5 in two
starts, the second on the first's build folder after the machine stopped
it in the final stage; its rows give the sign-off commands' figures. Run
r32, a clean checkout of 5e92366, ended in its timing ECO stage when the
kernel stopped its router for want of memory; its DRC count is the
detailed router's.

=====  =========  ==============  ========  ========  =========  ==========  ======  ==========  =========================
Run    Commit     Stage           WNS ps    TNS ps    Hold ps    Overflow    DRC     Area um2    Record
=====  =========  ==============  ========  ========  =========  ==========  ======  ==========  =========================
r01    a9216e9    synthesis       n/a       n/a       n/a        n/a         n/a     32,070      r01_window_depth.rst
r02    a65860f    placement       +35.3     0         -7.1       n/a         n/a     35,833      r02_first_placement.rst
r03    621d957    clock tree      +10.4     0         -4.4       n/a         n/a     37,548      r03_clock_tree.rst
r04    b27b9f5    global route    n/a       0         n/a        0           n/a     n/a         r04_first_route.rst
r05    7e58d60    detailed route  n/a       0         n/a        0           n/a     n/a         r05_detailed_route.rst
r06    5948101    sign-off        -112.0    -17,000   -10.2      0           0       37,318      r06_first_gds.rst
r07    1d8eb89    clock tree      +10.4     0         +10.0      n/a         n/a     n/a         r07_frozen_clock_tree.rst
r08    e2a2ece    timing repair   +14.3     0         +7.1       n/a         n/a     n/a         r08_timing_eco.rst
r09    f4bb308    ECO patch       n/a       n/a       n/a        n/a         n/a     n/a         r09_scrub_eco.rst
r10    ff7a007    detailed route  +10.1     0         +2.0       0           3,145   n/a         r10_frozen_route.rst
r11    66cbf3a    sign-off        +1.3      0         -8.0       0           27,057  36,514      r11_signoff_run.rst
r12    37d8f0d    ECO patch       +20.4     n/a       +8.6       n/a         n/a     n/a         r12_scrub_eco_on_r11.rst
r13    3f92c27    sign-off        +3.8      0         -3.0       0           0       37,053      r13_signoff_run.rst
r14    e9d9a7a    ECO route       +20.4     n/a       +8.6       n/a         9       n/a         r14_scrub_eco_on_r11d.rst
r15    22243a9    global route    +10.7     0         +15.0      0           n/a     37,071      r15_grt_hold_repair.rst
r17    5b42e53    sign-off        +3.8      0         +5.1       n/a         7       37,056      r17_timing_eco_on_r13.rst
r18    284987f    global route    n/a       n/a       n/a        0           n/a     n/a         r18_detailed_route_time.rst
r19    30183e8    global route    +10.0     0         +15.0      0           n/a     36,778      r19_flow_to_global_route.rst
r20    8361622    timing ECO      0.0       0         0.0        0           0       n/a         r20_clean_flow_to_timing_eco.rst
r21    d049afc    sign-off        +4.5      0         +1.1       0           0       37,108      r21_eco_route_check.rst
r22a   d049afc    ECO sign-off    +4.5      0         +0.7       n/a         10      n/a         r22_scrub_eco_on_r21.rst
r24    9c0c5c1    ECO timing      0.0       0         0.0        n/a         0       n/a         r24_scrub_route_fixed_wires.rst
r25    a55afb0    detailed route  n/a       n/a       n/a        0           24,434  n/a         r25_cell_padding.rst
r26    e2d7de9    sign-off        +4.3      0         +1.1       0           0       37,108      r26_make_signoff.rst
r26e   e2d7de9    ECO sign-off    +4.3      0         +2.6       n/a         0       n/a         r26_make_signoff.rst
r27    4c0d800    sign-off        +4.3      0         +1.1       0           0       37,108      r27_release.rst
r27e   4c0d800    ECO sign-off    +4.3      0         +2.6       n/a         0       n/a         r27_release.rst
r28    4c0d800    ECO route       n/a       n/a       n/a        n/a         n/a     n/a         r28_route_fault_cases.rst
r29    0fe4106    sign-off        +0.2      0         +3.6       0           0       n/a         r29_sram_checks.rst
r30    c59d6d1    sign-off        +0.2      0         +3.6       0           0       n/a         r30_lead_trim.rst
r30e   c59d6d1    ECO sign-off    +0.2      0         +3.8       n/a         0       n/a         r30_lead_trim.rst
r31    fcb52a5    sign-off        +0.2      0         +3.6       0           0       n/a         r31_clean_signoff.rst
r31e   fcb52a5    ECO sign-off    +0.2      0         +3.8       n/a         0       n/a         r31_clean_signoff.rst
r32    5e92366    timing ECO      n/a       n/a       n/a        0           0       n/a         r31_clean_signoff.rst
=====  =========  ==============  ========  ========  =========  ==========  ======  ==========  =========================
